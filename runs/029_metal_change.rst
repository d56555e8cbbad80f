.. ============================================================================
.. 029_metal_change.rst : SATURATE change in metal on release 2.0
.. ============================================================================

====================================================
Run 029: the SATURATE change in metal on release 2.0
====================================================

1 Setting
=========

Release 2.1 adds ``CTRL`` bit 2, ``SATURATE``, which stops each counter
once its bit 31 is set, and reads ``ID`` as 32'h5352_4502 (interface
specification, section 4.5). The change is made in metal only on the
routed database of release 2.0 with its spare cells, by the metal stage
(implementation flow, section 2.4). This record covers the findings on
release 2.0 that the change asked for, how the patch was found, mapped and
routed, and the first whole run (commit ``1d67473``), which was stopped
after 44 minutes when its parasitics check failed. The whole run that
followed the fixes is run 030.

2 Findings on release 2.0
=========================

The clock skew of the sign-off command is the spread of the ``clk_core``
arrivals at every register at SS, and the port skew is the largest
distance of a port register's arrival from their mean. Their two ends in
run 024 (release 1.3) and run 027 (release 2.0) are given in the following
table.

=============  ===================================  ===================================
Figure         run 024, release 1.3                 run 027, release 2.0
=============  ===================================  ===================================
clock skew     38.3 ps: bank 0's                    48.6 ps: ``spare_grid_39_flop1``
               ``u_scanner.s2_pending[6]`` at       at 357.4 ps to bank 2's
               341.6 ps to bank 2's                 ``u_sack_builder.spare_entry[309]``
               ``flushed_word[146]`` at 379.9 ps    at 406.0 ps
port skew      14.3 ps: the placement lane's        21.8 ps: ``spare_grid_45_flop0``
               ``skid_data[20]`` at 372.4 ps        at 361.0 ps against a mean of
               against a mean of 358.0 ps           382.8 ps
=============  ===================================  ===================================

The spare flops set the early end of both figures. Without the 210 spare
flops the spread of run 027 is 44.0 ps (the SACK collector's
``word_q[319]`` at 361.9 ps), so they add 4.6 ps of the 10.3 ps rise. The
rest came with the tree of release 2.0, whose SRAM taps by arrival and
spare loads moved every arrival: the latest register by 26.1 ps and the
earliest base register by 20.3 ps. The SRAM tap buffers clock only the
SRAMs, which neither figure counts. Both figures stay within their limits,
and the metal change touches no clock net, so nothing was changed for them.
Run 030 gives the same ends.

Run 027 ran on ``8df32da``, before the tap rule's fix ``0e83295``. This
job's runs are on later commits, so the fix now passes through a whole
run; at density 0.70 its tree-stage database is byte-identical, and the
final DEF and netlist of release 2.0 that ``make final`` builds from a
fresh clone are byte-identical to run 027's (runs 029 and 030).

3 The patch
===========

A copy of the new synthesis, cone by cone, would change every counter
bit's next state. The patch is therefore built at named nets of the base
and reuses its logic (``flow/casement_sre/metal.tcl`` names the taps,
``scripts/metal_patch.py`` builds and maps the patch):

- each counter's increment is stopped between its register and the adder:
  the increment's loads are followed through inverters and buffers to the
  adder's gates, and only those gates move, so that the three increments
  whose buffer also drives a scan input keep their scan link;
- ``CTRL`` bit 2 copies the load, hold and reset terms of bits 0 and 1
  (an AOI22 and a NOR2, with inverters for the write data and the reset,
  whose true nets cross the die on upper layers);
- read data bit 2 ORs ``SATURATE`` into the read multiplexer's term for
  ``CTRL`` (OAI21), bit 1 adds the ID decode (NAND2), and bit 0 drops the
  ID decode from the term that it shares with ``PARAMS`` by moving one pin,
  with no gate.

The budget by cell type, written before mapping, against the free spares
within 10 and 20 um of the register block (231.6 to 255.8 um by 2.2 to
25.1 um) is given below.

