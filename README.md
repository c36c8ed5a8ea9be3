# Lomond-DPDO

Lomond-DPDO is the predistortion observer of a wideband transmitter: a band-limited Volterra covariance engine. It
captures the transmitted reference and the undersampled feedback of one transmit chain at four interleaved phases,
forms a pruned 28-term band-limited Volterra basis for every feedback instant, and accumulates the Hermitian covariance
upper triangle and the cross-correlation vector (434 complex entries) that firmware needs to fit the predistorter. It
also applies the current coefficients to the same regressors and accumulates the residual power of each phase. It is
one flat ASAP7 block, `lomond_dpdo`, with core_clk at 1.0 GHz, fb_clk, apb_clk and scan_clk, and 12 SRAM macros at the
chosen four lanes.

![Placed layout (run place-5)](runs/3_place.png)

The picture shows the placed design of run place-5: the L outline with the notch at the northeast corner, the capture
column on the west edge, lanes on the north edge of the west arm and the south edge of the south arm, the reference
macros under the notch and the filter history and coefficient macros in the middle. The colors are placement density.

## Targets and results

| target | limit | measured | run, commit |
|---|---|---|---|
| lanes | 4 to 6 | 4 | bench workload, this commit |
| cycles per feedback sample | 434 / LANES + 1 = 109.5 | 109.11 | bench workload, this commit |
| cycles of a four-phase fit | recorded | 112,040 | bench workload, this commit |
| instances at synthesis | about 50,000 planned, 150,000 at most | 124,514 cells | place-5, 7bf2de4 |
| core_clk setup at SS, placed | WNS no worse than -50 ps | -28.4 ps, TNS -63.9 ps | place-5, 7bf2de4 |
| utilization of the L at the floorplan | 52% | 51.9% | place-5, 7bf2de4 |
| scan chains | 16 (14 core, 1 fb, 1 apb), shift through all | 16, all shift | place-5, 7bf2de4 |
| bench, coverage, mutants | pass | pass (28 of 30 and 18 of 20 mutants) | signoff --only, fc4d9cf |
| setup and hold in both modes at SS and FF, routed | signoff | not run: no routing yet; the first clock tree (cts-1) misses setup by 149 ps | cts-1 |
| clock insertion and skew, offsets | 350 ps, 80 ps, 100 ps | core_clk 418 ps mean, 156 ps skew at SS; fb_clk 230 ps, 77 ps; no offsets | cts-1 |
| static IR drop | 2% per rail | not run | |
| hold-buffer share | under 10% of cell area | 3.6% after the first clock tree | cts-1 |
| SLVT share | at most 35% of cells | 25.8% of cells, placed | place-4, 541e6c6 |
| DRC, LVS, GDS, hand-off views | signoff | not built yet | |

The block is **not signed off**. The RTL, its testbench and the flow through placement are complete; the clock trees,
routing, GDS, the whole signoff run and the hand-off views are the next work. Every check that has not been run is
listed above as not run.

## Status

Closed:
- specification, interface, integration notes and the design review table (`doc/`)
- the full RTL at four lanes, with the bit-exact reference model (`model/`) and the self-checking testbench (`tb/`),
  which passes all twelve runs in signoff, with line and branch coverage and mutants over their bars
- constraints for the functional and scan shift modes (`constraints/`)
- synthesis, the L floorplan, macro and pin placement, the power grid, scan flop swap, chain stitching by location
  and placement (`flow/`), with placed setup timing within 5% of the period and a shift simulation through every chain

Open:
- the block is more than twice the planned instance count at every accepted lane count (specification, Sizes)
- clock trees (the first trial, cts-1, misses core_clk setup, insertion and skew), offsets, routing, fill, GDS and the
  LEF, Liberty and netlist views
- the whole signoff run, `make signoff`, and the measured IR drop, hold-buffer share and clock figures
- four mutants survive the bench (the check passes at 28 of 30 and 18 of 20). Each changes nothing that the
  specification fixes: the reset value of a cycle counter's carry flag, which START overwrites; a stray pipeline valid
  in the residual during reset; the length of the drain after the last slot, which the specification leaves free; and
  a clock-gate enable held open, which only costs power
- the regressor bank's operand-step assertion fires when registers start random, before reset has acted; signoff's RTL
  runs start at zero, so no check fails on it

## Using the repository

`make ci` is the test command. It runs the model and check-script tests, `signoff run --only
lock,design,bench,mutants`, the flow through placement (which stops on an unconstrained endpoint, a constraint that
matches nothing, an illegal macro or an unconnected supply), `signoff run --early` on the placed database, the
floorplan and scan target check, and the shift simulation through every chain. On a clean clone of commit 7bf2de4 it
took 33 minutes on 4 threads.

| target | what it builds |
|---|---|
| `make synth` | ORFS synthesis into `build/flow/1_synth.odb` |
| `make floorplan`, `make pdn`, `make place` | our own OpenROAD stages, one database each |
| `make image` | `runs/3_place.png` from the placed database |
| `make test` | the pytest suites of the model and of our check scripts |
| `make bench` | signoff's function checks |
| `make early` | signoff's early run on the placed database |
| `make floorplan_check` | the floorplan and scan target check |
| `make scan_sim` | the shift simulation of every chain of the placed netlist |
| `make cts` | the clock tree stage (trial; not part of `make ci`) |

A stage reruns when the content of one of its inputs changes. `build/` may be a link to a cache folder.

## Tools

The project needs the machine's `signoff` command, which is the project's sign-off, and OpenROAD-flow-scripts with
the ASAP7 platform, Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, Python 3 with pytest, and GNU make.
`.ci/run` checks that the tools are there and installs Icarus Verilog and pytest when they are missing.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, with the macro, clock gate, clock mux and synchronizer wrappers |
| `tb/` | the top-level testbench and our simulation models of the three macros |
| `model/` | the Python reference model, which also writes the vector cases |
| `tests/` | pytest suites; `tests/cases/` holds the generated vector cases and the test inputs of our check scripts |
| `constraints/` | one SDC for each mode |
| `flow/` | ORFS synthesis settings and our own stage scripts |
| `scripts/` | our own checks: floorplan and scan targets, and the four-state reset simulation |
| `signoff/` | signoff configuration and the locked limits |
| `doc/` | specification, interface, units, integration notes and design review |
| `runs/` | the run table, run records and the layout picture |
