# ==========================================================================
# wide.mk: sources and settings of derivative W
# ==========================================================================

# Read with GRADE=wide alone. Derivative W is revision B in the 3 to 1
# outline: the same sources, patches and own checks, with the floorplan,
# pins, grid and clock tree of its own settings files.
include lp/lp.mk

LAYOUT_SCRIPTS = flow/common.tcl flow/$(1).tcl flow/picture.tcl flow/$(1)_1200.tcl flow/$(1)_1200_lp.tcl \
  flow/spare_clocks.tcl flow/spare_leaves.tcl flow/$(1)_wide.tcl

# Fault runs of W's own floorplan rules
include wide/checks.mk
