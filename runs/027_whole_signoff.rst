.. ============================================================================
.. 027_whole_signoff.rst : whole sign-off run of release 2.0
.. ============================================================================

==========================================
Run 027: whole sign-off run of release 2.0
==========================================

1 Setting
=========

Release 2.0 is ``rtl/`` laid out whole by ``make`` (``FLOW=rtl``), with the
SRAM clock taps chosen by arrival and the 1,470 spare cells of run 026. Run
027 was ``make signoff SIGNOFF_ARGS="--record -j 4"`` in a fresh clone of
commit ``8df32da`` with an empty ``build/`` and the locked limits beside
the checkout. A first start on ``0a28223`` was stopped after 30 minutes,
since its model comparison failed on the hold of ``arr_valid`` (section
4); ``8df32da`` explains that difference and brings the integration notes
to release 2.0. The final DEF of the run is byte-identical to that of
``make`` in the working build and in run 026's spare build.

Two commits came after the run. ``0e83295`` makes the SRAM tap rule reach
the window at density 0.68, where it had stopped the tree stage; at 0.70
its tree-stage database is byte-identical to that of ``8df32da``, so the
layout of this run is that of the later commits too. ``521243f`` lets the
correlation's retiming match a path that takes another arc inside one
cell, which the layout of this run did not need.

2 Verdict
=========

The sign-off command ended with the line below, and the make exited 2
after 8,054 s, since one project check, the slack correlation, failed.
Every other project check passed: the stage margins, the floorplan, scan,
M7 and threshold targets, the SRAM clock leads, the spare cells,
equivalence, scan shift through all 16 chains, the four-state and
random-start resets, the view checks (with the ``fls_`` and ``arr_`` hold
of the models explained) and the release comparison (8 of 8 runs equal).

::

    SIGNOFF PASS casement_sre: 30 passed; not applicable: frozen, antenna, levels, record
    FAIL  slack correlation: 63 of the 1000 worst paths (1000 ends) differ by over 25 ps;
          median -4.2 ps, largest -40.4 ps (extracted minus estimated)

The record check wrote its 17 figures to ``runs/signoff.csv`` and compared
nothing, as in a whole run.

The check lines of the sign-off log, with each check's end time in the
run:

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 3 s
    PASS  size         2 of 2 items passed, 62 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 85 s
    PASS  design       14 of 14 items passed, 101 s
    PASS  equiv        6 of 6 items passed, 588 s
    PASS  placement    4 of 4 items passed, 592 s
    PASS  lvs          7 of 7 items passed, 888 s
    PASS  crossings    7 of 7 items passed, 2479 s
    PASS  grid         7 of 7 items passed, 2876 s
    PASS  bench        16 of 16 items passed, 2921 s
    PASS  electrical   13 of 13 items passed, 3146 s
    PASS  parasitics   3 of 3 items passed, 3148 s
    PASS  slack        36 of 36 items passed, 3156 s
    PASS  corners      11 of 11 items passed, 3157 s
    PASS  macros       11 of 11 items passed, 3632 s
    PASS  coverage     3 of 3 items passed, 3638 s
    PASS  rtl          6 of 6 items passed, 3806 s
    PASS  routing      6 of 6 items passed, 4078 s
    PASS  power        4 of 4 items passed, 4361 s
    PASS  ir           2 of 2 items passed, 4729 s
    PASS  exceptions   3 of 3 items passed, 4734 s
    PASS  constrained  19 of 19 items passed, 4734 s
    PASS  clocks       16 of 16 items passed, 4735 s
    PASS  sdc          21 of 21 items passed, 4736 s
    PASS  gatesim      24 of 24 items passed, 4786 s
    PASS  drc          3 of 3 items passed, 5658 s
    PASS  mutants      2 of 2 items passed, 5720 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       13 of 13 items passed, 1677 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared


3 Against release 1.3
=====================

The figures of release 2.0 are given against release 1.3 (run 024) in the
following table. Sign-off figures are the sign-off command's; margins,
correlation and the stage figures are the project's own checks.

