.. ==========================================================================
.. r24_pair_signoff_pass.rst: the partition's whole sign-off run passes
.. ==========================================================================

==============================================
r24: the partition's whole sign-off run passes
==============================================

The partition's sign-off run r13 ended OPEN on one check, gatesim, whose
twenty runs failed before the reset had reached the registers:

.. code-block:: text

   fail  fma_valid bits differ: 0101                       (random start, cycles 1 and 2)
   fail  credit_overflow (rtl/opn_seq_credits.sv:80)       (all-ones start, 1000 ps)

Two causes stood behind it. The bench compared outputs from the first
cycle, and the RTL's assertions were disabled only by the synchronized reset,
which reads high from an all-ones start until the reset has passed the
synchronizer. The bench now judges nothing until the reset has been low for
eight cycles (commit 71d4cfe), and each module with assertions arms them
when it first sees its reset (commit 3dae8c7); synthesis drops the flag, so
the partition's netlist and layout stayed as they were.

The whole run ``signoff run signoff/opn_pair.toml -j 8 --record`` on the
layout of r13 and the RTL of 3dae8c7 then gave:

.. code-block:: text

   PASS  gatesim      20 of 20 items passed, 953 s
   PASS  drc          3 of 3 items passed, 1018 s
   PASS  mutants      2 of 2 items passed, 1036 s
   SIGNOFF PASS opn_pair: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The main figures are given in the table below. Paths that touch the SRAM
rest on its typical-only view and are estimates.

.. table:: Sign-off figures of the partition

   ================================  ===================
   Figure                            Value
   ================================  ===================
   Setup slack (func, SS)            +11.9 ps
   Hold slack (func, FF)             +7.7 ps
   Clock latency (SS)                159.0 ps
   Clock skew                        20.8 ps
   Clock slew at registers           31.3 ps
   Port skew                         7.1 ps
   Static IR drop                    0.44% (limit 0.5%)
   Power on the workload             42.4 mW
   Mutants, all / control            93.3% / 80.0%
   Coverage, lines / branches        100% / 100%
   DRC markers beyond stock blocks   0
   Placed cells                      21,173
   ================================  ===================
