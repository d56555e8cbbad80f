.. ============================================================================
.. 011_whole_signoff.rst : whole sign-off run of the layout of run 010
.. ============================================================================

===========================================
Run 011: whole sign-off, SIGNOFF PASS
===========================================

1 Setting
=========

``make signoff SIGNOFF_ARGS="--record -j 4"`` on commit ``74ad658`` (RTL
at ``ad95ea3``) ran the sign-off command on the layout of run 010 and then
the project's own checks. The flow rebuilt nothing, since no input of a
stage had changed.

2 Results
=========

The sign-off command ended as follows.

::

  PASS  ir           2 of 2 items passed
  PASS  electrical   13 of 13 items passed
  PASS  slack        36 of 36 items passed
  PASS  drc          3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  SIGNOFF PASS casement_sre: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks passed but for the slack correlation.

::

  pass  place margin: setup +94.7 ps at SS, margin +70 ps
  pass  cts margin: setup +50.1 ps at SS, margin +40 ps
  pass  grt margin: setup +61.1 ps at SS, margin +20 ps
  pass  final margin: setup +65.3 ps at SS, margin +0 ps
  pass  capacitance correlation: median extracted over estimated wire capacitance 0.979 on 13615 nets over 20 um
  FAIL  slack correlation: 34 of the 1000 worst ends differ by over 25 ps; median +14.6 ps, largest +41.8 ps
  pass  SLVT share: 4.9% of 86545 cells
  SCAN FLUSH PASS: 16 chains
  XPROP PASS: no unknown control output after reset

The main figures against the first whole run (run 008) are given below.

====================================  ================  ================
Figure                                Run 008           Run 011
====================================  ================  ================
setup WNS, func, SS, TT, FF (ps)      +26, +150, +213   +76, +184, +236
hold WNS, SS, FF (ps)                 +33.4, +13.7      +30.3, +13.1
static drop, VDD, VSS                 5.54%, 5.21%      1.67%, 1.57%
scan-enable pins over 320 ps          58                0
placed cells                          84,896            86,545
SLVT share                            6.0%              4.9%
mutants caught, all and control       90%, 95%          96.7%, 100%
slack correlation, ends over 25 ps    23                34
sign-off verdict                      FAIL              PASS
====================================  ================  ================

3 Open
======

The slack correlation is the only miss. The global-route estimate reads
the worst ends about 15 ps better than extraction at the median, while the
wire capacitance agrees within 2.1%, so the difference lies in the
estimated delays rather than the loads. It stays in the pending list. The
runs/signoff.csv figures were written by this run.
