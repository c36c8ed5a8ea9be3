# Lomond-DPDO

Lomond-DPDO is the predistortion observer of a wideband transmitter: a band-limited Volterra covariance engine. It
captures the transmitted reference and the undersampled feedback of one transmit chain at four interleaved phases,
forms a pruned 28-term band-limited Volterra basis for every feedback instant, and accumulates the Hermitian covariance
upper triangle and the cross-correlation vector (434 complex entries) that firmware needs to fit the predistorter. It
also applies the current coefficients to the same regressors and accumulates the residual power of each phase. It is
one flat ASAP7 block, `lomond_dpdo`, with core_clk at 1.0 GHz, fb_clk, apb_clk and scan_clk, and 12 SRAM macros at the
chosen four lanes.

![Routed layout (run droute-5, final database)](runs/6_final.png)

The picture shows the final database: the L outline with the notch at the northeast corner, the capture column on the
west edge, lanes on the north edge of the west arm and the south edge of the south arm, the reference macros under the
notch and the filter history and coefficient macros in the middle, with every signal layer from M2 to M7 drawn. The
dense square in the west arm is the regressor bank. The placed design of run place-8 is in `runs/3_place.png`.

## Targets and results

The whole signoff run is signoff-1 (`make signoff` on the final database of droute-5, commit ab08c87;
runs/signoff-1.rst).

| target | limit | measured | run, commit |
|---|---|---|---|
| lanes | 4 to 6 | 4 | bench workload, aeaf153 |
| cycles per feedback sample | 434 / LANES + 1 = 109.5 | 109.11 | bench workload, aeaf153 |
| cycles of a four-phase fit | recorded | 112,082 | bench workload, aeaf153 |
| instances at synthesis | about 50,000 planned, 150,000 at most | 122,179 cells, 18,836 um2 with macros | synth-6, cb6db26 |
| line and branch coverage | 90% each | 99.6% of lines, 99.3% of branches; signoff's coverage check passes | `make bench`, aeaf153; signoff-1 |
| bench, mutants | pass | pass (28 of 30 and 18 of 20 mutants) | `make bench`, aeaf153; signoff-1 |
| equivalence, rtl, crossings, structure, size | signoff | pass on the final netlist | signoff-1 |
| gate-level bench (gatesim) | signoff | pass (24 of 24) on the synthesized and the final netlist | signoff-1 |
| setup at SS, extracted | met | func: -124.0 ps, 87 of 21,445 endpoints, TNS -3,277 ps: **missed**, worst into a regressor bank clock gate's enable; shift: met | signoff-1 |
| hold at SS, TT and FF, extracted | met | func: -8.5 ps at FF on 54 endpoints, the worst a bank scan input: **missed**; shift: -201.1 ps at SS on 145 endpoints, and output hold -75.1 ps on 36 of the 54 outputs: **missed** | signoff-1 |
| clock slew | 60 ps at TT | 102.7 ps on 37 of 10,269 clock pins of the regressor bank: **missed** | signoff-1 |
| slew and capacitance | Liberty's and the SDC's | 2,701 pins over the 320 ps slew limit at SS (worst 500.7 ps), 25 over capacitance (worst 30.8 fF for 23.04), all in the regressor bank: **missed** | signoff-1 |
| port buffers | every digital port | 33 ports without a buffer: scan_clk, the 16 scan inputs and the 16 scan outputs: **missed** | signoff-1 |
| power | recorded | 103.6 mW on the bench workload (macros 74.1 mW, leakage 2.1 mW) | signoff-1 |
| core_clk insertion and skew at SS | 350 ps, 80 ps | 299.0 ps mean (269.5 to 356.3 ps without the listed pins); skew 86.8 ps with the 16 listed offsets left out: **missed**, set by regressor bank registers behind the bank's clock gates at +57.2 ps | signoff-1, `scripts/clock_tree.py` on the extracted final database |
| fb_clk insertion and skew at SS | 350 ps, 80 ps | 180.1 ps mean, 31.3 ps skew; apb_clk 164.3 ps mean, 6.3 ps skew | signoff-1, as above |
| scheduled offsets | core_clk only, within 100 ps of the mean | 16 SRAM clock pins listed at -50 +- 20 ps, all matching the built tree; the phase 1 feedback read clock (-17.6 ps) is not listed | `constraints/lomond_dpdo.offsets.csv`, signoff-1 |
| four-state reset simulation | no control output unknown after reset | each pin held 8 cycles of its own clock from power-up: cap_trigger, cap_phase and irq stay unknown (600 unknown readings in 200 samples): **missed**, the core reset's return synchronizers have no reset (`runs/reset-1.rst`); all three pins held 8 apb_clk cycles: none unknown | reset-1, `scripts/reset_sim.py` on the final netlist of droute-5 |
| scan chains | 16, shift through every chain | 16 chains pass the shift simulation of the final netlist | signoff-1, `scripts/scan_shift_sim.py` |
| hold-buffer share | under 10% of cell area | 1.56% (3,591 buffers, 261.8 of 16,799.1 um2) | signoff-1, `scripts/measure_design.py` |
| SLVT share | at most 35% of cells | 28.61% (37,307 of 130,419) | signoff-1, as above |
| utilization of the L | 52% at the floorplan | 51.5% at the floorplan, 55.00% final (16,799.1 um2 of cells and taps and 4,020.3 um2 of macros in 37,856.7 um2) | place-5, signoff-1 |
| routing overflow | none | 0 after 4 rounds at global route | route-5, b980b6c |
| detailed routing, DRC | no violation | 1 violation after the 40-iteration bound (2 h 59 min on 12 threads): an M3 spacing of 15 nm by 1 nm between a bank net and VSS; signoff's routing check finds that one and no open or short: **missed** | droute-5, 150c331; signoff-1 |
| static IR drop | 2% per rail | VDD 2.01% (14.1 mV at the coefficient macro): **missed**; VSS 1.81% (12.7 mV) | signoff-1 |
| GDS, DRC, LVS | signoff | GDS streamed; the kit's DRC deck finds nothing; LVS passes as a trace of the GDS's metal to the cells' pins (the kit has no LVS deck, so no device is extracted) | signoff-1 |
| hand-off views | built | netlists, DEF, SPEF, LEF abstract, both SDCs and both single-corner timing models written | `make views`, signoff-1 |
| whole signoff run | SIGNOFF PASS | SIGNOFF FAIL: 23 checks pass; routing, ir, slack, clocks and electrical fail (the pending rows were written after the run) | signoff-1 |

