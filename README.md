# Lomond-DPDO

Lomond-DPDO is the predistortion observer of a wideband transmitter: a band-limited Volterra covariance engine. It
captures the transmitted reference and the undersampled feedback of one transmit chain at four interleaved phases,
forms a pruned 28-term band-limited Volterra basis for every feedback instant, and accumulates the Hermitian covariance
upper triangle and the cross-correlation vector (434 complex entries) that firmware needs to fit the predistorter. It
also applies the current coefficients to the same regressors and accumulates the residual power of each phase. It is
one flat ASAP7 block, `lomond_dpdo`, with core_clk at 1.0 GHz, fb_clk, apb_clk and scan_clk, and 12 SRAM macros at the
chosen four lanes.

![Routed layout, final database of run signoff-2](runs/6_final.png)

*Final database of run signoff-2. signoff-4, the release run, made no new picture, so this one predates it.*

The picture shows the L outline with the notch at the northeast corner, the capture column on the west edge, lanes on
the north edge of the west arm and the south edge of the south arm, the reference macros under the notch and the
filter history and coefficient macros in the middle, with every signal layer from M2 to M7 drawn. The dense square in
the west arm is the regressor bank. The placed design of run place-8 is in `runs/3_place.png`.

## Targets and results

The release run is signoff-4: `make signoff` from a clean checkout of commit 483751d with an empty build folder, on 12
threads, in 2 h 37 min (`runs/signoff-4.rst`, with its figures in `runs/signoff.csv`). Its verdict is SIGNOFF FAIL, and
release 1.0 is **not signed off**. Every figure below is signoff-4's unless another run is named.

