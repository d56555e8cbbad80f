.. ============================================================================
.. 002_first_placement.rst : first placement at full size
.. ============================================================================

=================================
Run 002: first placement, 8 banks
=================================

1 Setting
=========

The netlist of run 001 (8 banks, 110,600 cells) was placed in the designed
floorplan: outline 320.76 x 213.84 um at 61.3% starting utilization, the
24 macros as planned, the supply mesh with the M7 reservation, the flops
swapped to scan flops and stitched into 16 chains after global placement.
Timing is read at the slow corner (SS) with ideal clocks, 30 ps of setup
uncertainty and 5% OCV (10% on the SRAMs), against a placement margin of
+70 ps. Placement ran on 8 threads.

2 Results
=========

The stage results are listed in the following table.

=================================  ===========================================
Figure                             Value
=================================  ===========================================
worst setup slack                  +56.1 ps (target +70 ps)
total negative slack               0 ps
standard cells                     131,835, plus 9,523 taps and end caps
threshold mix                      74.3% RVT, 16.2% LVT, 9.4% SLVT
design area                        45,405 um2, 66% of the core
scan chains                        15 of 1,459 or 1,460 flops, 1 of 79
global placement overflow          0.10
run time                           145 s (global placement 83 s, repair 49 s)
=================================  ===========================================

The floorplan and scan targets all pass (``make check-floorplan``), and the
early sign-off run on the placed DEF passed lock, placement (taps),
exceptions, constrained and sdc, with the verdict SIGNOFF PARTIAL.

3 Worst paths
=============

All paths within 20 ps of the worst one lie inside a bank. They are listed
below with the cells between the registers.

========================================  ==========================================  =====  ========
Start                                     End                                         Cells  Slack
========================================  ==========================================  =====  ========
``u_scanner.s1_commit[7]`` (bank 0)       ``u_scanner.s2_commit_offset[2]``           24     +56.1 ps
``u_context.u_macro`` read (bank 6)       ``placed_word[34]``                         22     +68.7 ps
``placed_m_bypass`` (bank 1)              ``placed_h_duplicate``                      17     +73.5 ps
========================================  ==========================================  =====  ========

The first is the scanner's S1 to S2 step: ``s1_commit`` fans out to about
60 loads through three buffers (165 ps) before 20 levels of the first-gap
search and the commit offset. The second is the context read (240 ps at the
SRAM's 10% derate) through the merge into the placed word. The third is the
bypass select, whose register drives the 256 muxes through a buffer tree.
Each is in the RTL and is reported to its author rather than patched in the
flow.

4 Not checked
=============

No clock tree, routing or extraction stands behind these figures. Hold was
not repaired, since the clocks are ideal at this stage.
