.. ============================================================================
.. 020_whole_signoff.rst : whole sign-off run of the map parts, failed
.. ============================================================================

=====================================================
Run 020: whole sign-off of the map parts (failed)
=====================================================

1 Setting
=========

``make signoff SIGNOFF_ARGS="--record -j 4"`` ran on a fresh clone of commit
``42e638a`` with an empty build folder and the locked limits beside the
checkout. The build gave trial B of run 019 to the last figure: the same
synthesized netlist, stage margins of +127.9, +40.3, +34.5 and +33.4 ps at
SS, and abstract and timing models byte for byte the committed ones. The
run was stopped after 4,389 s of the sign-off command, once its result was
known, so that the next whole run could start. The checks that had not
ended by then (drc, mutants, faults and the record) are not counted here.

2 Sign-off report
=================

The sign-off command had given the following lines when it was stopped
(wall time of each check in its line).

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  rebuilt      4 of 4 items passed, 6 s
  PASS  size         2 of 2 items passed, 79 s
  PASS  structure    7 of 7 items passed, 119 s
  PASS  design       14 of 14 items passed, 125 s
  PASS  equiv        6 of 6 items passed, 682 s
  PASS  crossings    7 of 7 items passed, 715 s
  PASS  grid         7 of 7 items passed, 792 s
  PASS  placement    4 of 4 items passed, 819 s
  PASS  lvs          7 of 7 items passed, 926 s
  PASS  rtl          6 of 6 items passed, 1928 s
  PASS  power        4 of 4 items passed, 1959 s
  PASS  bench        16 of 16 items passed, 2620 s
  PASS  parasitics   3 of 3 items passed, 2808 s
  FAIL  electrical   12 of 13 items passed, 2808 s
          fail port_buffers: 1 ports meet logic with no buffer or pad between: sack_ready
  PASS  slack        36 of 36 items passed, 2818 s
  PASS  corners      11 of 11 items passed, 2819 s
  PASS  macros       11 of 11 items passed, 2862 s
  PASS  coverage     3 of 3 items passed, 2862 s
  PASS  ir           2 of 2 items passed, 3388 s
  PASS  exceptions   3 of 3 items passed, 4088 s
  PASS  constrained  19 of 19 items passed, 4089 s
  PASS  clocks       16 of 16 items passed, 4089 s
  PASS  sdc          21 of 21 items passed, 4090 s
  PASS  routing      6 of 6 items passed, 4186 s
  PASS  gatesim      24 of 24 items passed, 4389 s

The project's checks beside it all passed but the slack correlation (7 of
1,000 paths over 25 ps, as in trial B): the stage margins, the capacitance
median (1.062), the floorplan, threshold (SLVT 4.9%), M7 and scan targets,
scan shift through 16 chains of 79 to 984 flops, the four-state and
random-start resets, equivalence, and the view checks.

3 Cause and fix
===============

The placement stage buffers every port, and its setup repair then took
the buffer after ``sack_ready`` out again, so that the port met an AND3 and
a NOR2 directly in every later stage. Run 017's placement had kept that
buffer, since the path was not among the worst there.

The ECO stage now counts a signal port whose net meets a cell other than a
buffer or an inverter as a miss, and puts a buffer back beside its pin,
kept out of the later repairs (commit ``14ea56e``). On the run 020 layout
it added one buffer and routed two nets again with no violation. Setup and
hold stayed at +33.4 and +12.2 ps, and ``signoff run --only electrical``
on that layout passed 13 of 13 items (1,117 s). The correlation is measured
before the ECO repairs, so its figures do not change. The views were made
again from that layout (commit ``0268cfb``).

The separate runs of the mutants and faults on the RTL of this run passed
(2 of 2 and 9 of 9; one survivor, the release-queue count of bank 1, row M1
of the review table). The tenth fault, ``c1_stale_commit_copy``, was seen
to fail the bench in simulation runs of three tests, but not yet in the
sign-off's fault check.

4 CI
====

``bash .ci/run`` on a fresh clone of ``42e638a`` with an empty HOME gave
12 passed, 0 failed, in 1,376 s.