The block is **not signed off**. Every miss of signoff-1 stands in `signoff/pending` with its figure and cause.

The second pass, signoff-2 (`make signoff` from a clean checkout of commit 7160ee8, `runs/signoff-2.rst`), carries
the shift-mode changes of cts-8 and the frozen outline. It reached global route with no overflow, setup -41.0 ps and
hold +9.2 ps at FF in the functional mode, and shift hold +7.4 ps after the tree (route-7); its detailed route ended
after its 40 iterations in 4 h 36 min with 4 violations in the regressor bank (two shorts, two M3 spacings), and the
run was stopped in the final stage, so no figure in the table above comes from it.

## RTL freeze

The RTL is frozen at commit cc774b5, which last changed `rtl/`, after the first whole pass (signoff-1). At four lanes
it synthesizes (synth-6) to 122,179 cells: 15,656 um2 of cells with every flip-flop counted at its scan flop's area,
and 4,020 um2 of macros (LEF outlines). At 52% utilization of the L that fixes the outline: a bounding box of 220.32 x
220.32 um with a notch of 88.56 um wide by 99.36 um high at the northeast corner, a die area of 48,540.9 um2 for the
bounding box (39,741.6 um2 for the L), and a core L of 37,857 um2 inset 2.16 um from the die (51.98%). Coverage runs
in CI (`make ci`, signoff's coverage check). A later RTL change needs a reason from a report, a review or a failing
test; the setup miss in the regressor bank's select path (signoff-1) is such a report.

## Status

Closed:
- specification, interface, integration notes and the design review table (`doc/`)
- the full RTL at four lanes, with the bit-exact reference model (`model/`) and the self-checking testbench (`tb/`),
  which passes all twelve runs in signoff, with line and branch coverage and mutants over their bars
- constraints for the functional and scan shift modes (`constraints/`), and the crossings and the unread APB
  protection inputs listed in the signoff configuration (signoff's crossings, structure and equivalence checks pass)
- synthesis that keeps every flip-flop's RTL name (signoff's rtl check passes on the synthesized database), the L
  floorplan, macro and pin placement, the power grid, scan flop swap, chain stitching by location, placement with the
  regressor bank spread, clock trees with copies of the large clock gates and scheduled SRAM clock offsets, global
  routing with repair, and the detailed routing, finishing, GDS and view stages (`flow/`)
- shift-mode closure in the flow: a buffer on each of the 33 scan ports after the chains are stitched, chains of
  buffers on the scan_clk inputs of the fb_clk and apb_clk muxes that bring those domains to the core_clk registers'
  mean latency under scan_clk, and hold repair with the shift constraints in a session of its own after the tree
  (cts-8, `runs/cts-8.rst`)
- our own scripts for utilization, SLVT and hold-buffer shares, clock insertion and skew and the offset list
  (`scripts/measure_design.py`, `scripts/clock_tree.py`), each seen to fail on bad inputs in `tests/`
- the first whole pass (signoff-1): the final database of droute-5, the GDS, the hand-off views and the whole signoff
  run in both modes at SS, TT and FF, with every miss in `signoff/pending`; function, logic, placement, macros, grid,
  DRC, LVS, parasitics, power and the constraint checks pass, and so does signoff's rtl check on the final netlist

Open (the misses of signoff-1, each in `signoff/pending` with its figure):
- setup at SS in the functional mode misses by 124.0 ps on 87 endpoints. The worst paths run from the sequencer's
  `slot_index` through one buffer tree of seven stages across the regressor bank, into the enables of the bank's
  entry clock gates and into its `res_phi` registers. The gates are clocked near the root of the tree, about 146 ps
  ahead of the launching flop, and the ICG's setup time is 98 ps. This calls for a timing fix in the bank's select
  path or in the gates' clock (runs/signoff-1.rst). A trial with five equal copies of the bank select (bank-2,
  `runs/bank-2.rst`; the RTL change is not committed) took setup at global route from -41.0 to -18.7 ps (TNS -600.0
  to -67.7 ps), but the tree builder's delay buffers ahead of the bank's entry gates raised core_clk's skew after the
  tree from 69.8 to 107.0 ps, so it waits for a tree that is balanced again
