.. ==========================================================================
.. r29_credit_guard_eco.rst: first ECO runs of the release 1.1 credit guard
.. ==========================================================================

==============================================
r29: credit guard ECO on release 1.0's top
==============================================

The release 1.1 credit guard (*eupheme-opn specification*, section 5.4, and
*eupheme-opn release 1.1: credit guard*) was built as an ECO on the final
database of release 1.0 (run r28, commit f3423d2) and judged by
``signoff/opn_top_eco.toml`` and the project's own checks. The runs below used
a copy of r28's build folder, so that release 1.0's layouts were those of the
release run.

Tool rows tried again
=====================

The sign-off command is now version 1.6d. Its top run on r28's layouts was
repeated for the two tool rows (``--only electrical,ir``) before any work on
the change. It failed the slew and capacitance of all four partition clock
pins (2.49 ns, 778 fF against 0.32 ns and 184 fF), read 4.14% of VDD drop at
the clock leaf beside A', and still failed ``port_buffers``. The partition's
timing views in that folder were the placed partition's, with no clock tree
behind the ``clk`` pin, because the floorplan checks that ran after r28
rebuild the views from placement. With the final views, in the ECO's own run
below, the clock pins pass and the drop reads 3.95% and 3.90% at the
partitions' centre nodes, as in r28. Both tool rows therefore stand, and the
top's sign-off must always run on the final views (``PAIR_VIEWS_FROM=final``,
which ``make eco-final`` and ``make top-final`` set).

ECO runs
========

The failing runs on the way are listed in the table below with their causes
and fixes.

.. table:: Failing ECO runs

   ========================  ==============================================  ==============================================
   Run                       Failure                                         Fix
   ========================  ==============================================  ==============================================
   ECO stage, first tries    No register ``credit_count[0]``; no core        Registers looked up without the database's
                             reset found at ``credit_returned``              escapes; reset traced through inverter pairs
   ECO stage                 Station 0's answer found as station 1's         Candidates that a station 1 register reaches
                             command decode (``_05348_``)                    are left out; the answer is ``_05347_``
   Sign-off subset           rtl, structure and crossings could not read     New nets take a ``_net`` suffix
                             the netlist: a cell and a net with one name
   Sign-off subset           frozen could not open release 1.0's database    The start is release 1.0's final DEF
                             (schema 0.139 against its reader's 0.129)
   Sign-off subset           frozen clock_tree: the three new registers      Excepted, with their reason
   ========================  ==============================================  ==============================================

The ECO stage takes 30 s. It added 13 cells, and repair added 10 buffers on
the nets that the change touches, all placed without moving a release 1.0
cell. Detailed routing of the 47 changed nets ended with no violation.

Whole sign-off run of the ECO
=============================

The whole run of ``signoff/opn_top_eco.toml`` on the ECO's layout, with
release 1.0's bench, ended as follows.

.. code-block:: text

   SIGNOFF FAIL opn_top_eco (not signed off): 28 passed; failed: ir, electrical, record; not applicable: antenna, rebuilt, faults

``ir`` and ``electrical`` failed only on the two tool rows, which had no
``opn_top_eco`` row in ``signoff/pending`` yet, and ``record`` on the missing
row of ``runs/signoff.csv``. Every other check passed, ``frozen`` among them
(23 cells added, 0 removed, 0 resized, 0 moved, 47 nets rerouted), and so
did ``equiv`` and ``rtl`` against the patched RTL. The figures before and
after the ECO are given in the table below.

.. table:: Top before and after the ECO

   ====================================  ====================  ====================
   Figure                                Release 1.0 (r28)     ECO (r29)
   ====================================  ====================  ====================
   Setup, sign-off                       +87.2 ps              +50.5 ps
   Hold, sign-off                        +7.0 ps               +7.1 ps
   Setup, layout flow's estimate         +85.3 ps              +37.9 ps
   Flat setup, slow corner               +63.8 ps              +50.5 ps
   Flat hold, fast corner                +3.4 ps               +3.7 ps
   Clock insertion, skew over levels     317.6 ps, 60.4 ps     317.6 ps, 60.3 ps
   Power                                 177.0 mW              177.0 mW
   Drop at the centre nodes (tool)       3.95%, 3.90%          3.95%, 3.90%
   Cells, cell area                      14,623, 2,287.8 um2   14,646, 2,291.4 um2
   ====================================  ====================  ====================

The worst setup path of the top now runs from the count registers through
the guard to the scoreboard. Every own check passed on the ECO's top:
scan shift 28 and 118 items, reset 11, flat timing 400, clocks 38, cell
shares 4, grid share 22 (top share at most 1.05% of VSS) and port buffers 11,
none failed.

The mutant check passed, but one survivor was in the change itself:
``!credit_dropped`` stuck at 1, which removes the guard. Release 1.0's bench
sends no extra credit, so nothing caught it. The bench of release 1.1
(``test=credit_guard``) answers it.
