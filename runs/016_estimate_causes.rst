.. ============================================================================
.. 016_estimate_causes.rst : slack correlation and overflow at their causes
.. ============================================================================

=======================================================
Run 016: slack correlation and overflow at their causes
=======================================================

1 Setting
=========

Release 1.0 left two rows in the pending list: the slack correlation (18 of
the 1,000 worst setup ends over 25 ps) and 8 gcell edges over the global
router's reduced capacity. Run 016 is a set of trials of the flow on the
frozen netlist, each at 8 threads in a work tree of its own, restarting
from the run 014 databases where a trial left the earlier stages alone.
Every trial was judged on its global route and then run to extraction.
The RTL did not change. Trial 8 is the configuration of the commit that
ends this run, and its build reproduced every figure below to the last
digit.

2 What the check measures
=========================

The specification holds the slack of the 1,000 worst setup paths. The
check compared the worst slack of each end in the two timings, so at 7 of
the 19 ends over in run 014 it compared two different paths. It now takes
the 1,000 worst paths of extraction and times each of them again on the
global-route estimate through the same pins and transitions
(``flow/analysis/retime_paths.tcl``). The per-end figure is printed beside
it.

The breakdown of run 014 counted 19 ends over and the check 18. The
breakdown's path reports estimated the global-route database anew in a
session of their own, and an estimate from the saved guides differed from
the route stage's own by up to 5.7 ps at an end (median 0.4 ps). The route
stage now keeps its estimate as SPEF, and the check, the path reports and
the breakdown all read it: on the run 014 layout the path reports then
agree with the stage's table to 0.05 ps, and both count 18 ends.

On the run 014 layout the two figures are as follows.

::

  by path: 21 of the 1000 worst paths (1000 ends) differ by over 25 ps; median +4.0 ps, largest +33.7 ps
  by end:  18 of the 1000 worst ends differ by over 25 ps; median +5.9 ps, largest +33.7 ps

3 The clock at global route
===========================

The wire table is fitted to signal nets and priced the clock trunks,
routed at double spacing, about 17% heavy. Three ways of giving the clock
nets their routed parasitics at global route were tried.

- The clock nets routed in detail ahead of the signals, with the other
  nets marked special meanwhile, and extracted alone. Their wires came out
  about 39% light, since the wires beside, above and below them were still
  missing (final extraction over that value 1.64 on the trunks, 1.68 on the
  leaves), and 31 ends went over 25 ps.
- The same pre-route kept in the layout, with the clock nets extracted on a
  trial route of the signals (trials 6 and 7). The router kept the clock
  wires nearly unchanged (24,678 against 24,691 um), but the signals routed
  around them, and 73 and 74 ends and paths went over.
- The clock nets extracted on a trial detailed route of the whole design,
  which is taken back before the signals are routed again (trials 5 and 8).
  This is the flow's method. On trial 8 the final extraction over the
  trial's is 1.001 at the median of the 847 clock nets (1.002 on the 164
  nets before the leaf buffers, 1.001 on the leaves).

The launch and capture differences of the 1,000 worst ends
(``scripts/clock_arrivals.py``, extracted minus estimated, ps) are given in
the following table.

=========  ===========================  ===========================
Part       Run 014                      Trial 8
=========  ===========================  ===========================
launch     -26.5 (-58.1 to -12.3)       +0.0 (-30.3 to +12.4)
capture    -22.1 (-27.5 to 0.0)         +0.1 (-1.8 to +1.7)
=========  ===========================  ===========================

The largest launch differences are ends whose worst path starts at another
register in each timing. With the clock exact, the paths that remain over
are almost all slower in extraction: the clock error of run 014 had offset
an error of the data nets in the other direction.

4 Global against detailed routes
================================

``make route-compare`` compares the global and detailed routes of the data
nets on the worst path of each end over 25 ps. On run 014 (183 nets of 18
ends) the global routes total 3,162 um against 3,230 um routed (0.979, and
0.987 over the whole die), and one net only is more than 2 um longer in
the global route. The router's own length report adds a gcell to every
global wire, which looks like a detour but is none. On trial 8 (162 nets of
19 ends) the figures are 2,958 against 3,038 um (0.974), with no net longer
by 2 um in the global route. The global routes do not detour, so no router
setting can take out extra wire.

The estimate's error lies in the capacitance per um, which follows a net's
neighbours. Where extraction was faster (12 ends of run 014, mostly SRAM
address inputs of bank 0) the nets are long M5 and M6 runs over the SRAMs
with few neighbours, priced 21% to 35% heavy.

::

  net         length global / routed   wire C estimated / extracted (fF)
  _051493_    77.5 / 78.6 um           12.76 / 9.86
  net5428     100.3 / 100.2 um         15.66 / 12.94
  _074895_    88.3 / 86.0 um           15.84 / 12.31

Where extraction was slower (flush words and PSN registers) the nets lie in
crowded channels, 0% to 12% longer when routed and 8% to 44% heavier. One
value per layer cannot price both.

On trial 8, 21 of the 25 paths over are slower in extraction: 9 into the
SACK builders' head entries from the placed commit pointers, 8 into flush
words from the PSN and command registers, 3 into bank 4's release queue
from its scanner and 1 into a placed-side register of bank 0. These are the
wide fan-outs of the banks, laid in the crowded channels and the south
band. The 4 faster ones start at bank 1's scanner and end at its flushed
SRAM's address and the registers beside it.

