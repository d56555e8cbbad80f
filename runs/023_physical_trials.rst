.. ============================================================================
.. 023_physical_trials.rst : routing rules and layers for the paths left over
.. ============================================================================

=========================================================
Run 023: routing rules and layers for the paths left over
=========================================================

1 Setting
=========

The map parts of run 019 left 7 of the 1,000 worst extracted setup paths
more than 25 ps from their global-route estimate (run 021). Run 023 tried
the physical measures for such paths on the run 021 layout. Each trial ran
in a work tree of its own at 8 threads, from a copy of the run 021 build of
commit ``0268cfb`` (commit ``eecfce1`` has the same design and flow),
restarting at the route stage: global and detailed routing, the ECO stage
and the retiming of the check. The RTL, the wire table, the placement and
the tree did not change. The trials were made by scratch edits of the route
stage, which are not committed, since none is adopted; section 3 gives what
each one set.

2 The paths left over
=====================

``make path-groups GROUP_PATHS=1000`` on the run 021 layout reproduced the
check (7 of 1,000 over 25 ps) and counted 103 paths over 15 ps in 69 pairs
of start and end groups. The 7 paths over 25 ps fall in 6 pairs, and the
wire delay is under 20% of the path's delay on 6 of them, so the misses no
longer gather in one fan-out. The nets of each path were compared in
capacitance, estimated against extracted (the share of each net's wire in
the error is not separated from its driver's).

======  ==============================================================  =====  ========================================
Path    From, to                                                        ps     Nets, extracted over estimated
======  ==============================================================  =====  ========================================
211     ``plc_data[31]`` to the placement lane's skid register          -31.9  one 75 um net at 1.92 (9.3 to 17.9 fF)
481     bank 1's context read bit 0 to ``flushed_word[225]``            -45.6  a 100 um net at 1.20, 10 more at 1.1 to 1.4
932     the same to ``flushed_word[187]``                               -36.0  the same 100 um net and its fan-out
998     the same to ``flushed_word[174]``                               -30.3  the same 100 um net and its fan-out
781     bank 1's ``command_psn[5]`` to ``placed_word[25]``              -26.8  9 nets of 1 to 25 um at 1.03 to 1.23
864     bank 2's release-queue count to its flushed SRAM's address      +29.5  three nets of 51 to 77 um at 0.67 to 0.88
960     bank 0's ``sack_valid`` to the SACK collector's row 0           -39.0  11 nets, 570 um in all, at 0.88 to 1.24
======  ==============================================================  =====  ========================================

A negative difference is a path slower in extraction. Six of the seven are
nets heavier than the table's value per layer; the seventh runs over the
SRAMs, where the nets are lighter.

3 Trials
========

Each trial changed the same 211 nets: every signal net of 30 um or more
(by half-perimeter of its pins) on the worst path of each of the 1,000
worst ends, timed on the placement estimate after the tree, ahead of global
routing. The table gives the global-route margin, the gcell edges over the
adjusted capacity, the extracted worst setup slack at SS, the slack
correlation (paths over, median, largest, in ps), the ends over and the
capacitance median.

=====  ==========================================  =====  ========  =========  ======================  ====  =====
Trial  Change                                      grt    overflow  extracted  correlation             ends  C
=====  ==========================================  =====  ========  =========  ======================  ====  =====
021    run 021                                     34.5   0         33.4       7, -1.3, -45.6          6     1.062
a      double spacing on the 211 nets              44.6   0                    70, -10.9, -49.6        64    1.059
b      layers M5 to M7 for the 211 nets            38.2   0         31.7       45, +2.0, -56.7         18    1.058
=====  ==========================================  =====  ========  =========  ======================  ====  =====

Trial a gave the nets a non-default rule of double spacing
(``create_ndr -spacing *2``, ``assign_ndr``), as the clock trunks have. The
estimate sees the rule: it priced the 211 nets at 0.773 of their run 021
estimate (median), while their extraction fell only to 0.880. Their
extracted over estimated capacitance rose from 0.921 to 1.062, so the error
changed sign and the worst paths, which hold these nets, came out slower in
extraction by 10.9 ps at the median. The extracted slack of trial a was not
kept.

Trial b kept the same nets on M5 to M7 in both routers. Their extracted
over estimated capacitance stayed where it was: 0.924 (10% to 90%: 0.765 to
1.102) against 0.921 (0.778 to 1.111) in run 021. The error of a net does
not follow its layer, and the nets that made room for them added misses.

Trial c timed the run 021 global routes again, without a new layout, on the
router's own estimates. Its forecast from the kit's extraction rules gave
20 paths over (median +0.7, largest -40.9 ps; capacitance median 1.035),
against 7 for the table on the same routes. The router also offers a
factor for lone and crowded wires. The share of crowding that it gives each
net (from estimates with the factors 1 and 1, and 1 and 2) correlates with
the extraction's error at 0.04 over the 12,545 nets of 20 um or more. The
best pair by least squares (1.037 and 1.077) narrows the 10% to 90% band of
extracted over estimated capacitance only from 0.899 to 1.199 to 0.853 to
1.136 about its median; the pair 0.9 and 1.1 on the table gave 42 paths
over and a capacitance median of 1.196. The crowding that the router counts
is not the crowding that the extraction sees.

4 Result
========

None of the three is adopted, and the flow stays as in run 021. A spacing
rule turns the estimate's error on the chosen nets to the other sign and
adds to it, higher layers leave it as it is, and the router's crowding does
not predict it. Placement that keeps a fan-out's loads out of the channel
mouths was not tried again in this run; the bank regions of run 016 were
the last placement trial. The slack correlation stays open in
``signoff/pending`` after six attempts, with its best figure from run 021:
7 of the 1,000 worst paths over 25 ps (median -1.3 ps, largest -45.6 ps).
