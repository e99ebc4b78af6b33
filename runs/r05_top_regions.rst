.. ==========================================================================
.. r05_top_regions.rst: repair buffers and the spine region
.. ==========================================================================

========================================
r05: repair buffers and the spine region
========================================

In r04 timing repair ended with +141 ps, and the placed design read
-46.1 ps after legalization. The legalizer had moved 996 cells by more than
10 um, up to 101 um, and the wire length had grown by 18%
(``tools/logs/r05_top_place.txt``). One of them, ``rebuffer4142``, went from
(138.6, 44.8) um in the spine to (223.0, 15.4) um in the B' and A' channel.

The spine's cells form a group that must stay in the spine region, between B
and B'. Buffers that repair adds belong to no group, and the legalizer keeps
cells of no group out of a region, so each buffer that repair had put in the
spine was carried to a channel.

Before the legal placement, each cell of no group that stands in a region
now joins the region's group (``join_regions``). A second run showed the
same for buffers that repair had left over the spine half of B or B': they
went to the A and B channel, up to 150 um away. Those within half a
partition width of the spine (``region_reach``) join it too.

.. table:: Before and after (top, legal placement)

   ======================  ==========  ============  =============
   Figure                  r04         In region     Within reach
   ======================  ==========  ============  =============
   Max displacement        101.0 um    149.5 um      11.6 um
   HPWL change             +18%        +4%           0%
   WNS                     -46.1 ps    +62.6 ps      +61.0 ps
   TNS                     -46.1 ps    0             0
   ======================  ==========  ============  =============
