# Lomond-DPDO

Lomond-DPDO is the predistortion observer of a wideband transmitter: a band-limited Volterra covariance engine. It
captures the transmitted reference and the undersampled feedback of one transmit chain at four interleaved phases,
forms a pruned 28-term band-limited Volterra basis for every feedback instant, and accumulates the Hermitian covariance
upper triangle and the cross-correlation vector (434 complex entries) that firmware needs to fit the predistorter. It
also applies the current coefficients to the same regressors and accumulates the residual power of each phase. It is
one flat ASAP7 block, `lomond_dpdo`, with core_clk at 1.0 GHz, fb_clk, apb_clk and scan_clk, and 12 SRAM macros at the
chosen four lanes.

![Routed layout, final database of run signoff-7](runs/6_final.png)

*Final database of run signoff-7 (`make routed_image` on its build folder).*

The picture shows the L outline with the notch at the northeast corner, the capture column on the west edge, lanes on
the north edge of the west arm and the south edge of the south arm, the reference macros under the notch and the
filter history and coefficient macros in the middle, with every signal layer from M2 to M7 drawn. The dense square in
the west arm is the regressor bank. The placed design of run place-8 is in `runs/3_place.png`.

## Targets and results

The release run is signoff-5: `make signoff` from a clean checkout of commit bca049c with an empty build folder, on 12
threads, from 18:39 to about 23:45 UTC. Its verdict is SIGNOFF FAIL, and release
1.0 is **not signed off**. Every figure below is signoff-5's unless another run is named.

The best run since is signoff-7 (`runs/signoff-7.rst`): `make signoff` at commit b24e378 in signoff-5's build folder,
where the content stamps kept synthesis through the reroute and the ECO stage (hold repair on extracted wires) and
everything after it ran again. It met hold in both modes at every corner (worst +8.0 ps), and its verdict is SIGNOFF
FAIL only because the shift hold row of `signoff/pending` had nothing left to hold and the committed views were
signoff-5's; both are now replaced. Setup, slew and capacitance are as in signoff-5. It did not start from an empty
build folder, so it is not a release run. The figures in `runs/signoff.csv` are signoff-7's.

