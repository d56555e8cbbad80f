.. ============================================================================
.. 012_estimate_and_congestion.rst : fitted estimate RC and route congestion
.. ============================================================================

=====================================================
Run 012: fitted estimate RC and route congestion
=====================================================

1 Setting
=========

Run 011 signed off by the sign-off command, but the own slack correlation
failed (34 of the 1,000 worst setup ends over 25 ps) and 477 gcell edges
exceeded the global router's reduced capacity. Run 012 is a set of trials of
the whole flow, each from the frozen netlist of commit ``ad95ea3`` at
8 threads, in a work tree of its own. Trials 1 to 10 ran on the settings of
commit ``740453e`` with the change named in their row, and trials 11 to 13
on commit ``d331dc4`` and its successor. Trial 12 repeated trial 7 on the
committed files and gave the same layout to the last figure.

2 Where the estimate differed
=============================

The same netlist was timed twice on the layout of run 011: on the global
routes of its ``grt`` database with the kit's RC, and on the extraction of
its routed database. For the 1,000 worst ends the difference was split by
``scripts/slack_breakdown.py`` (extracted minus estimated, ps).

::

  part         median     mean    least     most
  slack         +14.9    +14.6     -6.9    +45.3
  launch        -36.4    -36.5    -52.7    -17.0
  capture       -34.6    -34.7    -44.3    -28.4
  setup          +0.2     +0.2    -14.8    +14.9
  data          -14.6    -13.9    -51.0    +23.4
  wire           -6.7     -7.1    -34.5     +4.2
  cell           -6.8     -6.8   -272.0    +73.6

The clocks lost about 35 ps of latency on both sides and cancelled to 2 ps.
The data paths were 14.6 ps faster in extraction, half in the wires and
half in the cells that drove them, whose slews fell with the wires. The
first-order split of the wire term by cause, summed over the ends, named the
lower layers' resistance.

::

  R M2   -10.13 ps a path    C M2   -1.74
  R M3    -9.68              C M3   -2.25
  R M5    -3.01              C M5   -1.46
  R M7    +4.72              C M7   +3.96
  R vias  +5.32

The kit's table gives M2 46 ohm/um and M3 36 ohm/um; this block's
extraction gives 30 and 31. The estimate also puts 14% more wire on M3 to
M6 than the router does, and a fifth as much on M7, so values fitted against
the routed length alone over-priced the estimate (trial 0 below: 502 ends
over 25 ps). ``scripts/derive_layer_rc.py`` therefore fits each layer's RC to
the estimate's own length on that layer, read from the estimate with unit
values on one layer at a time, against the extracted RC of 32,705 nets.
The cuts take the routed vias' resistance. The clock wires of the placement
estimate take the routed tree's layer mix (M2 19%, M3 28%, M4 17%, M5 12%,
M6 13%, M7 11%) instead of M5 alone.

The clock trunks stay about 17% heavier in the estimate than in extraction
(84 trunk nets, median; leaf nets 2%), since they run among fewer
neighbours than the signal nets that the table is fitted to. One table per
layer cannot serve both: weighting the trunks into the fit brought them to
0.98 but moved the signal nets over 20 um to 1.14, outside the
capacitance correlation's 10%.

3 Congestion
============

``scripts/layer_usage.py`` measured the routed layout of run 011. Over the
cell rows, supply rails and stacks took 10% of the M2 tracks and 1% to 1.5%
of M3 to M7, and the M7 reservation a third of M7. The global router already
removes these from its capacity (a trial with no adjustment gave 12 to 13
of about 15 M2 tracks a gcell). The detailed router filled 89% to 91% of
the free tracks of M2 to M5 in the densest 1% of 2.16 um squares, 85% of M6
and 96% of M7, and the cells' pin pads took a further 6% of M2. The
adjustments are set from those figures (M2 0.16, M3 to M5 0.10, M6 0.15,
M7 0.05) in place of 0.5, 0.3 and 0.2.

