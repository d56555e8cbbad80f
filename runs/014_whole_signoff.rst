.. ============================================================================
.. 014_whole_signoff.rst : whole sign-off run of the closure milestone
.. ============================================================================

===========================================
Run 014: whole sign-off from a fresh clone
===========================================

1 Setting
=========

``make signoff SIGNOFF_ARGS="--record -j 4"`` ran on a fresh clone of commit
``bf2ead0`` with an empty build folder: synthesis, the whole flow, the GDS,
the views, the sign-off command and, beside it, the project's own checks.
Its final DEF and its abstract and timing models were byte for byte those
of the main build, which made the analyses below.

Two changes came after run 013. The hand-off abstract check found the
M9 strap stacks at the row ends under two straps standing 11 nm from a
reserved M7 track, closer than the layer's spacing to a wire on it; the
reservation now removes every stack within that spacing (974 stacks against
529). That moved the placement, like the small changes of run 012. The
final ECO also repairs hold below 5 ps, the difference by which sign-off
read a hold path under the flow's extraction in run 013; it added 103
functional hold buffers, none in shift mode.

2 Sign-off report
=================

The sign-off command ended as follows (wall time of each check in its line).

::

  PASS  rebuilt      4 of 4 items passed, 3 s
  PASS  size         2 of 2 items passed, 56 s
  N/A   antenna      the kit has no antenna rules
  PASS  structure    7 of 7 items passed, 73 s
  PASS  design       14 of 14 items passed, 92 s
  PASS  grid         7 of 7 items passed, 258 s
  PASS  crossings    7 of 7 items passed, 346 s
  PASS  equiv        6 of 6 items passed, 355 s
  PASS  lvs          7 of 7 items passed, 439 s
  PASS  placement    4 of 4 items passed, 1106 s
  PASS  macros       11 of 11 items passed, 1910 s
  PASS  bench        16 of 16 items passed, 1994 s
  PASS  power        4 of 4 items passed, 2087 s
  PASS  electrical   13 of 13 items passed, 2192 s
  PASS  parasitics   3 of 3 items passed, 2195 s
  PASS  slack        36 of 36 items passed, 2200 s
  PASS  corners      11 of 11 items passed, 2203 s
  PASS  routing      6 of 6 items passed, 2495 s
  PASS  rtl          6 of 6 items passed, 2580 s
  PASS  ir           2 of 2 items passed, 2714 s
  PASS  coverage     3 of 3 items passed, 2885 s
  PASS  exceptions   3 of 3 items passed, 3372 s
  PASS  constrained  19 of 19 items passed, 3372 s
  PASS  clocks       16 of 16 items passed, 3372 s
  PASS  sdc          21 of 21 items passed, 3374 s
  PASS  gatesim      24 of 24 items passed, 3576 s
  PASS  drc          3 of 3 items passed, 4208 s
  PASS  mutants      2 of 2 items passed, 4228 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        6 of 6 items passed, 0 s
  PASS  faults       9 of 9 items passed, 657 s
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS casement_sre: 29 passed; not applicable: lock, frozen, antenna, levels, record

Sign-off's figures: setup at SS, TT and FF +57.9, +159.1 and +213.6 ps in
func mode, +4.49 ns in shift mode; hold at SS, TT and FF +28.7, +15.4 and
+9.9 ps in both modes; static drop 11.7 mV (1.67%); 81,345 placed cells;
power 134.5 mW at the workload (TT). The one survivor of the mutants is
bank 1's release-queue count, which the review table (row M1) proves
invisible at the bank's ports. The whole ``make signoff`` took 5,415 s and
exited 2, for the slack correlation alone.

3 Own checks
============

The project's checks ran beside the command and all passed but one.

::

  pass  place margin: setup +108.0 ps at SS, margin +70 ps
  pass  cts margin: setup +54.2 ps at SS, margin +40 ps
  pass  grt margin: setup +43.6 ps at SS, margin +20 ps
  pass  final margin: setup +58.2 ps at SS, margin +0 ps
  pass  capacitance correlation: median extracted over estimated wire capacitance 1.064 on 11417 nets over 20 um
  FAIL  slack correlation: 18 of the 1000 worst ends differ by over 25 ps; median +5.9 ps, largest +33.7 ps
  pass  reserved tracks empty: 0 shapes on reserved M7 tracks
  pass  SLVT share: 3.6% of 81345 cells
  SCAN FLUSH PASS: 16 chains
  XPROP PASS: no unknown control output after reset
  equivalence, final against synthesized netlist: EQUIVALENT (exit 0)
  random-start runs: test=basic and test=review, seeds 1 to 4: BENCH PASS
  ABSTRACT PASS: 1356 of 1356 reserved M7 tracks open
  HANDOFF SDC PASS: func and shift (WNS and WHS equal to 0.001 ps)
  MODEL PASS: every figure within 10.0 ps, except hold:fls_ as explained