| target | limit | measured | run |
|---|---|---|---|
| lanes | 4 to 6 | 4 | signoff-5, bench workload |
| slot cycles per feedback sample, COMPUTE_CYCLES / 1024 | 434 / LANES + 1 = 109.5 | 109.11 | signoff-5, bench workload |
| cycles of a four-phase fit | recorded | 112,040, with the START after the wait that follows power-up (`runs/bench-6.rst`) | bench-6, bench workload |
| instances at synthesis | about 50,000 planned, 150,000 at most | 119,253 cells (signoff's count) | signoff-5 |
| line and branch coverage | 90% each | 100% of lines (1,093 of 1,093) and 99.8% of branches (426 of 427) with the runs of each reset alone; 99.6% and 99.3% by the twelve runs of `design.json` alone, which bind at a release | signoff-5 |
| bench, mutants | pass | pass: the twelve runs and the three runs of each reset alone; 27 of 30 and 19 of 20 mutants, four survivors (`doc/release.rst`) | signoff-5 |
| equivalence, rtl, crossings, structure, size | signoff | pass on the final netlist | signoff-5 |
| gate-level bench (gatesim) | signoff | pass (24 of 24) on the synthesized and the final netlist | signoff-5 |
| setup at SS, extracted | met | func: -120.3 ps on 33 of 21,660 endpoints, TNS -967 ps: **missed**, the residual's term index (`u_residual/res_index`) into the regressor bank's `res_phi` on extracted wires; shift: +127.3 ps | signoff-5 |
| hold at SS, TT and FF, extracted | met | func: met at every corner; shift: -8.6 ps at SS on 27 of 32,237 endpoints, TNS -97 ps: **missed**, data inputs under scan_clk (worst `obs_data[55]` into `u_obs_capture/pin_data[55]`). signoff-7: met in both modes at every corner, worst +8.0 ps (func, FF), shift +9.0 ps at SS | signoff-5, signoff-7 |
| clock slew | 60 ps at TT | 59.0 ps: met | signoff-5 |
| slew and capacitance | Liberty's and the SDC's | slew: 606 pins over the 320 ps limit at SS (worst 506.6 ps), 62 at TT, 50 at FF (worst 456 ps): **missed**, all but two of them in the regressor bank; capacitance: one pin at FF (23.11 fF for 23.04 fF) in both modes: **missed** | signoff-5 |
| port buffers | every digital port | met: no port meets logic without a buffer | signoff-5 |
| power | recorded | 107.0 mW on the bench workload: macros 74.1 mW (estimated), clock 8.6 mW, leakage 2.1 mW | signoff-5 |
| core_clk insertion and skew at SS | 350 ps, 80 ps | 334.2 ps mean, 71.3 ps skew: met | signoff-5, `scripts/clock_tree.py` |
| fb_clk insertion and skew at SS | 350 ps, 80 ps | 167.8 ps mean, 16.6 ps skew: met; apb_clk 182.9 ps mean, 8.9 ps skew | signoff-5, `scripts/clock_tree.py` |
| scheduled offsets | core_clk only, within 100 ps of the mean | all 7 listed SRAM clock pins inside their tolerance; the phase 1 feedback read clock at +89.0 ps for +75 +- 15 ps (+61.6 ps at FF): met | signoff-5, `scripts/clock_tree.py` |
| four-state reset simulation | no control output unknown after reset | both power-up sequences pass on the final netlist | signoff-5, `scripts/reset_sim.py` |
| scan chains | 16, shift through every chain | 16 chains pass the shift simulation of the final netlist | signoff-5, `scripts/scan_shift_sim.py` |
| hold-buffer share | under 10% of cell area | 2.34%; 2.41% in signoff-7 | signoff-5, signoff-7, `scripts/measure_design.py` |
| SLVT share | at most 35% of cells | 28.56% | signoff-5, as above |
| utilization of the L | 52% at the floorplan | 52.0% at the floorplan (signoff-2), 55.26% final (signoff-5); signoff records 16,740 um2 of cell area | signoff-2, signoff-5 |
| routing overflow | none | 0 at global route | signoff-5 |
| detailed routing, DRC | no violation | none after the detailed route (about 2 h, from 75,505 violations at its first iteration), so the reroute found no net to route; routing and drc pass | signoff-5 |
| static IR drop | 2% per rail | VDD 1.70% (11.9 mV), VSS 1.60% (11.2 mV), both worst at the coefficient macro: met | signoff-5 |
| GDS, LVS | signoff | GDS streamed; LVS, a trace of the GDS's metal to the cells' pins (the kit has no LVS deck, so no device is extracted), passes with no short or open | signoff-5 |
| hand-off views | built | netlists, DEF, SPEF, LEF abstract, both SDCs, the functional and shift models and the offset list written, the hand-off folder gathered with its manifest, and the abstract check passes; the rebuilt check failed because the views committed under `handoff/` are signoff-4's (`doc/integration.rst`) | signoff-5 |
| whole signoff run | SIGNOFF PASS | SIGNOFF FAIL: 25 checks pass; electrical (slew and capacitance) and rebuilt fail, and slack stays open on its two pending rows. signoff-7: 25 pass; slack fails on the shift hold row that nothing fails under (removed since), rebuilt on signoff-5's views (replaced since, and `--only rebuilt` then passes 8 of 8), electrical open | signoff-5, signoff-7 |

Earlier whole runs (signoff-1 to signoff-4) and every run between them are listed in `runs/runs.rst` with their records.
Against signoff-4, signoff-5 closed the offset match, and its routing, lvs and clocks checks pass, because it is the
first run with the pending list cut to its four open rows. Setup misses on fewer endpoints but by a little more, hold in
shift misses on more endpoints, and one pin at FF is over its capacitance limit, which signoff-4 had met.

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
of the apb reset. The bench has a run for each fault (`late_burst`, `apb_held`), and the layout is run again from
synthesis (release-2). No functional ECO or metal patch was ever made on an earlier database, so none is kept.

## Status

Release 1.0 is run signoff-5 at commit bca049c. It is **not signed off** (SIGNOFF FAIL): setup, hold in scan shift, slew
and capacitance stay open. The later signoff-7 met hold in scan shift; setup, slew and capacitance stay open. The release note is `doc/release.rst`, and the hand-off views are described in
`doc/integration.rst`.

signoff's rebuilt check compares the views committed under `handoff/` with the ones that its run builds. signoff-5
failed it on six of the eight because the committed views were signoff-4's, and signoff-7 because they were
signoff-5's. The committed views are now signoff-7's (`make handoff_commit RUN=signoff-7`), and `signoff run --only
rebuilt` on its build folder passes 8 of 8.
Each run's detailed route comes out a little different, so two runs of the same flow do not give the same views.
signoff-4 and signoff-5 differ by a few ps in their worst slacks and model arcs and by 11 to 17 pins or endpoints in
their slew and hold counts. The committed views are therefore always replaced from the run they name.

Closed:
- specification, interface, integration notes, release note and the design review table (`doc/`)
- the full RTL at four lanes, with the bit-exact reference model (`model/`) and the self-checking testbench (`tb/`),
  which passes all twelve runs in signoff, with line and branch coverage and mutants over their bars (signoff-5)
- constraints for the functional and scan shift modes (`constraints/`), with the crossings and the unread APB
  protection inputs listed in the signoff configuration
- the flow from synthesis to the GDS (`flow/`): Booth-encoded multipliers, the L floorplan, macro and pin placement,
  the power grid, scan flop swap and stitching by location, placement with the regressor bank spread, clock trees with
  gate copies, a branch trim and SRAM clock pins built to a per-pin offset list, global routing with repair, detailed
  routing, the reroute, finishing, the views and the hand-off folder (`make handoff`)
- our own scripts for utilization, SLVT and hold-buffer shares, clock insertion and skew and the offset list, the
  shift simulation, the four-state reset simulation and the abstract check, each seen to fail on bad inputs in `tests/`
- in signoff-5: a detailed route with no violation, routing and LVS, IR drop, port buffers, clock slew, functional
  hold at every corner, core_clk skew (71.3 ps), the offset match (all seven listed SRAM clock pins inside their
  tolerance), the 16 scan chains, the reset simulation and the abstract check

Open, with signoff-5's figures, which signoff-7 repeats except for hold (setup, slew and capacitance are rows of
`signoff/pending`):
- setup at SS in the functional mode: -120.3 ps on 33 of 21,660 endpoints (TNS -967 ps), worst from
  `u_residual/res_index[0]` to `u_regressor_bank/res_phi[14]`. The index fans out into the bank through BUFx6f and
  BUFx2 stages of ten pins each on 38 to 54 fF of extracted wire. Repair ran on estimated wires only
