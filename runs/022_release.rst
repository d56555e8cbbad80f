.. ============================================================================
.. 022_release.rst : release run of release 1.2
.. ============================================================================

===================================
Run 022: release run of release 1.2
===================================

1 Setting
=========

The release run is ``signoff run signoff/casement_sre.toml --release -j 4``.
It ran on the build of run 021 with the checkout at the same commit,
``0268cfb``, the figures that run 021 wrote to ``runs/signoff.csv`` and the
locked limits beside the checkout, so that the lock was compared. It wrote
its report into the build's sign-off folder, in place of run 021's, and
took 6,368 s on 4 jobs with exit 0.

2 Sign-off report
=================

The command ended as follows (wall time of each check in its line; the
notes under the lines are left out).

::

  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  PASS  rebuilt      4 of 4 items passed, 6 s
  PASS  size         2 of 2 items passed, 80 s
  N/A   antenna      the kit has no antenna rules
  PASS  structure    7 of 7 items passed, 104 s
  PASS  design       14 of 14 items passed, 132 s
  PASS  grid         7 of 7 items passed, 330 s
  PASS  placement    4 of 4 items passed, 340 s
  PASS  lvs          7 of 7 items passed, 576 s
  PASS  equiv        6 of 6 items passed, 606 s
  PASS  crossings    7 of 7 items passed, 1229 s
  PASS  rtl          6 of 6 items passed, 1336 s
  PASS  coverage     3 of 3 items passed, 2161 s
  PASS  electrical   13 of 13 items passed, 2764 s
  PASS  parasitics   3 of 3 items passed, 2770 s
  PASS  slack        36 of 36 items passed, 2776 s
  PASS  corners      11 of 11 items passed, 2777 s
  PASS  power        4 of 4 items passed, 2788 s
  PASS  macros       11 of 11 items passed, 3085 s
  PASS  routing      6 of 6 items passed, 3195 s
  PASS  bench        16 of 16 items passed, 3274 s
  PASS  ir           2 of 2 items passed, 3355 s
  PASS  exceptions   3 of 3 items passed, 4162 s
  PASS  constrained  19 of 19 items passed, 4162 s
  PASS  clocks       16 of 16 items passed, 4163 s
  PASS  sdc          21 of 21 items passed, 4164 s
  PASS  gatesim      24 of 24 items passed, 4268 s
  PASS  drc          3 of 3 items passed, 5078 s
  PASS  mutants      2 of 2 items passed, 5147 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        6 of 6 items passed, 0 s
  PASS  faults       10 of 10 items passed, 1192 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS casement_sre: 31 passed; not applicable: frozen, antenna, levels

The lock check compared the project's copy of the limits with the locked
file, and the record check compared the run's 19 figures with those of run
021. The faults ran again and the bench caught all ten, the stale copy of
the commit PSN among them. The one surviving mutant is the known one in
bank 1's release-queue count (review table, row M1). The main figures are
those of run 021: setup +39.8 ps and hold +11.9 ps at the worst corner,
134.7 mW, 70,661 synthesized cells, a die of 45,539 um2.

3 Result
========

The sign-off command passes its release bars on the layout of run 021.
Release 1.2 is nevertheless not signed off, because the project's slack
correlation stays open in ``signoff/pending`` (7 of the 1,000 worst paths
over 25 ps, run 021). The layout of run 021 is better on that correlation
than release 1.1 (7 paths over against 25) and no other figure fails, so it
is made release 1.2: the run 021 layout of commit ``0268cfb``. Release 1.1
(the run 017 layout of commit ``3ec3c72``) stays buildable from its commit.
The comparison with run 017 is the table of the run 021 record.
