.. ============================================================================
.. 032_input_registers.rst : the lanes' input registers and their wires
.. ============================================================================

=======================================================================
Run 032: the lanes' input registers, beside their pins or strongly fed
=======================================================================

1 Setting
=========

In run 031 the timing-model comparison failed on the setup of ``arr_`` and
the hold of ``plc_``, and 11 of the slack correlation's 62 misses ran from
``arr_data`` pins into the arrival lane's skid registers. The cause read
there was the same for both: the lanes' input registers stand 114 to 177
um east of the core's west edge, where their pins are (191 of the 228 in the free tile, 25 in
the south band and 12 in the channel of banks 1 and 3), so each port buffer
drives a long wire at 106 to 175 ps of slew into the gate in front of its
register, where the router's timer and the sign-off timer differ by up to
19 ps. The floorplan specification places the input registers in the west
band. Run 032 tried two ways of putting them there (trials 1 and 2), and
then two ways of leaving them where they are and driving their wires
strongly (trials 3 and 4, section 4).

Each trial was a build of its own commit in a work tree of its own, at the
flow's 8 threads, from the synthesis and floorplan of the working build of
``ef6c659`` (whose final DEF and netlist are byte-identical to run 031's):
the placement, tree, route, ECO and final stages, then ``make
compare-models own-checks``. Each trial's placement stage was built
twice: trial 1's DEF with the same checksum, trial 2's with the same
figures (its first DEF was not kept). Trial 1 also ran the sign-off
command's clocks check alone (``signoff run signoff/casement_sre.toml
--only clocks``, 1,486 s) on its final layout. No whole sign-off run was
made, and the committed views and records were not changed by the trials.

==========  =========  ===============================================================
Trial       Commit     Change to the placement stage
==========  =========  ===============================================================
1           0c89b6c    each register of the lanes' input stage (head and skid entries,
                       valid, ready) and each counter pulse decoded from the port's
                       word set on the west band's row of the mean of the pins within
                       four levels of logic, held through global placement and
                       released before legalization (227 registers)
2           75d4123    global placement left as it was; afterwards the registers
                       (220 with a pin in reach) and the 685 logic cells in front of
                       them that serve the input stage alone moved to the rows of
                       their pins; legalization finds their sites
==========  =========  ===============================================================

Commit ``332943e`` takes both out again; the flow is that of ``ef6c659``.

2 Results
=========

Setup and hold are at SS unless named, in ps; the margins are those of the
stage-margin check (placement, tree, global route, extraction). The column
of run 031 gives its figures; the stage margins, the final hold and the
route stage's time are those of the working build of ``ef6c659``, whose
layout is run 031's.

=================================  ==========================  ==========================  ==========================
Figure                             Run 031                     Trial 1                     Trial 2
=================================  ==========================  ==========================  ==========================
stage margins                      +138.5 +58.5                +120.7 +56.4                +116.0 +42.0
                                   +42.3 +56.6                 +28.8 +38.0                 +21.6 +38.9
final hold, SS and FF              +31.9 +12.3                 +18.1 +11.7                 +34.0 +11.9
model comparison                   fails: ``arr_`` setup       passes: largest 6.3         passes: largest 7.9
                                   16.9, ``plc_`` hold 18.9    (``rsp_`` setup, SS);       (``plc_`` hold, TT);
                                                               explained hold up to        explained hold up to
                                                               14.7                        2.4
slack correlation, paths over 25   62 (median +1.3)            103 (median -0.8)           593 (median -58.1)
capacitance median                 1.063                       1.055                       1.061
SRAM clock leads                   all in 60 to 140            2 outside: 52.0 and         all in 60 to 140
                                                               148.5
clock skew, port skew (sign-off)   38.3, 17.4                  93.7, 40.7                  not run
placed cells, SLVT share           84,697, 4.7%                86,423, 6.0%                85,187, 3.5%
route stage                        63 s                        305 s (781 detailed         73 s
                                                               violations at
                                                               iteration 6, 0 at
                                                               the end)
=================================  ==========================  ==========================  ==========================

3 Reading
=========

Both trials close the model comparison: with the registers beside their
pins, no port buffer drives a long wire, and the models lie within 7.9 ps
of the flat timing on every figure that is not explained, and within the
explained bounds on the hold of ``arr_`` and ``fls_``. The correlation's
port paths leave its list in both.

