# CASEMENT-SRE

CASEMENT-SRE is the persistence-aware selective retransmission engine of
one 400G NIC port. For every open message it tracks which packets of a
256-packet window have been placed in host memory and which have been
flushed to persistence. It sends the placed map to the transmit scheduler
as SACKs, and it releases FLUSH and ATOMIC_WRITE responses once every
earlier packet of the message is persistent. The block is one flat level,
`casement_sre`, on ASAP7 at 1.05 GHz, with `NUM_BANKS` = 5 banks of 64
messages and 15 SRAMs.

![Layout of release 2.1, run 030: SRAM tiles in three rows named by bank, standard cells coloured by unit, the free spare clusters in pink and the 65 spares in use in cyan at the register block, pins on the west, east and south edges](doc/layout.png)

**Status: not signed off.** Release 2.1 is release 2.0's routed database
with the SATURATE change (``CTRL`` bit 2 stops each counter once its bit
31 is set; ``ID`` reads 32'h5352_4502) made in metal only with 65 of its
spare cells: no cell added, moved, resized or removed, fill unchanged, and
141 nets routed again on M1 to M4 (runs 029 and 030). Its whole run (run
030, commit `d9fd73b`, from a fresh clone with an empty build folder and
the locked limits beside the checkout) passed 28 checks of the sign-off
command, `frozen` among them, and failed `size`, `equiv` and `gatesim`
because `make signoff` had not yet built the resynthesized netlist that
they read; on the same build with that file they passed. `6590429` fixes
the recipe. Every project check passed but the slack correlation, 61 of
the 1,000 worst paths on the metal layout and 63 on release 2.0, which
stays in `signoff/pending` after seven attempts. A whole run of `6590429`
or later and the release run on its build are still to come, so release
2.0 (runs 027 and 028, `SIGNOFF PASS`) stays the best database until they
pass. Setup at SS fell from +58.8 to +11.1 ps, on the counters' paths that
the stop lengthens; M5 to M7 lose the wires of seven base nets that the
patch routes again whole.

## Targets and results

The figures come from run 027, the whole sign-off run of commit `8df32da`
from a fresh clone with an empty `build/`, on the layout of release 2.0,
unless the table names another run. Release 2.1's figures (run 030) are in
`runs/030_whole_signoff.rst`: setup +11.1 / +178.4 / +216.4 ps at SS, TT
and FF, every other figure of this table unchanged or within 0.1 ps, 16 of
16 faults, branch coverage 99.0%, and the frozen figures (65 spares renamed
in place, 0 cells moved or resized, 141 nets rerouted). Timing is at SS
(0.63 V, 100 C) and FF with 5% OCV and 10% on the SRAMs, whose Liberty is
typical only, so every path through an SRAM is an estimate. Run 027 gives
each figure against release 1.3.

| Target | Limit | Result | Source |
|---|---|---|---|
| clk_core setup, functional, SS / TT / FF | 952 ps, 30 ps uncertainty | +58.8 / +178.9 / +216.4 ps | sign-off, slack |
| hold at SS / TT / FF, both modes | 8 ps uncertainty | +31.3 / +19.0 / +12.5 ps | sign-off, slack |
| scan shift at 100 MHz, setup at SS | 10 ns | +4.52 ns | sign-off, slack |
| setup margin after placement, CTS, global route, extraction | +70, +40, +20, 0 ps | +109.5, +55.7, +34.1, +48.0 ps | own check |
| SRAM clock lead over its partner registers at SS | 60 to 140 ps | 86.9 to 122.8 ps after extraction | own check |
| port budgets, drivers, loads, clock skew | locked limits | met (clock skew 48.6 ps, port skew 21.8 ps) | sign-off, sdc and clocks |
| outline | 3:2 at 61%, die 45,310 to 45,770 um2 | 255.96 x 170.64 um core, 61.4% at start with the spares, 67.0% final; die 45,539 um2 | sign-off, goals and placement |
| spare cells | the floorplan specification's plan | 105 clusters, 1,470 cells, every input tied | own check |
| pin sides, macro orientation, chains | floorplan plan | met (16 chains of 79 to 1,002 flops) | own checks |
| M7: one track in three kept empty | 1,356 tracks | 1,356 empty in the layout and open in the abstract | own checks |
| signal layers | M1 to M7 | met | sign-off, routing |
| static IR drop | 2.5% per rail | 1.67% | sign-off, ir |
| slew, capacitance, fanout | Liberty and SDC | met | sign-off, electrical |
| SLVT share | at most 25% | 3.5% | own check |
| global-route capacitance against extraction | median within 10% | 1.066 (12,645 nets over 20 um) | own check |
| slack against extraction, 1,000 worst paths | within 25 ps | **63 paths over** (median -4.2, largest -40.4 ps); 142 and 257 at densities 0.68 and 0.72; release 1.3: 5 | own check |
| global-route overflow | no edge over the reduced capacity | 0 edges | router |
| placements and flushes per 1,000 cycles | 1000 each | 1000 and 1000 | bench, workload |
| placement to SACK, flush to response | 8 and 10 cycles | 7 and 9 | bench, latency |
| placed instances | about 80,000 | 84,950 placed cells (1,470 of them spares) and 15 macros | sign-off, placement |
| router violations, DRC, LVS | none | 0, pass, pass | sign-off |
| coverage | 90% lines and branches | 100% and 99.3% | sign-off, coverage |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | sign-off, mutants |
| review faults R1 to R5, S1 to S4, C1, and the CTRL change's X1 to X3 | each fails the bench | 13 of 13 caught | sign-off, faults |
| release 1.2's RTL against `rtl/` with CTRL at 0 | equal at every output | 8 of 8 runs equal | release comparison |
| equivalence, scan shift, four-state and random-start resets | pass | pass (16 chains) | own checks |
| hand-off views | rebuilt equal, checked | 4 of 4 rebuilt equal; abstract, SDC and model comparison pass (the models' `fls_` and `arr_` hold explained) | sign-off, rebuilt; view checks |
| power at the workload | recorded | 135.9 mW (TT) | sign-off, power |

The bank count was set from the first synthesis: 8 banks gave 110,600
synthesized cells and about 142,000 placed instances, so 5 banks were
taken as the count nearest the planned 80,000 (run records 001 and 004).
The plan's 24 SRAMs are therefore 15.

## Closed and open

Closed: the specification, its review table and the two protocol models;
the RTL (release 2.1's: the SATURATE change reviewed apart from its
making, review table section 8, with the near-the-top benches, four
mutants of the stop killed near the top, induction proofs of the stop for
each event width and a proof of the block with SATURATE at 0 against
release 2.0); every check of the sign-off command on release 2.0,
including 13 faults, and on release 2.1 every check but the three that
run 030 ran before their netlist existed (they passed on its build),
including 16 faults and the frozen check; the release comparison of
release 1.2's RTL and `rtl/` with CTRL at 0, and a proof that suppression
never changes a bank's memory writes; equivalence of the synthesized and
final netlists to the RTL; scan shift through all 16 chains; random-start
simulations; the stage margins, SRAM clock leads, spare cells, SLVT share,
utilization, M7 reservation and capacitance correlation; the hand-off
views with their checks; the integration notes and the flow document.

Open: the whole run of `6590429` or later and the release run of
release 2.1; M5 to M7 of release 2.1 lose the wires
of seven base nets that the metal stage routes again whole, since the
router cannot join a new pin to a net's remaining wires in this flow (run
029, section 4).

Open, in `signoff/pending`: the slack correlation between global route
and extraction, 61 of the 1,000 worst paths on release 2.1's metal layout
(run 030), 63 on release 2.0 (run 027), 5 on
release 1.3's change database (run 024) and 7 on release 1.2 (run 021).
The misses are nets that many of the worst paths share (29 of the 63 come
from bank 3's `flushed_m_psn` into its flushed words), whose extracted
capacitance and via count lie between 0.74 and 1.10 of the estimate from
one layout to the next, so a whole group crosses 25 ps together. The
seventh attempt (run 026) sized up slow drivers, priced the nets over the
SRAMs and the vias with values of their own, and split or sized the shared
trunks; each helped at one or two of the densities 0.68, 0.70 and 0.72
and lost at the others, so none was adopted.

Listed misses and weaknesses:

- The model comparison of the views fails by its 10 ps bar on the hold of
  `arr_valid` (15.5 ps at SS), as on `fls_` before: the router's timer,
  which writes the models, takes an AO32x1's falling delay as 23.7 ps where
  the sign-off timer gives 38.2 ps. The error is on the safe side and is
  counted as explained. A first start of run 027 on `0a28223` was stopped
  for it.
- The SRAM tap rule of `8df32da` stopped the tree stage at density 0.68
  with the spares; `0e83295` reaches the window there with a BUFx4 for
  five SRAMs. At 0.70 its tree-stage database is byte-identical, so run
  027's layout stands for the later commits, but run 027 itself ran on
  `8df32da`.
- The change stage now bounds the clock load that a change adds to one
  leaf (3.0 fF within 20 um; flow document, section 2.4). On release 1.3's
  inputs the worst shift of a leaf's registers fell from 22.4 to 6.9 ps,
  still over the 5 ps that the bound aims at, and the bound was fitted on
  that one change. Release 1.3's database was not rebuilt.
- The picture of release 1.3 gave 84,677 cells in its header against the
  84,572 placed cells of sign-off, since it counted by instance name and
  the change stage had put back 105 fill cells under names of its own. The
  picture now leaves out fill, taps and end caps by cell type (84,572 on
  that layout).
- A spare taken into use must be renamed to the name that synthesis gives
  its new function, or the equivalence step takes it off and the spare
  check counts it (integration notes, section 8.4).
- A suppressed placement's map write cannot be seen at the ports (review
  finding D4); the proof covers it only with `sack_ready` high or equal
  room in both banks.

One mutant survives (bank 1's release-queue count); a proof shows it changes
nothing at the bank's ports (review table, row M1).

## Release

Release 2.0 is the best database: the layout that `make final` builds,
byte-identical to run 027's, whose whole run is run 027 (commit `8df32da`)
and whose release run is run 028, both `SIGNOFF PASS`. It is **not signed
off**, since the slack correlation row is open. Release 2.1 is the metal
layout that `make` builds on it; its whole run, run 030, failed three
checks of the sign-off command on a recipe fault that `6590429` fixes, so
it is not yet a release.

- `make signoff SIGNOFF_ARGS="--record -j 4"` from a fresh clone of
  `8df32da` (run 027): SIGNOFF PASS, 30 checks; run 028, `--release` on
  that build: SIGNOFF PASS, 31 checks.
- The same from a fresh clone of `d9fd73b` (run 030, release 2.1): SIGNOFF
  FAIL, 28 passed, size, equiv and gatesim failed for want of the
  resynthesized netlist, and passed with `--only` once it was built.

| Release | Commit | Built by | Layout |
|---|---|---|---|
| 2.1 | `6590429` and later | `make`: release 2.0's final database, then the metal stage | runs 029 and 030 |
| 2.0 | `8df32da` to `b2fafdb` (`make`), and later commits (`make final`) | `rtl/` of release 2.0 from synthesis to the final stage, with the SRAM taps by arrival and the spare cells | run 027 |
| 1.3 | `c62900d` | `make` on that commit (its release build): release 1.2 laid out from `rtl/` and `rtl/release_1_2.patch`, then the change stage | change database, run 024 |
| 1.2 | `0268cfb` | `make final` on that commit, or `make final` on `c62900d` | run 021 layout |
| 1.1 | `3ec3c72` | `make final` on that commit | run 017 layout |
| 1.0 | `bf2ead0` | `make final` on that commit | run 014 layout |

Views: `views/casement_sre.lef` and `views/casement_sre_{ss,tt,ff}.lib`
of release 2.1, committed and proved equal to the rebuild (run 030); the GDS,
netlist, SPEF and the hand-off SDC of each mode come from `make views` and
are not committed. The integration notes give their use and the register
map.

## Use

The test command is `bash .ci/run`. It installs what it uses and runs the
function checks of the sign-off command (lock, design, bench, coverage,
mutants), the reference-model tests, the random-start runs, the release
comparison, the near-the-top benches with their mutants, the release-count,
suppression, counter-stop and release 2.0 proofs, the flow of `rtl/` at
full size through detailed routing with its gate (`FLOW=rtl`), the early
sign-off run, the floorplan, SRAM clock and spare checks with their bad
cases, equivalence, the scan-shift and the reset checks, then release
2.0's flow with the metal stage, its comparison with the base, the spare
check and the equivalence of the metal layout (`FLOW=metal`), and ends
with a line of passed and failed steps.

| Command | Result |
|---|---|
| `make` | release 2.1 under `build/flow/casement_sre/` (`FLOW=metal`, the default): release 2.0 laid out from `rtl/` and `rtl/release_2_0.patch` to its final database, then the metal stage |
| `make final` | release 2.0's final database, byte-identical to run 027's |
| `make metal` | the SATURATE patch mapped onto the spares and made in metal on that database, with its timing |
| `make FLOW=rtl` | `rtl/` itself laid out from synthesis to the final database under `build/flow/casement_sre_rtl/`, as the next full build will |
| `make views` | hand-off views of the released database: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, resolved SDC of each mode |
| `make view-checks` | abstract, hand-off SDC, timing-model and clock-insertion checks of the views |
| `make signoff` | the build, its GDS and views, the sign-off command, then the project's own checks |
| `make own-checks` | stage margins, correlation of estimates with extraction, floorplan, scan and M7 checks, SRAM clock leads and spare cells |
| `make check-sram-clocks`, `make check-spares` | each SRAM's clock lead against its window, and the spares, those in use apart, against their plan; the `-bad` targets must fail |
| `make metal-compare` | the metal layout against release 2.0's: cells, fill, the nets routed again and the shapes by layer; `metal-compare-bad` must fail |
| `make saturate-top`, `saturate-mutants` | the near-the-top benches of the counters that stop, and four mutants of the stop that they must kill; `saturate-top-bad` must fail |
| `make counter-stop-proof`, `release-2-0-proof` | induction proofs of the stop for each event width, and of the block with SATURATE at 0 against release 2.0; the `-bad` targets must fail |
| `make release-compare` | release 1.2's RTL and `rtl/` side by side in the bench's random runs with CTRL at 0 |
| `make suppress-proof` | proof that suppression never changes a bank's memory writes |
| `make layer-rc` | refits the estimates' wire RC to the routed layout (by hand; see the flow document) |
| `make route-compare` | global against detailed routes of the data nets on the worst paths that miss the slack correlation |
| `make path-groups` | the 5,000 worst extracted paths timed again on the estimate, grouped by start and end register and by wire share |
| `make model` | the two Murphi protocol models (outside CI; needs the Debian package rumur) |
| `make scan-flush`, `make xprop`, `make equiv`, `make random-start` | scan shift, four-state reset, equivalence and random-start checks |
| `make pictures` | layout, routed and congestion pictures from the DEF files |

The flow reads the ASAP7 platform from `$FLOW_HOME/platforms/asap7` and
runs KLayout's Python as `$PYTHON_EXE`, as the machine sets them. The project needs the `signoff` command, which is its sign-off and judges
the design, and the synthesis, layout, simulation and equivalence tools
listed with their versions in `tools/README.rst`. OpenROAD's timer,
Verilator, KLayout, SymbiYosys and rumur do the rest. `build/` holds every
result and is not committed.

## Contents

| Path | Content |
|---|---|
| `doc/` | design, interface, floorplan and clocking specifications, implementation flow, protocol models, review table, integration notes |
| `rtl/` | SystemVerilog RTL of release 2.1, the patches back to releases 2.0 and 1.2, and the behavioural models of the two kit macros |
| `tb/` | self-checking testbench with its reference model |
| `model/` | Python reference model and the Murphi protocol models |
| `constraints/` | SDC of the functional and shift modes |
| `flow/` | Tcl flow: technology set-up and its fitted RC table, block set-up, floorplan, supply, clock, stages, scan, analysis sessions |
| `scripts/` | the flow's own measurements, checks and pictures |
| `tests/` | scan-shift and reset benches, the release comparison, the near-the-top benches, fault patches, the release-count, suppression, counter-stop and release 2.0 proofs, and the bad cases and mutants of the own checks |
| `views/` | committed abstract and timing models, generated by `make views` |
| `tools/` | everything that names the team's tools |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `runs/` | run table and the records of the runs that decided something |