| target | limit | measured | run |
|---|---|---|---|
| lanes | 4 to 6 | 4 | signoff-4, bench workload |
| cycles per feedback sample | 434 / LANES + 1 = 109.5 | 109.11 | signoff-4, bench workload |
| cycles of a four-phase fit | recorded | 112,154; the reset hold's later power-up release delays the first arm (`runs/bench-5.rst`) | signoff-4, bench workload |
| instances at synthesis | about 50,000 planned, 150,000 at most | 119,253 cells (signoff's count) | signoff-4 |
| line and branch coverage | 90% each | 100% of lines (1,093 of 1,093) and 99.8% of branches (426 of 427) with the runs of each reset alone; 99.6% and 99.3% by the twelve runs of `design.json` alone, which bind at a release | bench-5, ca2385a |
| bench, mutants | pass | pass: the twelve runs and the three runs of each reset alone; 27 of 30 and 19 of 20 mutants, four survivors (`doc/release.rst`) | bench-5, ca2385a |
| equivalence, rtl, crossings, structure, size | signoff | pass on the final netlist (signoff-2); none of them is among signoff-4's failed checks | signoff-2, signoff-4 |
| gate-level bench (gatesim) | signoff | pass (24 of 24) on the synthesized and the final netlist (signoff-2); not among signoff-4's failed checks | signoff-2, signoff-4 |
| setup at SS, extracted | met | func: -117.1 ps on 46 of 21,660 endpoints, TNS -1,575 ps: **missed**, the regressor bank's operand select on extracted wires; shift: +258.7 ps (signoff-2) | signoff-4, signoff-2 |
| hold at SS, TT and FF, extracted | met | func: met; shift: -7.4 ps at SS on 10 endpoints, TNS -33 ps: **missed**, the APB write data inputs under scan_clk | signoff-4 |
| clock slew | 60 ps at TT | met | signoff-4 |
| slew and capacitance | Liberty's and the SDC's | slew: 617 pins over the 320 ps limit at SS (worst 465.9 ps), 60 at TT, 58 at FF (worst 432.3 ps): **missed**, all in the regressor bank; capacitance: met | signoff-4 |
| port buffers | every digital port | met: all 33 scan ports buffered | signoff-2 |
| power | recorded | 107.0 mW on the bench workload; the split was recorded only in signoff-2 (macros 74.1 mW, clock 7.4 mW, leakage 2.1 mW of 103.7 mW) | signoff-4, signoff-2 |
| core_clk insertion and skew at SS | 350 ps, 80 ps | 334.4 ps mean, 74.5 ps skew: met | signoff-4, `scripts/clock_tree.py` |
| fb_clk insertion and skew at SS | 350 ps, 80 ps | 179.4 ps mean, 30.6 ps skew; apb_clk 160.4 ps mean, 5.8 ps skew | signoff-2, `scripts/clock_tree.py` |
| scheduled offsets | core_clk only, within 100 ps of the mean | 6 of the 7 listed SRAM clock pins inside their tolerance; the phase 1 feedback read clock at +95.2 ps for +75 +- 15 ps (+67.8 ps at FF): **missed** | signoff-4, `scripts/clock_tree.py` |
| four-state reset simulation | no control output unknown after reset | both power-up sequences pass on the final netlist | signoff-4, `scripts/reset_sim.py` |
| scan chains | 16, shift through every chain | 16 chains pass the shift simulation of the final netlist | signoff-4, `scripts/scan_shift_sim.py` |
| hold-buffer share | under 10% of cell area | 2.35% | signoff-4, `scripts/measure_design.py` |
| SLVT share | at most 35% of cells | 28.58% | signoff-4, as above |
| utilization of the L | 52% at the floorplan | 52.0% at the floorplan (signoff-2), 55.27% final (signoff-4); signoff records 16,740 um2 of cell area | signoff-2, signoff-4 |
| routing overflow | none | 0 at global route | signoff-4 |
| detailed routing, DRC | no violation | none after the detailed route (1 h 16 min), so the reroute found no net to route; the routing check failed only on its stale pending row, and drc is not among the failed checks | signoff-4 |
| static IR drop | 2% per rail | VDD 1.70% (11.9 mV), VSS 1.60% (11.2 mV), both worst at the coefficient macro: met (signoff-2); signoff-4 records no figure and lists no IR failure | signoff-2, signoff-4 |
| GDS, LVS | signoff | GDS streamed; LVS, a trace of the GDS's metal to the cells' pins (the kit has no LVS deck, so no device is extracted), finds no short, and the check failed only on its stale pending row | signoff-4 |
| hand-off views | built | netlists, DEF, SPEF, LEF abstract, both SDCs and the functional models written, and the abstract check passes; the text views under `handoff/` were written from its final database after the run (`doc/integration.rst`) | signoff-4 |
| whole signoff run | SIGNOFF PASS | SIGNOFF FAIL: 22 checks pass; routing, lvs, slack, clocks and electrical fail, each on pending rows with nothing left under them, besides the four open misses below | signoff-4 |

Earlier whole runs (signoff-1 to signoff-3) and every run between them are listed in `runs/runs.rst` with their
records. Against signoff-2 and signoff-3, signoff-4 closed the route's shorts, functional hold, clock slew,
capacitance, core_clk skew and the reset simulation.

## RTL freeze

The RTL was frozen at commit cc774b5 after the first whole pass (signoff-1). At four lanes it synthesized (synth-6)
to 122,179 cells: 15,656 um2 of cells with every flip-flop counted at its scan flop's area, and 4,020 um2 of macros
(LEF outlines). At 52% utilization of the L that fixes the outline: a bounding box of 220.32 x 220.32 um with a notch
of 88.56 um wide by 99.36 um high at the northeast corner, a die area of 48,540.9 um2 for the bounding box (39,741.6
um2 for the L), and a core L of 37,857 um2 inset 2.16 um from the die (51.98%). Coverage runs in CI (`make ci`,
signoff's coverage check). A later RTL change needs a reason from a report, a review or a failing test.

Two changes have been made since. The sequencer now holds five equal copies of the bank select (`BANK_COPIES`), for
the setup miss in the bank select's buffer tree that signoff-1 (-124.0 ps) and signoff-2 (-105.0 ps) report. It adds
53 um2 of cells (15,709 um2 in bank-2), 52.1% of the same outline (`runs/bank-2.rst`, `runs/cts-9.rst`). The reset
controller now holds a domain in reset until the pins of its partner domains are high, for the four-state reset
simulation that failed from power-up (reset-1). It adds 21 cells, 8 of them flip-flops (`runs/reset-2.rst`). signoff's
bench, coverage and mutant checks pass on both (bench-5), and signoff-4 is the first whole pass with both.

## Status

Release 1.0 is run signoff-4 at commit 483751d. It is **not signed off**: four misses stay open in `signoff/pending`.
The release note is `doc/release.rst`, and the hand-off views are described in `doc/integration.rst`.

Closed:
- specification, interface, integration notes, release note and the design review table (`doc/`)
- the full RTL at four lanes, with the bit-exact reference model (`model/`) and the self-checking testbench (`tb/`),
  which passes all twelve runs in signoff, with line and branch coverage and mutants over their bars (bench-5)
- constraints for the functional and scan shift modes (`constraints/`), with the crossings and the unread APB
  protection inputs listed in the signoff configuration
- the flow from synthesis to the GDS (`flow/`): Booth-encoded multipliers, the L floorplan, macro and pin placement,
  the power grid, scan flop swap and stitching by location, placement with the regressor bank spread, clock trees with
  gate copies, a branch trim and SRAM clock pins built to a per-pin offset list, global routing with repair, detailed
  routing, the reroute, finishing, the views and the hand-off folder (`make handoff`)
- our own scripts for utilization, SLVT and hold-buffer shares, clock insertion and skew and the offset list, the
  shift simulation, the four-state reset simulation and the abstract check, each seen to fail on bad inputs in `tests/`
- in signoff-4: a detailed route with no violation, routing and LVS, clock slew, capacitance, functional hold at every
  corner, core_clk skew (74.5 ps), the reset simulation, the 16 scan chains and the abstract check; the port buffers
  and IR drop met in signoff-2, and signoff-4 lists no failure for them

Open (the four rows of `signoff/pending`, with signoff-4's figures):
- setup at SS in the functional mode: -117.1 ps on 46 of 21,660 endpoints (TNS -1,575 ps). The regressor bank's
  operand select (`gen_lane[3].pair[5]` into `a_value`) fans out through BUFx2 and INVx2 stages of ten pins each on 22
  to 41 fF of extracted wire. Repair ran on estimated wires only
- hold in the scan shift mode: -7.4 ps at SS on 10 endpoints (TNS -33 ps), the APB write data inputs into
  `u_apb_bridge/req_wdata` under scan_clk. Hold repair ran on estimated wires only
- slew: 617 pins over the 320 ps limit at SS (worst 465.9 ps), 60 at TT and 58 at FF (worst 432.3 ps, the scan enable
  pins of the bank's entry clock gate copies), all in the regressor bank and repaired with estimated wires only
- offset match: the phase 1 feedback read clock is built at +95.2 ps at SS for +75 +- 15 ps (+67.8 ps at FF). The tree
  stage builds each SRAM clock to the list with placement estimates, and no trim runs on extracted wires.
  `offset_trim` in `flow/scripts/offset_trim.tcl` moves drifted pins back on a routed database (trim-1), but no stage
  calls it yet

The ECO stage (`make eco`) would repair slew, capacitance and hold against extracted wires, but no run has passed its
detailed route: eco-3 left 18,164 violations after the first pass, and eco-4 stopped on a moved cell's pin without an
access point (DRT-1231). The final database does not use it, and it does not repair setup or clock slew.

Known limits:
- the block is more than twice the planned instance count at every accepted lane count (specification, Sizes)
- four mutants survive the bench (bench-5, `runs/bench-5.rst`). The specification's Verification section gives the
  reason for each, and none changes what the ports show
- coverage misses one branch, the test clock mux's scan branch (no bench run sets `test_mode`). The twelve runs of
  `design.json`, which alone count at a release, also miss four lines and two branches of the register file's access
  state machine that run only when the APB request falls during an access (`rtl/lomond_csr.sv` lines 185 and 240);
  only the apb run of each reset alone, an extra bench, reaches them (bench-5)
- a second pulse of a reset pin that starts within about two partner clock cycles after its domain left reset can
  still end before the partner's copy has carried it (reset-2)
- the regressor bank's operand-step assertion fires when registers start random, before reset has acted; signoff's RTL
  runs start at zero, so no check fails on it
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
database, the floorplan and scan target check, and the shift simulation through every chain. The tests and the
function checks (on 6 cores) run beside the flow, whose stages keep their 4 threads in a serial make of their own, and
the three checks of the placed database then run together. Each part's output is printed when it ends, the other parts
go on when one fails, and `make ci` fails if any part did. `.ci/run` also puts a link to the Python interpreter ahead
of the pyenv shim on PATH, because ORFS calls python3 about 70 times at each read of its Makefile.

The flow sets the time. We ran `.ci/run` on clean clones with an empty home folder, beside other runs that kept the
load average at 21 and 26 on the 15 cores (ci-1, ci-2), and beside a detailed route on 12 threads for its first 18
minutes (ci-3):

| CI run | commit | whole run | function checks | synthesis | floorplan, grid, placement | placed checks |
|---|---|---|---|---|---|---|
| ci-1 | e642171 (function checks on 10 cores) | 35 min 49 s | 13 min 56 s | 20 min 18 s | 9 min 55 s | 5 min 32 s |
| ci-2 | 265f4ed | 34 min 34 s | 13 min 58 s | 16 min 10 s | 12 min 2 s | 6 min 20 s |
| ci-3 | 4e5ca2d (Booth synthesis) | 27 min 44 s | not measured | not measured | not measured | not measured |

Synthesis was 4 minutes shorter in ci-2, and about 3 of them came from the interpreter link, which cut the time
outside the tools from about 4 min 20 s to 1 min 10 s. The serial `make ci` had taken 39 to 44 minutes in earlier runs
(39 minutes for commit 7160ee8). Its part times from that run give an estimate of about 23 minutes for this order on a
machine of its own, still above the 20 that CI aims at, because synthesis is one Yosys process of about 10 minutes and
the shift simulation one Icarus run of about 4.

`make signoff` runs outside CI. It builds every stage from a clean checkout to the GDS and the hand-off views, gathers
the hand-off folder (`RUN=signoff-5` names the run in its manifest), runs the whole `signoff run
signoff/lomond_dpdo.toml` (both modes, at SS, TT and FF), and then our own scripts on the final database: utilization,
SLVT and hold-buffer shares, clock insertion and skew with the offset list, the shift simulation through every chain,
the four-state reset simulation and the abstract check. Every check runs even when an earlier one fails, and the target
fails if any did. `SIGNOFF_CORES` sets the signoff run's cores, and `SIGNOFF_FLAGS=--record` writes its figures to
`runs/signoff.csv`. In signoff-2, from an empty build folder, the stages took about 1 h 10 min up to detailed routing,
the detailed route 4 h 36 min, the final database, GDS and views 20 minutes, the signoff run 49 minutes on 14 cores (its
routing check last) and our own scripts 16 minutes (`runs/signoff-2.rst`), about seven hours in all. signoff-4, with
`NUM_CORES=12 SIGNOFF_CORES=12` on an otherwise idle machine, took 2 h 37 min, of which the detailed route took 1 h 16
min (`runs/signoff-4.rst`).

| target | what it builds or runs |
|---|---|
| `make synth` | ORFS synthesis into `build/flow/1_synth.odb` |
| `make floorplan`, `make pdn`, `make place` | our own OpenROAD stages, one database each |
| `make cts` | clock trees, SRAM clock offsets, setup and hold repair |
| `make route`, `make detail_route` | global route with repair, then fill and detailed routing |
| `make reroute` | routes again the nets that detailed routing left in violation (`build/flow/5_3_reroute.odb`) |
| `make eco` | slew, capacitance and hold repair in both modes at SS, TT and FF against the extracted wires of the rerouted database, guides for the changed nets alone from an incremental global route in each session that changes cells, then a detailed route bounded at 20 iterations (`build/flow/5_4_eco.odb`, figures before and after in `build/flow/5_4_eco.rpt`); it fails if the router leaves a violation. No run has passed its detailed route yet (eco-3: 18,164 violations after its first pass; eco-4: stopped on DRT-1231), and the final database does not use it |
| `make finish`, `make gds` | the final database, made from the reroute stage's, with its DEF, netlist and extracted timing report; the GDS |
| `make views` | the hand-off views in `build/flow/views` (`doc/integration.rst`) |
| `make handoff`, `make handoff_commit` | the hand-off folder `build/flow/handoff` with its manifest; the text views copied into `handoff/` |
| `make integration_check` | the abstract and the functional models read under a port-for-port wrapper with the interface's budgets |
| `make image`, `make routed_image` | `runs/3_place.png` and `runs/6_final.png` |
| `make test` | the pytest suites of the model and of our check scripts |
| `make bench` | signoff's function checks |
| `make early` | signoff's early run on the placed database |
| `make floorplan_check`, `make scan_sim` | the floorplan and scan target check and the shift simulation, placed |
| `make final_checks` | our own scripts on the final database |
| `make signoff` | everything above to GDS, the whole signoff run and our own scripts |

A stage reruns when the content of one of its inputs changes. `build/` may be a link to a cache folder. Detailed
routing and the reroute run on 12 threads, the ECO on 6 and every other stage on 4. Detailed routing ends after 40
iterations (4 h 36 min in signoff-2) and the reroute after 20 (50 minutes in reroute-1).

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
| `handoff/` | the committed text views of the release run: abstract, SDCs, timing models and the offset list |
| `doc/` | specification, interface, units, integration notes, release note and design review |
| `runs/` | the run table, run records, signoff's recorded figures and the layout pictures |
