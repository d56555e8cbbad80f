.. ============================================================================
.. 019_map_parts.rst : wire-bound paths and copies of the commit PSN
.. ============================================================================

===================================================
Run 019: wire-bound paths and the map parts
===================================================

1 Setting
=========

This is the fifth attempt at the slack correlation, the one figure that
kept release 1.1 (run 017, commit ``3ec3c72``) from sign-off. The four
before it worked on the estimate and the placement. This one measures which
paths miss, changes the design where they gather, and leaves the estimate,
the fitted table and the router settings as release 1.1 has them. The
trials ran the whole flow to the ECO stage at 8 threads, each in a build
folder of its own, and the correlation check and ``make path-groups`` on
the result.

2 Measurement on the run 017 layout
===================================

``make path-groups`` took the worst extracted path of each of the 5,000
worst ends of the run 017 layout, without a new layout, and timed each
again on the global-route estimate through the same pins, as the check does
for 1,000. It reproduced the check's figure (25 of the first 1,000 over
25 ps; one pair of equal slacks swapped rank). The counts over 15 and 25 ps
are given below for the first 1,000, 2,000 and 5,000 paths.

=========  =========  ==========  ==========
Paths      over 15    over 25     largest
=========  =========  ==========  ==========
1,000      101        25          -43.4 ps
2,000      274        55          -51.9 ps
5,000      748        142         +96.1 ps
=========  =========  ==========  ==========

The wire delay (the arrival steps into load pins) is under 20% of the
delay from the launch register's output on all but 6 of the 5,000 paths,
so the wires act mostly through the load that they put on their drivers. The share of wire capacitance in
the capacitance of a path's nets sorts the misses better. The following
table bins the 5,000 paths by that share.

============  =====  =======  =======  ======  ==================
Wire C share  Paths  over 15  over 25  Median  Wire C, extr./est.
============  =====  =======  =======  ======  ==================
under 0.3     700    31       10       +2.4    0.993
0.3 to 0.5    2,751  229      40       -4.5    1.035
0.5 to 0.6    1,168  363      54       -11.3   1.046
0.6 and up    381    125      38       -9.1    1.044
============  =====  =======  =======  ======  ==================

One path in ten over 0.6 misses by more than 25 ps, against one in 44
below it. The misses also gather by register. Counted over all banks, the
groups with most paths over 25 ps are listed below.

=============================================  ======  ===========  ======
Start and end registers                        Paths   over 25 ps   Median
=============================================  ======  ===========  ======
placed_h_commit to the SACK head and spare     245     54           -15.7
sack_valid to the SACK collector's row words   20      16           -11.7
flushed_m_psn to flushed_word                  56      15           -18.7
placed_word to the SACK head (faster)          9       9            +34.5
release queue to the top release queue         64      8            -15.8
command_psn to flushed_word and placed_word    101     7            -11.4
scanner s3_l_covered and s3_n_covered to the   32      7            -16.0
release queue
scanner s1_valid and s3_valid to the flushed   96      9            -1.6
SRAM and stage M
=============================================  ======  ===========  ======

Of the 25 paths over in the first 1,000, 7 run from ``placed_h_commit``
into the SACK head entries and 2 from ``spare_valid`` into the SACK queue's
clock-gate enables, 8 from ``flushed_m_psn`` and ``command_psn`` into the
flushed words, 3 from the scanner's ``s3_l_covered`` into bank 4's release
queue and 1 from ``placed_m_bypass`` into ``placed_h_duplicate``, all
slower in extraction. The other 4 are faster in extraction and start at
bank 1's scanner (``s1_valid``, ``s3_valid``). The misses therefore gather
in the wide fan-outs of a bank, and the largest group is the commit PSN's
fan-out into the SACK builder's lap decode.

3 Decision and trials
=====================

