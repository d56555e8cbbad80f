.. ============================================================================
.. 031_whole_signoff.rst : whole sign-off run of release 2.1 from synthesis
.. ============================================================================

==================================================================
Run 031: whole sign-off run of release 2.1 laid out from synthesis
==================================================================

1 Setting
=========

Release 2.1 is ``rtl/`` laid out whole by ``make`` from synthesis to the
final stage: the SATURATE bit of ``CTRL`` and ``ID`` 32'h5352_4502, with
two faults of the RTL mended (commit ``b0dd727``). The flushed pipeline
now classes an event against the commit PSN of the update two cycles
ahead, taken from its S2 stage, and ``ARR_FORWARDED``, ``ARR_IGNORED`` and
``BAD_ID`` count at the port transfer. The route stage now keeps its
incremental global route open across its repairs and the legalization
(commit ``173070e``). The metal stage of runs 029 and 030 is outside the
build.

Run 031 was ``make signoff SIGNOFF_ARGS="--record -j 4"`` in a fresh clone
of commit ``ef6c659`` with an empty ``build/`` and the locked limits
beside the checkout. Its final DEF and netlist and the four committed views
are byte-identical to those of ``make`` in the working build. The run took
5,246 s.

2 Verdict
=========

The sign-off command passed every check that applies, with the lock
beside the checkout (below). The make exited 2 after 5,246 s, since two
project checks failed: the slack correlation (own-checks, section 5) and
the timing-model comparison (view-checks, section 6). Every other project
check passed: the stage margins, the floorplan, scan, M7 and threshold
targets, the SRAM clock leads, the spare cells, equivalence, scan shift
through all 16 chains, the four-state and random-start resets, the
near-the-top benches, and the abstract and hand-off SDC checks. The record
check wrote 17 figures to the clone's ``runs/signoff.csv``, which is
committed. The 18 faults include the two that bring back the faults of
this release, ``f1_stale_window_class`` and ``f2_count_at_head``.

::

    SIGNOFF PASS casement_sre: 30 passed; not applicable: frozen, antenna, levels, record
    FAIL  slack correlation: 62 of the 1000 worst paths (1000 ends) differ by over 25 ps;
          median +1.3 ps, largest +65.4 ps (extracted minus estimated)
    MODEL FAIL: 6 figures differ by over 10.0 ps, lie outside their explained bounds or are missing

3 Route stage
=============

Before its mend the route stage ran ``repair_timing -setup``,
``repair_timing -hold``, the held-net repair and ``detailed_placement``,
and only then ``global_route -start_incremental`` and at once
``global_route -end_incremental``, so a cell that the legalization moved
would have kept global routes drawn to its old pins under the stage's
margin, its saved estimate and the detailed router's guides. The stage now
starts the incremental route before the repairs and ends it after the
legalization, as the ECO stage does.

The mended RTL was laid out twice in the working build, with the route
stage before and after its mend, from the same tree-stage database. The
routed DEF and the saved SS estimate (``grt_ss.spef``) came out
byte-identical, and so did every figure below. The repairs added 1,314
hold buffers, resized 229 cells and buffered 3 held nets, all placed
legal, so the legalization moved no cell:

::

    total displacement          0.0 u
    max displacement            0.0 u

===============================  ==================  ==================
Figure                           route stage before  route stage after
===============================  ==================  ==================
setup at global route, SS        +42.3 ps            +42.3 ps
paths over 25 ps (correlation)   62 of 1,000         62 of 1,000
capacitance median               1.063               1.063
===============================  ==================  ==================

The mend therefore changes nothing on this layout, and takes effect on a
layout whose legalization moves cells.

4 Against release 2.0
=====================

The figures of release 2.1 against release 2.0 (run 027) are given in the
following table. Sign-off figures are the sign-off command's.

==================================  ====================  ====================
Figure                              release 2.0, run 027  release 2.1, run 031
==================================  ====================  ====================
setup at SS / TT / FF               +58.8 / +178.9 /      +71.7 / +153.4 /
                                    +216.4 ps             +189.6 ps
hold at SS / TT / FF                +31.3 / +19.0 /       +32.2 / +20.4 /
                                    +12.5 ps              +12.3 ps
