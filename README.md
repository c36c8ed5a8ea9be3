# Lomond-DPDO

Lomond-DPDO is the predistortion observer of a wideband transmitter: a band-limited Volterra covariance engine. It
captures the transmitted reference and the undersampled feedback of one transmit chain at four interleaved phases,
forms a pruned 28-term band-limited Volterra basis for every feedback instant, and accumulates the Hermitian covariance
upper triangle and the cross-correlation vector (434 complex entries) that firmware needs to fit the predistorter. It
also applies the current coefficients to the same regressors and accumulates the residual power of each phase. It is
one flat ASAP7 block, `lomond_dpdo`, with core_clk at 1.0 GHz, fb_clk, apb_clk and scan_clk, and 12 SRAM macros at the
chosen four lanes.

![Routed layout (run signoff-2, final database)](runs/6_final.png)

The picture shows the final database: the L outline with the notch at the northeast corner, the capture column on the
west edge, lanes on the north edge of the west arm and the south edge of the south arm, the reference macros under the
notch and the filter history and coefficient macros in the middle, with every signal layer from M2 to M7 drawn. The
dense square in the west arm is the regressor bank. The placed design of run place-8 is in `runs/3_place.png`.

## Targets and results

The whole signoff run is signoff-2: `make signoff` from a clean checkout of commit 7160ee8 with an empty build
folder, every stage from synthesis to the GDS, the views, the whole signoff run and our own scripts
(`runs/signoff-2.rst`). Later commits change the RTL (the reset hold), synthesis (Booth-encoded multipliers), the
regressor bank's placement and clock gates, the SRAM clock offsets and the repair at global route. No whole pass has
been made with them; the committed flow's latest figures are those of cts-14 and route-13 (`runs/runs.rst`).