Trial 1 changes the whole global placement. The slack correlation's
misses move to the banks (18 from ``placed_m_psn`` into the placed words, 18
from ``flushed_m_psn`` into the flushed words, 14 from ``flushed_m_psn``
into ``mark_psn``, 12 from ``s1_commit`` into ``s2_commit``, 11 from the
release queues into the release unit), two SRAM taps miss their lead
window, and the sign-off command's clocks check reads 40.7 ps of port
skew (within its bound) and 93.7 ps of clock skew; which registers set
those figures was not read.

Trial 2 keeps the global placement, but the repairs that follow take
another course. Its misses are 256 paths from the context register files'
read pins into each bank's placed words, 256 into its flushed words and 29
into the mark registers, timed about 60 ps slower on extraction than on the
estimate; one read net of bank 0 has 9 pins over 192 um and 138.5 ps of
extracted wire. Why the repairs left that net unbuffered was not read. Its
worst global-route path runs from ``fls_valid`` to the flush lane's
``BAD_ID`` pulse: the register beside the pin is clocked at 360 ps against
the 417 ps mean arrival that the port budgets count from, and two hold
buffers (56 ps) stand in the path, so the port paths become the margin's
limit at global route.

4 Strong drivers (trials 3 and 4)
=================================

Trials 3 and 4 leave the placement and the tree of run 031 as they are and
change only the route stage, inside its incremental global route and ahead
of its repairs, from the working build's tree stage. Trial 3 gives each
buffer or inverter of a lane input's chain whose net spans more than 30 um
the strong size of its kind and threshold (245 resized to BUFx6f or
INVx5, 18 already strong) and keeps them from later resizing; it was a
scratch edit of the adopted script, not committed. Trial 4 adds a BUFx6f
at the centre of the loads of each such net that reaches a gate of logic
more than 40 um from its driver (107 repeaters); it is commit ``c3fff4c``.
A first form of trial 4, with a repeater on every such net whose loads'
centre lay more than 40 um away (255 repeaters), raised the slack
correlation to 146 of 1,000 and was dropped.

=================================  ==========================  ==========================
Figure                             Trial 3                     Trial 4
=================================  ==========================  ==========================
stage margins                      +138.5 +58.5                +138.5 +58.5
                                   +42.3 +56.1                 +42.3 +54.1
final hold, SS and FF              +31.9 +12.3                 +32.0 +12.3
model comparison                   fails: ``arr_`` setup 10.8  passes with ``plc_`` hold
                                   (SS), 11.4 (TT), 10.7 (FF)  explained (up to 13.6)
slack correlation, paths over 25   47 (median +0.5)            60 (median -1.6)
capacitance median                 1.062                       1.064
SRAM clock leads                   all in 60 to 140            all in 60 to 140
placed cells, SLVT share           84,712, 4.7%                84,811, 4.6%
=================================  ==========================  ==========================

With the strong drivers alone, ``arr_data[9]``'s path was timed alike in
both timers up to the bank check's OA331x1, whose B1 input now saw 100.5
ps of slew at the end of 30 ps of wire; there the router's timer gave the
gate 54.3 ps and OpenSTA 43.6 ps, 10.7 ps apart. With the repeater beside
it, ``arr_`` setup lies within 3.5 ps at every corner. The hold of ``plc_``
then reads 13.6 ps at SS on ``plc_data[33]``: its path runs through a
repeater into an AO32x1 whose A2 input sees 10.6 ps of slew, and the
router's timer gives its fall 18.9 ps against OpenSTA's 32.0 ps. That is
the gap already explained for the AO32x1 in front of the flush and
arrival lanes' skid registers, and it does not shrink with the slew.

Writing the models with OpenSTA's own ``write_timing_model`` was also tried
on run 031's layout, one corner a session: its models were 10 to 21 ps
off the flat timing on 65 figures, nearly every group, so the
router's timer stays the model writer.

5 Outcome
=========

Trials 1 and 2 are not kept: each closes the model comparison at the cost
of the slack correlation and of margins that run 031 holds, and trial 1
also of two SRAM clock leads. Trial 4 is kept (commit ``c3fff4c``), with
the hold of ``plc_`` added to the explained groups of the model comparison
(commit ``67c501b``), since its cause is the AO32x1 gap that the other two
lanes' entries already carry. Run 033 is the whole sign-off run of that
layout.