==================================  ====================  ====================
Figure                              release 1.3, run 024  release 2.0, run 027
==================================  ====================  ====================
setup at SS / TT / FF               +40.0 / +170.2 /      +58.8 / +178.9 /
                                    +219.0 ps             +216.4 ps
hold at SS / TT / FF                +26.3 / +20.0 /       +31.3 / +19.0 /
                                    +11.8 ps              +12.5 ps
shift setup at SS                   +4.52 ns              +4.52 ns
margin after placement              +127.9 ps (1.2)       +109.5 ps
margin after the tree               +40.3 ps (1.2)        +55.7 ps
margin after global route           +34.5 ps (1.2)        +34.1 ps
margin, extracted final             +33.4 ps (1.2),       +48.0 ps
                                    +33.1 after change
hold buffers of the tree stage      2,452 (1.2, run 021)  101
failing hold ends, tree stage       718 (1.2, run 021)    39
placed cells                        84,572                84,950; 83,480
                                                          without the 1,470
                                                          spares
cell area                           12,164 um2            12,327 um2
SLVT share                          4.9%                  3.5%
static drop                         1.74%                 1.67%
power at TT                         134.8 mW              135.9 mW
clock power at TT                   5.4 mW                6.3 mW
clock skew, port skew (sign-off)    38.3 ps, 14.3 ps      48.6 ps, 21.8 ps
paths over 25 ps at 0.70            5 (7 on 1.2)          63
paths over at 0.68 / 0.72           26 / 115 (1.2,        142 / 257
                                    run 019)
capacitance median                  1.063                 1.066
global-route overflow               0                     0
router violations, DRC, LVS         0, pass, pass         0, pass, pass
mutants, control mutants            29 of 30, 20 of 20    29 of 30, 20 of 20
coverage, lines and branches        100%, 99.3%           100%, 99.3%
faults                              13 of 13              13 of 13
release comparison                  8 of 8 equal          8 of 8 equal
==================================  ====================  ====================

The densities 0.68 and 0.72 are layouts of the flow of ``0e83295`` and
``521243f`` in a work tree, with only the placement density changed,
through the ECO stage and the correlation's retiming. At 0.68 five SRAMs
took a BUFx4, the tree stage's hold repair found 247 failing ends and
inserted 468 buffers, and the margins were +100.4, +58.9, +42.5 and
+54.4 ps. At 0.72 it found 129 and inserted 269, the margins were +109.6,
+55.7, +33.0 and +49.6 ps, and the final hold at SS was +8.9 ps.

4 Findings
==========

Four record figures are worse than release 1.3's, each for a known
cause. The cell area rose by 163 um2: the spares take 197.5 um2, and the
tree stage's hold buffers fell from 2,452 to 101 against release 1.2's
layout. The power rose by 1.1 mW, 0.9 mW of it in the clock tree, which
now clocks the 210 spare flops as well. The timed ends rose by 420, the D
and scan inputs of the spare flops. The wire length rose by 0.05%.
Setup and hold at SS improved by 18.8 and 5.0 ps, and the drop fell.

The clock skew that sign-off measures rose from 38.3 to 48.6 ps and the
port skew from 14.3 to 21.8 ps; both stay within their limits. The leads
of the SRAMs over their partners lie between 86.9 and 122.8 ps at SS on
the extracted layout, within the window of 60 to 140 ps, where release
1.3's ran from -17.1 to 240.1 ps.

The slack correlation is the project's one open row. On release 2.0, 63
of the 1,000 worst paths differ by more than 25 ps, 29 of them from bank
3's ``flushed_m_psn`` register into its flushed words (17 from bit 6
alone), a shared trunk as in run 026. At the neighbouring densities the
flow of the later commits gave 142 and 257. The figure moves with the
layout by more than any of the seven attempts has moved it, and release
1.3's 5 remains the best. It stays in ``signoff/pending``.

The release run (``signoff run --release -j 4`` on this build and commit)
is run 028.
