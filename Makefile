# ==========================================================================
# Makefile: synthesis and layout of the partition and the top
# ==========================================================================

BUILD := build

include tools/tools.mk
include tools/bench.mk

# --------------------------------------------------------------------------
# Kit
# --------------------------------------------------------------------------

FLOW_HOME ?= /opt/orfs/flow
PLATFORM  := $(FLOW_HOME)/platforms/asap7
LIB_DIR   := $(PLATFORM)/lib/NLDM
LEF_DIR   := $(PLATFORM)/lef

# Slow corner. Flip-flops and clock gates come from the LVT library alone,
# logic from all three flavours.
SLOW_LIBS := \
  $(foreach vt,LVT RVT SLVT,$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz) \
  $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
SRAM_LIB  := $(LIB_DIR)/fakeregfile_64x64.lib

LEFS := \
  $(LEF_DIR)/asap7_tech_1x_201209.lef \
  $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
  $(LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef \
  $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(LEF_DIR)/fakeregfile_64x64.lef

# Flip-flops without a scan twin (DFFHQx4, DFFLQx4 and the set-reset one),
# latches, and the kit's own bars against congestion (*xp*, *x1p*)
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*

# --------------------------------------------------------------------------
# Sources
# --------------------------------------------------------------------------

# Every level reads all of rtl/, the package first. A change to the spine
# resynthesizes the partition, but its netlist and so its layout stay.
RTL := rtl/opn_pkg.sv $(filter-out rtl/opn_pkg.sv,$(sort $(wildcard rtl/*.sv)))

PAIR_SDC ?= constraints/opn_pair.func.sdc
TOP_SDC  ?= constraints/opn_top.func.sdc

PAIR := $(BUILD)/opn_pair
TOP  := $(BUILD)/opn_top

PAIR_VIEWS := $(PAIR)/opn_pair.lef $(PAIR)/opn_pair_slow.lib
TOP_LEFS   := $(LEFS) $(PAIR)/opn_pair.lef
TOP_LIBS   := $(SLOW_LIBS) $(SRAM_LIB) $(PAIR)/opn_pair_slow.lib

LAYOUT_SCRIPTS = flow/common.tcl flow/$(1).tcl flow/picture.tcl

# --------------------------------------------------------------------------
# Stage checksums
# --------------------------------------------------------------------------

# A stage runs again when the checksum of its inputs changes, not their
# dates: the sum file is rewritten only when its content differs.
define update_sum
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2); echo '$(TOOL_VERSIONS) $(3)'; } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

.PHONY: FORCE
FORCE:

# A stage that fails leaves no product that could pass for a finished one.
.DELETE_ON_ERROR:

# --------------------------------------------------------------------------
# Targets
# --------------------------------------------------------------------------

.PHONY: pair-synth pair-floorplan pair-pdn pair-scan pair-place pair-check pair-abstract
.PHONY: top-synth top-floorplan top-pdn top-scan top-place top-check

pair-synth:     $(PAIR)/synth.v
pair-floorplan: $(PAIR)/floorplan.odb
pair-pdn:       $(PAIR)/pdn.odb
pair-scan:      $(PAIR)/scan_swap.odb
pair-place:     $(PAIR)/place.odb
pair-abstract:  $(PAIR_VIEWS)

top-synth:      $(TOP)/synth.v
top-floorplan:  $(TOP)/floorplan.odb
top-pdn:        $(TOP)/pdn.odb
top-scan:       $(TOP)/scan_swap.odb
top-place:      $(TOP)/place.odb

pair-check: $(PAIR)/place.odb
	python3 flow/check_floorplan.py --level opn_pair --build $(PAIR) $(LEFS)

top-check: $(TOP)/place.odb
	python3 flow/check_floorplan.py --level opn_top --build $(TOP) $(TOP_LEFS)

# --------------------------------------------------------------------------
# Partition
# --------------------------------------------------------------------------

$(PAIR)/synth.sum: tools/synth.tcl $(RTL) $(PAIR_SDC) FORCE
	$(call update_sum,$@,tools/synth.tcl $(RTL) $(PAIR_SDC),$(SLOW_LIBS) $(SRAM_LIB) $(DONT_USE))

$(PAIR)/synth.v: $(PAIR)/synth.sum
	$(call run_synthesis,opn_pair,$(RTL),$(PAIR_SDC),$(SRAM_LIB))

# $(1) stage, $(2) database it starts from, $(3) further scripts, $(4) pictures
define pair_stage
$(PAIR)/$(1).sum: $(2) $(PAIR_SDC) $(call LAYOUT_SCRIPTS,opn_pair) flow/$(1).tcl $(3) FORCE
	$$(call update_sum,$$@,$(2) $(PAIR_SDC) $(call LAYOUT_SCRIPTS,opn_pair) flow/$(1).tcl $(3),$(SLOW_LIBS) $(SRAM_LIB) $(LEFS) $(DONT_USE))

$(PAIR)/$(1).odb: $(PAIR)/$(1).sum
	@rm -f $$@
	$$(call run_layout,opn_pair,$(1),$(LEFS),$(SLOW_LIBS) $(SRAM_LIB),$(PAIR_SDC))
	$$(call run_pictures,opn_pair,$(4),$(LEFS),0.05)
endef

$(eval $(call pair_stage,floorplan,$(PAIR)/synth.v,,floorplan))
$(eval $(call pair_stage,pdn,$(PAIR)/floorplan.odb,,pdn))
$(eval $(call pair_stage,scan_swap,$(PAIR)/pdn.odb,,scan_swap))
$(eval $(call pair_stage,place,$(PAIR)/scan_swap.odb,flow/scan_stitch.tcl,gplace place))

# Views of the placed partition for the top
$(PAIR)/abstract.sum: $(PAIR)/place.odb $(PAIR_SDC) $(call LAYOUT_SCRIPTS,opn_pair) flow/abstract.tcl FORCE
	$(call update_sum,$@,$(PAIR)/place.odb $(PAIR_SDC) $(call LAYOUT_SCRIPTS,opn_pair) flow/abstract.tcl,$(SLOW_LIBS) $(SRAM_LIB) $(LEFS))

$(PAIR_VIEWS) &: $(PAIR)/abstract.sum
	@rm -f $(PAIR_VIEWS)
	$(call run_layout,opn_pair,abstract,$(LEFS),$(SLOW_LIBS) $(SRAM_LIB),$(PAIR_SDC))

# --------------------------------------------------------------------------
# Top
# --------------------------------------------------------------------------

$(TOP)/synth.sum: tools/synth.tcl $(RTL) $(TOP_SDC) $(PAIR_VIEWS) FORCE
	$(call update_sum,$@,tools/synth.tcl $(RTL) $(TOP_SDC) $(PAIR_VIEWS),$(SLOW_LIBS) $(SRAM_LIB) $(DONT_USE))

# The partition's timing view stands for its RTL: the top's netlist is the
# spine and four instances of the placed partition.
$(TOP)/synth.v: $(TOP)/synth.sum
	$(call run_synthesis,opn_top,$(RTL),$(TOP_SDC),$(SRAM_LIB) $(PAIR)/opn_pair_slow.lib)

define top_stage
$(TOP)/$(1).sum: $(2) $(TOP_SDC) $(PAIR_VIEWS) $(call LAYOUT_SCRIPTS,opn_top) flow/$(1).tcl $(3) FORCE
	$$(call update_sum,$$@,$(2) $(TOP_SDC) $(PAIR_VIEWS) $(call LAYOUT_SCRIPTS,opn_top) flow/$(1).tcl $(3),$(SLOW_LIBS) $(SRAM_LIB) $(LEFS) $(DONT_USE))

$(TOP)/$(1).odb: $(TOP)/$(1).sum
	@rm -f $$@
	$$(call run_layout,opn_top,$(1),$(TOP_LEFS),$(TOP_LIBS),$(TOP_SDC))
	$$(call run_pictures,opn_top,$(4),$(TOP_LEFS),0.1)
endef

$(eval $(call top_stage,floorplan,$(TOP)/synth.v,,floorplan))
$(eval $(call top_stage,pdn,$(TOP)/floorplan.odb,,pdn))
$(eval $(call top_stage,scan_swap,$(TOP)/pdn.odb,,scan_swap))
$(eval $(call top_stage,place,$(TOP)/scan_swap.odb,flow/scan_stitch.tcl,gplace place))
