.. ============================================================================
.. 009_scan_enable_freeze.rst : trial of a frozen scan_en tree
.. ============================================================================

=========================================
Run 009: scan_en tree frozen, taken back
=========================================

1 Cause
=======

Sign-off failed the slew of 58 scan enables at SS (run 008, worst 495 ps
against 320 ps). The worst net was driven by a ``rebuffer`` cell, so setup
repair was taken to have rebuilt the ``scan_en`` tree after placement.

2 Trial
=======

The nets and buffers of the tree were marked do-not-touch in the placement
stage, right after ``repair_design`` had built the tree, and the flow ran
again to GDS. The scan-enable slew was read on the extracted final layout
with the case analysis on ``scan_en`` and ``scan_mode`` lifted, which
reproduces sign-off's figure on the layout of run 008 (502 ps against
495 ps at the same pin).

3 Results
=========

The figures of the two layouts are given in the following table.

=================================  ================  ================
Figure                             Run 008           Tree frozen
=================================  ================  ================
worst scan-enable slew at SS       502 ps            796 ps
setup WNS at SS, final             +34.4 ps          +45.2 ps
hold WNS at FF, final              +13.8 ps          +14.0 ps
hold buffers of the shift ECO      231               412
=================================  ================  ================

The frozen tree is as slow as the one that the first sign-off run saw
(785 ps at ``placed_h_commit[0]/SE``). The tree that placement builds is
already too slow, and the later repairs of run 008 had mended part of it.
The trial was taken back and the layout of run 008 rebuilt.

4 Open
======

The repair of the tree sees no slew on nets under case analysis. Lifting
the case analysis on ``scan_en`` around ``repair_design`` (with an input
delay on the port) would let it see the real slews; this was not tried.
