# Lomond-DPDO

Lomond-DPDO is the predistortion observer of a wideband transmitter: a band-limited Volterra covariance engine. It
captures the transmitted reference and the undersampled feedback of one transmit chain at four interleaved phases,
forms a pruned 28-term band-limited Volterra basis for every feedback instant, and accumulates the Hermitian covariance
upper triangle and the cross-correlation vector (434 complex entries) that firmware needs to fit the predistorter. It
also applies the current coefficients to the same regressors and accumulates the residual power of each phase. It is
one flat ASAP7 block, `lomond_dpdo`, with core_clk at 1.0 GHz, fb_clk, apb_clk and scan_clk, and 12 SRAM macros at the
chosen four lanes.

![Placed layout (run place-6)](runs/3_place.png)

The picture shows the placed design of run place-6: the L outline with the notch at the northeast corner, the capture
column on the west edge, lanes on the north edge of the west arm and the south edge of the south arm, the reference
macros under the notch and the filter history and coefficient macros in the middle. The colors are placement density.

## Targets and results

| target | limit | measured | run, commit |
|---|---|---|---|
| lanes | 4 to 6 | 4 | bench workload, c9d669c |
| cycles per feedback sample | 434 / LANES + 1 = 109.5 | 109.11 | bench workload, c9d669c |
| cycles of a four-phase fit | recorded | 112,040 | bench workload, c9d669c |
| instances at synthesis | about 50,000 planned, 150,000 at most | 124,514 cells | place-5, 7bf2de4 |
| line and branch coverage | 90% each | 99.6% of lines, 99.3% of branches | signoff coverage, a4ec0bf |
| bench, mutants | pass | pass (28 of 30 and 18 of 20 mutants) | signoff --only, a4ec0bf |
| crossings and netlist structure | signoff | pass, on the clock tree database | cts-2, a4ec0bf |
| core_clk setup at SS | met | -11.3 ps, TNS -63.1 ps at global route (-27.9 ps on route-2) | route-3, 7c07a16 |
| hold at SS and FF | met | +11.7 ps (SS), +10.0 ps (FF) at global route | route-3, 7c07a16 |
| core_clk insertion and skew at SS | 350 ps, 80 ps | 369.4 ps mean, 86.0 ps skew (15 SRAM offsets left out): **missed** | route-2, `scripts/clock_tree.py` with placement parasitics |
| fb_clk insertion and skew at SS | 350 ps, 80 ps | 208.4 ps mean, 26.4 ps skew | route-2, as above |
| scheduled offsets | core_clk only, within 100 ps of the mean | 15 SRAM clock pins, 14 at about -50 ps and one at +48 ps | `constraints/lomond_dpdo.offsets.csv`, route-2 |
| hold-buffer share | under 10% of cell area | 1.90% (4,444 buffers, 324.0 um2) | route-2 |
| SLVT share | at most 35% of cells | 26.87% | route-2 |
| utilization of the L | 52% at the floorplan | 51.5% at the floorplan, 54.5% after global route | place-5, route-2 |
| routing overflow | none | 0 after 3 rounds (9 on route-2) | route-3 |
| detailed routing, DRC | no violation | not finished: 3,817 violations after iteration 13, about 170 minutes in | droute-1 |
| static IR drop | 2% per rail | not run (needs the routed database) | |
| setup and hold, both modes, SS and FF, extracted | signoff | not run (needs the routed database) | |
| GDS, LVS, hand-off views | signoff | not built (the steps ran on placed databases only) | |

The block is **not signed off**, and the whole signoff run has not been made yet. The flow now has every stage to
the GDS and the hand-off views, but the first detailed routing (droute-1) had not converged when this was committed,
so no final database, GDS or whole signoff run exists. Every check that has not been run is listed above as not run.

## Status

Closed:
- specification, interface, integration notes and the design review table (`doc/`)
- the full RTL at four lanes, with the bit-exact reference model (`model/`) and the self-checking testbench (`tb/`),
  which passes all twelve runs in signoff, with line and branch coverage and mutants over their bars
- constraints for the functional and scan shift modes (`constraints/`), and the crossings and the unread APB
  protection inputs listed in the signoff configuration (signoff's crossings and structure checks pass)
- synthesis, the L floorplan, macro and pin placement, the power grid, scan flop swap, chain stitching by location,
  placement, clock trees with scheduled SRAM clock offsets, and global routing with repair (`flow/`)
- our own scripts for utilization, SLVT and hold-buffer shares, clock insertion and skew and the offset list
  (`scripts/measure_design.py`, `scripts/clock_tree.py`), each seen to fail on bad inputs in `tests/`

Open:
- detailed routing has not converged yet: its violations lie in the regressor bank (x 20 to 80 um, y 80 to 140 um),
  where global routing also overflowed first. The place stage now uses a target density of 0.60, which cut that
  overflow to a third at global route (place-6); its clock tree (cts-3) reads -5.3 ps of setup, and its global route
  (route-3) clears overflow in 3 rounds instead of 9 and reads -11.3 ps. The final database, fill, GDS, hand-off
  views, `make signoff` and the whole signoff run follow a routed database
- core_clk misses its insertion and skew limits at SS: 369 ps and 86 ps on route-2, 354 ps and 99 ps on cts-3, for
  350 ps and 80 ps. The band-limiting filter's gated clock, whose sinks spread over the middle of the L, sets both
  (runs/cts-2.rst, runs/cts-3.rst). Both stand in `signoff/pending`, which gets the rows of the whole signoff run
  once it has been made
- setup at SS misses at global route in the band-limiting filter: by 27.9 ps on route-2 and 11.3 ps on route-3
- RTL freeze is not declared yet; it follows the whole signoff run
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
- hold buffers are counted by the names that repair gives them (`hold<N>`), so buffers added under other names would
  be missed

## Using the repository

`make ci` is the test command. It runs the model and check-script tests, `signoff run --only
lock,design,bench,coverage,mutants`, the flow through placement (which stops on an unconstrained endpoint, a
constraint that matches nothing, an illegal macro or an unconnected supply), `signoff run --early` on the placed
database, the floorplan and scan target check, and the shift simulation through every chain. On a clean clone of
commit 7c07a16 it took 31 minutes on 4 threads, beside a detailed routing run on 12 threads.

`make signoff` runs outside CI. It builds every stage from a clean checkout to the GDS and the hand-off views, runs
the whole `signoff run signoff/lomond_dpdo.toml` (both modes, SS and FF), and then our own scripts on the final
database: utilization, SLVT and hold-buffer shares, clock insertion and skew with the offset list, the shift
simulation through every chain, the four-state reset simulation and the abstract check. Every check runs even when
an earlier one fails, and the target fails if any did.

| target | what it builds or runs |
|---|---|
| `make synth` | ORFS synthesis into `build/flow/1_synth.odb` |
| `make floorplan`, `make pdn`, `make place` | our own OpenROAD stages, one database each |
| `make cts` | clock trees, SRAM clock offsets, setup and hold repair |
| `make route`, `make detail_route` | global route with repair, then fill and detailed routing |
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
routing runs on 12 threads and every other stage on 4.

## Tools

The project needs the machine's `signoff` command, which is the project's sign-off, and OpenROAD-flow-scripts with
the ASAP7 platform, Yosys with read_slang, OpenROAD, KLayout, Verilator, Icarus Verilog, Python 3 with pytest, and
GNU make. `.ci/run` checks that the tools are there and installs Icarus Verilog and pytest when they are missing.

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
