# ==========================================================================
# Makefile: synthesis and layout of the partition and the top
# ==========================================================================

BUILD := build

# Speed grade: empty for 1.12 GHz (releases 1.0 and 1.1), 1200 for the
# 1.20 GHz grade, whose levels, constraints and sign-off runs carry the
# suffix _1200 and whose sources are release 1.1's (grade/grade.mk).
GRADE ?=
GRADE_SUFFIX := $(if $(GRADE),_$(GRADE))
PAIR_NAME    := opn_pair$(GRADE_SUFFIX)
TOP_NAME     := opn_top$(GRADE_SUFFIX)

include tools/tools.mk
include tools/bench.mk

# --------------------------------------------------------------------------
# Kit
# --------------------------------------------------------------------------

FLOW_HOME ?= /opt/orfs/flow
PLATFORM  := $(FLOW_HOME)/platforms/asap7
LIB_DIR   := $(PLATFORM)/lib/NLDM
LEF_DIR   := $(PLATFORM)/lef

# Flip-flops and clock gates come from the LVT library alone, logic from
# all three flavours. $(1) is the corner's name in the files.
corner_libs = \
  $(foreach vt,LVT RVT SLVT,$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz) \
  $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_$(1)_nldm_220123.lib

SLOW_LIBS    := $(call corner_libs,SS)
TYPICAL_LIBS := $(call corner_libs,TT)
FAST_LIBS    := $(call corner_libs,FF)

# The staging SRAM's macro is named once, in the partition's sign-off
# configuration. Its constraints and the own checks read it from the
# environment.
SRAM_MASTER  := $(shell python3 flow/sram_master.py signoff/$(PAIR_NAME).toml)
ifeq ($(SRAM_MASTER),)
$(error no SRAM macro in signoff/$(PAIR_NAME).toml)
endif
export SRAM_MASTER
SRAM_LIB     := $(LIB_DIR)/$(SRAM_MASTER).lib

