.. ============================================================================
.. 006_clock_tree_hold.rst : hold buffers and setup margin after the tree
.. ============================================================================

=======================================
Run 006: clock tree, hold causes fixed
=======================================

1 Cause
=======

Run 005 closed the clock tree stage at +5.5 ps of setup and added 10,612
hold buffers. The hold ends were counted on the tree of run 005 before any
repair, at both corners, with the repair's 10 ps margin. They fall into four
groups, given in the following table.

================================  ========  ===================================
Ends with hold slack under 10 ps  Count     Slack
================================  ========  ===================================
SRAM inputs (1,638 ``wd_in``)     1,712     -30 to +10 ps at FF
scan inputs (``SI``)              1,462     0 to +10 ps
data inputs from ports            220       port delay -min 0 against the mean
data inputs from registers        57
total                             3,451
================================  ========  ===================================

The scan inputs missed because the chains, stitched by location in bands,
joined neighbours on different sink clusters, so every link paid the skew
and the derates of two subtrees. The SRAMs missed because their own clock
buffers were fed one stage above the leaf, which made them barely earlier
than the registers that write them. The write-data registers
(``placed_word``, ``flushed_word``) sit on early leaves and were often
clocked before the SRAM.

The setup miss came from the hold repair itself. It put two buffers
(81 ps) on the output of ``flushed_word[202]``, which feeds both the
flushed SRAM's write data and the scanner's S1 logic, so the S1 to S2 path
lost what setup repair had won (+58 ps before hold repair, +13 ps after).

2 Fix
=====

The chains are cut again after the tree (``flow/scan/order.tcl``): the
flops are taken in the order of a depth-first walk of the tree, west to
east within a leaf, and each chain runs in the direction that puts its
ends nearer to its ports. Synchronizer stages stay one unit. The long wires
to the scan ports that this leaves are buffered by ``repair_design``.

Each SRAM's clock buffer is now fed from the input of the parent of the
nearest leaf buffer, two stages above the registers. Three stages put the
SRAMs about 200 ps ahead of their registers and broke the setup of the
address and of the context file's write by up to 65 ps, so two were kept.

Hold repair may now spend setup slack only down to the stage's margin
(``-setup_margin`` of 40 ps).

3 Results
=========

The figures of the clock tree stage are given in the following table. The
last column is the delivered placement of run 007, after the floorplan
changes there.

===========================  ==========  ==============  ===============  ==============
Figure                       Run 005     Chains, SRAMs   Hold keeps the   Run 007
                                                         setup margin     placement
===========================  ==========  ==============  ===============  ==============
setup WNS at SS              +5.5 ps     +13.3 ps        +52.8 ps         +40.9 ps
hold WNS (both corners)      +10.0 ps    +10.3 ps        +10.3 ps         +11.7 ps
hold ends before repair      3,451       929             929
scan inputs among them       1,462       0               0
SRAM inputs among them       1,712       638             638
hold buffers                 10,612      2,450           2,450            2,013
SLVT share                   4.4%        4.1%            4.1%             3.5%
stage run time               68 s        50 s            46 s             51 s
===========================  ==========  ==============  ===============  ==============

The report lines of the delivered stage read as follows (the clock tree's
line restated from the tree builder's log):

::

  Scan order: 15 clk_core chains of 970 to 971 flops in tree order, 17 link buffers removed
  Clock tree: latency 306.1 to 332.4 ps, skew 26.3 ps, largest slew at a register 36.8 ps
  Stage cts at ss: setup 40.9 ps, TNS 0.0 ps, hold 19.0 ps
  Stage cts at ff: setup 208.6 ps, TNS 0.0 ps, hold 11.7 ps

4 Open
======

The remaining SRAM ends lie within 10 ps of the margin. An SRAM clock
between two and three stages early would clear them, but no buffer step
that fine was tried. The 220 port ends are the port budgets' own (a
``-min`` of 0 from the mean arrival) and stay with the repair. The
gated-against-ungated skew of the S1 to S2 path was not balanced by hand.
The setup margin is met by 0.9 ps only.
