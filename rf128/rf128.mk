# ==========================================================================
# rf128.mk: sources and settings of derivative R
# ==========================================================================

# Read with GRADE=rf128 alone. Derivative R is revision B with each staging
# bank in the 128 x 64 register file: revision B's sources with R's wrapper
# patch and the core reset fix of release 1.7 after them, W's floorplan
# procedures and R's own outline, SRAM arrangement, grid and parasitics.
include lp/lp.mk
GRADE_PATCHES += rf128/rtl.patch reset_fix/rtl.patch

LAYOUT_SCRIPTS = flow/common.tcl flow/$(1).tcl flow/picture.tcl flow/$(1)_1200.tcl flow/$(1)_1200_lp.tcl \
  flow/spare_clocks.tcl flow/spare_leaves.tcl flow/$(1)_wide.tcl flow/$(1)_rf128.tcl

# The shift and reset simulations take R's own model of the macro.
SRAM_MODEL := $(GRADE_SRC)/sim/$(SRAM_MASTER).sv

# Fault runs of R's floorplan rules, and the checks on its SRAM macro: the
# tie cells on address bit 6 and the derate and clock items on a name that
# matches no macro
include rf128/checks.mk
include rf128/checks_sram.mk
