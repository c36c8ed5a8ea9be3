# Lomond-DPDO

Lomond-DPDO is the predistortion observer of a wideband transmitter: a band-limited Volterra covariance engine. It
captures the transmitted reference and the undersampled feedback of one transmit chain at four interleaved phases,
forms a pruned 28-term band-limited Volterra basis for every feedback instant, and accumulates the Hermitian covariance
upper triangle and the cross-correlation vector (434 complex entries) that firmware needs to fit the predistorter. It
also applies the current coefficients to the same regressors and accumulates the residual power of each phase. It is
one flat ASAP7 block, `lomond_dpdo`, with core_clk at 1.0 GHz, fb_clk, apb_clk and scan_clk, and 12 SRAM macros at the
chosen four lanes.

![Routed layout, final database of run release-3](runs/6_final.png)

*Final database of run release-3 (`make routed_image` on its build folder).*

The picture shows the L outline with the notch at the northeast corner, the capture column on the west edge, lanes on
the north edge of the west arm and the south edge of the south arm, the reference macros under the notch and the
filter history and coefficient macros in the middle, with every signal layer from M2 to M7 drawn. The dense square in
the west arm is the regressor bank. The placed design of release-3 is in `runs/3_place.png`.

## Targets and results

The release run is release-3 (`runs/release-3.rst`): `make cts` and then `make signoff` from a clean clone of commit
6057381 with an empty build folder, on 8 threads (12 for the detailed route and the signoff run), from 14:29 to 19:52
UTC. The checkout took in the ECO stage's threshold swaps (d09501c) before the route stage and the empty pending list
(1cb2a3f) before the signoff run. Its whole signoff run, the make's own with `--record`, is **SIGNOFF PASS**: 28 checks
pass, and lock, frozen, antenna, levels, faults and record are not applicable. The signoff run under the release bars
(`--release`) has not been made on its build. Every figure below is release-3's unless another run is named, and
`runs/signoff.csv` holds release-3's figures.

