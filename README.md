# Lomond-DPDO

Lomond-DPDO is the predistortion observer of a wideband transmitter: a band-limited Volterra covariance engine. It
captures the transmitted reference and the undersampled feedback of one transmit chain at four interleaved phases,
forms a pruned 28-term band-limited Volterra basis for every feedback instant, and accumulates the Hermitian covariance
upper triangle and the cross-correlation vector (434 complex entries) that firmware needs to fit the predistorter. It
also applies the current coefficients to the same regressors and accumulates the residual power of each phase. It is
one flat ASAP7 block, `lomond_dpdo`, with core_clk at 1.0 GHz, fb_clk, apb_clk and scan_clk, and 12 SRAM macros at the
chosen four lanes.

![Placed layout (run place-8)](runs/3_place.png)

The picture shows the placed design of run place-8: the L outline with the notch at the northeast corner, the capture
column on the west edge, lanes on the north edge of the west arm and the south edge of the south arm, the reference
macros under the notch and the filter history and coefficient macros in the middle. The colors are placement density;
the sparser square in the west arm is the regressor bank, which the place stage spreads (runs/bank-1.rst).

## Targets and results

| target | limit | measured | run, commit |
|---|---|---|---|
| lanes | 4 to 6 | 4 | bench workload, aeaf153 |
| cycles per feedback sample | 434 / LANES + 1 = 109.5 | 109.11 | bench workload, aeaf153 |
| cycles of a four-phase fit | recorded | 112,082 | bench workload, aeaf153 |
| instances at synthesis | about 50,000 planned, 150,000 at most | 122,179 cells, 18,836 um2 with macros | synth-6, cb6db26 |
| line and branch coverage | 90% each | 99.6% of lines, 99.3% of branches | `make bench`, aeaf153 |
| bench, mutants | pass | pass (28 of 30 and 18 of 20 mutants) | `make bench`, aeaf153 |
| equivalence, crossings, structure, size | signoff | pass, on the globally routed database | preview-1, 5b154f8 |
| netlist against the RTL (rtl) | signoff | fail on route-3 (620 registers, packed arrays); pass on the synth-6 database | preview-1, synth-6 |
| gate-level bench (gatesim) | signoff | pass (24 of 24) on the route-3 netlists with the bench of 61a36e0; failed before from a bench fault under Verilator | preview-2, preview-1 |
| core_clk setup at SS | met | -43.1 ps, TNS -419.6 ps at global route, in the filter | route-5, b980b6c |
| hold at SS and FF | met | +12.9 ps (SS), +9.6 ps (FF) at global route | route-5 |
| core_clk insertion and skew at SS | 350 ps, 80 ps | 302.5 ps mean; 85.0 ps skew (15 SRAM offsets left out): **missed**, set by the unlisted phase 2 feedback read clock at -43.3 ps | route-5, `scripts/clock_tree.py` with placement parasitics |
| fb_clk insertion and skew at SS | 350 ps, 80 ps | 175.7 ps mean, 21.3 ps skew | route-5, as above |
| scheduled offsets | core_clk only, within 100 ps of the mean | 15 SRAM clock pins listed; 3 do not match the route-5 tree: **missed** | `constraints/lomond_dpdo.offsets.csv`, route-5 |
| hold-buffer share | under 10% of cell area | 1.56% (3,591 buffers, 261.8 um2) | route-5, `scripts/measure_design.py` |
| SLVT share | at most 35% of cells | 28.61% | route-5, as above |
| utilization of the L | 52% at the floorplan | 51.5% at the floorplan, 55.0% after global route | place-5, route-5 |
| routing overflow | none | 0 after 4 rounds at global route; the place-8 probe cut overflow from 1,152 to 156 tracks | route-5, bank-1 |
| detailed routing, DRC | no violation | not converged: one violation left from iteration 32 on route-5 (2 h 54 min on 12 threads), kept through iteration 52 and stopped in iteration 53; the stage now ends after 40 iterations | droute-4, b980b6c's flow |
| static IR drop | 2% per rail | not run (needs the routed database) | |
| setup and hold, both modes, SS and FF, extracted | signoff | not run (needs the routed database) | |
| GDS, LVS, hand-off views | signoff | not built (need the routed database) | |

The block is **not signed off**, and the whole signoff run has not been made yet: no detailed routing has converged, so
no final database, GDS or hand-off view exists. Every check that has not been run is listed above as not run.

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
- our own scripts for utilization, SLVT and hold-buffer shares, clock insertion and skew and the offset list
  (`scripts/measure_design.py`, `scripts/clock_tree.py`), each seen to fail on bad inputs in `tests/`

