.. ============================================================================
.. 010_macro_stacks_and_scan_enable.rst : macro supply stacks and scan_en slew
.. ============================================================================

===================================================
Run 010: repeated macro stacks and scan_en repair
===================================================

1 Cause
=======

The whole sign-off run of run 008 failed the static drop and the slew of
58 scan enables.

The drop lies inside the macros' supply connection. The drop analysis
feeds each M4 stripe of a macro at the middle of the stripe. A context file
draws 7.8 mW at the workload (11.2 mA on each net), which reached the mesh
through one single-cut stack (V4 to V8, 46.3 ohm) on each of its 16 fed
VDD stripes, plus 1.83 um of stripe (9.3 ohm) from the middle to the stack.
Every stack carried 0.70 mA, which gives the 38.8 mV read at the context
files. The SRAMs (7.0 mW, 10.0 mA) were fed through 17 stripes with one
stack under each of two straps, 3.6 and 7.5 um from the middle, and read
about 22 mV. The mesh above M8 and the rows added less than 2 mV.

The scan-enable misses lie on nets below the ``scan_en`` port. Case
analysis holds ``scan_en`` and ``scan_mode`` in both modes, and a held net
has no slew for the repair to see. The repair's option for held ports
reaches only the port's own net, so the buffers that setup repair put into
the tree were never repaired.

2 Fix
=====

Each stack on a macro stripe is repeated at 0.384 um (six M7 tracks) on
either side, twice, along its strap, so that a crossing holds five stacks.
The copies stay on free M7 tracks, land on the stripe's own M6 track and
end in a plain V8 cut inside the strap. The floorplan stage added 23,020
vias (4,604 stacks), and the reservation removed one stack more than
before (529). A context file now has 80 VDD and 85 VSS stacks, and an
SRAM 170 VDD and 270 VSS.

After every timing repair (placement, clock tree, global route and the
ECO), the electrical repair now runs with the mode's case values lifted,
with 15% of the slew limit in hand before extraction and none in the ECO.
The repair at placement and at the clock tree changed no net, at global
route two, and in the shift ECO none.

3 Results
=========

The figures of the two layouts are given in the following table. Sign-off
figures are from the partial run
``--only power,ir,electrical,slack,routing,grid``.

==================================  ====================  ====================
Figure                              Run 008               Run 010
==================================  ====================  ====================
static drop, VDD                    5.537% (38.8 mV)      1.67% (11.7 mV)
static drop, VSS                    5.21% (36.5 mV)       1.57% (11.0 mV)
scan-enable slew over 320 ps, SS    58 pins (worst 495)   0 pins
worst slew at SS, all pins          495 ps                287 ps (an ICG's SE)
setup WNS at SS, sign-off           +34.4 ps              +75.7 ps
setup WNS at FF, sign-off           +220.4 ps             +236.2 ps
hold WNS at SS, sign-off            +33.4 ps              +30.3 ps
hold WNS at FF, sign-off            +13.8 ps              +13.1 ps
hold buffers of the shift ECO       231                   511
global-route overflow               427 edges, 433        477 edges, 489
                                    tracks                tracks
router violations                   0                     0
cells                               84,896                86,545
==================================  ====================  ====================

The drop matches the estimate of the floorplan specification, section 6.2,
at 11.7 mV at the context files and 9.8 mV at the SRAMs. The shift-mode
hold figures equal the functional ones at both corners. The sign-off run
gave the following verdicts, where the two failures are the rows of the
pending list that describe the misses mended here:

::

  PASS  grid         7 of 7 items passed
  FAIL  electrical   13 of 14 items passed
          fail pending/slew/*: nothing fails under the pending row casement_sre:electrical:slew/*: remove the row
  PASS  slack        36 of 36 items passed
  PASS  routing      6 of 6 items passed
  PASS  power        4 of 4 items passed
  FAIL  ir           2 of 4 items passed
          fail pending/drop/VDD: nothing fails under the pending row casement_sre:ir:drop/VDD: remove the row
          fail pending/drop/VSS: nothing fails under the pending row casement_sre:ir:drop/VSS: remove the row

4 Open
======

The rows for ``ir:drop/VDD``, ``ir:drop/VSS`` and ``electrical:slew/*``
remain in the pending list and fail sign-off until they are taken out, and
its overflow row still gives the figures of run 008. The shift ECO took
511 hold buffers against 231. The other sign-off checks, among them drc,
lvs, equiv and the placement check, were not run on this layout, and the
added stacks have not yet been through the DRC deck.

The floorplan check followed only cells named BUF, INV or HB between two
links of a chain, and setup repair at placement put a CKINVDCx20 between
the last flop of chain 11 and its output buffer. The check now follows
clock inverters too.
