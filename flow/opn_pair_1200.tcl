# ==========================================================================
# opn_pair_1200.tcl: partition settings of the 1.20 GHz speed grade
# ==========================================================================

# Hold padding of the spine outputs. The send side keeps 281 ps inside the
# partition, and the padding for the -70 ps minimum takes most of it. An
# SLVT buffer's slow-corner delay is 1.6 times its fast-corner delay,
# against 1.9 for RVT, so the same hold costs less setup.
set hold_buffer BUFx2_ASAP7_75t_SL
