.. ==========================================================================
.. r25_top_signoff_open.rst: the top's whole sign-off run on two tool rows
.. ==========================================================================

===================================================
r25: the top's whole sign-off run on two tool rows
===================================================

After r22 the top's configuration allowed the unused operation bits as
unread inputs, the shift-mode reset entry that matched nothing was removed,
and the pending list kept only what still failed. The partition's whole run
passed (r24). The whole run ``signoff run signoff/opn_top.toml -j 8
--record`` on the layout of r22 then gave:

.. code-block:: text

   OPEN  electrical   12 of 13 items passed, 93 s
   OPEN  ir           0 of 2 items passed, 840 s
   PASS  gatesim      20 of 20 items passed, 922 s
   PASS  mutants      2 of 2 items passed, 1478 s
   PASS  drc          3 of 3 items passed, 1678 s
   FAIL  levels       1 of 2 items passed, 0 s
   FAIL  record       0 of 1 items passed, 0 s

``levels`` and ``record`` failed only on their pending rows, under which
nothing failed any more; the rows are removed, which leaves the run OPEN on
the two tool rows. ``port_buffers`` finds 2,244 top ports wired straight to
partition pins, behind each of which the partition has its own port buffer,
and the drop check puts each partition's 42.4 mW on one M1 node at its centre
(8.34% on VDD, 4.86% on VSS there). ``make top-grid-drop`` reads the same
run's voltages at the top's own cells and gives 0.50% and 0.56% against the
1.5% share. The drop that the top grid adds at the partitions' own M5
supply pins is measured by neither check.

The main figures are given in the table below.

.. table:: Sign-off figures of the top

   ================================  =======================
   Figure                            Value
   ================================  =======================
   Setup slack (func, SS)            +70.1 ps
   Hold slack (func, FF)             +7.3 ps
   Power on the workload             178.2 mW
   Cells after synthesis             9,394
   Cell area (top level)             2,261.5 um2
   Die area                          34,891 um2
   Timed endpoints                   19,298
   Exceptions, endpoints they cover  28, 1,136
   DRC markers beyond stock blocks   0
   ================================  =======================