The stage figures at SS were +108.0 ps after placement, +54.2 ps after the
clock tree, +43.6 ps after global route and +58.2 ps after extraction.

4 Estimate against extraction
=============================

On the 1,000 worst ends of this layout the difference splits as follows
(``scripts/slack_breakdown.py``, extracted minus estimated, ps).

::

  part         median     mean    least     most
  slack          +6.0     +4.8    -32.2    +34.0
  launch        -26.5    -25.1    -58.1    -12.3
  capture       -22.1    -21.7    -27.5     +0.0
  data           -3.1     -2.4    -29.5    +40.5
  wire           -0.1     +0.5    -39.8    +34.0
  cell           -3.9     -1.5   -170.7   +208.3

The data wires now agree at the median, and no layer's resistance or
capacitance term exceeds 2 ps a path. The estimate still prices the clock
trunks about 17% heavy, which puts 22 to 27 ps on each clock side and a few
ps of skew on a path. A fit of the table on this layout differs from the
committed fit (on run 011's layout) by 3.6% at most a layer (capacitance of
M2), so the table is consistent with the delivered extraction.

Two further lines of the breakdown, added after this run and read on the
same path reports, bound what a better clock estimate could gain:

::

  ends over 25 ps: 19
  without the clock differences: median +1.8 ps, least -34.1, most +28.4, ends over 25 ps: 8
  ends whose worst path starts elsewhere in each timing: 366, of them over 25 ps: 7 of 19

With the launch and capture differences taken out, 8 ends would still be
over 25 ps, so a clock estimate alone cannot close the figure. The router's
estimate prices a wire by its layer only and lowers the resistance of a
wider non-default wire, but not the capacitance of a wider-spaced one, so
the clock trunks, routed at double spacing, cannot be given a value of their
own in it. Of the 19 ends, 7 have their worst path start at a different
register or memory in each timing: the two timings disagree on which path
is worst. The three where extraction is slower start at a context
memory's read data in the estimate and at a bank register in extraction,
on their way to a flush word; in the four where it is faster, both start points
are registers of one bank (scanner, release queue and update logic). (The breakdown counts 19 ends over
from the path reports; the correlation check, on the slack tables, counts
18.)

5 Congestion
============

Eight gcell edges exceed the reduced capacity by one track each: seven
where bank 0's channel opens into the south band (x 62 to 92 um, y 27 to
32 um) and one in bank 4's channel. The picture ``014_congestion.png`` maps
them and ``014_routed.png`` shows the routed layout. On the routed layout
the detailed router filled 91% to 98% of the free tracks of M2 to M7 in the
densest 1% of 2.16 um squares, within the measured cuts.

6 Before and after
==================

The main figures against run 011 are given below.

=======================================  ================  ================
Figure                                   Run 011           Run 014
=======================================  ================  ================
sign-off verdict                         PASS, 28 checks   PASS, 29 checks
setup at SS, TT, FF (sign-off, ps)       +75.7, +184.5,    +57.9, +159.1,
                                         +236.2            +213.6
hold at SS, FF (sign-off, ps)            +30.3, +13.1      +28.7, +9.9
setup after place / cts / grt /          +94.7 / +50.1 /   +108.0 / +54.2 /
extraction (SS, ps)                      +61.1 / +65.3     +43.6 / +58.2
slack correlation, ends over 25 ps       34                18
slack difference, median / largest       +14.6 / +41.8     +5.9 / +33.7
capacitance correlation, median          0.979             1.064
gcell edges over the reduced capacity    477               8
shift-mode ECO hold buffers              511               0
reserved M7 tracks open in the abstract  none              1,356 of 1,356
static drop                              1.67%             1.67%
faults caught                            none configured   9 of 9
coverage, lines and branches             99.7%, 98.9%      100%, 99.3%
placed cells                             86,545            81,345
=======================================  ================  ================

7 Not run
=========

The release run (``signoff run --release``) was not run: a whole run takes
about 90 minutes and did not fit in the session after this one, and with
two rows open in the pending list it could not pass, since a release allows
nothing open. It ran later on this run's build, as run 015. CI (``bash .ci/run``) passed on a fresh clone of ``bf2ead0``
with an empty HOME: 12 passed, 0 failed, in 989 s.