| target | limit | measured | run, commit |
|---|---|---|---|
| lanes | 4 to 6 | 4 | bench workload, aeaf153; signoff-2 |
| cycles per feedback sample | 434 / LANES + 1 = 109.5 | 109.11 | bench workload; signoff-2 |
| cycles of a four-phase fit | recorded | 112,082 on the RTL of signoff-2; 112,154 on the reset hold of reset-2, whose later power-up release delays the first arm (`runs/bench-5.rst`) | bench workload; signoff-2, bench-5 |
| instances at synthesis | about 50,000 planned, 150,000 at most | 122,167 cells (signoff's count), 15,656 um2 of cells and 4,020 um2 of macros; with Booth-encoded multipliers and the RTL changes since the freeze, 119,265 cells in Yosys's count (synth-7) | signoff-2 (as synth-6), synth-7 |
| line and branch coverage | 90% each | 100% of lines (1,093 of 1,093) and 99.8% of branches (426 of 427) with the runs of each reset alone; 99.6% and 99.3% by the twelve runs of `design.json` alone, which bind at a release; signoff's coverage check passes | bench-5, ca2385a |
| bench, mutants | pass | pass: the twelve runs and the three runs of each reset alone; 27 of 30 and 19 of 20 mutants | bench-5, ca2385a |
| equivalence, rtl, crossings, structure, size | signoff | pass on the final netlist | signoff-2 |
| gate-level bench (gatesim) | signoff | pass (24 of 24) on the synthesized and the final netlist | signoff-2 |
| setup at SS, extracted | met | func: -105.0 ps, 92 of 21,445 endpoints, TNS -2,697 ps: **missed**, the bank select's buffer tree into the regressor bank; shift: met (+258.7 ps) | signoff-2 |
| hold at SS, TT and FF, extracted | met | func and shift: +0.2 ps at SS (met), -3.2 ps at TT on 6 endpoints and -10.1 ps at FF on 102 (TNS -394 ps): **missed**, scan inputs of the regressor bank and the observation capture; output hold in the shift mode: met | signoff-2 |
| clock slew | 60 ps at TT | 106.4 ps on 48 of 10,269 clock pins of the regressor bank: **missed** | signoff-2 |
| slew and capacitance | Liberty's and the SDC's | 720 pins over the 320 ps slew limit at SS (worst 427.2 ps), 16 at TT, 10 at FF; one pin over capacitance (26.6 fF for 23.04), all in the regressor bank: **missed** | signoff-2 |
| port buffers | every digital port | met: all 33 scan ports now buffered | signoff-2 |
| power | recorded | 103.7 mW on the bench workload (macros 74.1 mW, clock 7.4 mW, leakage 2.1 mW) | signoff-2 |
| core_clk insertion and skew at SS | 350 ps, 80 ps | 301.8 ps mean (232.2 to 357.2 ps): met; skew 101.8 ps with the 16 pins of the old offset list left out, 125.0 ps against the per-pin list: **missed**, regressor bank registers up to 55.5 ps after the mean, and the write clocks that the old list built early up to 69.6 ps before it. After the tree and trim, with placement estimates: 59.6 ps (cts-13) | signoff-2, `scripts/clock_tree.py` on the extracted final database |
| fb_clk insertion and skew at SS | 350 ps, 80 ps | 179.4 ps mean, 30.6 ps skew; apb_clk 160.4 ps mean, 5.8 ps skew | signoff-2, as above |
| scheduled offsets | core_clk only, within 100 ps of the mean | per-pin list: 7 offsets (the four lane read clocks at -85 ps, the feedback read clocks of phases 1 to 3 at +75, +85 and +75 ps, each +- 15 ps), every other SRAM clock pin at its clock's mean; all within 100 ps. signoff-2's final database, built to the old list of 16 pins at -50 +- 20 ps, matches none of the 7 and has 7 unlisted pins more than 40 ps from the mean: **missed**. The tree stage of cts-14 builds 20 of the 21 pins inside their tolerance with placement estimates (lane 3's read clock at -66.0 ps) (`runs/offsets-cts-11.rst`) | signoff-2, `scripts/clock_tree.py` on the extracted final database; cts-14 |
| four-state reset simulation | no control output unknown after reset | final netlist of signoff-2: each pin held 8 cycles of its own clock from power-up leaves cap_trigger, cap_phase and irq unknown (600 unknown readings in 200 samples): **missed**, the returns of the reset handshake were read at their power-up values (`runs/reset-1.rst`); all three pins held 8 apb_clk cycles: none unknown. With a domain in reset now waiting for its partners' pins, both sequences pass on the synthesized netlist (reset-2, `runs/reset-2.rst`); no final netlist has been built with it | signoff-2 and reset-2, `scripts/reset_sim.py` |
| scan chains | 16, shift through every chain | 16 chains pass the shift simulation of the final netlist (785 cycles) | signoff-2, `scripts/scan_shift_sim.py` |
| hold-buffer share | under 10% of cell area | 2.04% (4,753 buffers, 346.6 of 16,964.1 um2) | signoff-2, `scripts/measure_design.py` |
| SLVT share | at most 35% of cells | 28.34% (37,446 of 132,134) | signoff-2, as above |
| utilization of the L | 52% at the floorplan | 52.0% at the floorplan, 55.43% final (16,964.1 um2 of cells and taps and 4,020.3 um2 of macros in 37,856.7 um2) | signoff-2 |
| routing overflow | none | 0 at global route | route-7 in signoff-2 |
| detailed routing, DRC | no violation | 4 violations after the 40-iteration bound (4 h 36 min on 12 threads): two shorts (M2, M3) and two M3 spacings in the regressor bank; 2 (the shorts) after the reroute stage: **missed**; the kit's DRC deck finds nothing in the GDS | signoff-2, signoff-3 |
| static IR drop | 2% per rail | VDD 1.70% (11.9 mV), VSS 1.60% (11.2 mV), both worst at the coefficient macro: met | signoff-2 |
| GDS, LVS | signoff | GDS streamed; LVS, a trace of the GDS's metal to the cells' pins (the kit has no LVS deck, so no device is extracted), finds the route's two shorts: **missed** | signoff-2 |
| hand-off views | built | netlists, DEF, SPEF, LEF abstract, both SDCs and both single-corner timing models written; the abstract check passes | signoff-2 |
| whole signoff run | SIGNOFF PASS | SIGNOFF FAIL with the pending list of signoff-1 (21 checks pass; ir failed only on a stale row); with the rewritten list, SIGNOFF OPEN on the same database: 23 checks pass, routing, lvs, slack, clocks and electrical open; signoff-3 after the reroute stage: SIGNOFF OPEN, the same five checks open | signoff-2, signoff-3 |

The block is **not signed off**. signoff-4, a whole `make signoff` from a clean checkout of commit 483751d (2 h 37 min, `runs/signoff-4.rst`), routes with no violation and passes routing, LVS, clock slew, capacitance, functional hold, core_clk skew (74.5 ps) and the reset simulation; setup at SS (-117.1 ps, the bank's operand select on extracted wires), hold in the shift mode at SS (-7.4 ps), slew in the bank and one SRAM clock offset stay open in `signoff/pending`, and `runs/signoff.csv` holds its figures. The table below still gives signoff-2's figures where signoff-4 is not named. Every miss of signoff-2 stands in `signoff/pending` with its figure and cause.
signoff-3 (`make signoff` at commit bf3430d in signoff-2's build folder, `runs/signoff-3.rst`) added the reroute
stage after the same detailed route: the two M3 spacings are gone, the two shorts stay, every other figure is within a
few tenths of a picosecond of signoff-2's, and its verdict is SIGNOFF OPEN with every miss under its pending row.
Against signoff-1 (the final database of droute-5, `runs/signoff-1.rst`), signoff-2 closed the 33 unbuffered ports,
the shift-mode hold misses (-201.1 ps) and output hold misses (-75.1 ps), and the IR drop on VDD (2.01% to 1.70%);
setup went from -124.0 to -105.0 ps and the slew misses at SS from 2,701 pins to 720. Hold at FF went from -8.5 to
-10.1 ps, core_clk skew from 86.8 to 101.8 ps, the route's violations from one to four, and four offsets now lie
outside the list.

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
bench, coverage and mutant checks pass on both (bench-5); no whole pass has been made with either yet.

## Status

Closed:
- specification, interface, integration notes and the design review table (`doc/`)
- the full RTL at four lanes, with the bit-exact reference model (`model/`) and the self-checking testbench (`tb/`),
  which passes all twelve runs in signoff, with line and branch coverage and mutants over their bars
- constraints for the functional and scan shift modes (`constraints/`), and the crossings and the unread APB
  protection inputs listed in the signoff configuration (signoff's crossings, structure and equivalence checks pass)
- synthesis that keeps every flip-flop's RTL name (signoff's rtl check passes on the synthesized database), with
  Booth-encoded multipliers, the L floorplan, macro and pin placement, the power grid, scan flop swap, chain stitching
  by location, placement with the regressor bank spread, clock trees with copies of the large clock gates and of the
  bank's entry gates among their registers, a branch trim and SRAM clock pins built to a per-pin offset list, global
  routing with repair, and the detailed routing, reroute, finishing, GDS and view stages (`flow/`)
- shift-mode closure in the flow: a buffer on each of the 33 scan ports after the chains are stitched, chains of
  buffers on the scan_clk inputs of the fb_clk and apb_clk muxes that bring those domains to the core_clk registers'
  mean latency under scan_clk, and hold repair with the shift constraints in a session of its own after the tree
  (cts-8, `runs/cts-8.rst`)
- our own scripts for utilization, SLVT and hold-buffer shares, clock insertion and skew and the offset list
  (`scripts/measure_design.py`, `scripts/clock_tree.py`), each seen to fail on bad inputs in `tests/`
- the first whole pass (signoff-1): the final database of droute-5, the GDS, the hand-off views and the whole signoff
  run in both modes at SS, TT and FF, with every miss in `signoff/pending`; function, logic, placement, macros, grid,
  DRC, LVS, parasitics, power and the constraint checks pass, and so does signoff's rtl check on the final netlist
- the second whole pass (signoff-2), the first from a clean checkout with an empty build folder: every stage from
  synthesis to the GDS, the views, the whole signoff run in both modes and our own scripts, with every miss in
  `signoff/pending`; it closed the port buffers, the shift-mode hold and the IR drop

Open (the misses of signoff-2, each in `signoff/pending` with its figure):
- setup at SS in the functional mode misses by 105.0 ps on 92 endpoints (signoff-1: 124.0 ps on 87). The worst paths
  start at the sequencer's `slot_index[0]`, the bank select, which fans out through one buffer tree across the
  regressor bank into its `res_phi` registers and the enables of its entry clock gates (`runs/signoff-2.rst`). Since
  then the RTL holds five equal copies of the bank select (bank-2), the clock tree stage trims late branches (cts-9),
  setup repair at global route takes every violating endpoint (bank-3), and synthesis encodes the multipliers in
  Booth form, whose array form had set the next worst paths (synth-7). With the committed flow setup is met after the
  tree (+0.4 ps, cts-14) and reads -1.4 ps (TNS -4.2 ps) at global route (route-13, the committed flow from the placement of synth-7); no detailed route or signoff run has been
  made with these changes
- hold misses by 10.1 ps at FF on 102 endpoints and by 3.2 ps at TT on 6, in both modes: scan inputs of the regressor
  bank and the observation capture. Hold repair at global route met FF by 9.2 ps with estimated wires. SS is met in
  both modes, and the shift mode's former misses are gone with the shift-mode closure of cts-8
- clock slew at TT reaches 106.4 ps on 48 regressor bank register clock pins (limit 60 ps), behind the entry gates
  that were placed away from their registers, and 720 data pins miss the 320 ps slew limit at SS (16 at TT, 10 at FF;
  one pin misses capacitance), all in the regressor bank. Repair at global route kept 20% of the slew and capacitance
  limits in hand with estimated wires; the extracted wires of the bank are longer
- the ECO stage (`make eco`) repairs slew, capacitance and hold against the extracted wires of the rerouted database
  in both modes at SS, TT and FF, and routes only what it changed. On signoff-3's database it cleared every slew and
  hold miss by the repair's own estimate, with 146 slew and capacitance buffers and 175 hold buffers (eco-3,
  `runs/eco-3.rst`), but the incremental global route gave 157 of the changed nets guides more than 20 um longer than
  their pins' box, and the detailed route's first pass over the 694 changed nets left 18,164 violations on M2 to M7. The final database does not
  use it yet, and it does not repair setup or clock slew
- detailed routing leaves four violations in the regressor bank after its 40-iteration bound: an M2 short between
  `_15414_` and the clock net `gen_bank[1].gen_entry[17].entry_clk`, an M3 short between `_19626_` and VDD, and two
  M3 spacings to the rails. signoff's routing and lvs checks show them. The reroute stage cleared the two spacings and
  left the two shorts (reroute-1, `runs/reroute-1.rst`), which lay in a patch of 18 of the bank's 58 entry clock
  gates, placed beside their enable logic and away from their registers. The other spot where the detailed route
  stalled was a strip below the bank's placement blockage at 17 to 18 pins per um2. The flow now gives each entry gate
  a copy for every group of about 8 of its registers, placed among them, and the blockage reaches the bank's lower
  edge (bank-3, `runs/bank-3.rst`). A detailed route with both (droute-6, on route-10's database with array
  multipliers) had 25 violations after 15 iterations, where signoff-2 had 147: shorts and spacings between the bank's
  multiplexer nets and to the rails, spread over the bank's middle, none at an entry gate, and 20 after 19, when the
  run was stopped to free its memory. No detailed route of the committed flow has been made
- core_clk meets its insertion limit (301.8 ps mean at SS on the extracted final database) but misses its skew limit:
  101.8 ps with the 16 listed SRAM clock pins of the old list left out (69.8 ps after the tree with placement
  estimates), and 125.0 ps against the per-pin list, whose unlisted write clocks that tree built 50 ps early. The
  regressor bank's registers behind its clock gates arrive up to 55.5 ps after the mean. With the entry gates at their
  registers the skew after the tree and trim is 51.6 to 59.6 ps (cts-12, cts-13); no extracted figure exists for it
  (`core_clk_skew` in the pending list)
- the SRAM clock offsets are now a per-pin list (specification, Scheduled offsets; `runs/offsets-cts-11.rst`): the
  four lane read clocks 85 ps early, the feedback read clocks of phases 1 to 3 75 to 85 ps late, each for the paths
  it serves, and every other SRAM clock pin at its clock's mean. `scripts/clock_tree.py` fails an unlisted pin more
  than 40 ps from the mean (`sram_clocks`). The tree stage builds each pin to its own target; in cts-14 lane 3's read
  clock stays 4 ps outside its tolerance (-66.0 ps for -85 +- 15) on the fastest buffer, and the other 20 pins lie
  inside. signoff-2's final database, built to the old shared -50 ps, matches none of the new offsets
  (`offset_match` and `sram_clocks` in the pending list). `flow/scripts/offset_trim.tcl` moves drifted pins back on a
  routed database (trim-1); no stage calls it yet
- the four-state reset simulation of the final netlist (`scripts/reset_sim.py`) leaves cap_trigger, cap_phase and irq
  unknown when each pin is held for 8 cycles of its own clock from power-up (reset-1, `runs/reset-1.rst`). The core
  reset was released by reading its return synchronizers, which have no reset, before the apb_clk domain had carried
  the reset back. The reset controller now synchronizes each partner's reset pin and reads a return only once that
  pin is high, and both sequences pass on the synthesized netlist of that RTL (reset-2, `runs/reset-2.rst`); the row
  stays in `signoff/pending` until a final netlist of it passes. A second pulse of a pin that starts within about two
  partner clock cycles after its domain left reset can still end before the partner's copy has carried it (reset-2)
- the block is more than twice the planned instance count at every accepted lane count (specification, Sizes)
- four mutants survive the bench at commit ca2385a (the check passes at 27 of 30 and 19 of 20, bench-5,
  `runs/bench-5.rst`; bench-4: three, 28 of 30 and 19 of 20). The specification's Verification section gives the
  reason for each, and none changes what the ports show: the reset value of a cycle counter's carry flag, which START
  overwrites; a stray pipeline valid in the residual during reset; a clock-gate enable held open, which only costs
  power; and the fb domain's synchronizer of `core_rst_n` clocked on the falling edge, which can end a waiting fb
  reset one fb_clk cycle sooner while the core is still in reset and no arm can come. A copy of the RTL with the last
  one written in gave the same outputs at every clock edge in 29 runs (outside signoff, not committed)
- coverage misses one branch, the test clock mux's scan branch (no bench run sets `test_mode`). The twelve runs of
  `design.json`, which alone count at a release, also miss four lines and two branches of the register file's access
  state machine that run only when the APB request falls during an access (`rtl/lomond_csr.sv` lines 185 and 240);
  only the apb run of each reset alone, an extra bench, reaches them (bench-5)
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

`make signoff` runs outside CI. It builds every stage from a clean checkout to the GDS and the hand-off views, runs
the whole `signoff run signoff/lomond_dpdo.toml` (both modes, at SS, TT and FF), and then our own scripts on the final
database: utilization, SLVT and hold-buffer shares, clock insertion and skew with the offset list, the shift
simulation through every chain, the four-state reset simulation and the abstract check. Every check runs even when
an earlier one fails, and the target fails if any did. `SIGNOFF_CORES` sets the signoff run's cores, and
`SIGNOFF_FLAGS=--record` writes its figures to `runs/signoff.csv`. In signoff-2, from an empty build folder, the
stages took about 1 h 10 min up to detailed routing, the detailed route 4 h 36 min, the final database, GDS and views
20 minutes, the signoff run 49 minutes on 14 cores (its routing check last) and our own scripts 16 minutes
(`runs/signoff-2.rst`): a whole `make signoff` takes about seven hours on this flow.

| target | what it builds or runs |
|---|---|
| `make synth` | ORFS synthesis into `build/flow/1_synth.odb` |
| `make floorplan`, `make pdn`, `make place` | our own OpenROAD stages, one database each |
| `make cts` | clock trees, SRAM clock offsets, setup and hold repair |
| `make route`, `make detail_route` | global route with repair, then fill and detailed routing |
| `make reroute` | routes again the nets that detailed routing left in violation (`build/flow/5_3_reroute.odb`) |
| `make eco` | slew, capacitance and hold repair in both modes at SS, TT and FF against the extracted wires of the rerouted database, guides for the changed nets alone from an incremental global route in each session that changes cells, then a detailed route bounded at 20 iterations (`build/flow/5_4_eco.odb`, figures before and after in `build/flow/5_4_eco.rpt`); it fails if the router leaves a violation. No run has passed its detailed route yet (eco-3: 18,164 violations after its first pass), and the final database does not use it |
| `make finish`, `make gds` | the final database, made from the reroute stage's, with its DEF, netlist and extracted timing report; the GDS |
| `make views` | the hand-off views in `build/flow/views` (`doc/integration.rst`) |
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
| `doc/` | specification, interface, units, integration notes and design review |
| `runs/` | the run table, run records, signoff's recorded figures and the layout pictures |