The groups were restructured, since the misses gather. Each register that
selects or fills all 256 bits of a window word was given one copy per
64-bit part (trial A). Trial B kept only the copies of the largest group:
bits 8:0 of the commit PSN for the SACK builder's lap decode, and the spare
entry's valid bit that selects the head's map (design specification,
section 4.6). Neither changes a latency.

Written with a per-bit loop, the bypass select alone added 3,051 cells in
synthesis, and an indexed write of each part's slot another 1,400; a
64-bit shift mask per part gave back the committed count but for the
copies. The trials are compared in the following table (setup slack at SS
in ps; overflow in gcell edges over the adjusted capacity after repair).

=========================  =======  =======  =======  =======  ========  ==========  =================
Trial                      cells    place    cts      grt      extract   overflow    paths over 25 ps
                           (synth)                                                    (1,000 / 5,000)
=========================  =======  =======  =======  =======  ========  ==========  =================
run 017 (release 1.1)      70,974   +108.0   +54.2    +41.5    +45.8     0           25 / 142
A: every word register     71,781   +99.6    +64.4    +39.8    +54.9     5           54 / 169
B: commit and spare only   70,676   +127.9   +40.3    +34.5    +33.4     0           7 / 269
B at density 0.68          70,676   +121.7   +41.5    +26.0    +33.1     0           26
B at density 0.72          70,676   +116.6   +59.3    +36.5    +57.1     0           115
=========================  =======  =======  =======  =======  ========  ==========  =================

In trial A the copies of the PSN and bypass registers moved the long wires
to their inputs: 38 paths over 25 ps end at a copy (``s1_valid`` into the
flushed PSN copies, the placement queue into the placed ones, ``cmd_psn``
into the command ones). The placer also drew the SACK output register away
from its pins (126 um from them at the median, against 27 um in run 017),
and 29 paths from it to ``sack_data`` missed. The commit copies halved
their own group (24 paths over 25 ps in 5,000, against 54).

Trial B gave 7 paths over in the first 1,000 (median -1.3 ps, largest
-45.6 ps; by end 6, largest -39.0 ps) and a capacitance median of 1.062.
The commit group has 9 paths over in 5,000. The count beyond rank 1,000 is
worse than in run 017 (40 between ranks 1,001 and 2,000, against 30), and
most of those run from the context file's read data into the flushed words
(102 of 269 in 5,000). At density 0.68 the misses were 26, 16 of them from
the flushed words into the scanner's ``s2_commit``. At 0.72 they were 115
(29 by end), 86 of them from the context file's read data into the flushed
words, through the window class and the set enable that reaches every bit
of the word. Release 1.1 gave 21 and 36 at these densities (run 016). The
groups that miss therefore move with each layout, and the next wide
fan-out, the flushed set enable, takes the place of the one removed.

4 Result
========

Trial B is the design of release 1.2 and is run whole in runs 020 and 021.
Its correlation at the flow's density (7 paths over) is better than
release 1.1's (25), but the row stays open, and the neighbouring densities
give 26 and 115 paths over, against 21 and 36 for release 1.1. Every other figure of the trials holds: the margins at SS of
+70, +40, +20 and 0 ps (CTS by 0.3 ps), the capacitance median and zero
gcell edges over.

5 Review of the change
======================

The copies were reviewed by an engineer who had no part in them, against
the requirements and the specification (design review, section 6). The
review proved trial A's bank equal to the committed one at its ports and
memory pins, from a zero start with every input free, and proved that every
copy equals its register once reset has been seen, from any start. Each
proof failed on a wrong copy. Its findings are listed in the review table.
The one of high severity, copy assertions that fire on unknown values in
four-state runs, concerned trial A's PSN copies; the delivered assertions
use case equality.

6 Not checked
=============

The review's proofs ran on trial A's files and are not part of the
project's checks; trial B's bank was proved equal to the committed one by
the same proof. The copies' effect on the correlation beyond the flow's
own density is given for 0.68 and 0.72 only.