=======  ======  =================  =================
Type     Needed  Free within 10 um  Free within 20 um
=======  ======  =================  =================
INVx2    28      40                 42
NAND2    1       40                 42
NOR2     1       40                 42
AOI21    9       20                 21
OAI21    16      20                 21
AOI22    1       20                 21
XOR2     0       20                 21
BUFx4    0       20                 21
SDFHx1   9       40                 42
=======  ======  =================  =================

OAI21 is the tightest type. An increment bit whose adder gates read its
true value takes one AOI21 of ``SATURATE`` and bit 31. One whose gates
read its complement takes an OAI21 of the complements behind an inverter
of the increment, so that bit 31 and ``SATURATE`` pass one gate, and a
counter above 150 ps of slack whose bit 31 net runs above M4 takes the
base's inverter of bit 31 and a NAND2 form instead. No type ran short, so
no gate took its second form.

The stop's timing set the rest of the mapping. On the base, four counters
have 102 ps or less at SS: ``PLC_ACCEPTED`` 58.8, ``ARR_IGNORED`` 69.8,
``DROP_WINDOW`` 84.4 and ``SACK_SENT`` 102.0 ps, and each stop adds gates
at the head of the adder's carry chain. The forms tried, timed on the
placement estimate against the base's +55.5 ps, are given below.

=======================================================  ===========
Form                                                     Setup at SS
=======================================================  ===========
one spare flop drives every stop, through one inverter   -241.6 ps
six-load buffers and inverters behind that flop          -56.6 ps
flop and buffers, slow counters on the flop itself       -76.7 ps
SATURATE register and copies, 4 loads each               -37.6 ps
copies of 3 loads, and own inverters of bit 31           +7.8 ps
=======================================================  ===========

A spare flop is SDFHx1, whose output took 277 ps into 28 fF. SATURATE is
therefore held in its register and eight copies, each beside three of the
gates that it feeds and each loading the same D, and a counter below 150
ps of slack takes a spare inverter of its own for bit 31 rather than the
base's small one. The stage extracted +8.2 ps at SS, and sign-off +11.1
ps (run 030).

