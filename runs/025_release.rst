.. ============================================================================
.. 025_release.rst : release run of release 1.3
.. ============================================================================

===================================
Run 025: release run of release 1.3
===================================

1 Setting
=========

The release run is ``signoff run signoff/casement_sre.toml --release -j 4``.
It ran on the build of run 024 with the checkout at the same commit,
``c62900d``, the figures that run 024 wrote to ``runs/signoff.csv`` and the
locked limits beside the checkout, so that the lock was compared. It took
8,224 s on 4 jobs with exit 0.

2 Sign-off report
=================

The command ended as follows (wall time of each check in its line; the
notes under the lines are left out).

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  rebuilt      4 of 4 items passed, 5 s
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed, 113 s
  PASS  structure    7 of 7 items passed, 157 s
  PASS  design       14 of 14 items passed, 161 s
  PASS  equiv        6 of 6 items passed, 522 s
  PASS  frozen       5 of 5 items passed, 531 s
  PASS  crossings    7 of 7 items passed, 733 s
  PASS  placement    4 of 4 items passed, 2612 s
  PASS  lvs          7 of 7 items passed, 2724 s
  PASS  grid         7 of 7 items passed, 2902 s
  PASS  rtl          6 of 6 items passed, 2941 s
  PASS  bench        16 of 16 items passed, 3772 s
  PASS  coverage     3 of 3 items passed, 3870 s
  PASS  routing      6 of 6 items passed, 4094 s
  PASS  macros       11 of 11 items passed, 4110 s
  PASS  power        4 of 4 items passed, 4172 s
  PASS  electrical   13 of 13 items passed, 4593 s
  PASS  parasitics   3 of 3 items passed, 4599 s
  PASS  slack        36 of 36 items passed, 4606 s
  PASS  corners      11 of 11 items passed, 4608 s
  PASS  ir           2 of 2 items passed, 4782 s
  PASS  gatesim      24 of 24 items passed, 5729 s
  PASS  exceptions   3 of 3 items passed, 5783 s
  PASS  constrained  19 of 19 items passed, 5784 s
  PASS  clocks       16 of 16 items passed, 5784 s
  PASS  sdc          21 of 21 items passed, 5786 s
  PASS  drc          3 of 3 items passed, 6308 s
  PASS  mutants      2 of 2 items passed, 6383 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        6 of 6 items passed, 0 s
  PASS  faults       13 of 13 items passed, 1794 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS casement_sre: 32 passed; not applicable: antenna, levels

3 Result
========

The sign-off command's verdict on the change database of run 024 is
``SIGNOFF PASS casement_sre: 32 passed; not applicable: antenna, levels``. Release 1.3, the change database of commit ``c62900d``, is
nevertheless not signed off, because the project's slack correlation stays
open in ``signoff/pending`` (5 of the 1,000 worst paths over 25 ps, run
024). Release 1.2 (the run 021 layout of commit ``0268cfb``) stays
buildable from its commit and as the final stage of the release build.
