.. ============================================================================
.. 001_trial_synthesis.rst : first synthesis and the bank count
.. ============================================================================

=====================================
Run 001: trial synthesis at full size
=====================================

1 Purpose
=========

The first synthesis of the complete RTL measures the cell count at the
planned ``NUM_BANKS`` = 8 and chooses the bank count. The requirement is
about 80,000 placed instances, with 5 to 9 banks allowed. The floorplan puts
the banks in two columns of tiles, one row for each pair (CASEMENT-SRE
floorplan and clocking specification, section 1).

2 Results
=========

Synthesis ran at the slow corner (SS, 0.63 V, 100 C) for 952 ps, with the
three threshold flavours, registers kept one to one, and 8 threads. Both
sizes met the clock by synthesis's layout estimate. The figures are given
in the following table.

=========================  ====================  ====================
Figure                     ``NUM_BANKS`` = 8     ``NUM_BANKS`` = 6
=========================  ====================  ====================
synthesized cells          110,600               84,234
registers (DFFHQN)         21,966                16,941
clock gates (ICGx1)        36                    27
SRAMs                      16 + 8                12 + 6
cell area (Liberty)        14,627 um2            11,211 um2
area with SRAMs            41,397 um2            31,289 um2
slack by the estimate      +7 ps                 +3 ps
run time                   45 s                  43 s
=========================  ====================  ====================

About one cell in five is an inverter behind a flop: the only flops with a
scan twin (DFFHQN, SDFH) have a QN output alone, and registers keep their
polarity.

3 Fit
=====

A bank costs (110,600 - 84,234) / 2, about 13,200 synthesized cells, and
the shared logic about 5,000. Placement of the 8-bank build (run 002) grew
the count by 19% in buffers and repairs and added 9,523 taps and end caps.
The placed count is estimated from the synthesized count on that basis, as
the following table gives.

=======  ================  ===================  ======================================
Banks    Synthesized       Placed (estimated)   Floorplan
=======  ================  ===================  ======================================
5        about 71,000      about 92,000         three rows, one tile position to logic
6        84,234            about 107,000        three rows of tiles
8        110,600           142,058 (measured)   four rows of tiles
=======  ================  ===================  ======================================

Five banks lie nearest to 80,000 placed instances, and 8 banks are 78%
over. ``NUM_BANKS`` was set to 5. Runs 002 and 003 were made at 8 banks
before that choice; run 004 is the first at 5 and measured 87,314 placed
instances.

4 Not checked
=============

The synthesized netlists were not yet proved equal to the RTL, and the RTL
was still changing between the two syntheses.
