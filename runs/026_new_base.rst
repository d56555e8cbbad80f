.. ============================================================================
.. 026_new_base.rst : SRAM clock taps, spares, correlation trials, 1.3 findings
.. ============================================================================

=====================================================================
Run 026: SRAM clock taps, spare cells and the seventh correlation try
=====================================================================

1 Setting
=========

Release 2.0 is laid out from ``rtl/`` through the whole flow. Run 026 built
the pieces of that base one at a time, each in a build folder of its own at
8 threads, from the synthesized netlist and floorplan of ``rtl/`` that the
flow of commit ``b965e56`` made (``make FLOW=rtl``): the SRAM clock taps
(commit ``e680f5b``), the spare cells (commit ``dd6cc41``) and the
correlation trials, which ran on the ``e680f5b`` layout without spares.
The layouts are named in the tables as follows.

=============  ==============================================================
Layout         Content
=============  ==============================================================
run 021        release 1.2, whole run of commit ``0268cfb`` (taps by depth)
rtl, b965e56   ``rtl/`` in the flow of ``b965e56`` (taps by depth), density 0.70
taps           ``rtl/`` with taps by arrival (``e680f5b``), density 0.70
taps+spares    the same with the spare cells (``dd6cc41``), density 0.70
=============  ==============================================================

2 SRAM clock taps
=================

The run 024 record traced the fall of setup at SS to the SRAM clock taps.
The old rule fed each SRAM's clock buffer from the parent of the leaf
buffer nearest its clock pin, or from the root where the tree was
shallower, whatever that net's arrival. The new rule (floorplan and clocking
specification, section 7.2) feeds it from the tree net within 100 um whose
arrival gives the SRAM a lead of 100 ps over its partner registers, the
registers that launch its inputs or capture its read data, within a window
of 60 to 140 ps at SS. The first version kept the BUFx4 buffer and let
several SRAMs share a net. Nine SRAMs then took the net above one column's
clock gates, and the BUFx4 alone took 87 ps into the 25 fF pin, which left
the SRAMs of the top row no tap early enough (leads of 15 to 55 ps). The
buffer is now a BUFx12 (48 to 55 ps), and a net feeds two SRAM buffers at
most.

The lead of each SRAM at SS, as the flow reports it, is given in the
following table. The run 021 figures come from the same report run on its
databases.

========================  =========  =========  =========  ===========
SRAM                      run 021,   run 021,   taps+      taps+
                          tree       final      spares,    spares,
                                                tree       final
========================  =========  =========  =========  ===========
bank 0 context            -18.0      -17.1      107.3      107.4
bank 0 flushed            252.2      240.1      103.4      111.3
bank 0 placed             16.2       16.3       106.2      113.5
bank 1 context            -6.9       -1.6       90.3       89.6
bank 1 flushed            29.3       30.1       122.6      122.2
bank 1 placed             32.5       35.3       93.4       93.2
bank 2 context            1.2        -0.3       84.3       89.3
bank 2 flushed            140.4      138.1      101.5      97.9
bank 2 placed             31.2       29.4       89.3       92.5
bank 3 context            7.6        8.1        94.3       94.3
bank 3 flushed            42.3       43.4       119.6      122.8
bank 3 placed             242.7      239.6      86.5       86.9
bank 4 context            -9.9       -7.5       104.2      103.0
bank 4 flushed            26.1       28.8       115.2      114.0
bank 4 placed             25.8       29.3       87.1       91.5
========================  =========  =========  =========  ===========

Two SRAMs of run 021 hung on the root (bank 0's flushed and bank 3's
placed SRAM, some 240 ps ahead), and most others lagged their partners.
The tree stage's hold repair and the stage figures are given in the
following table.

===================================  =========  ===========  =========  ===========
Figure                               run 021    rtl,         taps       taps+
                                                b965e56                 spares
