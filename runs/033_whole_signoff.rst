.. ============================================================================
.. 033_whole_signoff.rst : whole sign-off run of release 2.1 with port drivers
.. ============================================================================

==========================================================================
Run 033: whole sign-off run of release 2.1 with strong drivers on its pins
==========================================================================

1 Setting
=========

Release 2.1 is ``rtl/`` as in run 031, laid out whole by ``make`` from
synthesis to the final stage. The route stage now gives the event lanes'
long input wires strong drivers and repeaters (commit ``c3fff4c``, trial 4
of run 032), and the model comparison counts the hold of ``plc_`` among its
explained groups (commit ``67c501b``). Synthesis, floorplan, placement and
the clock tree are those of run 031.

Run 033 was ``make signoff SIGNOFF_ARGS="--record -j 4"`` in a fresh clone
of commit ``9bba38a`` with an empty ``build/`` and the locked limits beside
the checkout. Its final DEF and the four committed views are byte-identical
to those of ``make`` in the working build, from which the layout picture
was drawn. The run took 5,816 s.

2 Verdict
=========

The sign-off command passed every check that applies, with the lock beside
the checkout. The make exited 2 after 5,816 s, since one project check
failed, the slack correlation (own-checks). Every other project check
passed: the stage margins, the floorplan, scan, M7 and threshold targets,
the SRAM clock leads, the spare cells, scan shift through all 16 chains,
the four-state and random-start resets, equivalence, the timing-model
comparison, the abstract and hand-off SDC checks, and the near-the-top
benches. The record check wrote 17 figures to the clone's
``runs/signoff.csv``, which is committed.

::

    SIGNOFF PASS casement_sre: 30 passed; not applicable: frozen, antenna, levels, record
    FAIL  slack correlation: 60 of the 1000 worst paths (1000 ends) differ by over 25 ps;
          median -1.6 ps, largest +69.2 ps (extracted minus estimated)
    MODEL PASS: every figure within 10.0 ps, except hold:fls_ and hold:plc_ and hold:arr_
          from -10.0 to 18.0 ps at every port as explained

3 Against run 031
=================

Sign-off figures are the sign-off command's.

==================================  ====================  ====================
Figure                              run 031               run 033
==================================  ====================  ====================
setup at SS / TT / FF               +71.7 / +153.4 /      +71.3 / +157.3 /
                                    +189.6 ps             +196.1 ps
hold at SS / TT / FF                +32.2 / +20.4 /       +32.3 / +20.3 /
                                    +12.3 ps              +12.2 ps
shift setup at SS                   +4.55 ns              +4.54 ns
stage margins: placement, tree,     +138.5, +58.5,        +138.5, +58.5,
global route, extraction            +42.3, +56.6 ps       +42.3, +54.1 ps
placed cells                        84,697                84,811
cell area                           12,277 um2            12,305 um2
wire length                         929,076 um            929,452 um
SLVT share                          4.7%                  4.6%
static drop                         1.76%                 1.76%
power at TT                         136.3 mW              136.5 mW
clock skew, port skew               38.3 ps, 17.4 ps      38.9 ps, 17.8 ps
paths over 25 ps (correlation)      62 (median +1.3,      60 (median -1.6,
                                    largest +65.4 ps)     largest +69.2 ps)
capacitance median                  1.063                 1.064
router violations, DRC, LVS         0, pass, pass         0, pass, pass
coverage, lines and branches        100%, 99.0%           100%, 99.0%
mutants, control mutants            29 of 30, 20 of 20    29 of 30, 20 of 20
faults                              18 of 18              18 of 18
model comparison at 10 ps           fails on ``arr_``     passes; ``plc_``
                                    setup (16.9 ps) and   hold up to 13.6 ps,
                                    ``plc_`` hold (18.9   explained
                                    ps)
==================================  ====================  ====================

The route stage resized 245 buffers and inverters of the lanes' input
chains to BUFx6f or INVx5 (18 were strong already) and added 107 BUFx6f
repeaters; the other 7 of the 114 more placed cells come from the
repairs.

4 Slack correlation
===================

The misses on paths from the lanes' pins into their skid registers fell
from 20 to 4, and those inside the banks rose, so the count moved from 62
to 60. By start and end register the misses fall into the following
groups (working build, whose layout is this run's).

===================================================  =======
Group                                                Paths
===================================================  =======
a bank's ``flushed_m_psn`` into its flushed words    19
the SACK builder's commit copies into its head       13
entries
a bank's ``command_psn`` into its flushed words      5
``arr_data`` and ``fls_data`` pins into the lanes'   4
skid registers
other                                                19
===================================================  =======

By bank, 29 of the misses end in bank 0, 11 in bank 3, 4 or 5 in each
other bank and 6 outside the banks; 41 have less slack in extraction than in the estimate. The row
stays in ``signoff/pending`` with its figure.

5 Timing models
===============

On the views of this layout every figure lies within 10 ps of the flat
timing but the explained hold groups, which lie within their bounds at SS:
``arr_`` from -0.2 to +0.6 ps, ``plc_`` from -0.1 to +13.6 ps and ``fls_``
from -0.1 to +10.6 ps. The largest unexplained difference is the setup of
``rsp_ready`` (6.5 ps at SS). ``make compare-models-bad`` was run on the working
build's views, which equal this run's, and failed each of its three skewed
copies of ``arr_valid``'s arcs, as it must. The integration notes, section
7.2, give the table.

6 Not run
=========

The release run (``signoff run --release``) was not made on this build,
since a project check stays open. The metal stage, the release 1.2
comparison and the proof against release 2.0 are outside the build and
were not run.
