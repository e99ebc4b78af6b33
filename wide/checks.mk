# ==========================================================================
# checks.mk: fault runs of derivative W's own checks
# ==========================================================================

# The floorplan check on bad copies of both placed levels: the SRAMs out
# of their columns, rows or slots, a staging register beside another SRAM,
# scan pins off their edges, a cell in the spine edge strip, crowded
# regions, and at the top a 2.3 to 1 die, a spine under its least span and
# partition chain ports away from their partitions' corners
FAULT_CHECKS += check-fault-floorplan-wide

FLOORPLAN_FAULTS := $(FAULTS)/floorplan_wide
PAIR_FLOORPLAN_FAULTS := sram_column sram_band sram_rows bank_order staging_band scan_pins \
  spine_strip crowd_staging crowd_middle
TOP_FLOORPLAN_FAULTS := die_aspect narrow_spine scan_ports

# $(1) level, $(2) build folder, $(3) LEF files, $(4) faults
define floorplan_faults
	@python3 tests/cases/floorplan_wide_faults.py --level $(1) --def $(2)/place.def \
	  --out $(FLOORPLAN_FAULTS) $(3) > $(FLOORPLAN_FAULTS)/$(1)_faults.log
	@for fault in $(4); do \
	  python3 flow/check_floorplan.py --level $(1) --build $(2) --def $(FLOORPLAN_FAULTS)/$(1)_$$fault.def \
	    --dont-touch $(2)/reports/place_dont_touch.txt $(3) > $(FLOORPLAN_FAULTS)/$(1)_$$fault.txt 2>&1 || true; \
	done
endef

.PHONY: check-fault-floorplan-wide
check-fault-floorplan-wide:
	@rm -rf $(FLOORPLAN_FAULTS)
	@mkdir -p $(FLOORPLAN_FAULTS)
	$(call floorplan_faults,opn_pair,$(PAIR),$(LEFS),$(PAIR_FLOORPLAN_FAULTS))
	$(call expect_failure,$(FLOORPLAN_FAULTS)/opn_pair_sram_column.txt,^FAIL +SRAM arrangement .*not two columns)
	$(call expect_failure,$(FLOORPLAN_FAULTS)/opn_pair_sram_band.txt,^FAIL +SRAM arrangement .*\[.band [0-9.]+ um.\])
	$(call expect_failure,$(FLOORPLAN_FAULTS)/opn_pair_sram_rows.txt,^FAIL +SRAM arrangement .*rows off the core ends)
	$(call expect_failure,$(FLOORPLAN_FAULTS)/opn_pair_bank_order.txt,^FAIL +SRAM arrangement .*g_bank\[0\]\.u_bank\.u_sram inner north)
	$(call expect_failure,$(FLOORPLAN_FAULTS)/opn_pair_staging_band.txt,^FAIL +staging registers .*not .* of u_staging\.g_bank\[2\]\.u_bank\.u_sram$$)
	$(call expect_failure,$(FLOORPLAN_FAULTS)/opn_pair_scan_pins.txt,^FAIL +pin sides and layers .*scan_in\[3\] on east M4)
	$(call expect_failure,$(FLOORPLAN_FAULTS)/opn_pair_scan_pins.txt,^FAIL +pin sides and layers .*scan_out\[20\] on north M5)
	$(call expect_failure,$(FLOORPLAN_FAULTS)/opn_pair_scan_pins.txt,^FAIL +pin sides and layers .*scan_en at )
	$(call expect_failure,$(FLOORPLAN_FAULTS)/opn_pair_spine_strip.txt,^FAIL +spine edge keep-out +1 cells)
	$(call expect_failure,$(FLOORPLAN_FAULTS)/opn_pair_crowd_staging.txt,^FAIL +density outer staging band)
	$(call expect_failure,$(FLOORPLAN_FAULTS)/opn_pair_crowd_staging.txt,^FAIL +density inner staging band)
	$(call expect_failure,$(FLOORPLAN_FAULTS)/opn_pair_crowd_middle.txt,^FAIL +density between the rows)
	$(call floorplan_faults,opn_top,$(TOP),$(TOP_LEFS),$(TOP_FLOORPLAN_FAULTS))
	$(call expect_failure,$(FLOORPLAN_FAULTS)/opn_top_die_aspect.txt,^FAIL +die size .* 2\.30 to 1)
	$(call expect_failure,$(FLOORPLAN_FAULTS)/opn_top_narrow_spine.txt,^FAIL +spine span .*at least 40\.1)
	$(call expect_failure,$(FLOORPLAN_FAULTS)/opn_top_scan_ports.txt,^FAIL +pin sides and layers .*scan_in\[5\] on south M5)
	$(call expect_failure,$(FLOORPLAN_FAULTS)/opn_top_scan_ports.txt,^FAIL +pin sides and layers .*scan_out\[40\] at )