===================================  =========  ===========  =========  ===========
failing hold ends, tree stage        718        1,385        23         39
hold buffers, tree stage             2,452      3,708        59         101
setup after the tree, SS             +40.3      +49.6        +57.9      +55.7
setup after global route, SS         +34.5                   +31.1      +34.1
setup, extracted final, SS           +33.4      +44.7        +45.4      +48.0
hold, extracted final, SS / FF       +30.0 /    +31.1 /      +31.8 /    +31.5 /
                                     +11.9      +13.0        +13.0      +12.6
===================================  =========  ===========  =========  ===========

The margin after the tree is now set by bank 2's ``flushed_word[196]``
into the scanner's ``s2_commit_offset[0]`` (+57.9 ps), a path without an
SRAM, where in run 021 it was bank 0's context read into
``flushed_word[150]`` through three hold buffers. Placed cells, area and
power at TT of release 2.0 come from its whole run. On the trial layouts
the spare build gave 84,950 placed cells and 135.9 mW at TT in the
sign-off command's power check (run only with ``--only``).

The check ``make check-sram-clocks`` holds both reports to the window, and
fails with bank 0's flushed SRAM hung on the clock port's net
(``check-sram-clocks-bad``: lead 330.9 ps).

At density 0.68 with the spares, the rule of commit ``e680f5b`` stopped
the tree stage: bank 4's flushed SRAM kept a lead of 148 ps, since no tree
net within reach brought its BUFx12 within 38 ps of the plan, and the
corrective passes kept the tap that cost least. The rule now avoids taps
more than 30 ps off the plan while others are left, may take a BUFx4
(35 ps slower) where the BUFx12 cannot reach the window, and makes up to
six passes. At 0.68 five SRAMs then took a BUFx4 and every lead lay
between 82.6 and 125.7 ps. At 0.70 the tree stage's database is
byte-identical to that of the earlier rule, so the release 2.0 layout is
unchanged.

3 Spare cells
=============

The plan is the floorplan specification's section 10: 105 clusters of 11
LVT gates, 2 scan flops and a tie cell, 1,470 cells and 197.5 um2, on a
20 um grid and along the units that the CTRL change touched. The spares
are made after global placement and ahead of the scan stitch. Their
effect on the same flow is given in the following table.

=============================  ==============  ==============
Figure                         taps            taps+spares
=============================  ==============  ==============
starting utilization           61.2%           61.6%
placed cells, placement        80,569          82,078
utilization, placement         65.8%           66.3%
placed cells, final            83,011          84,950
utilization, final             66.4%           67.0%
setup SS after placement       +115.2          +109.5
setup SS after the tree        +57.9           +55.7
setup SS after global route    +31.1           +34.1
setup SS, extracted final      +45.4           +48.0
=============================  ==============  ==============

With the spares, ``make equiv`` (once the equivalence step took the spare
flops off its copy of the netlist, see Tools), ``make scan-flush`` on all
16 chains, the spare check and its three bad layouts, and the sign-off
command's ``equiv``, ``structure``, ``placement``, ``size``, ``lvs``,
``power`` and ``ir`` checks (run with ``--only`` on a copy of the
configuration that named this build) passed. The drop was 1.67%.

4 Slack correlation, seventh attempt
====================================

4.1 The paths
-------------

The new base at density 0.70 (the taps layout) has 41 of the 1,000 worst
paths more than 25 ps from the estimate (median +1.2 ps, largest
+48.0 ps; capacitance median 1.062), against 7 in run 021. Each path was
timed stage by stage through the same pins on both parasitics. Over 13,014
stages the delay error follows the slew times the capacitance error
(correlation 0.70): stages under 40 ps of slew are off by 0.5 ps on
average, those over 60 ps by 2.3 to 3.5 ps. The misses fall in groups.

* 24 run from a bank's ``command_psn`` into ``flushed_word`` or
  ``placed_word`` (25 to 41 ps slower in extraction), through the INVx2 or
  INVx3 trunk after the register (90 to 142 um, a third of it over the
  SRAMs, 110 to 135 ps of slew, about 7 ps each) and x1 complex gates
  driving 35 to 52 um nets that extract 10 to 29% heavy.
