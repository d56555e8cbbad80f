.. ============================================================================
.. 021_whole_signoff.rst : whole sign-off run of the map parts
.. ============================================================================

=================================================
Run 021: whole sign-off of the map parts
=================================================

1 Setting
=========

``make signoff SIGNOFF_ARGS="--record -j 4"`` ran on a fresh clone of commit
``0268cfb`` with an empty build folder and the locked limits beside the
checkout. The flow gave the layout of run 020 to the last figure up to
extraction, and its ECO stage put a buffer back after ``sack_ready``. The
abstract and the timing models were equal to the committed ones. The whole
make took 6,673 s and exited 2, for the slack correlation alone.

2 Results
=========

The sign-off command ended with ``SIGNOFF PASS casement_sre: 30 passed;
not applicable: frozen, antenna, levels, record``. Every check passed,
the electrical check with 13 of 13 items and the fault check with 10 of 10
faults caught, the new one (a commit PSN copy one cycle stale) among them.
Its main figures are compared with those of run 017 (release 1.1) in the
following table.

======================================  ========================  ========================
Figure                                  Run 017                   Run 021
======================================  ========================  ========================
setup at SS / TT / FF (ps)              +61.8 / +162.3 / +216.3   +39.8 / +169.7 / +218.1
hold at SS / TT / FF (ps)               +32.6 / +18.0 / +11.9     +30.0 / +20.0 / +11.9
margins, place and CTS (ps)             +108.0 / +54.2            +127.9 / +40.3
margins, GRT and extracted (ps)         +41.5 / +45.8             +34.5 / +33.4
paths over 25 ps (median, largest)      25 (-4.5, -43.4 ps)       7 (-1.3, -45.6 ps)
ends over 25 ps                         19                        6
capacitance median                      1.064                     1.062
gcell edges over                        0                         0
static drop, worst rail                 1.67%                     1.74%
power at TT                             134.5 mW                  134.7 mW
placed cells                            81,694                    84,265
SLVT share                              3.5%                      4.9%
mutants                                 29 of 30, 20 of 20        29 of 30, 20 of 20
coverage, lines and branches            100%, 99.3%               100%, 99.3%
======================================  ========================  ========================

The project's checks beside it passed but the slack correlation: the
margins, the capacitance median, the floorplan, scan and M7 checks, scan
shift through 16 chains, the four-state and random-start resets,
equivalence and the view checks. The CTS margin passes by 0.3 ps.

3 Release run
=============

The release run on this build and commit was made after this record, as
run 022, and made this layout release 1.2.
