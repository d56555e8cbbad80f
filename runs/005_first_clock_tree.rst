.. ============================================================================
.. 005_first_clock_tree.rst : first clock tree on the 5-bank placement
.. ============================================================================

===============================
Run 005: first clock tree
===============================

1 Cause
=======

The first tree trial (on the 8-bank placement of run 002) ended 81 ps short
of setup and stalled in hold repair on 8,431 ends. On the 5-bank placement
the same step read -126 ps of setup and -221 ps of hold straight after the
tree. The worst hold path showed one tree buffer at 229 ps: the SRAM clock
pins, taken off before the tree and joined to its inner nets afterwards,
had loaded stages that the tree builder had sized without them (25 fF a
pin).

2 Fix
=====

Each SRAM now gets a clock buffer of its own, fed from the input of the
tree buffer nearest to its clock pin (CASEMENT-SRE floorplan and clocking
specification, section 7.2).

3 Results
=========

The figures straight after the tree, and after setup and hold repair, are
given in the following table.

=================================  ==============  ==============  ==============
Figure                             Pins on tree    Own buffers     After repair
=================================  ==============  ==============  ==============
worst setup slack (SS)             -126.4 ps       +64.7 ps        +5.5 ps
worst hold slack                   -221.2 ps       -37.6 ps        +10.0 ps
hold buffers                                                       10,612
design area                                                        29,459 um2
=================================  ==============  ==============  ==============

The tree of ``clk_core`` has a latency of 348 to 362 ps and a skew of
15 ps by the tree builder, 63 ps by the timer with derates. The worst setup
path after repair runs from ``g_bank[1].u_bank.flushed_word[198]``, behind
the flushed pipeline's clock gate (373.6 ps), to
``u_scanner.s2_commit[20]`` on the ungated tree (310.6 ps), so the gate's
subtree costs it 63 ps.

4 Open
======

The stage misses its +40 ps margin by 34.5 ps. The hold repair added
10,612 buffers. Of the 3,814 buffer trees, 1,741 end at scan inputs, where
neighbours on a chain hang on different subtrees, and 1,173 at SRAM
inputs, whose clock is not yet early enough to cover their 50 ps of hold.
Ordering each chain by clock subtree after the tree, and feeding the SRAM
buffers one stage higher, are the next steps. The stage took 68 s.