* 4 are port lanes (``fls_data``, ``arr_data``, ``fls_valid``) whose
  detailed routes take 87 to 103 vias against 15 to 32 in the global route.
  Their wire delay is 34 to 52 ps extracted against 18 to 30 ps estimated
  with the capacitance only 7 to 16% heavy, so the error is resistance.
* No path starts at an SRAM read port now that the SRAMs lead.

At the neighbouring densities single shared nets decide the count: at
0.68 the AND2x4 trunk of ``fls_valid`` gives 30 of 77 misses (extracted at
0.74 of its estimate, against 1.09 at 0.70), and at 0.72 the ``sack_ready``
enable tree gives 51 of 65 (0.59 to 0.90, mostly over the SRAMs). Nets
lying 80% or more over the SRAMs extract at 0.990 of the estimate against
1.069 for the rest, and no other class (fan-out, layer share) stands out.

4.2 Trials
----------

Each trial restarted at the route stage from its density's baseline and
was judged by the correlation at densities 0.68, 0.70 and 0.72. What each
set is given after the table, which gives the paths over 25 ps, the
median and largest difference in ps, the ends over, the capacitance
median, and the setup margins after global route and at the extracted
final layout.

=========  ========  ====  ======  =======  ====  =====  =====  =====
Trial      Density   Over  Median  Largest  Ends  C      grt    final
=========  ========  ====  ======  =======  ====  =====  =====  =====
baseline   0.68      77    +1.6    +60.5    70    1.060  +33.8  +57.6
baseline   0.70      41    +1.2    +48.0    35    1.062  +31.1  +45.4
baseline   0.72      65    +6.5    -33.4    64    1.064  +36.2  +50.5
A          0.68      130   +3.6    +39.7    126   1.062  +51.5  +63.7
A          0.70      65    +1.5    -52.0    47    1.061  +46.9  +53.0
A          0.72      213   +15.9   -37.7    208   1.063  +41.6  +51.7
B          0.68      39    +0.3    +53.3    40    1.071  +33.8  +58.9
B          0.70      57    -2.5    -42.0    51    1.070  +31.1  +46.3
B          0.72      22    +5.5    -49.6    6     1.071  +36.3  +49.4
C          0.68      84    +11.1   -52.2    35    1.065  +33.8  +58.3
C          0.70      88    +1.6    +56.7    91    1.062  +30.8  +46.3
C          0.72      101   +7.0    +32.6    101   1.066  +23.8  +42.0
D          0.70      75    +0.6    -46.3    25    1.067  +46.9  +53.2
E          0.70      75    -3.1    -62.0    66    1.064  +31.9  +46.7
F          0.70      379   -19.3   -70.2    260   1.066  +31.1  +48.0
G          0.68      21    +2.1    +66.5    20    1.068  +24.9  +53.2
G          0.70      44    +1.0    -43.8    41    1.065  +32.8  +50.3
G          0.72      177   +8.5    -47.1    127   1.067  +34.8  +51.5
=========  ========  ====  ======  =======  ====  =====  =====  =====

* A, sensitivity: before the repair at global route, every logic driver on
  the worst path of the 2,000 worst ends with an estimated output slew over
  60 ps took the smallest size of its family and threshold that meets
  60 ps (568 to 668 drivers).
* B, systematic pricing: at both estimates of the route stage, each net's
  capacitance was scaled by 1 - 0.045 times its share of guide length over
  the macros (about 8,700 nets). The value 0.955 was fitted at 0.70 and
  judged at 0.68 and 0.72.
* C, the shared trunks: nets on 5 or more of those paths got a BUFx6f
  halfway along where their wire is slow and long (31 to 42 nets), or
  their driver sized as in A (103 to 131).
* D is A with B. E timed the same trunks on the extraction of the trial
  detailed route, as the clock nets are. F gave 80 such trunks double
  spacing. These ran at 0.70 only, where each was already worse.
