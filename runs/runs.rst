Runs
====

Every run below was made on one machine with 4 threads (detailed routing with 12), from the commit named. Setup is
the slow corner (SS, 0.63 V, 100 C) with the mode's SDC and 5% derates. Up to placement the clocks are ideal and hold
is read at SS before any hold repair; from the clock tree on, clocks are propagated and hold is the worse of SS and FF
after repair. Parasitics are placement estimates up to the clock tree, global routes at global route, and extracted
after detailed routing. Overflow is the global placer's density overflow up to placement, and the global router's
overflow from then on. DRC is the detailed router's count of violations at its end.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - RTL
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - area (um2)
   * - synth-5
     - 368b2e9 with LANES = 5
     - 5 lanes
     - synthesis
     -
     -
     -
     -
     -
     - 20,715 (136,478 cells)
   * - place-1
     - 368b2e9
     - 4 lanes
     - placement, no setup repair
     - -412.6
     - -102,249.8
     - -18.1
     - 0.10
     - not run
     - 20,076
   * - place-2
     - fc4d9cf
     - 4 lanes
     - placement, setup repair of the worst path
     - -76.1
     - -9,178.0
     - -18.1
     - 0.10
     - not run
     - 20,092
   * - place-3
     - cc774b5
     - 4 lanes, shorter basis and filter paths
     - placement, setup repair of the worst path
     - -1.7
     - -11.6
     - -18.0
     - 0.10
     - not run
     - 20,358
   * - place-4
     - 541e6c6
     - as place-3
     - placement, setup repair of the worst path, coefficient macro facing west
     - -23.1
     - -29.0
     - -18.5
     - 0.10
     - not run
     - 20,358
   * - place-5
     - 7bf2de4
     - as place-3
     - placement with the scan chains stitched after global placement
     - -28.4
     - -63.9
     - -15.0
     - 0.10
     - not run
     - 20,359
   * - cts-1
     - 237c796 with the clock tree stage of the next commit
     - as place-3
     - clock tree on the place-4 database, propagated clocks, setup repair of the worst path, hold repair at SS and FF
     - -149.4
     - -5,847.0
     - 8.5 (FF, after repair)
     -
     - not run
     - 21,383
   * - cts-2
     - this commit
     - as place-3
     - clock tree on the place-5 database with the SRAM clocks driven from their nearest clock gates, SLVT tree
       buffers, setup repair of the worst path, hold repair at SS and FF
     - -8.2
     - -15.1
     - 8.1 (FF, after repair)
     -
     - not run
     - 21,052
   * - route-1
     - this commit, stock 25% routing reserve
     - as place-3
     - global route, repaired; stopped at fill (DPL-0050), no database
     - -332.9
     - -16,399
     -
     - 0 after 17 rounds
     - not run
     -
   * - route-2
     - this commit
     - as place-3
     - global route with a 15% reserve, electrical, setup (worst path) and hold repair
     - -27.9
     - -272.4
     - 10.0 (FF)
     - 0 after 9 rounds
     - not run
     - 21,092
   * - droute-1
     - a4ec0bf
     - as place-3
     - detailed routing of route-2 on 12 threads, fill first; not finished at this commit
     -
     -
     -
     -
     - 3,817 at iteration 13, still running
     -
   * - place-6
     - this commit
     - as place-3
     - placement with a target density of 0.60, then a global route probe (25% reserve, three rounds)
     - -4.8
     - -9.3
     - -14.9
     - 143 tracks in 125 tiles (probe)
     - not run
     - 20,384
   * - cts-3
     - this commit
     - as place-3
     - clock tree stage on the place-6 database
     - -5.3
     - -8.8
     - 8.5 (FF, after repair)
     -
     - not run
     - 21,120
   * - route-3
     - this commit
     - as place-3
     - global route stage on the cts-3 database
     - -11.3
     - -63.1
     - 10.0 (FF)
     - 0 after 3 rounds
     - not run
     - 21,145
   * - cts-4
     - aeaf153, clock tree stage with ``flow/scripts/clone_gates.tcl`` (groups of 128) sourced ahead of the SRAM
       clock pins
     - as place-3
     - clock tree on the place-6 database with 51 copies of the large clock gates; not taken into the flow
     - -52.4
     - -470.0
     - 6.8 (FF, after repair)
     -
     - not run
     - 21,093
   * - preview-1
     - 5b154f8
     - as place-3
     - signoff ``--only`` of 19 netlist, layout and timing checks on the route-3 database
     -
     -
     -
     -
     - not run
     -
   * - droute-2
     - 5b154f8
     - as place-3
     - detailed routing of route-3 on 12 threads; stopped after iteration 18
     -
     -
     -
     -
     - 706 at iteration 18
     -
   * - synth-6
     - cb6db26
     - as place-3
     - synthesis with register arrays mapped word by word
     -
     -
     -
     -
     -
     - 18,836 (122,179 cells)
   * - place-7
     - cb6db26
     - as place-3
     - placement of synth-6 (the placer raised the target density to 0.67)
     - -4.0
     - -5.3
     - -13.7
     - 1,152 tracks in 889 tiles (probe)
     - not run
     - 20,107
   * - cts-5
     - cb6db26
     - as place-3
     - clock tree stage on place-7
     - -17.8
     - -55.8
     - 7.7 (FF, after repair)
     -
     - not run
     - 20,792
   * - route-4
     - cb6db26
     - as place-3
     - global route stage on cts-5
     - -35.4
     - -301.7
     - 4.2 (FF)
     - 0 after 9 rounds
     - not run
     - 20,856
   * - place-8
     - 61a36e0
     - as place-3
     - placement without cell padding, with a 70% partial blockage over the regressor bank during global placement
       (bank-1)
     - -4.0
     - -4.9
     - -13.8
     - 156 tracks in 137 tiles (probe)
     - not run
     - 20,129
   * - cts-6
     - 61a36e0
     - as place-3
     - clock tree stage on place-8
     - -9.3
     - -25.2
     - 8.1 (FF, after repair)
     -
     - not run
     - 20,830
   * - cts-7
     - b980b6c
     - as place-3
     - clock tree stage on place-8 with 24 copies of the large clock gates and electrical repair after them
     - -28.8
     - -203.6
     - 6.7 (FF, after repair)
     -
     - not run
     - 20,769
   * - preview-2
     - 61a36e0
     - as place-3
     - signoff ``--only gatesim`` on the route-3 database with the bench's pin drivers: pass
     -
     -
     -
     -
     - not run
     -
   * - route-5
     - b980b6c
     - as place-3
     - global route stage on cts-7
     - -43.1
     - -419.6
     - 9.6 (FF)
     - 0 after 4 rounds
     - not run
     - 20,819
   * - droute-3
     - b980b6c
     - as place-3
     - detailed routing of route-5 on 12 threads; not finished at this commit
     -
     -
     -
     -
     - 292 at iteration 12; stopped by the session's end
     -
   * - droute-4
     - b980b6c
     - as place-3
     - detailed routing of route-5 on 12 threads, rerun from iteration 0; stopped in iteration 53
     -
     -
     -
     -
     - 1 from iteration 32 to 52
     -
   * - finish-0
     - c672cd2
     - as place-3
     - final, GDS and view stages on a copy of the route-5 database, on 2 and 3 threads: GDS, netlists, DEF and LEF written; constraints
       and timing models from a SPEF of global-route estimates; extraction stopped the final stage (no detailed routes)
     -
     -
     -
     -
     - not run
     -
   * - route-6a
     - 150c331
     - as place-3
     - global route of cts-7 on 6 threads with M2 and M3 adjustments of 0.5 and 0.4 (0.15 above): overflow 0 after 25 rounds in
       29 minutes (route-5: 4 rounds, under 2 minutes), wirelength 1,521,620 um (route-5: 1,289,604); setup before
       repair -1,099.2 ps at 467 endpoints (route-5: -58.4 ps at 194); stopped during setup repair, not adopted
     - -1,099.2 before repair
     - -79,144.5 before repair
     -
     - 0 after 25 rounds
     - not run
     -
   * - route-6b
     - 150c331
     - as place-3
     - global route of cts-7 on 6 threads with M2 and M3 adjustments of 0.65 and 0.5: still overflowing after 23 rounds
       (41 minutes); stopped, not adopted
     -
     -
     -
     - not cleared after 23 rounds
     - not run
     -
   * - eco-0
     - c672cd2
     - as place-3
     - timing ECO steps up to detailed routing on route-5 with a SPEF of global-route estimates, on 2 threads: 17 violating
       endpoints repaired by 35 resizes, 8 clones and 38 pin swaps, 166 nets to reroute
     - -32.0 before, -1.2 after
     - -163.9 before, -1.2 after
     - 9.1 (FF)
     -
     - not run
     -
   * - droute-5
     - 150c331
     - as place-3
     - detailed routing of route-5 on 12 threads, bounded at 40 iterations; equal to droute-4 at every iteration; 2 h 59 min
     -
     -
     -
     -
     - 1 (M3 spacing to VSS)
     -
   * - eco-1
     - ab08c87
     - as place-3
     - timing ECO on droute-5 with extracted wires, on 12 threads: three attempts stopped on RSZ-0074; the fourth resized 139
       cells and added 112 hold buffers, then rerouted 470 nets to 60 violations by iteration 16, where the out-of-memory
       killer ended it beside signoff-1; no database written, not adopted
     - -124.0 before, -7.7 estimated
     - -3,276.6 before, -14.3 estimated
     - -8.5 (FF) before, +5.0 estimated
     -
     - 60 at iteration 16
     -
   * - signoff-1
     - ab08c87
     - as place-3
     - final database of droute-5 (finish on 4 threads), GDS, views and the whole signoff run (``make signoff``, 8 cores)
     - -124.0
     - -3,277
     - -8.5 (FF, func); -201.1 (SS, shift)
     -
     - 1 (signoff routing)
     - 20,819
   * - cts-8
     - c365594 with the flow changes of e5d6173
     - as place-3
     - placement and clock tree of the signoff-1 netlist with scan port buffers, scan_clk balance chains (fb_clk 6,
       apb_clk 8 buffers) and hold repair with the shift constraints (884 buffers); functional figures equal cts-7's
     - -28.8 (func)
     - -203.6 (func)
     - +6.7 (FF, func); shift -68.9 (SS) before, +7.4 after
     -
     - not run
     -
   * - route-7
     - 7160ee8, clean checkout
     - as place-3
     - placement, clock tree and global route of signoff-2 from an empty build folder: 33 scan port buffers, scan_clk
       balance (6 and 7 buffers), shift hold +7.4 / +9.9 ps after the tree with 880 buffers, 674 hold buffers at
       global route
     - -41.0
     - -600.0
     - +9.2 (FF, func)
     - 0
     - not run
     - 20,984 (design area at global route)
   * - signoff-2
     - 7160ee8, clean checkout
     - as place-3
     - ``make signoff`` from an empty build folder: detailed routing of route-7 on 12 threads, 40 iterations in 4 h 36
       min; then the final database, GDS, views, the whole signoff run (SIGNOFF FAIL, every miss now pending) and our
       own scripts (core_clk skew 101.8 ps, 4 offsets off the list, reset_sim 'own' fails)
     - -105.0
     - -2,697
     - -10.1 (FF, func and shift)
     -
     - 4 (2 shorts, 2 M3 spacings, in the bank)
     - 20,984
   * - signoff-2, open
     - 7160ee8 with the rewritten pending list
     - as place-3
     - the whole signoff run again on the final database of signoff-2 (8 cores, 53 min): SIGNOFF OPEN, every miss
       under its pending row
     - -105.0
     - -2,697
     - -10.1 (FF)
     -
     - 4
     - 20,984
   * - bank-2
     - 7160ee8 with five copies of the bank select (committed later)
     - five bank select copies
     - synthesis to global route on 3 threads; core_clk skew after the tree 107.0 ps (69.8 with the committed RTL), from
       delay buffers ahead of the bank's entry gates; adopted with the branch trim of cts-9
     - -18.7
     - -67.7
     - +10.0 (FF)
     - 0
     - not run
     - 15,709 at synthesis
   * - cts-9
     - 7160ee8 with five bank select copies and the branch trim (committed after)
     - five bank select copies
     - clock tree on bank-2's placement with ``clock_trim.tcl``, 3 threads: 7 moves, core_clk skew 106.6 to 71.2 ps
       at SS, 3,343 hold buffers (1.45%)
     - -13.7
     - -51.8
     - +6.8 (FF)
     -
     - not run
     -
   * - route-8
     - as cts-9
     - five bank select copies
     - global route of cts-9 with the committed route stage: 266 hold buffers, worst slew -69.3 ps at a bank entry
       gate's enable; core_clk 345.4 ps mean, 79.4 ps skew with global-route parasitics
     - -21.1
     - -92.2
     - +10.0 (FF)
     - 0
     - not run
     - 20,966 (design area at global route)
   * - route-9
     - as cts-9, route stage with other margins (not committed)
     - five bank select copies
     - global route of cts-9 with slew and capacitance margins of 35%, a hold margin of 15 ps and a second electrical
       repair: 1,488 repair buffers, 2,891 hold buffers; not adopted
     - -21.5
     - -66.1
     - +1.0 (FF)
     - 0
     - not run
     - 21,356 (design area at global route)
   * - reroute-1
     - bf3430d, in the build folder of signoff-2
     - as place-3
     - the reroute stage on signoff-2's detailed route (12 threads, 50 min): the 5 nets of its 4 violations routed
       again; the two M3 spacings cleared, the two shorts left
     -
     -
     -
     -
     - 2 (the two shorts)
     -
   * - cts-10
     - as cts-9, with every clock gate moved to its registers' centre (not committed)
     - five bank select copies
     - clock tree on bank-2's placement: 93 gates moved and legalized, then the tree and trim of cts-9; core_clk skew
       85.8 ps at SS after the tree (cts-9: 71.7); stopped in global route, not adopted
     - -13.7
     - -56.5
     - +6.9 (FF)
     -
     - not run
     -
   * - signoff-3
     - bf3430d, in the build folder of signoff-2
     - as place-3
     - ``make signoff`` from the reroute stage on (reroute-1), final database, GDS, views, the whole signoff run
       (SIGNOFF OPEN) and our own scripts
     - -104.9
     - -2,700
     - -10.1 (FF, func and shift)
     -
     - 2 (the two shorts)
     - 20,984
   * - bench-3
     - f3c23d2 with the new bench (committed with the record)
     - as place-3
     - signoff ``--only lock,design,bench,coverage,mutants`` with the three runs of each reset alone: 100% of lines,
       99.8% of branches, 28 of 30 and 18 of 20 mutants (the same four survivors)
     -
     -
     -
     -
     - not run
     -
   * - bench-4
     - c787ea5 with the fit length check (committed with the record)
     - as place-3
     - signoff ``--only lock,design,bench,coverage,mutants``: FIT_CYCLES held to the rule in 19 fits, all exact, 100% of
       lines, 99.8% of branches, 28 of 30 and 19 of 20 mutants (the drain mutant caught)
     -
     -
     -
     -
     - not run
     -
   * - reset-2
     - a5e45c9 (f3c23d2 for the failing input)
     - reset hold waits for the partners' pins
     - synthesis, then ``scripts/reset_sim.py`` on the synthesized netlist: ``own`` and ``together`` pass (f3c23d2:
       ``own`` fails, 600 unknown readings in 200 samples); signoff's design, bench, coverage and mutant checks pass
     -
     -
     -
     -
     - not run
     - 21 cells more at synthesis (8 flip-flops)
   * - bench-5
     - ca2385a (d40adbe for the failing run)
     - as reset-2
     - signoff ``--only lock,design,bench,coverage,mutants``: on d40adbe the apb run of each reset alone fails 11 checks
       (coverage and mutants fail); with the held first access, 3 of 3 runs pass, FIT_CYCLES held to the rule in 19
       fits, all exact (workload 112,154), 100% of lines, 99.8% of branches, 27 of 30 and 19 of 20 mutants
     -
     -
     -
     -
     - not run
     -
   * - cts-11
     - be9903e on the placement of bank-2
     - five bank select copies
     - clock tree stage to the per-pin offset list: all 21 SRAM clock pins within their tolerance, 4,452 hold buffers
       (1.92%), core_clk skew 74.0 ps with placement estimates
     - -13.7
     - -46.5
     - +5.7 (FF)
     -
     - not run
     -
   * - trim-1
     - a541c1d on the final database of signoff-2
     - as place-3
     - ``offset_trim`` with signoff-2's own list: every drifted pin back inside its tolerance, 10 instances changed, 15
       nets to reroute; no reroute or extraction after it
     -
     -
     -
     -
     - not run
     -
   * - place-9
     - f3c23d2 with the blockage to y = 30 um (committed in f2ede96), inputs of bank-2
     - five bank select copies
     - placement: no bank tile above 13.4 pins per um2 (18.1 in bank-2)
     - -28.2
     - -78.0
     - -13.6 (SS, before repair)
     -
     - not run
     -
   * - place-10
     - as place-9 with padding on the bank's cells in place of the blockage (not committed)
     - five bank select copies
     - placement: the global placer ignored the padding and left the bank at 17 to 18 pins per um2; not adopted
     - -13.8
     - -36.9
     - -14.4 (SS, before repair)
     -
     - not run
     -
   * - cts-12
     - as place-9, with the entry gate copies (committed in f2ede96)
     - five bank select copies
     - clock tree stage: 217 entry gates at their registers, core_clk skew after the tree and trim 51.6 ps (placement
       estimates), 3,506 hold buffers (1.50%)
     - -34.2
     - -324.0
     - +7.7 (FF)
     -
     - not run
     - 21,024 (design area)
   * - route-10
     - as cts-12
     - five bank select copies
     - global route of cts-12 with the repair of f3c23d2 (worst endpoint alone); the repair on all endpoints, run on its
       database, reached -4.7 ps (TNS -4.7 ps)
     - -27.1
     - -302.9
     - +10.0 (FF)
     - 0
     - see droute-6
     -
   * - droute-6
     - as cts-12
     - five bank select copies
     - detailed route of route-10 on 12 threads: 64,124 violations in the first pass, 25 after 15 iterations, 20 after
       19; stopped in the twentieth to free its memory (peak 24.0 GB), no database written
     -
     -
     -
     -
     - 20 (stopped)
     -
   * - route-11
     - as route-10 with reserves of 0.45 on M2 and 0.35 on M3 (not committed)
     - five bank select copies
     - global route of cts-12: 12 min 45 s in the router, 1,202 repair buffers, slew -520.8 ps; not adopted
     - -60.2
     - -868.6
     - -72.4 (FF)
     - 0
     - not run
     -
   * - synth-7
     - 982f1ca with ``-booth`` (committed in 299e5c3)
     - five bank select copies, reset hold
     - synthesis with Booth-encoded multipliers: 119,265 cells, Yosys area 18,582.2 um2 (array multipliers: 121,407
       and 18,892.0)
     -
     -
     -
     -
     -
     - 18,582 (Yosys)
   * - place-11
     - as synth-7
     - as synth-7
     - placement; the bank at no more than 13.2 pins per um2
     - +1.8
     - 0.0
     - -13.7 (SS, before repair)
     -
     - not run
     -
   * - cts-13
     - as synth-7
     - as synth-7
     - clock tree stage: core_clk skew 78.9 ps before the trim and 59.6 ps after it, 3,161 hold buffers (1.38%)
     - +0.8
     - 0.0
     - +8.3 (FF)
     -
     - not run
     -
   * - route-12
     - as synth-7
     - as synth-7
     - global route with setup repair on every violating endpoint: 383 repair and 165 hold buffers, worst slew -37.4 ps
     - -1.0
     - -4.0
     - +10.0 (FF)
     - 0
     - not run
     - 20,822 (design area)
   * - eco-2
     - 1092d5b, on a copy of signoff-3's build folder
     - as place-3
     - the ECO stage on signoff-3's rerouted database (6 threads): 379 slew and capacitance buffers, 68 resized cells,
       182 hold buffers, 18 cells spread around the two shorts; the whole-block global route took 38 min and ended
       with 336 congested gcells in the regressor bank, and the step was stopped in pin access; no database written,
       not adopted
     - -104.9 before
     - -2,700 before
     - -10.1 (FF) before, +4.1 estimated
     - 336 congested gcells
     - not reached
     -
   * - eco-3
     - b746bc7, on a copy of signoff-3's rerouted database
     - as place-3
     - the ECO stage with guides from an incremental global route in each session that changes cells (598, 4 and 37
       nets rerouted, 694 nets left for the detailed route) and repair to the limits: 146 slew and capacitance
       buffers, 11 resized cells, 175 hold buffers; the detailed route's first pass left 18,164 violations on M2 to M7
       and the run ended in its second, no figures after, not adopted
     - -104.9 before
     - -2,700 before
     - -10.1 (FF) before, +4.1 estimated
     - guide overflow 1,141 (functional session)
     - 18,164 after the first pass
     -
   * - cts-14
     - 4e5ca2d flow on the placement of synth-7 (place-11)
     - as synth-7
     - clock tree stage with the per-pin offsets: 20 of 21 SRAM clock pins inside their tolerance (lane 3's read clock
       at -66.0 ps for -85 +- 15), core_clk skew 59.6 ps after the trim, 4,489 hold buffers (1.95%), 798 in the shift
       mode
     - +0.4
     - 0.0
     - +8.7 (FF)
     -
     - not run
     -
   * - route-13
     - as cts-14
     - as synth-7
     - global route of the committed flow: 389 repair and 147 hold buffers, worst slew -64.1 ps in the bank
     - -1.4
     - -4.2
     - +10.0 (FF)
     - 0
     - not run
     - 20,921 (design area)
   * - place-12
     - 5d28309 with the bank's blockage at 40% (not committed), inputs of synth-7
     - as synth-7
     - placement: the bank's inner tiles at 10.8 to 12.1 pins per um2, the logic beside it up to 18.9; not routed
     - +1.3
     - 0.0
     - -13.9 (SS, before repair)
     -
     - not run
     -
   * - droute-7
     - as route-13, on 8 threads
     - as synth-7
     - detailed route of route-13, stopped at 10% of its first pass to keep memory for another detailed route; no
       figures
     -
     -
     -
     -
     - not reached
     -
   * - signoff-4
     - 483751d, clean checkout, 12 threads
     - as synth-7
     - whole make signoff in 2 h 37 min: SIGNOFF FAIL on stale pending rows; detailed route ends with no violation
     - -117.1
     - -1,575
     - -7.4 (shift, SS)
     - 0
     - 0
     - 16,740
   * - eco-4
     - 483751d, on signoff-4's build folder
     - as synth-7
     - ECO stage stopped in its detailed route (DRT-1231, a moved cell's pin without access point)
     -
     -
     -
     -
     - not reached
     -
   * - integration-1
     - 6ea0f0e, views from copies of signoff-4's databases (483751d)
     - as synth-7
     - ``scripts/integration_check.py`` run directly on the abstract and both functional models written from
       signoff-4's placed database with placement estimates, under the port-for-port wrapper at SS and FF; the block's
       own port slack read on signoff-4's clock tree database; slack by port group in the record, none of it a release
       figure
     -
     -
     -
     -
     - not run
     -
   * - signoff-5
     - bca049c, clean checkout, 12 threads
     - as synth-7
     - whole make signoff with make handoff: SIGNOFF FAIL (electrical: one capacitance pin at FF; rebuilt: the
       committed views were signoff-4's); detailed route 2 h, ends with no violation; offset_match passes
     - -120.3
     - -967
     - -8.6 (shift, SS)
     - 0
     - 0
     - 16,740
   * - eco-5
     - 52eda83 on a copy of signoff-5's rerouted database
     - as synth-7
     - ECO stage with setup repair and held cells: 353 electrical and 2 setup buffers, 30 resized, 4 + 78 hold
       buffers; the detailed route passed pin access on its second try (DRT-1231 on an untouched flop); see the record
       for how far it got
     - +10.0 (estimated)
     -
     - +4.3 (estimated)
     - guide overflow 4,982
     - 28,934 after the first pass, 58 after the 12th; stopped
     -
   * - integration-2
     - bca049c, signoff-5's build folder
     - as synth-7
     - make integration_check on signoff-5's final views: passes; the wrapper reads every port group better than the
       block, in hold too (open)
     -
     -
     -
     -
     - not run
     -
   * - integration-3
     - be429bf and 971cd27, on signoff-5's final database and SPEF
     - as synth-7
     - make integration_check on signoff-5's models rewritten with one clock tree path (the reference register's
       latency): passes; the wrapper's lead in hold falls from 21 to 144 ps to 13 to 41 ps, the rest from models
       without OCV (open)
     -
     -
     -
     -
     - not run
     -
   * - integration-4
     - 1dbffd0, 7aa8941 and 9d5b9c3, on integration-3's material
     - as synth-7
     - make integration_check with the block's derates on the model: the inputs lead by more (check arcs loosen); with
       delay derates only and 10% of the clock tree path of the model read at each corner as uncertainty at the
       model's clock pins, passes, leads at most 26 ps in setup and 14 ps in hold (13 and 7 ps at FF)
     -
     -
     -
     -
     - not run
     -
   * - signoff-6
     - 6e33ad9, signoff-5's clean checkout and build folder, 12 threads
     - as synth-7
     - make signoff: synthesis identical to signoff-5's, floorplan to reroute kept by their stamps, ECO stage passed
       (detailed route 1 h 11 min, no violation) and made the block worse; stopped by hand in the final database's
       extraction, no verdict
     - -690.1 (after the ECO)
     - -57,303
     - +3.0 (FF); shift +13.7
     -
     - 0
     -
   * - eco-6
     - b14b070 on copies of signoff-6's repaired database
     - as synth-7
     - ECO guides from a global route of the whole block without wires: no overflow, 78,067 um of guides on 940 nets
       (135,026 um on 674 with 4,982 overflows before); the detailed route at 7,082 violations after six
       iterations (28,934 to 667 with the old guides); stopped
     -
     -
     -
     - 0
     - 7,082 after six iterations; stopped
     -
   * - eco-7
     - 3700dc2 on copies of signoff-6's rerouted database
     - as synth-7
     - ECO stage with the offset trim and hold repair only: 4 + 78 hold buffers, 164 changed nets with 2,200 um of
       guides, detailed route with no violation after 4 iterations (one DRT-1231 retry), 67 minutes in all; shift
       hold at SS -9.3 ps on 37 endpoints to -1.6 ps on one, nothing else changed
     - -120.3
     - -965
     - -1.6 (shift, SS)
     - 0
     - 0
     -
   * - rc-1
     - 02a7145 on signoff-5's global-route database and the extraction of its rerouted database
     - as synth-7
     - scripts/rc_correlation.py: the regressor bank's nets over 10 fF read 1.35 times their global-route
       capacitance once extracted (1.20 to 1.44 from p10 to p90) and 1.07 times their resistance; such nets elsewhere
       0.97 to 1.01
     -
     -
     -
     -
     -
     -
   * - signoff-7
     - b24e378, signoff-5's clean checkout and build folder, 12 threads
     - as synth-7
     - make signoff: synthesis to reroute kept by their stamps, ECO stage (hold only, 8 ps margin) 53 min with 65 + 94
       hold buffers and no violation left; SIGNOFF FAIL (slack: the shift hold row has nothing left to hold; rebuilt:
       the committed views were signoff-5's); electrical and setup open
     - -120.3
     - -966
     - +8.0 (func, FF)
     - 0
     - 0
     - 16,751
   * - route-14
     - 02a7145 with the route stage's repairs at 1.35 times the layer capacitance, on signoff-5's clock tree database,
       3 threads
     - as synth-7
     - global route: 1,173 + 572 repair buffers, 2,416 resized, 161 hold buffers; with the scaled capacitance setup
       -27.0 ps (lanes' multipliers) and 71 slew pins, 61 of them in the bank
     - +6.2
     - 0
     - +10.0 (FF)
     - 0
     - see rc-1
     - 21,170 (design area)
   * - route-15
     - as route-14, with a second electrical repair after hold repair
     - as synth-7
     - global route: 146 more buffers in 80 nets; with the scaled capacitance 32 slew pins, but setup -51.8 ps on the
       bank's select path through the new BUFx2 and BUFx3 stages
     - +5.6
     - 0
     - -0.4 (FF)
     - 0
     -
     - 21,209 (design area)
   * - route-16
     - as route-14, with a second electrical repair and a second setup repair ahead of hold repair
     - as synth-7
     - global route: 146 + 11 more buffers; with the scaled capacitance setup -29.2 ps (filter's and lanes'
       multipliers, where the scale is pessimistic) and 25 slew pins; adopted
     - +5.6
     - 0
     - +10.0 (FF)
     - 0
     -
     - 21,211 (design area)
   * - release-1
     - ba9d69e, clean checkout, empty build folder, 12 threads
     - as synth-7
     - make signoff with --record --release: global route as route-16 (setup -29.5 ps and 20 slew pins with the
       scaled capacitance); the detailed route converged slowly in the regressor bank (122 violations at the end of
       iteration 14, 2 h 41 min in, against 23 in signoff-5) and ended after iteration 40 (3 h 46 min) with 4
       violations at one place in the bank; the reroute had not ended at the time of this row
     - +5.4
     - 0
     - +10.0 (FF)
     - 0
     - 4 (iteration 40)
     - 21,220 (design area)
   * - place-13
     - ba9d69e with the bank's placement blockage at 60% of the room in place of 70% (not committed)
     - as synth-7
     - placement on release-1's grid database, 3 threads: the bank's hot 10 um squares fall from about 1,240 to 1,130
       signal pins (9% fewer) with setup still met at placement; the clock tree and route stage had not ended at
       the time of this row
     - 0.0
     - 0
     -
     -
     - not run
     - 19,863 (design area)
   * - bench-6
     - 7de868b (7ef1f89's RTL; 466a30d's RTL for the failing runs)
     - the reset faults mended (7ef1f89)
     - signoff ``--only lock,design,bench`` then ``coverage,mutants``: the new late_burst and apb_held runs fail on
       466a30d's RTL (540 and 260 failed checks) and pass on 7ef1f89; 18 of 18 bench items, workload FIT_CYCLES
       112,040 with START after the wait, 100% of lines, 420 of 421 branches, 27 of 30 and 19 of 20 mutants
     -
     -
     -
     -
     - not run
     -
   * - release-2
     - 7ef1f89, clean checkout, empty build folder, 12 threads; restarted at the detailed route on ae9e498; signoff
       run by hand on c61ffca
     - the reset faults mended (7ef1f89)
     - make signoff with the bank spread to 0.36: route stage 28 minutes, detailed route 1 h 9 min to 2 violations,
       reroute to 1, ECO to none; signoff --record SIGNOFF OPEN (27 pass, electrical open: 4 slew pins at FF, 2 at
       SS, on one scan enable net); our integration check fails on the APB inputs (32.7 ps for 30)
     - +14.7
     - 0
     - +7.7 (FF)
     - 0
     - 0 (after the ECO stage)
     - 17,009 (signoff's cell area)
   * - bench-7
     - c7e2043 (52beebb's RTL; 7ef1f89's RTL for the failing runs)
     - the answer masked by the apb reset is held (52beebb)
     - apb_held sweeps the apb reset fall over 79.5 ns of a held START and IRQ_STATUS clear at four core_clk phases:
       400 failed checks on 7ef1f89's RTL, exactly at the falls whose reset rises in the answer's edge, and a pass on
       52beebb; signoff --only lock,design,bench,coverage,mutants passes (27 of 30 and 19 of 20 mutants)
     -
     -
     -
     -
     - not run
     -
   * - integration-5
     - 52beebb with the margin change, on release-2's final database, SPEF and views
     - as release-2
     - integration check before and after the setup margin that takes 5% of the largest positive setup arc: fails on
       the APB inputs (32.7 ps ahead at SS, 9.4 ps of their data path's OCV not covered), then passes (21.1 ps)
     -
     -
     -
     -
     - not run
     -
   * - release-3
     - 6057381, clean clone, empty build folder, 8 threads (detailed route 12); d09501c taken in before the route
       stage and 1cb2a3f before the signoff run
     - the answer masked by the apb reset is held (52beebb)
     - make signoff with a fanout limit of 32 in the route stage's repair and threshold swaps in the ECO stage:
       detailed route 1 h 50 min to no violation; the rerouted database read -24.2 ps at SS and no slew miss, 27 swaps
       took it to +10.4 ps; signoff --record SIGNOFF PASS (28 checks); our own scripts all pass, the integration check among
       them
     - +10.4
     - 0
     - +7.6 (FF)
     - 0
     - 0
     - 17,098 (signoff's cell area)

The records of the runs that decided something are ``synth-5.rst``, ``place-1.rst``, ``place-4.rst``, ``place-5.rst``,
``cts-1.rst``, ``cts-2.rst``, ``route-1.rst``, ``route-2.rst``, ``droute-1.rst``, ``place-6.rst``, ``cts-3.rst``,
``route-3.rst``, ``cts-4.rst``, ``preview-1.rst``, ``droute-2.rst``, ``synth-6.rst``, ``bank-1.rst``, ``cts-7.rst``
(cts-6 and cts-7), ``droute-3.rst``, ``droute-4.rst``, ``droute-5.rst``, ``eco-1.rst``, ``signoff-1.rst``,
``reset-1.rst``, ``cts-8.rst``, ``signoff-2.rst``, ``bank-2.rst``, ``cts-9.rst`` (cts-9, route-8 and
route-9), ``reroute-1.rst`` (reroute-1 and cts-10), ``signoff-3.rst``, ``bench-3.rst``, ``bench-4.rst``,
``reset-2.rst``, ``bench-5.rst``, ``offsets-cts-11.rst`` (cts-11 and trim-1), ``bank-3.rst`` (place-9 to route-11),
``synth-7.rst`` (synth-7 to route-12), ``eco-2.rst``, ``eco-3.rst``, ``signoff-4.rst`` (signoff-4 and eco-4),
``integration-1.rst``, ``signoff-5.rst``, ``eco-5.rst``, ``integration-2.rst``, ``integration-3.rst``,
``integration-4.rst``, ``eco-6.rst`` (signoff-6 and eco-6), ``eco-7.rst``, ``rc-1.rst`` (rc-1, route-14 to
route-16 and droute-7), ``signoff-7.rst``, ``release-1.rst``, ``bench-6.rst``, ``release-2.rst``,
``integration-5.rst``, ``bench-7.rst`` and ``release-3.rst``.
``3_place.rst`` describes the placed database of place-4, and ``offsets-route-2.rst``,
``offsets-signoff-1.rst`` and ``offsets-signoff-2.rst`` give the offset list against those trees.
