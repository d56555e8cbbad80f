.. ============================================================================
.. 015_release.rst : release run of the hand-off milestone
.. ============================================================================

===================================
Run 015: release run of release 1.0
===================================

1 Setting
=========

The release run is ``signoff run signoff/casement_sre.toml --release -j 4
--out build/signoff_release``. It ran on the build of run 014, the whole
``make signoff`` of commit ``bf2ead0`` from a fresh clone with an empty
build folder, with the checkout moved to commit ``b5517e1``. That commit
adds only the run 014 record, the README, the integration notes and
pictures to ``bf2ead0``: the RTL, constraints, flow, sign-off configuration
and committed views are the same, so nothing was rebuilt. The run took
5,926 s on 4 jobs.

2 Sign-off report
=================

The command ended as follows (wall time of each check in its line).

::

  PASS  rebuilt      4 of 4 items passed, 6 s
  PASS  size         2 of 2 items passed, 100 s
  PASS  structure    7 of 7 items passed, 128 s
  PASS  design       14 of 14 items passed, 136 s
  PASS  placement    4 of 4 items passed, 369 s
  PASS  crossings    7 of 7 items passed, 554 s
  PASS  lvs          7 of 7 items passed, 679 s
  PASS  grid         7 of 7 items passed, 1149 s
  PASS  rtl          6 of 6 items passed, 1738 s
  PASS  equiv        6 of 6 items passed, 1739 s
  PASS  electrical   13 of 13 items passed, 2472 s
  PASS  parasitics   3 of 3 items passed, 2481 s
  PASS  slack        36 of 36 items passed, 2489 s
  PASS  corners      11 of 11 items passed, 2491 s
  PASS  coverage     3 of 3 items passed, 2547 s
  PASS  power        4 of 4 items passed, 2873 s
  PASS  ir           2 of 2 items passed, 3227 s
  PASS  bench        16 of 16 items passed, 3542 s
  PASS  macros       11 of 11 items passed, 3782 s
  PASS  routing      6 of 6 items passed, 3875 s
  PASS  exceptions   3 of 3 items passed, 3901 s
  PASS  constrained  19 of 19 items passed, 3902 s
  PASS  clocks       16 of 16 items passed, 3902 s
  PASS  sdc          21 of 21 items passed, 3903 s
  PASS  gatesim      24 of 24 items passed, 4034 s
  PASS  drc          3 of 3 items passed, 4982 s
  PASS  mutants      2 of 2 items passed, 5051 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        6 of 6 items passed, 0 s
  PASS  faults       9 of 9 items passed, 857 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS casement_sre: 30 passed; not applicable: lock, frozen, antenna, levels

The lock was not compared, because the project has no copy of the locked
folder beside it; ``signoff lock`` in the working checkout passed on the
same day. Against run 014, the release run adds the ``record`` check, which
compared the 19 figures of the layout with ``runs/signoff.csv`` (recorded
by run 014) and found each within its tolerance, and it ran the nine faults
again, all caught. Its figures are those of run 014: setup +57.9 ps and
hold +9.9 ps, 134.48 mW, die 45,539 um2, 65,312 timed ends.

3 Verdict
=========

The sign-off command passes in the release run. Release 1.0 also needs
every project check to pass and nothing open in ``signoff/pending``, and
two rows stay there, each after three attempts (run 012) and each measured
again on this layout in run 014:

- ``slack_correlation``: 18 of the 1,000 worst setup ends differ by more
  than 25 ps between the global-route estimate and extraction (largest
  +33.7 ps). The own check fails.
- ``global_route_overflow``: 8 gcell edges over the router's reduced
  capacity by one track each.

Release 1.0 is therefore handed over as the best routed database, the
layout of run 014, and is **not signed off**. Its views are those listed
under ``[[rebuilt]]`` in the sign-off configuration (``views/casement_sre.lef``
and the Liberty models at SS, TT and FF), which this run found equal to
the rebuild, with the GDS, netlist, SPEF and hand-off SDC that ``make
views`` writes.

4 Test command
==============

``bash .ci/run`` ran on a fresh clone of commit ``9fe4122`` (the analysis
and document changes after ``b5517e1``) with an empty HOME and the
machine's environment: 12 passed, 0 failed, 1,057 s. An earlier start with
the whole environment cleared stopped at the flow, because the flow reads
the ASAP7 platform from ``$FLOW_HOME``; the README now says so.
