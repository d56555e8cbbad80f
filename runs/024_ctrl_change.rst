.. ============================================================================
.. 024_ctrl_change.rst : the CTRL change joined to the release 1.2 layout
.. ============================================================================

=====================================================
Run 024: the CTRL change on the release 1.2 database
=====================================================

1 Setting
=========

Release 1.3 adds the ``CTRL`` register and the ``SACK_SUPPRESSED`` counter
(interface specification, sections 4 and 4.4) to the routed database of
release 1.2 without a new layout. ``make signoff SIGNOFF_ARGS="--record -j
4"`` ran on a fresh clone of commit ``c62900d`` with an empty build folder
and the locked limits beside the checkout. The whole make took
10,277 s and exited 2, for the slack correlation and the model comparison
(section 5).

Two earlier starts did not finish. The first, on ``5dc2142``, stopped
before the change stage, because the change folder did not exist yet in an
empty build (fixed in ``6424ddb``). The second, on ``6424ddb``, ran 2,732 s
and was stopped after the power and drop checks ended in an error: the
change's registers had been created with bare brackets in their names, so
the timer could not place the parasitics that the sign-off extracts from
the DEF (fixed in ``c62900d``). The 17 checks that had finished by then
passed, among them frozen, equiv, rtl, bench, coverage and routing.

2 Findings on release 1.2
=========================

Setup at SS fell from +61.8 ps (run 017) to +39.8 ps (run 021), and the
margin after the clock tree came to +40.3 ps against its +40 ps. Both
figures of run 021 are set by one path, from bank 0's context register
file (``g_bank[0].u_bank.u_context.u_macro``, read data bit 16 at sign-off
and 19 after the tree) into ``g_bank[0].u_bank.flushed_word[150]``. In run
017 the same path had +173.2 ps at sign-off and +180.0 ps after the tree;
run 017's figures came from the input ``fls_valid`` into the flush lane's
skid register (+61.8 ps) and from bank 4's ``flushed_word[241]`` into the
scanner's ``s2_commit[0]`` (+54.2 ps), which have +87.2 and +139.1 ps in
run 021. The terms of the path are given in the following table (SS, ps).

=================================  =============  =============  =============  =============
Term                               Run 017, tree  Run 021, tree  Run 017, s/o   Run 021, s/o
=================================  =============  =============  =============  =============
launch clock latency               375.3          424.7          356.7          396.2
capture clock latency              345.4          356.1          330.5          332.0
SRAM clock-to-output               239.8          239.8          239.8          239.8
hold buffers in the path           0              87.1           0              86.7
other gates                        415.1          446.5          408.3          423.0
wire                               35.6           34.4           52.1           61.7
slack                              +180.0         +40.3          +173.2         +39.8
=================================  =============  =============  =============  =============

The fall came from the clock tree, not from the copies of run 019 or their
placement. The clock script hangs each SRAM's clock two stages above the
leaf buffer nearest to it, and in run 021 that put bank 0's flushed SRAM
on the root net, where its clock arrives at 130 ps against 288 ps in run
017, while the ``flushed_word`` registers sit at 330 to 410 ps. Hold from
that SRAM into ``flushed_word`` then missed by up to 59.9 ps before
repair, the tree stage's hold repair found 718 failing ends (291 in run
017) and inserted 2,452 hold buffers (931), and three of them sit after
the AO221 where the context's read data meets the SRAM's. That repair may
spend setup down to the tree margin, and it did: setup was +80.8 ps after
the tree's setup repair and +40.3 ps after its hold repair. No path from
or into the 180 commit PSN copies or the 20 spare valid copies comes within
146 ps of the worst. The copies share the context's read data nets with
the worst path (4 of the 7 loads of bit 16), but the SRAM's output delay is
the same 239.8 ps in every report. Whether the copies, through placement,
moved the SRAM's clock tap was not tested. The ECO needed none of that
margin, so nothing was changed.

The README's picture was drawn from the run 020 layout, while release 1.2
is that of run 021. It is now drawn from the released database of this
run, and its caption names it.

3 The change
============

