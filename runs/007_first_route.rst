.. ============================================================================
.. 007_first_route.rst : first global and detailed routes
.. ============================================================================

===============================
Run 007: first route, 5 banks
===============================

1 Cause
=======

The first detailed route on the placement of run 006 stopped at once:

::

  [ERROR DRT-0073] No access point for g_bank\[4\].u_bank.u_context.u_macro/rdata_out[0]
  (fakeregfile_64x64). 955 pins have none ... 955 pins of blocks lie on no track of their layer

The context file's origin was the tile's north edge less its 28.0 um
height, 51.200 um for bank 0. Its M4 pins sit 0.108 um plus whole M4
pitches (0.048 um) above the origin, and the M4 tracks start at 0.012 um,
so the pins lay a third of a pitch off their tracks. The SRAMs, 46.8 um
high, had their pins on tracks.

With the context files moved onto the track grid, the route ended with 38
violations, all at the edges of SRAMs:

::

  Violations left: 11 Metal Spacing on M4, 5 Metal Spacing on M1, 5 Metal Spacing on M2,
  5 Metal Spacing on M3, 3 Corner Spacing on M1, ...
    16 at ( 128.45 79.20 ) - ( 128.47 79.20 ): an obstruction takes the tracks

Two causes lay under them. The east column's placed SRAM and the west
column's flushed SRAM, each snapped to the cell site, stood 14 nm apart,
and their obstructions broke the spacing on M1 to M4. The rows of tiles
abutted, so the lowest pin of an SRAM in rows 1 and 2 (48 nm above its
edge) could only be left by an M4 wire within 48 nm of the wide
obstruction of the SRAM below, where M4 asks 72 nm.

2 Fix
=====

The floorplan now rounds the context file's origin down to a whole number
of M4 pitches, puts the east column's placed SRAM exactly against the west
column's flushed SRAM, and leaves 0.096 um (two M4 pitches) between the rows
of tiles. The south band gives up the 0.192 um. CASEMENT-SRE floorplan and
clocking specification, section 3, gives the positions.

3 Results
=========

The figures of the three routes are given in the following table.

=================================  ==============  ==============  ==============
Figure                             First route     Context files   Rows apart,
                                                   on tracks       SRAMs abut
=================================  ==============  ==============  ==============
placed setup WNS at SS             +114.6 ps       +114.6 ps       +102.3 ps
CTS setup WNS at SS                +40.7 ps        +40.7 ps        +40.9 ps
global-route setup WNS at SS       +26.2 ps        +26.2 ps        +62.1 ps
global-route hold WNS at FF        +10.4 ps        +10.4 ps        +10.9 ps
hold buffers at global route       2,379           2,379           584
edges over the adjusted capacity   564 (688        564 (688        424 (429
                                   tracks)         tracks)         tracks)
edges over the track count         0               0               0
router violations                  stopped         38              0
detailed route time                                36 s            40 s
=================================  ==============  ==============  ==============

The global router cuts the capacity of M2 by half, M3 by 30% and M4 to M7
by 20%. Against that cut capacity 424 gcell edges stay over by 429 tracks,
but every one of them has free tracks left, and the detailed router closed
with no violation. In the first route most of the excess lay at the
crossing over bank 4's flushed SRAM in the top row (x 90 to 130 um, 247
tracks), where bank 4's SACK and response traffic runs east to the free
tile's logic, and in the 2.16 um strip between the top row and the die's
north edge. With the rows apart it moved south: 277 of the tracks lie
below y = 47 um, in the south band and along the channel-side pin edge of
bank 0's flushed SRAM. The congestion map of the delivered route is
``build/flow/casement_sre/grt/congestion.png``, drawn from the router's
report, since a second global route in OpenROAD for the picture had not
ended after 30 minutes.

The router reports 445 further markers that it does not count in its total,
the first a metal spacing on M7, between the supply stacks and the 10 nm
blockages of the reserved M7 tracks. Blockages are not drawn in the GDS.

4 Not checked
=============

The overflow against the cut capacity was not driven to zero. Opening the
top row's crossing (fewer supply stacks on the SRAMs' stripes, or bank 4's
traffic turned before the SRAM) was not tried.
