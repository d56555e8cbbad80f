.. ============================================================================
.. 004_five_banks.rst : synthesis, floorplan and placement at 5 banks
.. ============================================================================

=========================================
Run 004: delivered build, 5 banks placed
=========================================

1 Change
========

``NUM_BANKS`` was set to 5 (run 001). The floorplan now makes one row of
tiles for each pair of banks and leaves the east position of the top row
to logic, so 5 banks take three rows. Nothing else in the flow changed.

2 Results
=========

The figures of the three stages are given in the following table, against
run 003 at 8 banks.

=================================  =====================  =====================
Figure                             8 banks (run 003)      5 banks
=================================  =====================  =====================
synthesized cells                  110,573                70,974
registers                          21,966                 14,636
clock gates                        36                     23
SRAMs                              16 + 8                 10 + 5
core                               320.76 x 213.84 um     255.96 x 170.64 um
starting utilization               61.3%                  61.2%
placed cells                       129,718                80,486
placed instances, with taps        about 139,700          87,314
worst setup slack (SS)             +80.9 ps               +108.9 ps
total negative slack               0                      0
SLVT share                         8.8%                   4.8%
design area                        45,245 um2             28,671 um2
synthesis, floorplan, placement    46 s, 13 s, 99 s       33 s, 8 s, 71 s
=================================  =====================  =====================

The floorplan and scan check passed: 15 macros as planned, 16 chains (15 of
970 or 971 flops, one of 79), 1,356 reserved M7 tracks blocked and empty.

3 Worst paths
=============

The worst paths, with the cells between the registers:

::

  108.9  u_regs.u_drop_closed.value[0]  ->  value[23]                        18 cells
  121.1  g_bank[4].u_bank.flushed_m_slot[2]  ->  u_scanner.s1_commit[8]      13 cells
  123.1  g_bank[0].u_bank.placed_m_psn[2]  ->  placed_h_duplicate            16 cells
  125.8  g_bank[3].u_bank.u_scanner.s1_commit[4]  ->  s2_commit[0]           19 cells

The first is the carry of a 32-bit event counter of the register block.
The scanner and the bypass, the worst at 8 banks, now have over 120 ps.

4 Not checked
=============

Clock tree, routing and extraction have not run on this build.