The spares taken, by type and cluster, are 28 INVx2, 16 OAI21, 9 AOI21,
9 SDFHx1 and one each of NAND2, NOR2 and AOI22, in the register block's
clusters 1 to 15 (2 to 5 each) and the grid clusters 12 (7) and 13 (2).
The farthest pin of a gate is 23.9 um away (read data bit 2's OAI21), and
the longest new net is the D of the nine flops, 38.4 um. ``metal/patch.txt``
of a build lists each spare with its cluster and farthest pin. Eleven base
inverters and buffers lose every load and stay in place with their inputs
driven: ``_087319_`` to ``_087324_``, ``_088012_`` to ``_088014_`` (the
true increments), ``_106589_`` and ``_106597_`` (read data bits 1 and 2).

4 Routing and layers
====================

The stage routes the 141 nets whose pins changed, 56 of them new, in a
scratch session in which every other net is held as a special net, on M2
to M4: 1,583 um of wire and 2,276 vias, with no violation in the scratch
session or in the whole layout. The other 88,460 nets keep their wiring
exactly, and 22 keep it while their pin list names a renamed spare (the
clock leaves, scan enables and scan links of the nine flops). No clock
net's wiring changed. The shapes that each layer gained and lost are
given below.

=========  ======  =====  =====================================================
Layer      Gained  Lost   Why
=========  ======  =====  =====================================================
M1         358     313    pin access of the spares and of the moved base pins
V1         358     313    the same
M2         1,550   1,404  the patch's short joins
V2         574     457    the same
M3         2,364   925    the patch's joins
V3         901     85     the same
M4         1,432   184    the patch's joins of up to 25 um across the block
V4         0       30     seven base nets that ran above M4 and whose pins
                          changed, routed again whole on M2 to M4
M5         0       78     the same
V5         0       12     the same
M6         0       63     the same
V6         0       30     the same
M7         0       45     the same
others     0       0      V0, V7, M8, V8, M9, V9 and the pad layer unchanged
=========  ======  =====  =====================================================

The seven nets are the increments of ``RSP_SENT``, ``FLS_ACCEPTED`` and
``ARR_IGNORED`` (``net13554``, ``net2296``, ``net2297``), which cross the
die from their event sources, bit 31 of ``FLS_ACCEPTED``, ``ARR_IGNORED``
and ``BAD_ID`` (the first two on paths that need their own inverter), and
``DROP_WINDOW``'s increment bit 3. The router routes a touched net whole,
so their upper wires go and M5 to M7 lose shapes, while no shape is added
above M4 and the M7 reservation stays empty. Keeping those upper wires
would need the router to join a new pin to a net's remaining wires, which
this flow does not do; it is listed as open.

5 The first whole run
=====================

``make signoff SIGNOFF_ARGS="--record -j 4"`` in a fresh clone of
``1d67473`` rebuilt release 2.0 byte-identical to run 027 and the metal
layout byte-identical to the working build. After 44 minutes every check
that had ended had passed but the parasitics:

::

    FAIL  parasitics   0 of 3 items passed, 2633 s
          fail SS: 5 of 86971 loaded nets have no or partial parasitics
          (unrouted or open?): _000132_, clknet_leaf_200_clk_core,
          metal_saturate_d, net372, spare_grid_12_flop0_scan

The five nets are those of the flop renamed to ``u_regs.ctrl_value[2]``.
The stage had given it bare brackets, where every register of the database
has them escaped, so its pins did not join their nets in the extraction.
The run was stopped. CI on the same commit failed one step: the spare
check of the flow of ``rtl/`` found one grid cluster placed south of bank
0's tile, where release 2.0 has it inside. Commit ``18ce080`` writes the
escaped name, after which the parasitics check passed on the metal layout
(3 of 3), and counts a grid cluster in the area of its square's centre,
which release 2.0, release 2.1 and the flow of ``rtl/`` all meet with 26
in the south band and 3 in bank 2's tile.

6 Tests of the change
=====================

The sign-off bench keeps its twelve runs. It reads ``SATURATE`` back and
writes it both ways under traffic through the suppress run's random
``CTRL`` writes, against a model that keeps three ``CTRL`` bits. The
earlier tests that changed, with their new expected values, are given
below; every other earlier test passes unchanged.

==============================================  ==========  ==========
Test                                            Before      Now
==============================================  ==========  ==========
``CTRL`` after writing FFFF_FFFF                3           7
``CTRL`` after writing FFFF_FFFE                2           6
``CTRL`` after writing FFFF_FFFC                0           4
bench model's ``CTRL`` mask                     2'b11       3'b111
``ID`` in the four-state reset bench            5352_4501   5352_4502
``CTRL`` write of the comparison's bench        FFFF_FFFC   FFFF_FFF8
==============================================  ==========  ==========

The near-the-top benches (``make saturate-top``) stop each counter at
32'h8000_0000, 8000_0003, 8000_0004 and 8000_0009 for N = 1, 4, 5 and 10,
and both fail on the counter without the stop (``saturate-top-bad``).
The induction proofs (``make counter-stop-proof``, smtbmc with yices,
k-induction at depth 5) pass 20 of 20 tasks and fail as they must without
the stop. The block with ``SATURATE`` cut to 0 is proved equal to release
2.0 at every output, with release 2.0 built with the new ``ID`` constant,
the one assumption (``make release-2-0-proof``, one step of induction, 28
s). Four mutants of the stop that show only at the top are killed by the
near-the-top bench (``make saturate-mutants``).

7 The next full build
=====================

``make FLOW=rtl final`` lays out ``rtl/`` itself, with the change
synthesized in, as the next full build will. Against the metal layout, at
the flow's extraction:

========================  ======================  ======================
Figure                    metal layout            ``rtl/`` laid out whole
========================  ======================  ======================
setup at SS / FF          +8.2 / +205.6 ps        +64.3 / +231.8 ps
hold at SS / FF           +31.5 / +12.6 ps        +31.8 / +9.8 ps
placed cells              84,950                  85,155
spares                    65 in use, 1,405 free   1,470 free
========================  ======================  ======================

Synthesis builds the stop into the counters' adders, where the metal
patch puts it in front of them, so the next full build regains the slack
that the patch spends.
