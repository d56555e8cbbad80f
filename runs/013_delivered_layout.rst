.. ============================================================================
.. 013_delivered_layout.rst : the layout of the closure milestone
.. ============================================================================

=========================================
Run 013: the layout of the closure
=========================================

1 Setting
=========

``make final`` on commit ``8848767`` rebuilt trial 7 of run 012 in the main
build folder from the frozen netlist, with the RTL's assertion changes of
commit ``432e9f4``, which leave the synthesized netlist byte for byte the
same. A partial sign-off run (``--only slack,electrical,ir``) followed.

2 Results
=========

The stage figures and the project's checks of the layout were as follows.

::

  pass  place margin: setup +104.0 ps at SS, margin +70 ps
  pass  cts margin: setup +57.8 ps at SS, margin +40 ps
  pass  grt margin: setup +100.5 ps at SS, margin +20 ps
  pass  final margin: setup +99.0 ps at SS, margin +0 ps
  pass  capacitance correlation: median extracted over estimated wire capacitance 1.058 on 11479 nets over 20 um
  FAIL  slack correlation: 5 of the 1000 worst ends differ by over 25 ps; median +1.4 ps, largest +37.8 ps
  global route: 2 gcell edges over the adjusted capacity by 2 tracks, each with free tracks

The sign-off command passed electrical and IR drop and failed one hold item.

::

  PASS  electrical   13 of 13 items passed
  FAIL  slack        35 of 36 items passed
          fail hold/shift/FF: -0.002869 ns (at least 0), rst_core_n to u_core_reset.u_sync.stage[0]$_DFF_P_/D
  PASS  ir           2 of 2 items passed

3 Diagnosis and fix
===================

The shift-mode ECO had repaired that path to +1.8 ps on the flow's
extraction, and sign-off read it 4.7 ps slower. The path ends on the D
input of the first stage of the core reset synchronizer. In shift mode a
scan flop takes SI, so no reset reaches any register, and the D inputs
are not selected. The tester holds both resets inactive while it shifts,
and the shift constraints now say so by case analysis (commit
``0297993``). The shift ECO then has nothing to repair: 0 hold buffers,
against 511 in run 011 and 3 in run 012's trial 7. The functional layout
is unchanged, and functional setup after extraction stays +99.0 ps at SS
(+65.3 ps in run 011).

Read by kind on the routed layout at FF, the shift ends under 15 ps were
the following (``scripts/hold_kinds.py``; skew is the capture minus the
launch clock arrival with derates).

::

  kind                               ends misses   least    skew
  port input (cfg_wdata)               17      0   +11.1    +5.8
  port input (cfg_addr)                14      0    +9.1    +5.9
  chain link on one leaf                3      0   +11.5   +25.4
  reset input                           2      2    -8.8    +7.6
  chain link                            2      0   +14.3   +24.6

No chain link, clock-gate crossing or SRAM-clock crossing came near a
miss, so the chain order, stitching and tree were left as they are.

4 Before and after
==================

The main figures against run 011 are given below.

=======================================  ================  ================
Figure                                   Run 011           Run 013
=======================================  ================  ================
setup, place / cts / grt / extracted     +94.7 / +50.1 /   +104.0 / +57.8 /
(SS, ps)                                 +61.1 / +65.3     +100.5 / +99.0
slack correlation, ends over 25 ps       34                5
slack difference, median / largest       +14.6 / +41.8     +1.4 / +37.8
capacitance correlation, median          0.979             1.058
gcell edges over the reduced capacity    477               2
shift-mode ECO hold buffers              511               0
setup at SS, sign-off                    +75.7             +115.5
=======================================  ================  ================

5 Open
======

The slack correlation (5 ends) and the 2 overflow edges stay in the
pending list with the causes given in run 012. Not run here: the function,
layout, DRC and LVS checks of the sign-off command, which the whole run
(run 014) covers.