- hold in the scan shift mode: -8.6 ps at SS on 27 of 32,237 endpoints (TNS -97 ps) in signoff-5, data inputs under
  scan_clk, worst `obs_data[55]` into `u_obs_capture/pin_data[55]`. Met in signoff-7 by the ECO stage's hold repair on
  extracted wires (+9.0 ps at SS), so its pending row is removed
- slew: 606 pins over the 320 ps limit at SS (worst 506.6 ps at `u_regressor_bank/_31208_/A`), 62 at TT and 50 at FF
  (worst 456 ps, the scan enable pins of the bank's entry clock gate copies `u_icg_clone3`). All but two are in the
  regressor bank (the other two are multiplier operand inputs in `u_basis`), repaired with estimated wires only
- capacitance: one pin at FF in both modes, `u_regressor_bank/_24573_/Y` at 23.11 fF for 23.04 fF (signoff-5 and
  signoff-7)

The ECO stage (`make eco`) feeds the final database. Its first whole run, signoff-6 at 6e33ad9, repaired slew,
capacitance, setup and hold on the extracted wires of the rerouted database and met hold in both modes at every
corner, but setup fell to -690.1 ps and 976 pins missed slew at SS, because the incremental global routes on the
routed database had detoured the changed nets in the bank to 400 to 1,000 um. Guides from a global route of the whole
block without wires (commit b14b070) are short, but with them the detailed route stood at 7,082 violations after six
iterations and was stopped (`runs/eco-6.rst`). signoff-6 was stopped before signoff, so signoff-5 stays the release
run. The bank has no room for new buffers once routed, so the ECO stage now trims the SRAM clock offsets and repairs
hold only, and slew, capacitance and setup in the bank have to be met before the detailed route. Its trial on the
same rerouted database (eco-7, `runs/eco-7.rst`) took 67 minutes, routed with no violation and took shift hold at SS
from -9.3 ps on 37 endpoints to -1.6 ps on one, with nothing else changed. With an 8 ps hold margin in place of 4
(commit b24e378) the stage ran in signoff-7 in 53 minutes, routed its 315 changed nets with no violation, and met hold
in both modes at every corner.

The cause of the bank's misses is measured in rc-1 (`runs/rc-1.rst`, `scripts/rc_correlation.py`): the bank's nets of
more than 10 fF read 1.35 times their global-route capacitance once extracted, at 1.07 times their resistance, while
such nets elsewhere read their estimate to within a few percent. The route stage's electrical and setup repairs now
run with every routing layer's capacitance at 1.35 times the kit's figure, with a second electrical and setup repair
ahead of hold repair (route-16): at global route setup is +5.6 ps on the kit's figures and 25 pins are left over the
slew limit with the scaled capacitance, against 611 found by the first repair.

The first whole run with this stage, release-1 (`runs/release-1.rst`), started from a clean checkout of commit
ba9d69e with an empty build folder and `--record --release`, as the candidate for release 1.0. Its global route
repeats route-16 (setup +5.4 ps on the kit's figures, -29.5 ps and 20 slew pins with the scaled capacitance, no
overflow), but its detailed route converges slowly in the regressor bank: 122 violations at the end of iteration 14,
2 h 41 min in, where signoff-5 had 23 and ended with none after 2 h. It ended after its 40 iterations, in 3 h 46 min,
with 4 violations at one place in the bank, which the reroute stage routes again. The scaled repairs put 379 more
cells and 9.5% more cell area into the bank, which was already the block's limit for routing. The run had not ended
when this was written, so whether the extracted bank meets slew and setup is still not known, and release 1.0 is
still signoff-5.

Known limits:
- the block is more than twice the planned instance count at every accepted lane count (specification, Sizes)
- four mutants survive the bench (signoff-5, as in bench-5, `runs/bench-5.rst`). The specification's Verification section gives the
  reason for each, and none changes what the ports show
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
`runs/signoff.csv`. signoff's release bars (`--release`) compare the run's figures with that file and refuse
`--record` in the same run, so a release needs a second signoff run with `--release` on the same build once the
recorded figures are committed. In signoff-2, from an empty build folder, the stages took about 1 h 10 min up to detailed routing,
the detailed route 4 h 36 min, the final database, GDS and views 20 minutes, the signoff run 49 minutes on 14 cores (its
routing check last) and our own scripts 16 minutes (`runs/signoff-2.rst`), about seven hours in all. signoff-4, with
`NUM_CORES=12 SIGNOFF_CORES=12` on an otherwise idle machine, took 2 h 37 min, of which the detailed route took 1 h 16
min (`runs/signoff-4.rst`). signoff-5, with the same settings, ran from 18:39 to about 23:45 UTC: the detailed route
took about 2 h (19:49 to 21:48) and the signoff run about 57 minutes.

| target | what it builds or runs |
|---|---|
| `make synth` | ORFS synthesis into `build/flow/1_synth.odb` |
| `make floorplan`, `make pdn`, `make place` | our own OpenROAD stages, one database each |
| `make cts` | clock trees, SRAM clock offsets, setup and hold repair |
| `make route`, `make detail_route` | global route with repair, then fill and detailed routing |
| `make reroute` | routes again the nets that detailed routing left in violation (`build/flow/5_3_reroute.odb`) |
| `make eco` | SRAM clock offset trim and hold repair in both modes against the extracted wires of the rerouted database, with unchanged cells held, guides for the changed nets from a global route of the whole block without wires, then a detailed route bounded at 40 iterations and retried on DRT-1231 (`build/flow/5_4_eco.odb`, figures before and after in `build/flow/5_4_eco.rpt`); it fails if the router leaves a violation. The final database is made from it (`runs/eco-6.rst`) |
| `make finish`, `make gds` | the final database, made from the reroute stage's, with its DEF, netlist and extracted timing report; the GDS |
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