- hold at FF in the functional mode misses by 8.5 ps on 54 endpoints, the worst a scan input of the regressor bank;
  hold repair at global route had met FF by 9.6 ps with estimated wires
- hold in the shift mode misses by 201.1 ps at SS on 145 endpoints: functional D inputs that cross from the apb_clk
  tree into the core_clk tree (the reset carry, the register file's write data). Under scan_clk both trees hang from
  one clock, and the core_clk tree's insertion is about 265 ps longer; the flow repairs hold only with the functional
  constraints, where these paths cross between asynchronous clocks. Output hold in the shift mode misses by 75.1 ps on
  36 APB read data outputs. The flow now balances the fb_clk and apb_clk trees to core_clk under scan_clk and repairs
  hold with the shift constraints after the tree (cts-8): +7.4 ps at SS and +9.9 ps at FF there with placement
  estimates (route-7 the same); no whole signoff run has judged it yet
- clock slew at TT reaches 102.7 ps on 37 regressor bank register clock pins (limit 60 ps), and 2,701 data pins miss
  the 320 ps slew limit at SS (25 pins miss capacitance), all in the regressor bank, where repair at global route
  left slew misses with estimated wires (route-5) and no repair has run on extracted ones. Repair at global route now
  keeps 20% of the slew and capacitance limits in hand (route-7: worst slew -5.0 ps, no capacitance miss, with
  estimated wires); not yet judged on extracted wires
- static IR drop on VDD is 2.01% (limit 2%), worst at the coefficient macro; VSS is at 1.81%. The macro grid's M5
  straps now stand at 1.35 um in place of 2.7 um; no IR analysis has run on that grid yet
- the four-state reset simulation of the final netlist (`scripts/reset_sim.py`) leaves cap_trigger, cap_phase and irq
  unknown when each pin is held for 8 cycles of its own clock from power-up, and so does the synthesized netlist. The
  core reset is released by reading its return synchronizers, which have no reset, before the apb_clk domain has
  carried the reset back; in silicon the core reset can then end before that domain has seen it. With all three pins
  held for 8 apb_clk cycles, the power-up sequence that the integration guide now gives, no control output is unknown
  (reset-1, `runs/reset-1.rst`). No RTL change has been made for it
- 33 ports have no buffer (signoff's electrical check): scan_clk, the 16 scan inputs, each straight into its chain's
  first flop, and the 16 scan outputs, each driven by its AND gate with test_mode. The place stage buffered the ports
  before it stitched the chains, while the scan ports were still unconnected; it now puts a BUFx4 on each of the 33
  after the stitch and stops unless all 33 are buffered (route-7 has them), not yet judged by a whole signoff run
- detailed routing leaves one M3 spacing violation (15 nm by 1 nm) between the bank's net `_08935_` and VSS after its
  40-iteration bound (droute-5, the same as droute-4 at every iteration). The timing ECO stage now also reroutes the
  nets that the detailed route leaves in violation; its first run on droute-5 (eco-1) repaired setup and hold with
  wire load estimates and rerouted 470 nets, but the router had 60 violations left at its sixteenth iteration, where
  the out-of-memory killer ended it beside the signoff run (runs/eco-1.rst); the final database is still made from
  the detailed route's, and the ECO stays a trial stage
- core_clk meets its insertion limit (299.0 ps mean at SS on the extracted final database) but misses its skew limit:
  86.8 ps with the 16 listed SRAM clock pins left out. The regressor bank's registers behind the bank's clock gates
  arrive up to 57.2 ps after the mean, and lane 2's registers 29.5 ps before it (`core_clk_skew` in the pending list)
- the offset list now matches the built tree: the phase 3 feedback read clock, listed at +50 ps, was built at -53.1
  ps, and the phase 2 feedback read clock, which set the minimum at -46.9 ps, was not listed; both are now listed at
  -50 +- 20 ps like the other SRAM clock pins. The phase 1 feedback read clock lands at -17.6 ps, within the registers'
  spread, and stays unlisted
- the block is more than twice the planned instance count at every accepted lane count (specification, Sizes)
- four mutants survive the bench (the check passes at 28 of 30 and 18 of 20). Each changes nothing that the
  specification fixes: the reset value of a cycle counter's carry flag, which START overwrites; a stray pipeline valid
  in the residual during reset; the length of the drain after the last slot, which the specification leaves free; and
  a clock-gate enable held open, which only costs power
- coverage misses four lines and three branches: the test clock mux's scan branch (no bench run sets `test_mode`),
  and two paths of the register file's access state machine that run only when the APB request falls during an access
  (`rtl/lomond_csr.sv` lines 185 and 240)
- the regressor bank's operand-step assertion fires when registers start random, before reset has acted; signoff's RTL
  runs start at zero, so no check fails on it
- the clock tree stage prints each SRAM clock pin's arrival as measured before the last buffer of its fourth round,
  so a pin that still needed that buffer shows earlier than it is built; the offset list is checked against the
  built tree by `scripts/clock_tree.py`
- the detailed route stage ends after 40 iterations whether or not the router has cleared every violation; what is
  left stands in `build/flow/5_2_route_drc.rpt` and is for signoff's routing and drc checks to show
- hold buffers are counted by the names that repair gives them (`hold<N>`), so buffers added under other names would
  be missed
- synthesis maps every register array in its first step, so ORFS's memory size guard no longer sees an inferred
  memory; a large array added to the RTL would not be flagged

## Using the repository

`make ci` is the test command. It runs the model and check-script tests, `signoff run --only
lock,design,bench,coverage,mutants`, the flow through placement (which stops on an unconstrained endpoint, a
constraint that matches nothing, an illegal macro or an unconnected supply), `signoff run --early` on the placed
database, the floorplan and scan target check, and the shift simulation through every chain. On a clean clone of
commit 7160ee8 it took 39 minutes on 4 threads, beside other runs.

`make signoff` runs outside CI. It builds every stage from a clean checkout to the GDS and the hand-off views, runs
the whole `signoff run signoff/lomond_dpdo.toml` (both modes, at SS, TT and FF), and then our own scripts on the final
database: utilization, SLVT and hold-buffer shares, clock insertion and skew with the offset list, the shift
simulation through every chain, the four-state reset simulation and the abstract check. Every check runs even when
an earlier one fails, and the target fails if any did. `SIGNOFF_CORES` sets the signoff run's cores, and
`SIGNOFF_FLAGS=--record` writes its figures to `runs/signoff.csv`. In signoff-1 the signoff run took 48 minutes on 8
cores, its routing check last. From an empty build folder the stages before it took about 1 h 10 min up to detailed
routing in signoff-2, and its detailed route 4 h 36 min (`runs/signoff-2.rst`): a whole `make signoff` takes about
seven hours on this flow.

| target | what it builds or runs |
|---|---|
| `make synth` | ORFS synthesis into `build/flow/1_synth.odb` |
| `make floorplan`, `make pdn`, `make place` | our own OpenROAD stages, one database each |
| `make cts` | clock trees, SRAM clock offsets, setup and hold repair |
| `make route`, `make detail_route` | global route with repair, then fill and detailed routing |
| `make eco` | a trial timing ECO on the routed database (`build/flow/5_3_eco.odb`), which also reroutes the nets that detailed routing left in violation; the final database does not use it yet |
| `make finish`, `make gds` | the final database, DEF, netlist and extracted timing report; the GDS |
| `make views` | the hand-off views in `build/flow/views` (`doc/integration.rst`) |
| `make image`, `make routed_image` | `runs/3_place.png` and `runs/6_final.png` |
| `make test` | the pytest suites of the model and of our check scripts |
| `make bench` | signoff's function checks |
| `make early` | signoff's early run on the placed database |
| `make floorplan_check`, `make scan_sim` | the floorplan and scan target check and the shift simulation, placed |
| `make final_checks` | our own scripts on the final database |
| `make signoff` | everything above to GDS, the whole signoff run and our own scripts |

A stage reruns when the content of one of its inputs changes. `build/` may be a link to a cache folder. Detailed
routing and the ECO run on 12 threads and every other stage on 4; detailed routing ends after 40 iterations, about three
hours on route-5.

## Tools

The project needs the machine's `signoff` command, which is the project's sign-off, and OpenROAD-flow-scripts with the
ASAP7 platform, Yosys with read_slang, OpenROAD, KLayout, Verilator, Icarus Verilog, Python 3 with pytest, GNU make,
and ImageMagick's `convert` for the routed picture. `.ci/run` checks that the tools are there and installs Icarus
Verilog and pytest when they are missing (pytest through pip, or through apt where the system Python takes no pip
packages).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, with the macro, clock gate, clock mux and synchronizer wrappers |
| `tb/` | the top-level testbench and our simulation models of the three macros |
| `model/` | the Python reference model, which also writes the vector cases |
| `tests/` | pytest suites; `tests/cases/` holds the generated vector cases and the test inputs of our check scripts |
| `constraints/` | one SDC for each mode, and the list of scheduled clock offsets |
| `flow/` | ORFS synthesis settings and our own stage scripts |
| `scripts/` | our own checks: floorplan, scan and abstract targets, design and clock tree figures, the shift simulation and the four-state reset simulation |
| `signoff/` | signoff configuration, the locked limits and the pending list |
| `doc/` | specification, interface, units, integration notes and design review |
| `runs/` | the run table, run records, signoff's recorded figures and the layout pictures |
