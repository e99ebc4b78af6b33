# ==========================================================================
# top_backend.mk: clock tree, routing, GDS and sign-off of the top
# ==========================================================================

.PHONY: top-cts top-route top-eco top-final top-signoff

# --------------------------------------------------------------------------
# Targets
# --------------------------------------------------------------------------

# The back end times the partitions by the views of their final layout,
# and repairs hold at the fast corner as well.
TOP_FAST_LIBS := $(FAST_LIBS) $(SRAM_LIB) $(PAIR)/opn_pair_fast.lib
TOP_CORNERS   := FLOW_FAST_LIBS="$(TOP_FAST_LIBS)"

top-cts:
	@$(MAKE) --no-print-directory PAIR_VIEWS_FROM=final $(TOP)/cts.odb

top-route:
	@$(MAKE) --no-print-directory PAIR_VIEWS_FROM=final $(TOP)/route.odb

top-eco:
	@$(MAKE) --no-print-directory PAIR_VIEWS_FROM=final $(TOP)/eco.odb

top-final:
	@$(MAKE) --no-print-directory PAIR_VIEWS_FROM=final $(TOP)/final.gds

# One whole sign-off run at a time on the machine: it takes 8 threads.
top-signoff: top-final
	signoff run signoff/$(TOP_NAME).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(TOP_NAME)

# --------------------------------------------------------------------------
# Stages
# --------------------------------------------------------------------------

# $(1) stage, $(2) script, $(3) database it starts from, $(4) pictures
define top_backend_stage
$(TOP)/$(1).sum: $(3) $(TOP_SDC) $(PAIR_VIEWS) $(call LAYOUT_SCRIPTS,opn_top) flow/$(2).tcl FORCE
	$$(call update_sum,$$@,$(3) $(TOP_SDC) $(PAIR_VIEWS) $(call LAYOUT_SCRIPTS,opn_top) flow/$(2).tcl,$(SLOW_LIBS) $(TOP_FAST_LIBS) $(LEFS) $(DONT_USE) $(CTS_ARGS_opn_top))

$(TOP)/$(1).odb: $(TOP)/$(1).sum
	@rm -f $$@
	$$(call run_layout,opn_top,$(2),$(TOP_LEFS),$(TOP_LIBS),$(TOP_SDC),$(TOP_CORNERS) $(GRADE_ENV),$(1),$(TOP))
	$$(call run_pictures,opn_top,$(4),$(TOP_LEFS),0.1,$(TOP))
endef

$(eval $(call top_backend_stage,cts,top_cts,$(TOP)/place.odb,cts))
$(eval $(call top_backend_stage,route,top_route,$(TOP)/cts.odb,grt route))
$(eval $(call top_backend_stage,eco,top_eco,$(TOP)/route.odb,eco))
$(eval $(call top_backend_stage,final,top_final,$(TOP)/eco.odb,final))

# --------------------------------------------------------------------------
# GDS
# --------------------------------------------------------------------------

# The partition's own GDS fills its instances. The streamer looks for a
# relative LEF path beside the DEF, so every LEF goes by its full path.
$(TOP)/stream.sum: $(TOP)/final.odb $(PAIR)/final.gds flow/stream.py FORCE
	$(call update_sum,$@,$(TOP)/final.def $(PAIR)/final.gds flow/stream.py,$(CELL_GDS) $(TOP_LEFS) $(EMPTY_CELLS))

$(TOP)/final.gds: private CELL_GDS += $(PAIR)/final.gds
$(TOP)/final.gds: $(TOP)/stream.sum
	@rm -f $@
	$(call run_stream,opn_top,$(TOP)/final.def,$(abspath $(TOP_LEFS)),$(EMPTY_CELLS),$(TOP))