shift setup at SS                   +4.52 ns              +4.55 ns
stage margins: placement, tree,     +109.5, +55.7,        +138.5, +58.5,
global route, extraction            +34.1, +48.0 ps       +42.3, +56.6 ps
placed cells                        84,950                84,697
cell area                           12,327 um2            12,277 um2
wire length                         915,915 um            929,076 um
SLVT share                          3.5%                  4.7%
static drop                         1.67%                 1.76%
power at TT                         135.9 mW              136.3 mW
clock skew, port skew               48.6 ps, 21.8 ps      38.3 ps, 17.4 ps
paths over 25 ps (correlation)      63 (median -4.2,      62 (median +1.3,
                                    largest -40.4 ps)     largest +65.4 ps)
capacitance median                  1.066                 1.063
router violations, DRC, LVS         0, pass, pass         0, pass, pass
coverage, lines and branches        100%, 99.3%           100%, 99.0%
mutants, control mutants            29 of 30, 20 of 20    29 of 30, 20 of 20
faults                              13 of 13              18 of 18
model comparison at 10 ps           pass, ``arr_`` and    fails on ``arr_``
                                    ``fls_`` hold         setup (16.9 ps) and
                                    explained             ``plc_`` hold (18.9
                                                          ps)
==================================  ====================  ====================

The worst setup path at SS in the flow's extraction runs through the first
gap search of bank 1's scanner, from ``s1_commit[0]`` into ``s2_commit``
(+56.6 ps). The new forward of the flushed pipeline reaches the flushed
words with +122.2 ps at SS (bank 3, ``flushed_word[47]``), and the counter
pulses now decoded at the ports with +149.2 ps (``BAD_ID`` of the flush
lane), in the flow's extraction with the ports' input delays.

5 Slack correlation
===================

The correlation of the 1,000 worst extracted paths with the global-route
estimate misses by 62 paths, against 63 on release 2.0. The median
difference over the 1,000 paths has turned from -4.2 to +1.3 ps, and the
largest miss (+65.4 ps) has more slack in extraction than in the
estimate, but 37 of the 62 misses have less. By start and end register
the misses fall into the following groups.

===================================================  =======  ============
Group                                                Paths    Extracted
                                                              against
                                                              estimate
===================================================  =======  ============
a bank's ``flushed_m_psn`` into its flushed words    15       worse
``arr_data`` pins into the arrival lane's skid       11       worse
registers
the SACK builder's commit copies into its head       11       better in
entries                                                       10
``fls_data`` pins into the flush lane's skid         9        better in 7
registers
a bank's ``command_psn`` into its map words          5        worse
other                                                11       either
===================================================  =======  ============

The row stays in ``signoff/pending`` with its figure.

6 Timing models
===============

``make compare-models`` now judges every port of the explained hold
groups, within 10 ps below and 18 ps above the flat figure, and its bad
case skews three arcs of ``arr_valid`` (setup -30 ps, hold -30 and +30
ps). On the working build, whose views equal this run's, each fails on
``arr_valid``'s row, as it must:

::

    ss     input setup                 arr_         39       7.4       7.6   -29.5  arr_valid  FAIL
    ss     input hold                  arr_         39     265.9     265.7   -30.2  arr_valid  FAIL; from -30.2 at arr_valid to 1.1 at arr_data[30], allowed -10.0 to 18.0
    ss     input hold                  arr_         39     265.9     295.8    29.8  arr_valid  FAIL; from -0.3 at arr_data[37] to 29.8 at arr_valid, allowed -10.0 to 18.0

On the views of this layout the explained groups lie within their bounds
(``arr_`` hold -0.3 to +1.1 ps, ``fls_`` hold -0.1 to +14.3 ps at SS), and
the comparison fails on two others, both with the model asking more than
the block needs:

::

    ss     input setup                 arr_         39       7.4       7.6    16.9  arr_data[9]  FAIL
    ss     input hold                  plc_         35     277.6     278.1    18.9  plc_data[33]  FAIL

The router's timer, which writes the models, gives the OA331x1 of the
arrival lane's bank check 66.3 ps where OpenSTA gives 49.1 ps, and the
AO32x1 before ``plc_data[33]``'s skid register 36.0 ps where OpenSTA gives
54.9 ps. The two gates take their inputs at 175 and 114 ps slew from
port buffers that drive 27 and 17 fF of wire to registers 158 and 134 um
from the pin. The miss stands in ``signoff/pending``.

7 Not run
=========

The release run (``signoff run --release``) was not made on this build,
since two project checks stay open. The metal stage, the release 1.2
comparison and the proof against release 2.0 are outside the build and
were not run.
