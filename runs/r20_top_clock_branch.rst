.. ==========================================================================
.. r20_top_clock_branch.rst: partition clock pins on a branch of their own
.. ==========================================================================

===================================================
r20: a branch of its own for the partition clocks
===================================================

The first clock tree of the top put the four partition clock pins on the
same tree as the spine's 2,997 flip-flops, with the partitions' clock tree
delay from their timing view as the pins' insertion. The tree builder met
that insertion for the spine, which it clocked at 341 to 356 ps, but left the
pins themselves far apart at the slow corner:

.. code-block:: text

   u_pair_a_mirror/clk   130.7 ps
   u_pair_b/clk          173.4 ps
   u_pair_a/clk          199.6 ps
   u_pair_b_mirror/clk   241.9 ps

That is 112 ps against the specification's 10 ps. The builder balances a
cluster of sinks, not four macro pins 180 um apart, so the pins now leave
the clock net before the tree is built and get a branch of their own
(``attach_pair_clocks`` in ``flow/opn_top.tcl``). A trunk buffer stands on
the spine's axis level with the pins, an outer and an inner buffer beside it
drive the A and A' pair and the B and B' pair, and a leaf buffer stands beside
each pin, in the spine for B and B' and in the channel for A and A'. The row
is mirrored about the spine's axis, so A and A' stay within 0.1 ps of each
other, and so do B and B'. The outer and inner buffers are sized for the
least spread between the two pairs.

Two further faults showed in the first runs of the branch. The repairs after
the tree legalize as they go, and they carried every new clock buffer out of
the spine's region into the channels, because a cell of no group may not
stay in a region: the trunk went to x = 58.7 um in the A and B channel, and
the pins ended 85 ps apart again. The branch and the tree now join the
region's group right after the tree is built, and after each repair.

The pins were then balanced so that the middle of the partition's clock
window (the minimum and maximum clock tree paths of its view) met the spine's
mean arrival. That window starts with the SRAM clock pins, which lead the
partition's flip-flops by design, so the spine ended early against the
partition's own registers. Hold failed at the fast corner on the wires from
the source ports to the partitions, which carry no buffer and which no repair
can pad:

.. code-block:: text

   u_pair_a/src_a_data[120] (opn_pair)   162.0  153.9   -8.1 (VIOLATED)
   u_pair_a/src_a_data[101] (opn_pair)   161.9  153.9   -8.0 (VIOLATED)

The balance is now chosen on those wires. A chain of buffers at the root of
the spine's tree delays the spine, or a later tap off the spine's tree delays
the branch, whichever gives the wires between the top's ports and the
partition pins the best worst setup and hold slack over both corners. The
table below compares the two balances with the same tree settings (a skew
bound of 20 ps), at the clock-tree stage with estimated wires. The views
came from the partition's clock-tree database.

.. table:: Balance of the two levels (top, clock tree, estimated wires)

   ================================  ==============  ==============  ==============
   Figure                            Stock tree      Window middle   Port wires
   ================================  ==============  ==============  ==============
   Partition pins, latest (slow)     241.9 ps        135.0 ps        122.0 ps
   Partition pins, spread (slow)     111.2 ps        0.5 ps          0.8 ps
   Spine flip-flops, spread (slow)   15.1 ps         5.6 ps          5.6 ps
   Worst hold, fast corner           not repaired    -8.1 ps         +8.1 ps
   Worst slack on the port wires     not measured    -8.1 ps         +9.4 ps
   Skew over both levels (slow)      not measured    39.2 ps         45.5 ps
   ================================  ==============  ==============  ==============

Latencies and spreads are taken without derates. The skew over both levels
counts each partition's flip-flops and SRAMs at the pin's arrival plus the
clock tree delay of its view. The branch stops the stage if the pins come out
more than 10 ps apart (``pair_pin_spread``); a run with that limit set to
0.1 ps stopped as it should:

.. code-block:: text

   Error: attach_pair_clocks: partition pins 1.3 ps apart, limit 0.1 ps

On the views of the placed partition the stage also stops. Their clock pin
is the partition's whole unbuffered clock net (775 fF), so even the largest
leaf buffer left the pins at 374 to 395 ps and 21 ps apart. The top's back
end needs the views of the partition with its tree.

The tree builder was run both with a skew bound of 20 ps and with none. With
none it spent skew on the spine's paths (spread 18 ps at the slow corner,
setup +90 ps at the tree against +46 ps), within the top's 30 ps share, and
the flow runs with whatever bound ``tools/tools.mk`` gives the top, at
present none.