The specifications changed first. ``CTRL`` (RW, 16'h0008) holds
``SUPPRESS_DUP`` and ``SUPPRESS_LATE``, both 0 after reset, and
``SACK_SUPPRESSED`` (RC, 16'h0048) counts the suppressed placements. A
suppressed placement writes its map as before, and only its SACK is
dropped. Each bank takes the two bits through a register of its own and
decides at stage H, so a write acts from the second core cycle after the
register block performs it, which is before ``cfg_ack``. A placement
accepted after the acknowledge uses the new value, one accepted before it
may use either, and the banks judge placements in order. The room
reservation at stage R does not change: a placement still issues only with
room for one more SACK, and a suppressed one takes no entry, so with
``sack_ready`` low suppressed placements pass while the queue has room.
The Murphi models were read and left as they were, since the protocol only
loses SACKs that the sender may already take at once.

The review, made apart from the change, found nothing in the RTL and four
medium findings in the specifications (D1 to D4, review table section 7).
The fault check plants the three likeliest wrong versions of the change
instead: every SACK counted, bank copies of ``CTRL`` that load only with
traffic, and the two bits swapped.

The bench checks each value of ``CTRL`` on duplicate, late and first
placements, the clearing-write race, the acknowledge window and a stalled
SACK port (``+test=suppress_directed``), and writes ``CTRL`` every 80 to
400 cycles under random traffic, with the window rule in the scoreboard
(``+test=suppress_random``). ``+test=suppress +seed=4`` runs both and took
the fourth random run's place in the list of twelve. The fourth random run
counts for coverage and mutants as an extra bench. Release 1.2 and 1.3 were
compared in simulation, side by side with the same inputs, on the four
random, two reset, the workload and the stress runs with ``CTRL`` at 0
(``make release-compare``): no output differed in 269,958 core cycles with
29,219 SACKs. A proof shows that a bank whose ``CTRL`` bits run free drives
every memory pin as a bank without suppression, with ``sack_ready`` at 1 or
with equal room at stage R (``make suppress-proof``). Throughput stays at
1,000 placements and 1,000 flushes per 1,000 cycles, and latency at 7 and
9 cycles. Three of the sign-off's 50 mutants fell in the change (the
counter's adder, a bank's copy of ``SUPPRESS_LATE`` and the duplicate
term of the suppression), and the bench caught all three.

4 The ECO
=========

The release build lays out release 1.2 from ``rtl/`` and the reverse patch
``rtl/release_1_2.patch``, and the layout equals that of run 021: the
synthesized netlist, the final netlist, DEF and SPEF are identical byte for
byte, and so are the stage figures (+33.4 ps setup and +30.5 ps hold at SS
after extraction).

The change's logic was synthesized on its own as a small module in the
engine's hierarchy (``flow/casement_sre/change_*.sv``) and joined to
existing nets, so no cell was mapped by hand. Its 305 cells, 57 of them
registers, take the register names that synthesis of ``rtl/`` gives. At
the engine's period the counter's carry came out as a chain of 20 gates,
which missed setup by 213 ps in a first trial, so that synthesis asks for
600 ps. The inputs join the held duplicate and late flags, the one gate
that reads each bank's held SACK and valid flags, and the register access;
the outputs take over the SACK builder's readers of each bank's push (1 or
2 a bank, found by the registers they reach) and the input of the read data
register.

The stage placed the new cells by the cells they connect to, lifted fill
around them and put back all lifted fill that no new cell covers, so 1,507
fill cells were taken out. No base cell moved. The routed database then
missed setup at SS by 5.3 ps (bank 4's late flag into its head clock gate,
through the new suppression gates) and the slew limit on two long nets, so
the stage's repair, with every base cell marked not to touch, added 2
buffers and swapped the threshold of one new cell. In all 452 nets were
routed again, 16 of them clock leaves, and the M7 reservation stayed empty.

The sign-off's frozen check passed with ports, pins, pin order, outline
and placement of release 1.2 kept. Its figures are 307 cells added (305
of the change and 2 buffers of the repair), none removed, resized or
moved, and 849 nets rerouted. Fill is not counted among the cells. The
stage took the wires off 452 nets; the other 397 are neighbours whose
wires the detailed router moved while it cleared its violations.

The 57 registers hang on 16 existing leaves of the clock tree, where their
clock arrives at 385.6 to 406.2 ps at SS, at most 1.5 ps outside the
range of the other registers on the same leaf (``make
change-registers``). They joined four of the 15 core chains, which now
hold 1,019, 1,002, 985 and 986 flops (984, 984, 983 and 984 before), and
scan shift passes through all 16 chains. Setup into and out of them is at
least +160.5 and +153.2 ps, and hold +39.9 and +17.2 ps.

The same RTL, laid out from synthesis on (``make FLOW=rtl final``, as CI's
flow does), gives the figures in the following table.

==================================  ======================  ======================
Figure                              Change database         Full flow of rtl/
==================================  ======================  ======================
synthesized cells                   70,676 and 305 joined   71,848
placed cells                        84,572                  86,865
setup at SS / FF, extracted (ps)    +33.1 / +219.6          +44.7 / +202.2
hold at SS / FF, extracted (ps)     +27.5 / +12.2           +31.1 / +12.2
margins, place, CTS, GRT (ps)       those of release 1.2    +115.2, +49.6, +28.4
==================================  ======================  ======================

5 Results
=========

The sign-off command ended with ``SIGNOFF PASS casement_sre: 31 passed;
not applicable: antenna, levels, record``. Every check passed, frozen among
them, and the fault check caught 13 of 13 faults, the three of the CTRL
change among them. The main figures are compared with those of run 021
(release 1.2) in the following table.

======================================  ========================  ========================
Figure                                  Run 021                   Run 024
======================================  ========================  ========================
setup at SS / TT / FF (ps)              +39.8 / +169.7 / +218.1   +40.0 / +170.2 / +219.0
hold at SS / TT / FF (ps)               +30.0 / +20.0 / +11.9     +26.3 / +20.0 / +11.8
shift setup at SS (ns)                  +4.52                     +4.52
margins, place, CTS, GRT, extracted     +127.9, +40.3, +34.5,     the same (release 1.2's
(ps)                                    +33.4                     stages); +33.1 after the
                                                                  change stage
paths over 25 ps (median, largest)      7 (-1.3, -45.6 ps)        5 (+2.7, -45.7 ps)
ends over 25 ps                         6                         6
capacitance median                      1.062                     1.063
static drop, worst rail                 1.74%                     1.74%
power at TT                             134.7 mW                  134.8 mW
placed cells                            84,265                    84,572
synthesized cells                       70,661                    71,833
registers                               14,836                    14,893
SLVT share                              4.9%                      4.9%
clock skew, port skew (ps)              38.8, 13.7                38.3, 14.3
mutants                                 29 of 30, 20 of 20        29 of 30, 20 of 20
coverage, lines and branches            100%, 99.3%               100%, 99.3%
faults caught                           10 of 10                  13 of 13
frozen: added, removed, resized,        not judged                307, 0, 0, 0, 849
moved, nets rerouted
======================================  ========================  ========================

The setup figure is set by the same path as in run 021, from bank 0's
context register file into ``flushed_word[150]`` (+40.0 ps). The next paths
run from the register address into the read data register through the
change's read logic (+54.1 ps). Hold at SS fell by 3.7 ps, to +26.3 ps
from ``plc_data[21]`` into the placement lane's input skid register,
because of the skew that the new registers brought to the clock leaves. Leaf 165
of ``clk_core`` took 25 of the 57 new registers (the counter's), and the
clock at its 18 other registers now arrives 22.4 ps later at SS (383.1 to
405.5 ps), while the other 15 leaves moved by 1.9 to 6.6 ps. The input hold
that ``plc_data`` asks of the level above rose from 291.2 to 324.8 ps at SS
for that reason, since the placement lane's input skid registers sit on
that leaf. The port budgets and every slack still pass. A cap on the new
registers of each leaf would have spread that load; it was seen only after
this run and is not in the flow.

The correlation of the change database keeps the route stage's estimate for
every untouched net and reads the change stage's for the 452 nets it
routed again. On that estimate 5 of the 1,000 worst paths are over 25 ps.
Three of them run from a bank's held late flag through the change's
suppression gates into the SACK builder's head or spare clock gate, where
extraction is 25.8 to 31.4 ps faster than the estimate. The other two are
``plc_data[31]`` into its skid register (30.6 ps slower) and bank 1's
context into ``flushed_word[225]`` (45.7 ps slower). The row stays open in
``signoff/pending`` with that figure.

The project's checks beside the sign-off passed but two: the slack
correlation, and the timing-model comparison of the view checks. The
latter compared the models of the change database with the flat timing of
release 1.2, because the flat port timing and the clock insertion still
read the final stage. With both reading the released database
(``27b9078``), the view checks on this layout pass, every figure within 10
ps (the ``fls_`` hold as explained). Scan shift passed through all 16
chains, the four-state and random-start resets passed, the layout netlist
is equivalent to ``rtl/`` synthesized, register by register, and the
release comparison matched in all 8 runs.

6 Release run
=============

The release run on this build and commit is run 025, which gave
``SIGNOFF PASS casement_sre: 32 passed``.
