# ==========================================================================
# tools.mk: commands of the synthesis, layout and picture steps
# ==========================================================================

THREADS    := 4
SYNTHESIS  := gatesyn
ROUTER     := laypnr
VIEWER     := openroad

# A new tool version reruns every stage.
TOOL_VERSIONS := $(shell $(SYNTHESIS) --version 2>&1; $(ROUTER) --version 2>&1; $(VIEWER) -version 2>&1)

# Wall time of a step, in seconds, into the reports
timed = ( start=$$(date +%s); $(1); status=$$?; \
  echo "$$(( $$(date +%s) - start ))" > $(2); exit $$status )

# --------------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------------

# $(1) level, $(2) sources, $(3) constraints, $(4) views of macros,
# $(5) build folder where it is not the level's
define run_synthesis
	@mkdir -p $(or $(5),$(BUILD)/$(1))/logs $(or $(5),$(BUILD)/$(1))/reports
	@rm -rf $(or $(5),$(BUILD)/$(1))/synth.v $(or $(5),$(BUILD)/$(1))/stages
	@echo "synthesis: $(1) in $(or $(5),$(BUILD)/$(1))"
	@$(call timed,SYNTH_TOP=$(1) \
	  SYNTH_NETLIST=$(or $(5),$(BUILD)/$(1))/synth.v \
	  SYNTH_REPORTS=$(or $(5),$(BUILD)/$(1))/reports \
	  SYNTH_STAGES=$(or $(5),$(BUILD)/$(1))/stages \
	  SYNTH_SDC=$(3) \
	  SYNTH_THREADS=$(THREADS) \
	  SYNTH_LIBS="$(SLOW_LIBS)" \
	  SYNTH_MACRO_LIBS="$(4)" \
	  SYNTH_LEFS="$(LEFS)" \
	  SYNTH_DONT_USE="$(DONT_USE)" \
	  SYNTH_RTL="$(2)" \
	  $(SYNTHESIS) tools/synth.tcl > $(or $(5),$(BUILD)/$(1))/logs/synth.log 2>&1,$(or $(5),$(BUILD)/$(1))/reports/synth_runtime.txt) \
	  || { tail -20 $(or $(5),$(BUILD)/$(1))/logs/synth.log; exit 1; }
endef

# --------------------------------------------------------------------------
# Layout
# --------------------------------------------------------------------------

# The router's tree builder spends skew on timing unless a limit bounds it:
# 40 ps of the partition's 50, the rest for routing and the SRAMs' lead.
CTS_ARGS_opn_pair := -max_skew 40

# $(1) level, $(2) stage script, $(3) LEF files, $(4) Liberty files, $(5) SDC,
# $(6) further environment, $(7) log name where it is not the script's,
# $(8) build folder where it is not the level's
define run_layout
	@mkdir -p $(or $(8),$(BUILD)/$(1))/logs $(or $(8),$(BUILD)/$(1))/reports
	@echo "layout: $(1) $(or $(7),$(notdir $(2)))"
	@$(call timed,FLOW_LEVEL=$(1) \
	  FLOW_BUILD=$(or $(8),$(BUILD)/$(1)) \
	  FLOW_PLATFORM=$(PLATFORM) \
	  FLOW_THREADS=$(THREADS) \
	  FLOW_SDC=$(5) \
	  FLOW_LEFS="$(3)" \
	  FLOW_LIBS="$(4)" \
	  FLOW_DONT_USE="$(DONT_USE)" \
	  FLOW_CTS_ARGS="$(CTS_ARGS_$(1))" \
	  $(6) \
	  $(ROUTER) -threads $(THREADS) -exit $(if $(findstring /,$(2)),$(2),flow/$(2)).tcl > $(or $(8),$(BUILD)/$(1))/logs/$(or $(7),$(notdir $(2))).log 2>&1,$(or $(8),$(BUILD)/$(1))/reports/$(or $(7),$(notdir $(2)))_runtime.txt) \
	  || { tail -20 $(or $(8),$(BUILD)/$(1))/logs/$(or $(7),$(notdir $(2))).log; exit 1; }
endef

# $(1) level, $(2) stages, $(3) LEF files, $(4) um per pixel, $(5) build
# folder where it is not the level's
define run_pictures
	@for stage in $(2); do \
	  QT_QPA_PLATFORM=offscreen FLOW_LEFS="$(3)" \
	  PICTURE_DEF=$(or $(5),$(BUILD)/$(1))/$$stage.def \
	  PICTURE_PNG=$(or $(5),$(BUILD)/$(1))/$$stage.png \
	  PICTURE_RESOLUTION=$(4) \
	  $(VIEWER) -threads $(THREADS) -exit flow/picture.tcl > $(or $(5),$(BUILD)/$(1))/logs/$${stage}_picture.log 2>&1 \
	  && test -s $(or $(5),$(BUILD)/$(1))/$$stage.png \
	  || { tail -20 $(or $(5),$(BUILD)/$(1))/logs/$${stage}_picture.log; exit 1; }; \
	done
endef

# --------------------------------------------------------------------------
# GDS
# --------------------------------------------------------------------------

STREAMER := klayout

# $(1) level, $(2) DEF, $(3) LEF files, $(4) cells that may have no layout,
# $(5) build folder where it is not the level's
define run_stream
	@mkdir -p $(or $(5),$(BUILD)/$(1))/logs $(or $(5),$(BUILD)/$(1))/reports
	@echo "stream: $(1)"
	@$(call timed,$(STREAMER) -zz -r flow/stream.py \
	  -rd def_file=$(2) \
	  -rd gds_file=$(or $(5),$(BUILD)/$(1))/final.gds \
	  -rd tech_file=$(PLATFORM)/KLayout/asap7.lyt \
	  -rd lef_files="$(3)" \
	  -rd cell_files="$(CELL_GDS)" \
	  -rd empty_cells="$(4)" \
	  > $(or $(5),$(BUILD)/$(1))/logs/stream.log 2>&1,$(or $(5),$(BUILD)/$(1))/reports/stream_runtime.txt) \
	  && test -s $(or $(5),$(BUILD)/$(1))/final.gds \
	  || { tail -20 $(or $(5),$(BUILD)/$(1))/logs/stream.log; exit 1; }
endef

# --------------------------------------------------------------------------
# Equivalence and CI steps
# --------------------------------------------------------------------------

-include tools/eqcheck.mk tools/ci.mk tools/checks.mk
