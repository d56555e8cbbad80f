.. ============================================================================
.. integration.rst : notes for integrating casement_sre at the chip level
.. ============================================================================

====================================
CASEMENT-SRE integration notes
====================================

1 Block
=======

``casement_sre`` is delivered as one hard block on ASAP7, with its GDS, LEF
abstract, Liberty views at the slow and fast corners, gate netlist, SPEF
and SDC, all made by ``make views`` from the signed-off database. The
ports, words, registers and reset behaviour are given in the CASEMENT-SRE
interface specification. The layout, supply and clocking are given in the
CASEMENT-SRE floorplan and clocking specification. This document lists
what the level above must provide and may rely on.

2 Timing budgets
================

The block was closed against the budgets below, counted from the mean
clock arrival at the block's port registers. The level above must meet
the rest of each cycle.

=============================  ==========  ===========================================
Ports                          Budget      Meaning for the level above
=============================  ==========  ===========================================
arr_*, plc_* inputs            430 ps      data arrive at the pin by 430 ps after
                                           the clock edge
arr_ready, plc_ready           430 ps      valid at the pin by 522 ps, leaving 430 ps
                                           to the neighbour
fls_* inputs                   520 ps      the host interface lies across the die
fls_ready                      520 ps      valid at the pin by 432 ps
sack_*, rsp_* outputs          380 ps      valid at the pin by 572 ps
sack_ready, rsp_ready          380 ps      arrive at the pin by 380 ps
cfg_* (clk_cfg)                2.5 ns      half of the 5 ns period each way
scan_* (shift mode)            5 ns        half of the 10 ns shift period
=============================  ==========  ===========================================

Every input is captured by a register near its pin and every output is
driven from a register, with a ``BUFx2_ASAP7_75t_R`` drive and 3 fF load
assumed at each port. ``clk_cfg`` is asynchronous to ``clk_core``. The two
resets are asynchronous and need the minimum low times of the interface
specification (section 7.3), with both clocks running.

3 Physical
==========

Event pins are on the west edge, SACK and response pins on the east edge,
both on M4 and M6. The register port, clocks, resets and scan pins are on
the south edge on M5. Signals use M1 to M7. One M7 track in three is kept
free across the whole block for the buses of the level above, and M8 and
M9 carry the block's supply mesh, to which the level above connects its
own M9 straps or bumps.

The static drop budget of 2.5% of the supply (17.5 mV at 0.7 V) belongs to
the block alone. A chip that feeds the block through its own grid must
share the total drop between the levels, because the drops add, and hold
the block's feed points to the block's share.

4 Test
======

Sixteen scan chains run from ``scan_in[k]`` to ``scan_out[k]``. Chains 0 to
14 hold the ``clk_core`` registers and chain 15 the ``clk_cfg`` registers.
Shift runs at 100 MHz on both clocks with ``scan_en`` and ``scan_mode`` at
1. In functional use both are tied to 0. The chain lengths are recorded in
the run records of the layout.

5 Models
========

The SRAM views of the kit are typical only, so every figure that passes
through an SRAM at the slow or fast corner rests on the typical view with a
10% derate and is an estimate.
