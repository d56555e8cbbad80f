.. ============================================================================
.. 008_final_and_signoff.rst : extraction, ECO, GDS and the first sign-off
.. ============================================================================

=========================================
Run 008: final layout and first sign-off
=========================================

1 Setting
=========

The routed layout of run 007 was extracted with the kit's rules, timed at
SS and FF in both modes, filled, streamed to GDS with KLayout and given to
the sign-off command. The flow's ECO stage times each mode on its own
extraction and repairs only where a check misses.

2 First sign-off
================

The first whole sign-off run (on the layout before the shift-mode ECO and
before the ``scan_en`` repair below) passed 25 checks, among them
placement, routing, grid, drc, lvs, equiv, gatesim, sdc, power and goals,
and failed four:

::

  FAIL  electrical   slew/func/SS: 41 pins over; worst g_bank[2].u_bank.placed_h_commit[0]$_DFF_P_/SE 0.7849 ns (at most 0.32)
  FAIL  slack        hold/shift/SS: -0.027623 ns, rst_core_n to u_core_reset.u_sync.stage[0]$_DFF_P_/D
  FAIL  ir           drop/VDD: 5.5373 % (at most 2.5), 38.8 mV at g_bank[0].u_bank.u_context.u_macro
  ERROR record       runs/signoff.csv has no row for casement_sre

The slew misses lie on the ``scan_en`` tree. Case analysis holds
``scan_en`` in the functional mode, so the repairs after placement leave
its nets alone, and the setup repair of the later stages had rebuffered
parts of the tree (``rebuffer789``, ``rebuffer794``) with no regard to
their slew. The shift-mode hold miss is the reset input: in shift mode the
reset is a clocked input with a ``-min`` of 0 from the mean arrival, while
the functional constraints false-path its hold, so no repair had seen it.
The drop lies at the context files' and SRAMs' own nodes, 38.8 mV at the
context files and about 22 mV at the SRAMs, while the rows stay within
2 mV. Each context file has 33 VDD and 17 VSS stacks over it in the DEF.

3 Fix
=====

The stages after placement now repair the slew of the nets under case
analysis after each timing repair. The ECO stage runs once for each mode:
the functional extraction met setup and hold, and the shift-mode
extraction missed hold by 37.1 ps at SS, which the ECO repaired with 231
buffers, 515 nets routed again and no router violation.

4 Results
=========

The figures of the delivered layout are given in the following table.

=================================  ===================  ===================
Figure                             SS                   FF
=================================  ===================  ===================
setup WNS, functional, extracted   +34.4 ps             +220.4 ps
hold WNS, functional, extracted    +33.4 ps             +13.8 ps
hold WNS, shift, after the ECO     +33.4 ps             +13.8 ps
setup WNS before the shift ECO     +67.4 ps             +237.7 ps
=================================  ===================  ===================

=================================  ==========================================
Figure                             Value
=================================  ==========================================
instances                          91,292 (84,896 cells, 6,381 taps, 15 macros)
fill cells                         416,617
design area                        29,121 um2, 67% of the core
SLVT share                         6.0% of the cells
router violations                  0
capacitance correlation            0.972 (median, 13,979 nets over 20 um)
slack correlation                  23 of the 1,000 worst ends over 25 ps
run time, placement to GDS         about 5 minutes (55, 56, 69, 40, 15, 45 s)
=================================  ==========================================

The shift-mode ECO took 33 ps of functional setup, since its hold repair
worked against the shift period of 10 ns.

5 Second sign-off
=================

``make signoff SIGNOFF_ARGS=--record`` on the delivered layout took 40
minutes and passed 26 checks, slack among them (36 of 36 items), and
failed two:

::

  FAIL  electrical   slew/func/SS: 58 pins over; worst g_bank[4].u_bank.u_release_queue.out_data[2]$_DFFE_PP_/SE 0.4947 ns (at most 0.32)
  FAIL  ir           drop/VDD: 5.537 % (at most 2.5), 38.8 mV at g_bank[0].u_bank.u_context.u_macro
  SIGNOFF FAIL casement_sre (not signed off): 26 passed; failed: ir, electrical

The own checks that follow passed the stage margins, the capacitance
correlation and the floorplan, threshold and M7 targets on the routed DEF,
and failed the slack correlation. The scan flush, the four-state reset
runs and both equivalence proofs passed.

The slew repair of section 3 did not reach the remaining ``scan_en``
misses. The worst net (``net800``, 25 fF of wire to six scan enables in
banks 2 and 4) is driven by ``rebuffer800``, an INVx1 that setup repair put
into the tree. Case analysis gives the net no slew, so neither the repair
nor the flow's reports see it. With the case analysis lifted, the flow's
timer reads 502 ps at the same pin, against sign-off's 495 ps.

6 Open
======

The static drop at the macros fails sign-off and has not been worked on.
The slack correlation fails its own check: the extraction reads the worst
ends 10.9 ps better than the global-route estimate at the median, and up to
51.3 ps on ends of banks 0 and 4. The layout tool's estimate from the extraction
rules was tried at global route and left 48 ends outside.