| target | limit | measured | run |
|---|---|---|---|
| lanes | 4 to 6 | 4 | release-3, bench workload |
| slot cycles per feedback sample, COMPUTE_CYCLES / 1024 | 434 / LANES + 1 = 109.5 | 109.11 | release-3, bench workload |
| cycles of a four-phase fit | recorded | 112,040, with the START after the wait that follows power-up (`runs/bench-6.rst`) | release-3, bench workload |
| instances at synthesis | about 50,000 planned, 150,000 at most | 121,087 cells (signoff's count) | release-3 |
| line and branch coverage | 90% each | 100% of lines and 99.76% of branches (420 of 421), by the twelve runs of `design.json` as by all the runs | release-3 |
| bench, mutants | pass | pass: the twelve runs; 28 of 30 and 19 of 20 mutants, three survivors (`doc/release.rst`) | release-3 |
| equivalence, rtl, crossings, structure, size | signoff | pass on the final netlist | release-3 |
| gate-level bench (gatesim) | signoff | pass (24 of 24) on the synthesized and the final netlist | release-3 |
| setup at SS, extracted | met | func +10.4 ps, shift +167.3 ps: met | release-3 |
| hold at SS, TT and FF, extracted | met | func +24.4, +15.4, +7.6 ps; shift +16.5, +15.4, +7.6 ps: met | release-3 |
| clock slew | 60 ps at TT | 20.2 ps: met | release-3 |
| slew and capacitance | Liberty's and the SDC's | met at SS, TT and FF in both modes: worst slew 302.1 ps at SS for 320 ps, worst capacitance 19.51 fF at FF for 23.04 fF | release-3 |
| port buffers | every digital port | met: no port meets logic without a buffer | release-3 |
| power | recorded | 100.4 mW on the bench workload: macros 74.0 mW (estimated), clock 7.4 mW, leakage 2.1 mW | release-3 |
| core_clk insertion and skew at SS | 350 ps, 80 ps | 323.6 ps mean, 67.4 ps skew: met | release-3, signoff and `scripts/clock_tree.py` |
| fb_clk insertion and skew at SS | 350 ps, 80 ps | 212.0 ps mean, 21.5 ps skew: met; apb_clk 186.1 ps mean, 15.3 ps skew | release-3, `scripts/clock_tree.py` |
| scheduled offsets | core_clk only, within 100 ps of the mean | all 7 listed SRAM clock pins inside their tolerance; the slack of the paths each serves is in `handoff/lomond_dpdo.offsets.csv` | release-3, `scripts/clock_tree.py` |
| four-state reset simulation | no control output unknown after reset | both power-up sequences pass on the final netlist | release-3, `scripts/reset_sim.py` |
| scan chains | 16, shift through every chain | 16 chains pass the shift simulation of the final netlist | release-3, `scripts/scan_shift_sim.py` |
| hold-buffer share | under 10% of cell area | 2.28% | release-3, `scripts/measure_design.py` |
| SLVT share | at most 35% of cells | 30.41% | release-3, as above |
| utilization of the L | 52% at the floorplan | 51.4% at the floorplan (release-2), 56.21% final; signoff records 17,098 um2 of cell area | release-3 |
| routing overflow | none | 0 at global route | release-3 |
| detailed routing, DRC | no violation | none after the detailed route (1 h 50 min, from 70,527 at its first iteration), none after the ECO stage's route; routing and drc pass | release-3 |
| static IR drop | 2% per rail | VDD 1.70% (11.9 mV), VSS 1.60% (11.2 mV), both worst at the coefficient macro: met | release-3 |
| GDS, LVS | signoff | GDS streamed; LVS, a trace of the GDS's metal to the cells' pins (the kit has no LVS deck, so no device is extracted), passes with no short or open | release-3 |
| hand-off views | built, and read by the integration check | built, gathered with their manifest and committed under `handoff/`; rebuilt, the abstract check and the integration check pass | release-3 |
| whole signoff run | SIGNOFF PASS | SIGNOFF PASS: 28 checks pass (with `--record`); the `--release` run not made | release-3 |

Earlier whole runs (signoff-1 to signoff-7, release-1, release-2) and every run between them are listed in
`runs/runs.rst` with their records. Against release-2, release-3 meets slew (release-2 had six scan enable pins over
the limit), because the route stage's repair now splits every net of more than 32 loads, and it meets setup through 27
threshold swaps in the ECO stage (`runs/release-3.rst`).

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

A third change mends two reset faults. A core reset loaded the wait before the first arm with TIMEOUT, which the
same reset sets to 4096, so a late burst of the fit that it cut could be taken as the next fit's phase 0 feedback.
The wait after a core reset is now 66,047 cycles, the longest that any TIMEOUT and ALIGN can give. An apb reset
cleared the bridge's request while the core could already have taken it, so an access held through the reset was
performed twice. The request now clears only on its acknowledge or in a core reset, and the answer waits for the end
of the apb reset. The bench has a run for each fault (`late_burst`, `apb_held`), and the layout was run again from
synthesis (release-2). A fourth change mends the same fault in one edge: an answer registered in the apb_clk edge
that raises the internal apb reset was masked at the port and lost, and the access was issued again after the reset.
The bridge now holds such an answer, with its error, like one that arrives in the reset. `apb_held` sweeps the reset
across the whole access (`runs/bench-7.rst`), and the layout was run again from synthesis (release-3). No functional
ECO or metal patch was ever made on an earlier database, so none is kept.

## Status

Release 1.0 is run release-3, at commit 6057381 for its RTL and 1cb2a3f for its flow and signoff run. Its whole
signoff run is SIGNOFF PASS, and our own scripts all pass on its final database and views. The release note is
`doc/release.rst`, and the hand-off views are described in `doc/integration.rst`. The views committed under
`handoff/` are release-3's, and signoff's rebuilt check passes 8 of 8 on them. Each run's detailed route comes out a
little different, so the committed views are always replaced from the run they name (`make signoff` does so before its
signoff run).

Closed:
- specification, interface, integration notes, release note and the design review table (`doc/`)
- the full RTL at four lanes, with the bit-exact reference model (`model/`) and the self-checking testbench (`tb/`),
  which passes all twelve runs in signoff and the extra runs of each reset alone and of the two reset faults, with
  line and branch coverage and mutants over their bars (release-3, bench-7)
- constraints for the functional and scan shift modes (`constraints/`), with the crossings and the unread APB
  protection inputs listed in the signoff configuration
- the flow from synthesis to the GDS (`flow/`): Booth-encoded multipliers, the L floorplan, macro and pin placement,
  the power grid, scan flop swap and stitching by location, placement with the regressor bank spread, clock trees with
  gate copies, a branch trim and SRAM clock pins built to a per-pin offset list, global routing with repair at the
  bank's extracted capacitance and a fanout limit, detailed routing, the reroute, the ECO stage (offset trim, setup
  threshold swaps and hold repair on extracted wires), finishing, the views and the hand-off folder (`make handoff`)
- our own scripts for utilization, SLVT and hold-buffer shares, clock insertion and skew and the offset list with its
  slack, the shift simulation, the four-state reset simulation, the abstract check and the integration check, each
  seen to fail on bad inputs in `tests/`
- in release-3: every check of the whole signoff run, among them setup and hold in both modes at every corner, slew
  and capacitance, routing, DRC and LVS, IR drop, power, port buffers and clock slew and skew; and our own offset
  match, 16 scan chains, reset simulation, abstract check and integration check