# The kit has no layout of the SRAM: it stays a black box in the GDS.
CELL_GDS     := $(foreach vt,L R SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
EMPTY_CELLS  := $(SRAM_MASTER)

LEFS := \
  $(LEF_DIR)/asap7_tech_1x_201209.lef \
  $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
  $(LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef \
  $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(LEF_DIR)/$(SRAM_MASTER).lef

# Flip-flops without a scan twin (DFFHQx4, DFFLQx4 and the set-reset one),
# latches, and the kit's own bars against congestion (*xp*, *x1p*)
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*

# --------------------------------------------------------------------------
# Sources
# --------------------------------------------------------------------------

# rtl/, tb/, model/ and sim/ hold release 1.0. Every configuration reads a
# copy of them with the patches of its releases applied: at 1.12 GHz the
# core reset fix of release 1.7 (reset_fix/rtl.patch), and the grade's
# own list in grade/grade.mk. Every level reads all of the RTL, the
# package first. A change to the spine resynthesizes the partition, but its
# netlist and so its layout stay.
GRADE_SRC     := $(BUILD)/src$(GRADE_SUFFIX)
GRADE_PATCHES := reset_fix/rtl.patch
GRADE_COPIED  := rtl tb model sim

RTL := $(GRADE_SRC)/rtl/opn_pkg.sv \
  $(addprefix $(GRADE_SRC)/,$(filter-out rtl/opn_pkg.sv,$(sort $(wildcard rtl/*.sv))))
RTL_READY := $(GRADE_SRC)/applied

# Own checks and the bench on the patched copy
XCHECK_RTL_DIR = $(GRADE_SRC)/rtl

.PHONY: sources
sources: $(RTL_READY)

GRADE_SOURCE_FILES = $(GRADE_PATCHES) $(sort $(shell find $(GRADE_COPIED) -type f))

$(GRADE_SRC).sum: FORCE
	$(call update_sum,$@,$(GRADE_SOURCE_FILES))

$(RTL_READY): $(GRADE_SRC).sum
	@rm -rf $(GRADE_SRC)
	@mkdir -p $(GRADE_SRC)
	@cp -r $(GRADE_COPIED) $(GRADE_SRC)/
	@for patch in $(GRADE_PATCHES); do \
	  echo "patch: $$patch"; \
	  patch -p1 --batch --forward --no-backup-if-mismatch -d $(GRADE_SRC) < $$patch \
	    > $(GRADE_SRC).patch.log 2>&1 || { cat $(GRADE_SRC).patch.log; exit 1; }; \
	done
	@if find $(GRADE_SRC) -name '*.rej' | grep -q .; then echo "rejected hunks in $(GRADE_SRC)"; exit 1; fi
	@touch $@

$(RTL): $(RTL_READY) ;

PAIR_SDC ?= constraints/$(PAIR_NAME).func.sdc
TOP_SDC  ?= constraints/$(TOP_NAME).func.sdc

PAIR := $(BUILD)/$(PAIR_NAME)
TOP  := $(BUILD)/$(TOP_NAME)

# Layout settings of a speed grade, read after the level's own. The
# 1.20 GHz grade places spare cells (release 1.3).
GRADE_ENV :=
SPARE_SCRIPT := $(if $(GRADE),flow/spares.tcl)
ifneq ($(GRADE),)
include grade/grade.mk
endif

# Views of the partition for the top: LEF, netlist and a timing view a
# corner. They are written from the placed database unless
# PAIR_VIEWS_FROM=final (make pair-views), so that CI can time the top
# without routing the partition.
PAIR_VIEWS_FROM ?= place
PAIR_VIEWS := $(PAIR)/opn_pair.lef $(PAIR)/opn_pair.v \
  $(foreach corner,slow typical fast,$(PAIR)/opn_pair_$(corner).lib)
TOP_LEFS   := $(LEFS) $(PAIR)/opn_pair.lef
TOP_LIBS   := $(SLOW_LIBS) $(SRAM_LIB) $(PAIR)/opn_pair_slow.lib

LAYOUT_SCRIPTS = flow/common.tcl flow/$(1).tcl flow/picture.tcl $(if $(GRADE),flow/$(1)$(GRADE_SUFFIX).tcl)

# Revision B of the grade (release 1.4) reads its own patches and settings
# after the grade's.
ifeq ($(GRADE),1200_lp)
include lp/lp.mk
endif

# Derivative W (release 1.5) reads revision B's and then its own.
ifeq ($(GRADE),wide)
include wide/wide.mk
endif

# Derivative R (release 1.6) reads revision B's, then W's layout settings
# and its own.
ifeq ($(GRADE),rf128)
include rf128/rf128.mk
endif

# --------------------------------------------------------------------------
# Stage checksums
# --------------------------------------------------------------------------

# A stage runs again when the checksum of its inputs changes, not their
# dates: the sum file is rewritten only when its content differs.
# Each make writes its own temporary file, so that two makes side by side
# (as in CI) do not meet on it.
define update_sum
	@mkdir -p $(dir $(1))
	@new=$(1).new.$$$$; { sha256sum $(2); echo '$(TOOL_VERSIONS) $(3)'; } > $$new \
	  && if cmp -s $$new $(1); then rm $$new; else mv $$new $(1); fi
endef

.PHONY: FORCE
FORCE:

# A stage that fails leaves no product that could pass for a finished one.
.DELETE_ON_ERROR:

# --------------------------------------------------------------------------
# Targets
# --------------------------------------------------------------------------

.PHONY: pair-synth pair-floorplan pair-pdn pair-scan pair-place pair-check pair-abstract
.PHONY: pair-cts pair-route pair-final pair-views pair-signoff
.PHONY: top-synth top-floorplan top-pdn top-scan top-place top-check

pair-synth:     $(PAIR)/synth.v
pair-floorplan: $(PAIR)/floorplan.odb
pair-pdn:       $(PAIR)/pdn.odb
pair-scan:      $(PAIR)/scan_swap.odb
pair-place:     $(PAIR)/place.odb
pair-cts:       $(PAIR)/cts.odb
pair-route:     $(PAIR)/route.odb
pair-final:     $(PAIR)/final.gds

pair-abstract:
	@$(MAKE) --no-print-directory PAIR_VIEWS_FROM=place $(PAIR_VIEWS)

pair-views: $(PAIR)/final.gds
	@$(MAKE) --no-print-directory PAIR_VIEWS_FROM=final $(PAIR_VIEWS)

# One whole sign-off run at a time on the machine: it takes 8 threads.
# SIGNOFF_FLAGS=--record writes a run's main figures into runs/signoff.csv
# in place of comparing them, for a run whose layouts have changed.
SIGNOFF_FLAGS ?=

pair-signoff: $(PAIR)/final.gds
	signoff run signoff/$(PAIR_NAME).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(PAIR_NAME)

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

$(PAIR)/synth.sum: tools/synth.tcl $(RTL) $(PAIR_SDC) $(RTL_READY) FORCE
	$(call update_sum,$@,tools/synth.tcl $(RTL) $(PAIR_SDC),$(SLOW_LIBS) $(SRAM_LIB) $(DONT_USE))

$(PAIR)/synth.v: $(PAIR)/synth.sum
	$(call run_synthesis,opn_pair,$(RTL),$(PAIR_SDC),$(SRAM_LIB),$(PAIR))

# Stages from the clock tree on repair hold at the fast corner too.
TWO_CORNERS := FLOW_FAST_LIBS="$(FAST_LIBS) $(SRAM_LIB)"

# $(1) stage, $(2) database it starts from, $(3) further scripts, $(4) pictures,
# $(5) further environment
define pair_stage
$(PAIR)/$(1).sum: $(2) $(PAIR_SDC) $(call LAYOUT_SCRIPTS,opn_pair) flow/$(1).tcl $(3) FORCE
	$$(call update_sum,$$@,$(2) $(PAIR_SDC) $(call LAYOUT_SCRIPTS,opn_pair) flow/$(1).tcl $(3),$(SLOW_LIBS) $(FAST_LIBS) $(SRAM_LIB) $(LEFS) $(DONT_USE) $(CTS_ARGS_opn_pair))

$(PAIR)/$(1).odb: $(PAIR)/$(1).sum
	@rm -f $$@
	$$(call run_layout,opn_pair,$(1),$(LEFS),$(SLOW_LIBS) $(SRAM_LIB),$(PAIR_SDC),$(5) $(GRADE_ENV),,$(PAIR))
	$$(call run_pictures,opn_pair,$(4),$(LEFS),0.05,$(PAIR))
endef

$(eval $(call pair_stage,floorplan,$(PAIR)/synth.v,,floorplan))
$(eval $(call pair_stage,pdn,$(PAIR)/floorplan.odb,,pdn))
$(eval $(call pair_stage,scan_swap,$(PAIR)/pdn.odb,,scan_swap))
$(eval $(call pair_stage,place,$(PAIR)/scan_swap.odb,flow/scan_stitch.tcl $(SPARE_SCRIPT),gplace place))
$(eval $(call pair_stage,cts,$(PAIR)/place.odb,,cts,$(TWO_CORNERS)))
$(eval $(call pair_stage,route,$(PAIR)/cts.odb,,grt route,$(TWO_CORNERS)))

# The 1.12 GHz partition of release 1.7 takes its last setup fixes on the
# routed database (flow/eco.tcl) before its final stage.
PAIR_FINAL_FROM := $(if $(GRADE),route,eco)
ifeq ($(PAIR_FINAL_FROM),eco)
$(eval $(call pair_stage,eco,$(PAIR)/route.odb,,eco,$(TWO_CORNERS)))
endif
$(eval $(call pair_stage,final,$(PAIR)/$(PAIR_FINAL_FROM).odb,,final,$(TWO_CORNERS) FLOW_FINAL_FROM=$(PAIR_FINAL_FROM)))

# GDS of the final layout, with the kit's cells
$(PAIR)/stream.sum: $(PAIR)/final.odb flow/stream.py FORCE
	$(call update_sum,$@,$(PAIR)/final.def flow/stream.py,$(CELL_GDS) $(LEFS) $(EMPTY_CELLS))

$(PAIR)/final.gds: $(PAIR)/stream.sum
	@rm -f $@
	$(call run_stream,opn_pair,$(PAIR)/final.def,$(LEFS),$(EMPTY_CELLS),$(PAIR))

# Views, each corner in a session of its own
$(PAIR)/views.sum: $(PAIR)/$(PAIR_VIEWS_FROM).odb $(PAIR_SDC) $(call LAYOUT_SCRIPTS,opn_pair) flow/views.tcl FORCE
	$(call update_sum,$@,$(PAIR)/$(PAIR_VIEWS_FROM).odb $(PAIR_SDC) $(call LAYOUT_SCRIPTS,opn_pair) flow/views.tcl,$(SLOW_LIBS) $(TYPICAL_LIBS) $(FAST_LIBS) $(SRAM_LIB) $(LEFS))

$(PAIR_VIEWS) &: $(PAIR)/views.sum
	@rm -f $(PAIR_VIEWS)
	$(call run_layout,opn_pair,views,$(LEFS),$(SLOW_LIBS) $(SRAM_LIB),$(PAIR_SDC),FLOW_VIEW_STAGE=$(PAIR_VIEWS_FROM) FLOW_VIEW_CORNER=slow $(GRADE_ENV),views_slow,$(PAIR))
	$(call run_layout,opn_pair,views,$(LEFS),$(TYPICAL_LIBS) $(SRAM_LIB),$(PAIR_SDC),FLOW_VIEW_STAGE=$(PAIR_VIEWS_FROM) FLOW_VIEW_CORNER=typical $(GRADE_ENV),views_typical,$(PAIR))
	$(call run_layout,opn_pair,views,$(LEFS),$(FAST_LIBS) $(SRAM_LIB),$(PAIR_SDC),FLOW_VIEW_STAGE=$(PAIR_VIEWS_FROM) FLOW_VIEW_CORNER=fast $(GRADE_ENV),views_fast,$(PAIR))

# --------------------------------------------------------------------------
# Top
# --------------------------------------------------------------------------

$(TOP)/synth.sum: tools/synth.tcl $(RTL) $(TOP_SDC) $(PAIR_VIEWS) $(RTL_READY) FORCE
	$(call update_sum,$@,tools/synth.tcl $(RTL) $(TOP_SDC) $(PAIR_VIEWS),$(SLOW_LIBS) $(SRAM_LIB) $(DONT_USE))

# The partition's timing view stands for its RTL: the top's netlist is the
# spine and four instances of the placed partition.
$(TOP)/synth.v: $(TOP)/synth.sum
	$(call run_synthesis,opn_top,$(RTL),$(TOP_SDC),$(SRAM_LIB) $(PAIR)/opn_pair_slow.lib,$(TOP))

define top_stage
$(TOP)/$(1).sum: $(2) $(TOP_SDC) $(PAIR_VIEWS) $(call LAYOUT_SCRIPTS,opn_top) flow/$(1).tcl $(3) FORCE
	$$(call update_sum,$$@,$(2) $(TOP_SDC) $(PAIR_VIEWS) $(call LAYOUT_SCRIPTS,opn_top) flow/$(1).tcl $(3),$(SLOW_LIBS) $(SRAM_LIB) $(LEFS) $(DONT_USE))

$(TOP)/$(1).odb: $(TOP)/$(1).sum
	@rm -f $$@
	$$(call run_layout,opn_top,$(1),$(TOP_LEFS),$(TOP_LIBS),$(TOP_SDC),$(GRADE_ENV),,$(TOP))
	$$(call run_pictures,opn_top,$(4),$(TOP_LEFS),0.1,$(TOP))
endef

$(eval $(call top_stage,floorplan,$(TOP)/synth.v,,floorplan))
$(eval $(call top_stage,pdn,$(TOP)/floorplan.odb,,pdn))
$(eval $(call top_stage,scan_swap,$(TOP)/pdn.odb,,scan_swap))
$(eval $(call top_stage,place,$(TOP)/scan_swap.odb,flow/scan_stitch.tcl $(SPARE_SCRIPT),gplace place))
# Both speed grades from a clean checkout. The layouts of both are built
# side by side first, then the sign-off runs and own checks of the two
# grades, again side by side. Each step runs after a failure too, and the
# target fails if any did. A whole sign-off run takes up to 8 threads and
# 9 GB: the 1.12 GHz lane runs with 4, the longer 1.20 GHz lane with 8.
#   1.12 GHz: the partition, release 1.0's top with the release 1.1 ECO on
#             it, and the own checks on the ECO's top
#   1.20 GHz: the partition and the top with spares (release 1.3's base),
#             the snapshot clear in metal on that top, and the own checks
#             on both tops
#   revision B of the 1.20 GHz grade (release 1.4): both levels and the
#             own checks on its top
#   derivative W (release 1.5): both levels and the own checks on its top
#   derivative R (release 1.6): both levels, the own checks on its top and
#             the tie cells on the SRAMs' unused address bit
# make top-signoff signs off release 1.0's top alone.
GRADE_1120    := GRADE=
GRADE_1200    := GRADE=1200
GRADE_1200_LP := GRADE=1200_lp
GRADE_WIDE    := GRADE=wide
GRADE_RF128   := GRADE=rf128
SIGNOFF_JOBS ?= 8

.PHONY: signoff signoff-layouts signoff-1120 grade-signoff revision-signoff wide-signoff rf128-signoff
signoff:
	@status=0; \
	$(MAKE) --no-print-directory -j 5 signoff-layouts || status=1; \
	$(MAKE) --no-print-directory -j 5 signoff-1120 grade-signoff revision-signoff wide-signoff rf128-signoff \
	  || status=1; \
	exit $$status

# Final layouts and views of the grades, the revision and the derivative,
# side by side
signoff-layouts: layouts-1120 layouts-1200 layouts-1200-lp layouts-wide layouts-rf128
.PHONY: layouts-1120 layouts-1200 layouts-1200-lp layouts-wide layouts-rf128
layouts-1120:
	@$(MAKE) --no-print-directory -j1 $(GRADE_1120) eco-final
	@$(MAKE) --no-print-directory -j1 $(GRADE_1120) eco-synth
layouts-1200:
	@$(MAKE) --no-print-directory -j1 $(GRADE_1200) top-final
	@$(MAKE) --no-print-directory -j1 $(GRADE_1200) eco13-final
	@$(MAKE) --no-print-directory -j1 $(GRADE_1200) eco13-synth
layouts-1200-lp:
	@$(MAKE) --no-print-directory -j1 $(GRADE_1200_LP) top-final
layouts-wide:
	@$(MAKE) --no-print-directory -j1 $(GRADE_WIDE) top-final
layouts-rf128:
	@$(MAKE) --no-print-directory -j1 $(GRADE_RF128) top-final

signoff-1120:
	@status=0; \
	$(MAKE) --no-print-directory $(GRADE_1120) SIGNOFF_JOBS=4 pair-signoff || status=1; \
	$(MAKE) --no-print-directory $(GRADE_1120) SIGNOFF_JOBS=4 eco-signoff || status=1; \
	$(MAKE) --no-print-directory $(GRADE_1120) eco-checks || status=1; \
	exit $$status

# The own checks' fault runs of both grades, after make signoff: each check
# is seen to fail on a bad input made from what make signoff built.
.PHONY: checks-faults
checks-faults:
	@status=0; \
	$(MAKE) --no-print-directory $(GRADE_1120) eco-checks-faults || status=1; \
	$(MAKE) --no-print-directory $(GRADE_1200) grade-checks-faults || status=1; \
	$(MAKE) --no-print-directory $(GRADE_1200) eco13-checks-faults || status=1; \
	$(MAKE) --no-print-directory $(GRADE_1200_LP) grade-checks-faults || status=1; \
	$(MAKE) --no-print-directory $(GRADE_WIDE) grade-checks-faults || status=1; \
	$(MAKE) --no-print-directory $(GRADE_RF128) grade-checks-faults || status=1; \
	exit $$status

# The 1.20 GHz grade alone: the sign-off runs of the base and of the
# change in metal, and the own checks on both tops
grade-signoff:
	@status=0; \
	$(MAKE) --no-print-directory $(GRADE_1200) SIGNOFF_JOBS=6 pair-signoff || status=1; \
	$(MAKE) --no-print-directory $(GRADE_1200) SIGNOFF_JOBS=6 top-signoff || status=1; \
	$(MAKE) --no-print-directory $(GRADE_1200) grade-checks || status=1; \
	$(MAKE) --no-print-directory $(GRADE_1200) SIGNOFF_JOBS=6 eco13-signoff || status=1; \
	$(MAKE) --no-print-directory $(GRADE_1200) eco13-checks || status=1; \
	exit $$status

# Revision B: the sign-off runs of both levels, the own checks on its top,
# and the bench runs of its change
revision-signoff:
	@status=0; \
	$(MAKE) --no-print-directory $(GRADE_1200_LP) SIGNOFF_JOBS=6 pair-signoff || status=1; \
	$(MAKE) --no-print-directory $(GRADE_1200_LP) SIGNOFF_JOBS=6 top-signoff || status=1; \
	$(MAKE) --no-print-directory $(GRADE_1200_LP) grade-checks || status=1; \
	$(MAKE) --no-print-directory $(GRADE_1200_LP) revision-checks || status=1; \
	exit $$status

# Derivative W: the sign-off runs of both levels and the own checks on its
# top. Its sources and bench are revision B's, whose revision checks run in
# the lane above.
wide-signoff:
	@status=0; \
	$(MAKE) --no-print-directory $(GRADE_WIDE) SIGNOFF_JOBS=6 pair-signoff || status=1; \
	$(MAKE) --no-print-directory $(GRADE_WIDE) SIGNOFF_JOBS=6 top-signoff || status=1; \
	$(MAKE) --no-print-directory $(GRADE_WIDE) grade-checks || status=1; \
	exit $$status

# Derivative R: the sign-off runs of both levels, whose partition run holds
# the bench, mutants, coverage and equivalence on R's own sources, the own
# checks on its top and the tie cells in the signed-off partition netlist
rf128-signoff:
	@status=0; \
	$(MAKE) --no-print-directory $(GRADE_RF128) SIGNOFF_JOBS=6 pair-signoff || status=1; \
	$(MAKE) --no-print-directory $(GRADE_RF128) SIGNOFF_JOBS=6 top-signoff || status=1; \
	$(MAKE) --no-print-directory $(GRADE_RF128) grade-checks || status=1; \
	$(MAKE) --no-print-directory $(GRADE_RF128) check-tie-cells CHECKS=$(BUILD)/checks_rf128 \
	  TIE_NETLIST=$(BUILD)/signoff/opn_pair_rf128/layout/final.v || status=1; \
	exit $$status

# --------------------------------------------------------------------------
# Stand-ins for two checks of the sign-off command at the top
# --------------------------------------------------------------------------

# Static drop through the top's grid, with each partition drawing its
# current at its own supply pins. The kit states no resistance for M8 and
# M9, so they take M7's sheet resistance, as the sign-off drop check does.
GRID_OUT      ?= $(CHECKS)/grid_share
GRID_TOP_DEF  ?= $(TOP)/final.def
GRID_PAIR_RUN ?= $(PAIR_SIGNOFF)
GRID_UPPER    := M8=0.401 M9=0.401

.PHONY: top-grid-share check-fault-grid
top-grid-share:
	@mkdir -p $(GRID_OUT)
	@timeout $(CHECK_TIMEOUT) python3 checks/top_grid_share.py --def $(GRID_TOP_DEF) --lef $(TOP_LEFS) \
	  --rc-script $(PLATFORM)/setRC.tcl --resistance $(GRID_UPPER) \
	  --partition-run $(GRID_PAIR_RUN) --top-run $(TOP_SIGNOFF) \
	  > $(GRID_OUT)/result.txt 2>&1; \
	  status=$$?; cat $(GRID_OUT)/result.txt; exit $$status

# The partition's VDD pin currents a quarter above its power, and the top
# with two of every three M8 straps taken out
check-fault-grid:
	@rm -rf $(FAULTS)/grid
	@mkdir -p $(FAULTS)/grid
	@python3 tests/cases/grid_share/scale_currents.py $(PAIR_SIGNOFF) $(FAULTS)/grid/opn_pair \
	  --net VDD --factor 1.25
	@$(MAKE) --no-print-directory top-grid-share GRID_PAIR_RUN=$(FAULTS)/grid/opn_pair \
	  GRID_OUT=$(FAULTS)/grid/result > $(FAULTS)/grid/make.log 2>&1 || true
	$(call expect_failure,$(FAULTS)/grid/result/result.txt,^FAIL +VDD opn_pair pin current)
	@python3 tests/cases/grid_share/thin_feeds.py $(GRID_TOP_DEF) $(FAULTS)/grid/thin.def
	@$(MAKE) --no-print-directory top-grid-share GRID_TOP_DEF=$(FAULTS)/grid/thin.def \
	  GRID_OUT=$(FAULTS)/grid/thin > $(FAULTS)/grid/thin.log 2>&1 || true
	$(call expect_failure,$(FAULTS)/grid/thin/result.txt,^FAIL +VDD u_pair_b top share)

# Buffers behind the top ports wired straight to partition pins, from the
# sign-off runs' netlists
PORT_BUFFERS_TOP    ?= $(TOP_SIGNOFF)/layout/final.v
PORT_BUFFERS_PAIR   ?= $(PAIR_SIGNOFF)/layout/final.v
PORT_BUFFERS_CONFIG ?= signoff/$(TOP_NAME).toml
PORT_BUFFERS_OUT    ?= $(CHECKS)/port_buffers

.PHONY: port-buffers check-fault-port-buffers
port-buffers:
	@mkdir -p $(PORT_BUFFERS_OUT)
	@timeout $(CHECK_TIMEOUT) python3 checks/port_buffers.py --top-netlist $(PORT_BUFFERS_TOP) \
	  --pair-netlist $(PORT_BUFFERS_PAIR) --config $(PORT_BUFFERS_CONFIG) --lef $(LEFS) \
	  > $(PORT_BUFFERS_OUT)/result.txt 2>&1; \
	  status=$$?; cat $(PORT_BUFFERS_OUT)/result.txt; exit $$status

PORT_CASES  := tests/cases/port_buffers
PORT_FAULTS  = $(FAULTS)/port_buffers

# $(1) case, $(2) top netlist, $(3) partition netlist, $(4) configuration
define port_buffers_case
	@$(MAKE) --no-print-directory port-buffers PORT_BUFFERS_TOP=$(PORT_CASES)/$(2) \
	  PORT_BUFFERS_PAIR=$(PORT_CASES)/$(3) PORT_BUFFERS_CONFIG=$(PORT_CASES)/$(4) \
	  PORT_BUFFERS_OUT=$(PORT_FAULTS)/$(1) > /dev/null 2>&1 || true
endef

check-fault-port-buffers:
	@rm -rf $(PORT_FAULTS)
	$(call port_buffers_case,good,good_top.v,good_pair.v,good.toml)
	@if tail -n 1 $(PORT_FAULTS)/good/result.txt | grep -Eq '^[1-9][0-9]* passed, 0 failed$$'; then \
	  echo "pass  good case: $$(tail -n 1 $(PORT_FAULTS)/good/result.txt)"; \
	else \
	  echo "FAIL  good case fails in $(PORT_FAULTS)/good/result.txt"; exit 1; \
	fi
	$(call port_buffers_case,top_on_cell,top_on_cell.v,good_pair.v,good.toml)
	$(call expect_failure,$(PORT_FAULTS)/top_on_cell/result.txt,^FAIL +u_pair_a inputs.* a_in\[0\] .*also on top cell)
	$(call port_buffers_case,top_two_pins,top_two_pins.v,good_pair.v,good.toml)
	$(call expect_failure,$(PORT_FAULTS)/top_two_pins/result.txt,^FAIL +u_pair_b inputs.* b_in on .*also on u_pair_b/data_in)
	$(call port_buffers_case,pair_nand_load,good_top.v,pair_nand_load.v,good.toml)
	$(call expect_failure,$(PORT_FAULTS)/pair_nand_load/result.txt,^FAIL +u_pair_a inputs.*only load is NAND2)
	$(call port_buffers_case,pair_hold_load,good_top.v,pair_hold_load.v,good.toml)
	$(call expect_failure,$(PORT_FAULTS)/pair_hold_load/result.txt,^FAIL +u_pair_a inputs.*only load is HB1xp67)
	$(call port_buffers_case,pair_flop_output,good_top.v,pair_flop_output.v,good.toml)
	$(call expect_failure,$(PORT_FAULTS)/pair_flop_output/result.txt,^FAIL +u_pair_a outputs.*driven by DFFHQN)
	$(call port_buffers_case,top_unparsed,top_unparsed.v,good_pair.v,good.toml)
	$(call expect_failure,$(PORT_FAULTS)/top_unparsed/result.txt,^FAIL +cannot run: .*top_unparsed.v:30: .*by position)
	$(call port_buffers_case,no_allow,good_top.v,good_pair.v,no_allow.toml)
	$(call expect_failure,$(PORT_FAULTS)/no_allow/result.txt,^FAIL .*spare \(input\) meets nothing and is not listed)

FAULT_CHECKS += check-fault-grid check-fault-port-buffers

# Hand-off views of both grades: build/handoff for 1.12 GHz and
# build/handoff_1200 for 1.20 GHz (flow/handoff.mk)
.PHONY: handoff
handoff:
	@status=0; \
	$(MAKE) --no-print-directory $(GRADE_1120) handoff-grade || status=1; \
	$(MAKE) --no-print-directory $(GRADE_1200) handoff-grade || status=1; \
	$(MAKE) --no-print-directory $(GRADE_1200_LP) handoff-grade || status=1; \
	$(MAKE) --no-print-directory $(GRADE_WIDE) handoff-grade || status=1; \
	$(MAKE) --no-print-directory $(GRADE_RF128) handoff-grade || status=1; \
	exit $$status

# The release bars of every level, after make signoff and make handoff:
# nothing may be open.
.PHONY: release
release:
	@status=0; \
	for config in opn_pair opn_top_eco opn_pair_1200 opn_top_1200 opn_top_1200_eco opn_pair_1200_lp opn_top_1200_lp opn_pair_wide opn_top_wide \
	    opn_pair_rf128 opn_top_rf128; do \
	  signoff run signoff/$$config.toml -j 8 --release --out $(BUILD)/signoff/$$config.release || status=1; \
	done; \
	exit $$status

include flow/top_backend.mk
include flow/handoff.mk
include eco/eco.mk
ifeq ($(GRADE),1200)
include eco_1200/eco.mk
endif