The 8 edges over of run 014 lie in gcell columns under M9 straps, whose via
stacks take M6 tracks where they cross a channel mouth. The router takes
whole tracks from each 0.57 um gcell edge, about nine on M6 and twelve on
M4, so the cut of 0.15 on M6 cost two tracks where the densest 1% of 2.16 um
squares had left 9% of M6 (under one track) empty. A cut of 0.02 on M4 or M6
left the same 8 edges, and no cut on M6 removed all of them. Region
adjustments at the mouths or over the strap columns only moved the overflow
to the region edges (121 and 416 edges). M4 and M6 are therefore not cut.

5 Bank regions
==============

Trial 2a of run 012 stopped in placement, and its log gives the cause. In
this placer a region that holds cells is closed to every other cell, of
whatever type the region is. The cells of no region, about 11,000 um2,
were left 5,261 um2 of rows, and the placer stopped with a utilization of
209% outside the regions.

Trials 12 to 14 gave every cell a bank or no bank before global placement,
the registers by name and every other cell by the bank of most of its
neighbours (nets over 32 pins left out), and made one region per bank: its
channel and rows at one mouth, 2,500 to 3,100 um2 for about 1,850 um2 of
cells. The cells of no bank kept the side bands and the rest of the south
band and free tile, and the regions were removed after global placement.
From 98% to 99% of each bank's cells stayed in its region at densities of
0.68, 0.70 and 0.72, and no bank's centroid moved by more than 3.6 um. The
misses then gathered in whichever bank was packed densest (424 of 437 ends
in bank 4 at 0.70, whose logic crossed its flushed SRAM into the free tile,
and 148 of 191 in bank 2 at 0.68), and the overflow rose to 33 to 95 edges.
A first set that gave banks 2 and 4 the west band made their words cross
the placed SRAMs, and 1,601 edges overflowed. The regions are not in the
flow.

6 Trials
========

The trials are listed in the following table. Setup is at SS in ps; the
overflow counts the gcell edges over the adjusted capacity after the
global-route repair; the correlation gives the paths over 25 ps, the median
and the largest difference, or the ends (marked e) where only those were
measured.

=====  ============================================  =====  =====  ========  =====================  ====  =====
Trial  Change                                        grt    final  overflow  correlation            ends  C
=====  ============================================  =====  =====  ========  =====================  ====  =====
014    run 014                                       43.6   58.2   8         21, +4.0, +33.7        18    1.064
1      cuts from the densest 1% of run 014           43.5          8
2      run 014 cuts, M6 not cut                      43.8   51.3   0         e 87, +4.0, +44.5      87    1.062
3      1 and M6 not cut                              43.9   47.9   0         e 32, +5.2, -49.7      32    1.063
4      M4 and M6 not cut                             48.5   51.6   0         e 22, +5.5, -48.5      22    1.060
5      clock on a trial extraction                   40.1   46.8   4         28, +0.9, -67.9        19    1.067
6      clock routed ahead and kept                   43.5   49.6   3         e 73, -3.2, -38.1      73    1.054
7      4 and 6                                       41.1   47.8   0         74, -5.1, -67.9        71    1.054
8      4 and 5                                       41.5   45.8   0         25, -4.5, -43.4        19    1.064
9      8 with the table refitted on 8                33.4   37.6   0         28, +2.9, -61.1        28    1.040
10     8 at density 0.68                             28.3   51.6   0         21, -0.8, +44.7        29    1.067
11     8 at density 0.72                             23.5   32.9   0         36, +0.7, -48.4        26    1.067
12     run 014 with bank regions, density 0.68       64.6   50.1   95        e 191, +14.8, -43.3    191   1.062
13     the same at 0.70                              22.6   11.8   35        e 437, +17.0, +51.4    437   1.067
14     the same at 0.72                              37.2   24.7   33        e 35, +9.9, +55.2      35    1.065
=====  ============================================  =====  =====  ========  =====================  ====  =====

Two estimates that the router offers were timed on trial 5's layout
without a new layout: its forecast from the extraction rules (65 paths
over) and the same with a factor for lone and crowded wires (115 and 124
paths over, capacitance median 1.22 to 1.24). Trial 8 repeated on the
committed files gave the same layout.

7 Result
========

Trial 8 is the flow of this run. The clock nets are timed on their
extraction at global route, and M4 and M6 are not cut. No gcell edge is
over the adjusted capacity at densities of 0.68, 0.70 and 0.72, so the
overflow row is closed, and the congestion map ``016_congestion.png``
shows no edge over. The slack correlation stays open after this fourth
attempt: 25 of the 1,000 worst paths differ by more than 25 ps (median
-4.5 ps, largest -43.4 ps), 19 ends by end. The trials at densities 0.68
and 0.72 gave 21 and 36 paths. Every stage margin holds on trial 8
(+108.0, +54.2, +41.5 and +45.8 ps). The misses are data nets whose
capacitance per um the one value per layer cannot give, and the placements
that hold each bank at its own tiles did not remove them.