Open:
- the signoff run under the release bars (`--release`), which compares a build's figures with `runs/signoff.csv`, has
  not been made on release-3's build

The route stage's repairs run with every routing layer's capacitance at 1.35 times the kit's figure, because the
bank's long nets read that much more once extracted (rc-1), and with a fanout limit of 32, because a scan enable net of
41 loads in the bank missed the slew limit once extracted in release-2. The bank's placement blockage takes 40% of its
room (place-13). In release-3 the rerouted database missed setup at SS by 24.2 ps in the bank's lane operand registers,
and the ECO stage's threshold swaps met it without changing a wire. The earlier story of these misses is in
`runs/rc-1.rst`, `runs/eco-6.rst`, `runs/release-1.rst`, `runs/release-2.rst` and `runs/release-3.rst`.

Known limits:
- the block is more than twice the planned instance count at every accepted lane count (specification, Sizes)
- three mutants survive the bench in release-3 (17, 25 and 107; bench-5 and release-2 also had 18). The
  specification's Verification section gives the reason for each, and none changes what the ports show
- coverage misses one branch, the test clock mux's scan branch (no bench run sets `test_mode`), by the twelve runs of
  `design.json` alone as by all the runs (bench-6)
- signoff's bench check runs the twelve runs of `design.json` only, its limit. The runs of each reset alone and the
  runs for the two reset faults (`late_burst`, `apb_held`) are extra runs, which signoff's coverage and mutant checks
  run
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
- the ECO stage's threshold swap has been run on release-3's database alone, and it swaps only logic cells that drive
  no clock net, so a setup miss whose path has no such cell left in LVT or RVT is not met there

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
`runs/signoff.csv`. signoff's release bars (`--release`) compare the run's figures with that file and refuse `--record`
in the same run, so a release needs a second signoff run with `--release` on the same build once the recorded figures
are committed. In signoff-2, from an empty build folder, the stages took about 1 h 10 min up to detailed routing, the
detailed route 4 h 36 min, the final database, GDS and views 20 minutes, the signoff run 49 minutes on 14 cores (its
routing check last) and our own scripts 16 minutes (`runs/signoff-2.rst`), about seven hours in all. signoff-4, with
`NUM_CORES=12 SIGNOFF_CORES=12` on an otherwise idle machine, took 2 h 37 min, of which the detailed route took 1 h 16
min (`runs/signoff-4.rst`). signoff-5, with the same settings, ran from 18:39 to about 23:45 UTC: the detailed route
took about 2 h (19:49 to 21:48) and the signoff run about 57 minutes. release-2, on the same settings with the views
side by side, took 3 h 31 min from an empty build folder to our own scripts' end (route stage 28 minutes, detailed route
1 h 9 min, ECO 40 minutes, views 4 minutes), and its signoff run 31 minutes on 14 cores. release-3, with
`NUM_CORES=8 SIGNOFF_CORES=12`, took 5 h 23 min from an empty build folder to the end of its signoff run (clock tree
36 minutes, route stage 40 minutes, detailed route 1 h 50 min, ECO 43 minutes, signoff run 47 minutes).

| target | what it builds or runs |
|---|---|
| `make synth` | ORFS synthesis into `build/flow/1_synth.odb` |
| `make floorplan`, `make pdn`, `make place` | our own OpenROAD stages, one database each |
| `make cts` | clock trees, SRAM clock offsets, setup and hold repair |
| `make route`, `make detail_route` | global route with repair, then fill and detailed routing |
| `make reroute` | routes again the nets that detailed routing left in violation (`build/flow/5_3_reroute.odb`) |
| `make eco` | SRAM clock offset trim, threshold swaps on the setup paths below 8 ps at SS and hold repair in both modes against the extracted wires of the rerouted database, with unchanged cells held, guides for the changed nets from a global route of the whole block without wires, then a detailed route bounded at 40 iterations and retried on DRT-1231 (`build/flow/5_4_eco.odb`, figures before and after in `build/flow/5_4_eco.rpt`); it fails if the router leaves a violation. The final database is made from it (`runs/eco-6.rst`) |
| `make finish`, `make gds` | the final database, made from the ECO stage's, with its DEF, netlist and extracted timing report; the GDS |
| `make views` | the hand-off views in `build/flow/views` (`doc/integration.rst`) |
| `make handoff`, `make handoff_commit` | the hand-off folder `build/flow/handoff` with its manifest; the text views copied into `handoff/` |
| `make integration_check` | the abstract and the functional models read under a port-for-port wrapper with the interface's budgets, against the block's own port slack on the final database; it fails when the wrapper reads a port group more than 30 ps better than the block (part of `make final_checks`) |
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