* G, the vias, which the port lanes and F pointed to: the route stage
  priced each cut's resistance at the fitted value times 1.531, the ratio
  of detailed to global-route vias on the nets of 20 um or more at 0.70
  (429,262 against 280,309). On the nets of the worst paths the extra vias
  follow the wire-delay error (correlation 0.62, about 0.14 ps a via), but
  the ratio grows with length (1.35 on nets of 20 to 30 um, 2.0 over
  100 um).

Every margin held in every trial (final hold +10.8 ps or more).

4.3 Result
----------

None is adopted, since none improves all three densities, and the flow
stays as in the taps layout. A cut the
``command_psn`` misses from 24 to 5 at 0.70, but the sized stages became
wire-bound with the same error per stage, and faster top paths let other
groups into the 1,000 (134 ``sack_ready`` paths at 0.72). B's class is real
but about 5% strong. Timed on the baseline layouts without a new layout,
it gave 78, 46 and 43, and the full runs differ from that by -39, +11 and
-21 paths only because the repair reacted to the new estimate. F repeats
run 023's sign flip: the spaced trunks took 126 to 131 vias against 50 to
95 without the rule, so their error is resistance, which the capacitance
price cannot reach. G fixed the slow port lanes and most ``command_psn``
paths, but one value for every cut overprices the many short nets that
did not miss, so every path moved about 3 ps toward a pessimistic estimate
and the fast groups went over instead (``s1_`` paths at 0.70, the
``sack_ready`` tree at 0.72). A price that grows with a net's length was
not tried.

What limits the figure is the layout-to-layout spread of a few nets that
many of the worst paths share: one such net lies between 0.74 and 1.10 of
its estimate from one layout to the next, and its whole group crosses
25 ps together. There was one run per trial and density, and the spread
between runs is about the size of the effects; no estimate of that noise
was made. The trials ran on the layout without spares.

5 Two findings on release 1.3
=============================

5.1 Cell counts
---------------

The picture of release 1.3 gave 84,677 cells in its header, and the README
gave the 84,572 placed cells of the sign-off command. Sign-off counts every
placed standard cell but fill, taps and end caps, known by their cell
type. The picture left them out by instance name (``FILLER_``, ``TAP_``,
``PHY_``), and the change stage had put back 105 fill cells that no new
cell covered under names of its own (``CHANGE_FILL_*``), which it counted.
In the run 024 change DEF there are 84,145 logic cells, 322 TIEHI and 105
TIELO cells and those 105 fill cells. The picture now leaves out fill,
taps and end caps by cell type and counts 84,572 on that DEF, as sign-off
does.

5.2 Clock load that a change adds to a leaf
-------------------------------------------

The change stage now bounds the clock load that a change adds to one
leaf (flow document, section 2.4): a new register counts its 0.46 fF clock
pin and 0.1 fF for each um to the nearest register of the leaf, a leaf may
take 3.0 fF, and a register goes to the nearest leaf with room within
20 um. The stage stops with an error that names the register when no leaf
has room. The bound aims at 5 ps of shift at the leaf's registers: a BUFx4
leaf slows by 1.32 ps per fF at SS, and the shift after routing came out
about 1.3 times the estimate. On release 1.3's inputs, in a copy of the run
024 build, the results are given in the following table.

============================  ===========  ==============
Figure                        release 1.3  with the bound
============================  ===========  ==============
leaves that took registers    16           24
most registers on a leaf      25           5
worst shift of a leaf's base  22.4 ps      6.9 ps
registers at SS
setup at SS                   +33.1 ps     +32.6 ps
hold at SS                    +27.5 ps     +30.5 ps
============================  ===========  ==============

The worst shift still exceeds the 5 ps aim, leaves left alone move by
0.9 ps (median) since the router lays each touched leaf again, and the
bound was fitted on this one change. ``make FLOW=change change-leaf-bad``
runs the stage with a bound of 0.4 fF, below one clock pin, and the stage
stops on the first register. Release 1.3's database was not rebuilt.
