# ==========================================================================
# opn_top_1200.tcl: top settings of the 1.20 GHz speed grade
# ==========================================================================

# The repair at 833 ps puts more repeaters on the spine's exchange wires to
# A' in the channel beside it, and eight of those wires cross B' within 4 um
# at its north end, one track over the reserve there. M6 and M7 over the
# partitions carry only such crossing wires, with vias at their ends alone,
# so the grade keeps no global-route reserve on them.
set crossing_adjustment 0.0
