.. ============================================================================
.. 018_release.rst : release run of release 1.1
.. ============================================================================

===================================
Run 018: release run of release 1.1
===================================

1 Setting
=========

The release run is ``signoff run signoff/casement_sre.toml --release -j 4
--out build/signoff_release``. It ran on the build of run 017 with the
checkout at the same commit, ``3ec3c72``, the figures that run 017 wrote to
``runs/signoff.csv`` and the locked limits beside the checkout, so that the
lock was compared. It took 5,913 s on 4 jobs.

2 Sign-off report
=================

The command ended as follows (wall time of each check in its line).

::

  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  PASS  rebuilt      4 of 4 items passed, 5 s
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed, 83 s
  PASS  structure    7 of 7 items passed, 108 s
  PASS  design       14 of 14 items passed, 130 s
  PASS  placement    4 of 4 items passed, 565 s
  PASS  crossings    7 of 7 items passed, 700 s
  PASS  grid         7 of 7 items passed, 718 s
  PASS  lvs          7 of 7 items passed, 806 s
  PASS  equiv        6 of 6 items passed, 1340 s
  PASS  rtl          6 of 6 items passed, 2054 s
  PASS  parasitics   3 of 3 items passed, 2171 s
  PASS  electrical   13 of 13 items passed, 2171 s
  PASS  slack        36 of 36 items passed, 2177 s
  PASS  corners      11 of 11 items passed, 2178 s
  PASS  power        4 of 4 items passed, 2251 s
  PASS  coverage     3 of 3 items passed, 2457 s
  PASS  macros       11 of 11 items passed, 2457 s
  PASS  routing      6 of 6 items passed, 3328 s
  PASS  exceptions   3 of 3 items passed, 3536 s
  PASS  clocks       16 of 16 items passed, 3536 s
  PASS  constrained  19 of 19 items passed, 3536 s
  PASS  sdc          21 of 21 items passed, 3538 s
  PASS  ir           2 of 2 items passed, 3615 s
  PASS  bench        16 of 16 items passed, 3644 s
  PASS  gatesim      24 of 24 items passed, 3857 s
  PASS  drc          3 of 3 items passed, 5018 s
  PASS  mutants      2 of 2 items passed, 5030 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        6 of 6 items passed, 0 s
  PASS  faults       9 of 9 items passed, 859 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS casement_sre: 31 passed; not applicable: frozen, antenna, levels

The lock check compared the project's copy of the limits with the locked
file, and the record check compared the run's 19 figures with those of run
017. The faults ran again and the bench caught all nine.

3 Result
========

The sign-off command passes its release bars on the layout of run 017.
Release 1.1 is nevertheless not signed off, because the project's slack
correlation stays open in ``signoff/pending`` (25 of the 1,000 worst paths
over 25 ps, run 017). Release 1.1 is the best routed database: the run 017
layout of commit ``3ec3c72``.
