.. ============================================================================
.. 030_whole_signoff.rst : whole sign-off run of release 2.1
.. ============================================================================

==========================================
Run 030: whole sign-off run of release 2.1
==========================================

1 Setting
=========

Run 030 was ``make signoff SIGNOFF_ARGS="--record -j 4"`` in a fresh clone
of commit ``d9fd73b`` with an empty ``build/`` and the locked limits beside
the checkout. ``make`` rebuilt release 2.0 byte-identical to run 027 (final
DEF and netlist), and the metal stage made release 2.1 on it,
byte-identical to the working build. The run took 6,490 s.

2 Verdict
=========

::

    SIGNOFF FAIL casement_sre (not signed off): 28 passed;
      failed: gatesim, size, equiv; not applicable: antenna, levels, record

The three failures are one fault of the make recipe, not of the design:

::

    size     error  files.synth: there is no file build/flow/casement_sre/resynth/casement_sre.v

The synthesis of ``rtl/`` that the sign-off command proves the layout
against was built only by the project's equivalence check, which runs
beside the command and built it 11 minutes in. Commit ``6590429`` makes it
a prerequisite of ``make signoff``. On this run's build, once the file
existed, ``signoff run --only size,equiv,gatesim -j 4`` passed all three:

::

    PASS  size         2 of 2 items passed, 50 s
    PASS  equiv        6 of 6 items passed, 124 s
    PASS  gatesim      24 of 24 items passed, 833 s

Every other sign-off check passed, the frozen check among them, and every
project check passed but the slack correlation (own-checks), as on release
2.0: scan shift, four-state reset, equivalence (the eight copies of the
SATURATE register joined to it), random start, the view checks, the
release comparison, the near-the-top benches and the metal comparison.
The record check wrote 16 figures to the clone's ``runs/signoff.csv``; as
the run failed, the committed record file keeps run 027's figures, and the
next whole run writes it. The release run was not made. A whole run of
``6590429`` or later and the release run on its build are still to come.

3 Against release 2.0
=====================

The figures of release 2.1 against release 2.0 (run 027) are given in the
following table. Sign-off figures are the sign-off command's.

==================================  ====================  ====================
Figure                              release 2.0, run 027  release 2.1, run 030
==================================  ====================  ====================
setup at SS / TT / FF               +58.8 / +178.9 /      +11.1 / +178.4 /
                                    +216.4 ps             +216.4 ps
hold at SS / TT / FF                +31.3 / +19.0 /       +31.3 / +19.0 /
                                    +12.5 ps              +12.5 ps
shift setup at SS / TT / FF         +4.52 ns              +4.52 / +4.64 /
                                                          +4.70 ns
cells added / removed (frozen)      not applicable        65 / 65, the spares
                                                          renamed in place
cells resized / moved (frozen)      not applicable        0 / 0
nets rerouted (frozen)              not applicable        141, the metal
                                                          stage's touched list
layers kept (frozen)                not applicable        M8, M9; M5 to M7
                                                          lose shapes, none
                                                          added (run 029)
placed cells                        84,950                84,950
cell area                           12,327 um2            12,327 um2
wire length                         915,915 um            916,729 um
timed ends                          66,760                66,778
SLVT share                          3.5%                  3.5%
static drop                         1.67%                 1.67%
power at TT                         135.9 mW              135.9 mW
clock skew, port skew               48.6 ps, 21.8 ps      48.6 ps, 21.9 ps
paths over 25 ps (correlation)      63                    61
capacitance median                  1.066                 1.066
router violations, DRC, LVS         0, pass, pass         0, pass, pass
coverage, lines and branches        100%, 99.3%           100%, 99.0%
mutants, control mutants            29 of 30, 20 of 20    29 of 30, 20 of 20
faults                              13 of 13              16 of 16
placements, flushes per 1,000       1000, 1000; 7 and 9   1000, 1000; 7 and 9
cycles; latency                     cycles                cycles
==================================  ====================  ====================

The worst setup path at SS is new: ``ARR_IGNORED``'s increment register,
whose increment crosses the die from the router, through the spare
inverter and OAI21 of its stop into the adder and ``value[31]``, +11.1 ps.
The paths through the patch, at the flow's extraction, are given below
for each counter: from bit 31 through the stop and the adder into the top
byte, and from the increment register through the stop.

=====================  ==========================  ==========================
Counter                bit 31 to top byte, SS/FF   increment, SS/FF
=====================  ==========================  ==========================
``ARR_FORWARDED``      +200.2 / +539.3 ps          +186.8 / +534.9 ps
``ARR_IGNORED``        +45.1 / +486.7 ps           +8.2 / +446.5 ps
``BAD_ID``             +143.9 / +529.7 ps          +181.8 / +551.3 ps
``PLC_ACCEPTED``       +34.0 / +481.2 ps           +22.6 / +477.6 ps
``FLS_ACCEPTED``       +177.0 / +528.6 ps          +77.9 / +471.7 ps
``DROP_WINDOW``        +60.7 / +486.5 ps           +66.4 / +505.0 ps
``DROP_CLOSED``        +136.8 / +507.7 ps          +203.6 / +541.3 ps
``LATE``               +134.9 / +530.2 ps          +191.3 / +554.8 ps
``SACK_SENT``          +133.8 / +527.1 ps          +69.9 / +503.5 ps
``RSP_SENT``           +305.9 / +594.3 ps          +183.1 / +496.5 ps
``SACK_SUPPRESSED``    +138.2 / +515.5 ps          +152.9 / +530.8 ps
=====================  ==========================  ==========================

From the SATURATE register and its copies the worst setup path is +10.8
ps (into ``PLC_ACCEPTED``'s ``value[31]``) and the worst hold path +32.6 ps
at FF (into a scan input); into their D, +224.6 ps setup and +80.2 ps hold
at FF; into read data bits 0 to 2, +214.1 ps setup or more and +45.1 ps hold
at FF or more. The hold of the new paths from bit 31 is +129.8 ps at FF or
more.

The setup at SS falls by 47.7 ps, all of it on the counters' paths that
the stop lengthens; hold, shift, power, drop and skew do not move. The
port skew's extreme is the same spare flop as in run 027. Branch coverage
falls from 99.3% to 99.0% because the stop's arm in
``sre_event_counter.sv`` is reached only at the top, which the near-the-top
bench covers. The sign-off command's draw of mutants took none in the new
logic; the four of ``make saturate-mutants`` are killed.
