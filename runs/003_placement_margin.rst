.. ============================================================================
.. 003_placement_margin.rst : placement repair price and the +70 ps margin
.. ============================================================================

=====================================
Run 003: placement margin, 8 banks
=====================================

1 Cause
=======

After the RTL of the scanner changed, the netlist grew to 110,573 cells and
placement closed at +52.1 ps, 18 ps short of the +70 ps margin. The repair
stopped by its own rule that further steps cost more area than they gained
(at its default price of 1% of area for 1% of period), with 34,000 um2 of
free row area left.

2 Fix
=====

The layout tool's price of speed was raised to 20% of area for 1% of period
for the placement stage. The setting is the tool's own and stands in the
tools folder as the placement hook. Nothing else changed.

3 Results
=========

The figures before and after the change are given in the following table.

=================================  ================  ================
Figure                             Default price     Price 20
=================================  ================  ================
worst setup slack (SS)             +52.1 ps          +80.9 ps
total negative slack               0                 0
standard cells                     128,704           129,718
SLVT share                         8.0%              8.8%
design area                        45,199 um2        45,245 um2
run time of the stage              100 s             99 s
=================================  ================  ================

The worst paths are all the scanner's S1 to S2 step, as in run 002. The
first lines of the report read:

::

  80.9  g_bank[2].u_bank.u_scanner.s1_commit[4]  ->  s2_commit[1]         20 cells
  81.4  g_bank[1].u_bank.u_scanner.s1_commit[5]  ->  s2_commit_offset[0]  19 cells
  82.2  g_bank[6].u_bank.u_scanner.s1_commit[2]  ->  s2_commit[0]         22 cells
  84.6  g_bank[2].u_bank.u_scanner.s1_commit[4]  ->  s2_request_behind    24 cells

The floorplan and scan check passed on the new placement.

4 Not checked
=============

The price applies to the placement stage alone. Whether the margin
survives the clock tree is the subject of the next stage: a first clock
tree trial on run 002's placement ended 81 ps short of setup and stalled in
hold repair on 8,431 scan-input ends, and was stopped.
