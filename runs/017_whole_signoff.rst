.. ============================================================================
.. 017_whole_signoff.rst : whole sign-off run of the run 016 flow
.. ============================================================================

=================================================
Run 017: whole sign-off of the run 016 flow
=================================================

1 Setting
=========

``make signoff SIGNOFF_ARGS="--record -j 4"`` ran on a fresh clone of commit
``3ec3c72`` with an empty build folder and the locked limits beside the
checkout: synthesis, the whole flow, the GDS, the views, the sign-off
command and, beside it, the project's own checks. The flow is that of
trial 8 of run 016, and the build gave every stage figure of that trial to
the last digit. Its abstract and timing models were byte for byte the
committed ones. The whole make took 6,712 s and exited 2, for the slack
correlation alone.

2 Sign-off report
=================

The sign-off command ended as follows (wall time of each check in its line).

::

  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  PASS  rebuilt      4 of 4 items passed, 5 s
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed, 96 s
  PASS  design       14 of 14 items passed, 98 s
  PASS  structure    7 of 7 items passed, 120 s
  PASS  grid         7 of 7 items passed, 298 s
  PASS  equiv        6 of 6 items passed, 330 s
  PASS  placement    4 of 4 items passed, 568 s
  PASS  lvs          7 of 7 items passed, 610 s
  PASS  rtl          6 of 6 items passed, 933 s
  PASS  macros       11 of 11 items passed, 1040 s
  PASS  crossings    7 of 7 items passed, 1720 s
  PASS  coverage     3 of 3 items passed, 1811 s
  PASS  bench        16 of 16 items passed, 1811 s
  PASS  power        4 of 4 items passed, 2327 s
  PASS  electrical   13 of 13 items passed, 2373 s
  PASS  parasitics   3 of 3 items passed, 2384 s
  PASS  slack        36 of 36 items passed, 2392 s
  PASS  corners      11 of 11 items passed, 2394 s
  PASS  ir           2 of 2 items passed, 3275 s
  PASS  routing      6 of 6 items passed, 3444 s
  PASS  exceptions   3 of 3 items passed, 3958 s
  PASS  clocks       16 of 16 items passed, 3959 s
  PASS  constrained  19 of 19 items passed, 3959 s
  PASS  sdc          21 of 21 items passed, 3960 s
  PASS  gatesim      24 of 24 items passed, 3992 s
  PASS  drc          3 of 3 items passed, 4919 s
  PASS  mutants      2 of 2 items passed, 4947 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        6 of 6 items passed, 0 s
  PASS  faults       9 of 9 items passed, 1014 s
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS casement_sre: 30 passed; not applicable: frozen, antenna, levels, record

Sign-off's figures: setup at SS, TT and FF +61.8, +162.3 and +216.3 ps in
func mode, +4.52 ns in shift mode; hold at SS, TT and FF +32.6, +18.0 and
+11.9 ps in both modes; static drop 11.7 mV (1.67%); 81,694 placed cells;
power 134.5 mW at the workload (TT); no router violation. The one survivor
of the mutants is again bank 1's release-queue count (review table, row
M1).

3 Own checks
============

The project's checks ran beside the command and all passed but one.

::

  pass  place margin: setup +108.0 ps at SS, margin +70 ps
  pass  cts margin: setup +54.2 ps at SS, margin +40 ps
  pass  grt margin: setup +41.5 ps at SS, margin +20 ps
  pass  final margin: setup +45.8 ps at SS, margin +0 ps
  pass  capacitance correlation: median extracted over estimated wire capacitance 1.064 on 11415 nets over 20 um
  FAIL  slack correlation: 25 of the 1000 worst paths (1000 ends) differ by over 25 ps; median -4.5 ps, largest -43.4 ps
  note  slack by end, not the limit: 19 of the 1000 worst ends differ by over 25 ps; median -0.9 ps, largest -42.8 ps
  pass  reserved tracks empty: 0 shapes on reserved M7 tracks
  pass  SLVT share: 3.5% of 81694 cells
  SCAN FLUSH PASS: 16 chains
  XPROP PASS: no unknown control output after reset
  equivalence, final against synthesized netlist: EQUIVALENT (exit 0)
  random-start runs: test=basic and test=review, seeds 1 to 4: BENCH PASS
  ABSTRACT PASS: 1356 of 1356 reserved M7 tracks open
  HANDOFF SDC PASS: func and shift (WNS and WHS equal to 0.001 ps)
  MODEL PASS: every figure within 10.0 ps, except hold:fls_ as explained

No gcell edge is over the global router's reduced capacity, at the first
global route or after its repair.

4 Estimate against extraction
=============================

The clock nets are timed at global route on their extraction from a trial
detailed route. The launch and capture differences of the 1,000 worst ends
are +0.0 ps (-30.3 to +12.4) and +0.1 ps (-1.8 to +1.7) at the median,
against -26.5 and -22.1 ps in run 014. Of the 25 paths over 25 ps, 21 are
slower in extraction, into the SACK builders' head entries, the flush
words and bank 4's release queue. The global routes of their nets match
the detailed routes in length (0.974), and the difference lies in the
capacitance per um, which follows each net's neighbours (run 016,
section 4).

5 Before and after
==================

The main figures against run 014 are given below.

=======================================  ================  ================
Figure                                   Run 014           Run 017
=======================================  ================  ================
sign-off verdict                         PASS, 29 checks   PASS, 30 checks
                                                           (lock among them)
setup at SS, TT, FF (sign-off, ps)       +57.9, +159.1,    +61.8, +162.3,
                                         +213.6            +216.3
hold at SS, TT, FF (sign-off, ps)        +28.7, +15.4,     +32.6, +18.0,
                                         +9.9              +11.9
setup after place / cts / grt /          +108.0 / +54.2 /  +108.0 / +54.2 /
extraction (SS, ps)                      +43.6 / +58.2     +41.5 / +45.8
slack correlation by path, over 25 ps    21 (median +4.0,  25 (median -4.5,
                                         largest +33.7)    largest -43.4)
slack correlation by end, over 25 ps     18 (median +5.9,  19 (median -0.9,
                                         largest +33.7)    largest -42.8)
launch / capture difference, median      -26.5 / -22.1     +0.0 / +0.1
capacitance correlation, median          1.064             1.064
gcell edges over the reduced capacity    8                 0
static drop                              1.67%             1.67%
power at the workload (TT)               134.5 mW          134.5 mW
placed cells                             81,345            81,694
wire length                              875,059 um        873,053 um
=======================================  ================  ================

The run 014 figures by path are those of its layout rebuilt unchanged
with the check of run 016.

6 Not run
=========

CI (``bash .ci/run``) passed on a fresh clone of ``3ec3c72`` with an empty
HOME: 12 passed, 0 failed, in 1,207 s. The release run followed on this
build as run 018.