With them the overflow fell to 32 edges, nearly all in the gcell column
at the west (pin) edge of bank 0's flushed SRAM, with a capacity of 4 or 5
tracks where the interior of an SRAM has 7. The supply stacks of the M9 strap
that crosses the SRAM 1.6 um inside that edge, five copies on every third M4
stripe, took the M6 tracks there, and 328 wires crossed that SRAM on M6:
92 from bank 0's register file and 36 from its placed SRAM, whose readers
the placer had put east of it. The layout picture showed the cause of that
crossing: at a density of 0.60 each bank's logic spread over about two
channels, bank 2's into channel 0, bank 0's into the south band and bank 4's
across its flushed SRAM into the free tile. No stack is now kept within
3 um of an SRAM pin edge, and the placement density is 0.70.

4 Trials
========

The trials are listed in the following table. Setup is at SS in ps; the
overflow is the count of gcell edges over the adjusted capacity at the first
global route and after the global-route repair; the correlation gives the
ends over 25 ps, the median and the largest difference.

=====  ==========================================  =====  ====  =====  =====  ========  ===============  =====  ====
Trial  Change                                      place  cts   grt    final  overflow  correlation      C      hold
=====  ==========================================  =====  ====  =====  =====  ========  ===============  =====  ====
011    run 011, kit RC, adjustments 0.5/0.3/0.2    94.7   50.1  61.1   65.3   478/477   34, +14.6, 41.8  0.979  511
0      RC fitted to routed length (estimate only)                                       502, +25.0       0.882
1      RC fitted to the estimate, outline fixed,   92.0   49.8  65.0   68.1   324/364   15, +8.3, 45.0   1.040  4
       hold margin 0 on extraction
2      1 and measured adjustments                  92.0   49.8  68.8          32/32
3      2 and density 0.80                          112.0  41.2  72.3          14/13
4      2 and density 0.70                          119.3  46.2  55.0          7/12
5      2 and density 0.75                          108.5  39.6  52.1          17/23
2a     2 and regions for each bank's registers     stop
6      4 and 2.26 um routing gaps between tiles    135.1  48.7  26.9          25/40
7      4 and no stack within 3 um of a pin edge    104.0  57.8  100.5  99.0   1/2       5, +1.4, 37.8    1.058  3
8      7 and soft blockages at the pin edges       82.2   40.2  65.1          7/9
9      7 at density 0.60                           89.7   58.8  65.2   68.9   31/29     27, +2.1, 45.7   1.063
10     7 at density 0.65                           124.4  46.3  78.7   86.0   13/18     10, +9.3, 50.7   1.067
11     7 with RC fitted on trial 7                 110.0  56.4  37.7   42.8   5/9       69, +0.4, 63.3   1.052  5
13     7 with RC fitted to the estimate's vias     110.0  51.6  56.2   32.6   2/3       31, -2.6, 35.5   1.069  14
12     7 on the committed files                    104.0  57.8  100.5  99.0   1/2       5, +1.4, 37.8    1.058  3
=====  ==========================================  =====  ====  =====  =====  ========  ===============  =====  ====

The last column counts the hold buffers of the shift-mode ECO. Run 011 read
only two shift ends under 0 ps at FF, the first stages of the two reset
synchronizers (-22.9 and -3.5 ps), and 31 more under 15 ps (ports of the
register interface, three chain links, one scan input). Its 511 buffers
were the final repair's 10 ps margin, which padded ends that met. On
extracted wires that margin has no estimate error left to cover, and at 0
the repair mended the two reset inputs with 3 to 14 buffers.

5 Result
========

Trial 7 met every stage margin with the most room (final +99.0 ps against
+65.3 in run 011) and is the configuration of commit ``8848767``. The fitted
table moved the slack difference from a median of +14.6 ps to +1.4 ps. The
remaining misses are ends whose data paths run through the crowded areas,
where the global routes bend and the estimate prices their nets 5% to 20%
over extraction, and the clock trunks' 17%, which no single per-layer
table removes. A fit on trial 7's own layout differs from the committed one
by at most 3% a layer, but its flow placed the cells differently: bank 2's
logic moved into the free tile, the crossing over bank 4's flushed SRAM
filled, and 69 ends went over 25 ps. Small changes of the settings move the
placement this much, which the spread of trials 7 to 13 shows.

Still open after these trials: 5 of the 1,000 worst ends over 25 ps
(largest +37.8 ps) and 2 gcell edges over the adjusted capacity, both at
channel mouths beside SRAM pin edges (trial 12).
