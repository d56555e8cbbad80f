.. ============================================================================
.. 028_release.rst : release run of release 2.0
.. ============================================================================

===================================
Run 028: release run of release 2.0
===================================

1 Setting
=========

The release run is ``signoff run signoff/casement_sre.toml --release -j 4``.
It ran on the build of run 027 with the checkout at the same commit,
``8df32da``, the figures that run 027 wrote to ``runs/signoff.csv`` and the
locked limits beside the checkout, so that the lock was compared. It took
5,507 s on 4 jobs with exit 0, from 19:53 to 21:25 UTC on 2026-12-25.

2 Sign-off report
=================

The command ended as follows (wall time of each check in its line; the
notes under the lines are left out).

::

  N/A   frozen       the configuration freezes nothing
  PASS  lock         3 of 3 items passed, 0 s
  PASS  rebuilt      4 of 4 items passed, 4 s
  PASS  size         2 of 2 items passed, 66 s
  N/A   antenna      the kit has no antenna rules
  PASS  structure    7 of 7 items passed, 93 s
  PASS  design       14 of 14 items passed, 120 s
  PASS  placement    4 of 4 items passed, 357 s
  PASS  equiv        6 of 6 items passed, 487 s
  PASS  rtl          6 of 6 items passed, 557 s
  PASS  lvs          7 of 7 items passed, 672 s
  PASS  grid         7 of 7 items passed, 751 s
  PASS  crossings    7 of 7 items passed, 909 s
  PASS  electrical   13 of 13 items passed, 2128 s
  PASS  parasitics   3 of 3 items passed, 2132 s
  PASS  slack        36 of 36 items passed, 2137 s
  PASS  corners      11 of 11 items passed, 2139 s
  PASS  power        4 of 4 items passed, 2695 s
  PASS  routing      6 of 6 items passed, 2778 s
  PASS  coverage     3 of 3 items passed, 2781 s
  PASS  bench        16 of 16 items passed, 2782 s
  PASS  macros       11 of 11 items passed, 3008 s
  PASS  ir           2 of 2 items passed, 3021 s
  PASS  exceptions   3 of 3 items passed, 3424 s
  PASS  constrained  19 of 19 items passed, 3424 s
  PASS  clocks       16 of 16 items passed, 3424 s
  PASS  sdc          21 of 21 items passed, 3425 s
  PASS  gatesim      24 of 24 items passed, 3546 s
  PASS  drc          3 of 3 items passed, 4110 s
  PASS  mutants      2 of 2 items passed, 4171 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        6 of 6 items passed, 0 s
  PASS  faults       13 of 13 items passed, 1334 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS casement_sre: 31 passed; not applicable: frozen, antenna, levels

3 Result
========

Every figure of the report equals run 027's but the simulator's wall time
(14.8 s against 17.4 s); the record check compared 17 figures with run
027's row and found each within its tolerance. The configuration of the
new base has no ``[frozen]`` table, so frozen is not applicable, and the
kit has no antenna rules.

Release 2.0 (the layout of run 027, commit ``8df32da``) passes the release
bars of the sign-off command, and every project check of run 027 passed
but the slack correlation, the one row of ``signoff/pending``. No record
figure is worse than release 1.3's without a cause stated in run 027
(section 4). Release 2.0 is therefore the new base and the best database.
It is nevertheless not signed off, because the slack correlation stays
open (63 of the 1,000 worst paths over 25 ps, run 027; 5 on release 1.3,
run 024). Releases 1.3 and 1.2 stay buildable from their commits.