Open:
- detailed routing has not converged yet. droute-4 routed route-5 (place-8 with the regressor bank spread, cts-7) to
  one violation at iteration 32, an M3 spacing of 15 nm by 1 nm between a bank net and VSS, after 2 h 54 min on 12
  threads; the router kept it through iteration 52 on one core (iteration 51 took 24 minutes), and the run was stopped
  after 35 minutes in iteration 53 (runs/droute-4.rst). From iteration 13 to 25 most violations sat in one spot of the
  bank just south of the place stage's partial blockage. Larger M2 and M3 adjustments at global route, to take wires
  off the layers where those violations were, lengthened the wires by 18% and put setup at -1,099 ps before repair
  (route-6a; route-6b did not clear overflow in 23 rounds), so the route stage is unchanged. The detailed route stage
  now ends after 40 iterations, so that it ends in about three hours with what is left in its report, and the timing
  ECO and the final stages follow. The final database, GDS, hand-off views, `make signoff` and the whole signoff run
  follow a routed database. The final and view stages ran on a copy of the globally routed database (finish-0): the
  GDS stream, both netlists, the DEF and the LEF abstract were written, and the constraints and both timing models
  from a SPEF of global-route estimates; extraction, which needs detailed routes, stopped the final stage there, as
  expected
- core_clk meets its insertion limit since the clock tree stage copies the large unit clock gates (302.5 ps on
  route-5, 364.0 ps without the copies on route-4; runs/cts-4.rst, runs/cts-7.rst), but misses its skew limit by 5 ps:
  85.0 ps at SS, set by the phase 2 feedback read clock at -43.3 ps, an SRAM clock pin that the offset list leaves out
- three listed SRAM clock pins do not match the route-5 tree: the phase 0 feedback read clock at -20.6 ps and the
  upper reference macro's clock at -25.8 ps, against -50 +- 20 ps, and the phase 3 feedback read clock at -61.2 ps,
  against +50 +- 20 ps. The clock tree stage only delays a pin that is too early; the list is redone once the tree
  settles. The same tree read with global-route parasitics in place of placement estimates gives other misses (mean
  314.1 ps, skew 89.6 ps with the phase 2 feedback read clock at -50.8 ps; lane 0's read clock at -29.0 ps and the
  phase 3 feedback read clock at -55.5 ps off the list), so the list is redone on the extracted final database. The
  list also leaves out the phase 1 and phase 2 feedback read clocks, which the stage schedules like the others
- setup at SS misses at global route by 43.1 ps on route-5, on the filter's multiply paths from `tap` into `low`,
  which cross between two copies of the filter's clock gate (runs/cts-7.rst)
- the timing ECO stage (`make eco`, flow/scripts/eco.tcl) ran only up to its rerouting, on a copy of route-5 with a
  SPEF of global-route estimates (eco-0): 17 violating endpoints, WNS -32.0 -> -1.2 ps, 166 nets to reroute. Its
  rerouting and closing extraction have not run, and the final database does not use it yet. The repair reads no
  parasitics for the nets that it changes (EST-0027, wire load models), so its own figures for them are optimistic
  until the closing extraction
- signoff's rtl check failed on the route-3 netlist; it passes on the synth-6 database, and the routed database will
  show it once built. Its gatesim check failed there from a bench fault under Verilator 5.046 and passes with the
  bench's pin drivers (preview-2)
- RTL freeze is not declared yet; it follows the whole signoff run. The RTL is unchanged since cc774b5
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
commit c672cd2 it took 34 minutes on 4 threads, beside other runs.

`make signoff` runs outside CI. It builds every stage from a clean checkout to the GDS and the hand-off views, runs
the whole `signoff run signoff/lomond_dpdo.toml` (both modes, SS and FF), and then our own scripts on the final
database: utilization, SLVT and hold-buffer shares, clock insertion and skew with the offset list, the shift
simulation through every chain, the four-state reset simulation and the abstract check. Every check runs even when
an earlier one fails, and the target fails if any did. `SIGNOFF_CORES` sets the signoff run's cores, and
`SIGNOFF_FLAGS=--record` writes its figures to `runs/signoff.csv`.

| target | what it builds or runs |
|---|---|
| `make synth` | ORFS synthesis into `build/flow/1_synth.odb` |
| `make floorplan`, `make pdn`, `make place` | our own OpenROAD stages, one database each |
| `make cts` | clock trees, SRAM clock offsets, setup and hold repair |
| `make route`, `make detail_route` | global route with repair, then fill and detailed routing |
| `make eco` | the timing ECO on the routed database (`build/flow/5_3_eco.odb`), which also reroutes the nets that detailed routing left in violation; the final database is made from it |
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

The project needs the machine's `signoff` command, which is the project's sign-off, and OpenROAD-flow-scripts with
the ASAP7 platform, Yosys with read_slang, OpenROAD, KLayout, Verilator, Icarus Verilog, Python 3 with pytest, and
GNU make. `.ci/run` checks that the tools are there and installs Icarus Verilog and pytest when they are missing
(pytest through pip, or through apt where the system Python takes no pip packages).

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
