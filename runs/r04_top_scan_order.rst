.. ==========================================================================
.. r04_top_scan_order.rst: scan chain order and the flow's timing view
.. ==========================================================================

================================================
r04: scan chain order and the flow's timing view
================================================

After r03 the top's six failing endpoints were all scan inputs of
flip-flops, with the worst at -63.0 ps:

.. code-block:: text

   scan_in[100] (in)                     450.0  input external delay
   input4607/Y (BUFx2)                   590.6
   rebuffer4972/Y (BUFx2)                855.4
   u_shuffle.g_capture[1].held_word[30]$_DFF_P_/SI   880.8
   slack (VIOLATED)                      -63.0

The flow reads the constraints with ``scan_en`` and ``test_mode`` free, so
that repair sees the shift paths too, and the idle scan ports carry a 450 ps
delay in that view. The chains had been cut from one serpentine over bands
of rows, so chain 100 began half way up the spine, 60 um from its port at
the south end.

Each chain now takes a strip of its domain's flip-flops by x, climbs the
strip's west half and comes back down its east half, so that both ends lie
at the south end beside the scan ports. The stage summaries also give the
functional mode as sign-off reads it (``scan_en`` and ``test_mode`` at 0)
beside the flow's view.

.. table:: Before and after (top, placement)

   ===========================  ==========  ==========
   Figure                       Before      After
   ===========================  ==========  ==========
   WNS, flow view               -63.0 ps    -46.1 ps
   Failing scan-input paths     6           0
   Chains, core and ring        16 and 2    16 and 2
   ===========================  ==========  ==========

The one miss left was ``src_valid`` to ``u_pair_a_mirror`` at -46.1 ps,
which r05 traced to the legalizer.
