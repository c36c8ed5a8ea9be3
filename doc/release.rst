Release 1.0
===========

Release 1.0 hands ``lomond_dpdo``, the band-limited Volterra covariance engine of the predistortion observer, to chip
integration. It comes from the whole run release-2, and it is **not signed off**: its signoff run ends in SIGNOFF OPEN
with slew open on four scan enable pins, and our own integration check fails on its views. How the views are placed,
powered, clocked and timed is in the integration notes.

Contents
--------

- RTL, testbench, reference model and constraints at commit 7ef1f89: the RTL frozen at cc774b5 with the bank select
  copies (bank-2), the reset hold (reset-2) and the two reset faults mended (the wait after a core reset covers any cut
  fit, and an access held through an apb reset is performed once), at four lanes with 12 SRAM macros. The bench of
  c61ffca adds a run for each fault (bench-6).
- The flow of the same commits: ORFS synthesis with Booth-encoded multipliers, then our own floorplan, power grid,
  placement with scan and the regressor bank spread to 0.36, clock tree with the offset list, global routing with the
  repairs at the bank's extracted capacitance, detailed routing, the reroute, the ECO stage (offset trim and hold
  repair on extracted wires), the final database, the GDS, the views and the hand-off folder.
- The text views under ``handoff/`` (release-2's), with the offset list carrying the worst setup slack at SS and hold
  slack at FF of the paths that each offset serves.

Release run
-----------

release-2 is ``make signoff NUM_CORES=12 SIGNOFF_CORES=12`` from a clean checkout of commit 7ef1f89 with an empty build
folder, started at 02:08 UTC. At 03:05, as the detailed route started, the make was started again on ae9e498, which
changes no input of a layout stage, so every database up to the global route was kept. The pending list of c61ffca was
taken in before the signoff run. The flow ended at 05:39, with a detailed route of 1 h 9 min. signoff refused the run's
``--record --release``, so the whole signoff run was made by hand on its build with ``--record``, from 05:49 to about
06:20, and then with ``--release`` on the same build, which ends in SIGNOFF FAIL (28 passed, electrical failed). The
verdict of the first::

   SIGNOFF OPEN lomond_dpdo (not signed off): 27 passed; open: electrical; not applicable: lock, frozen, antenna,
   levels, faults, record

We read it as follows:

- Setup and hold pass in both modes at every corner: setup +14.7 ps at SS in the functional mode and +144.5 ps in
  scan shift, hold at worst +7.7 ps at FF. signoff-5 missed setup by 120.3 ps and hold in scan shift by 8.6 ps.
- electrical is open on its one pending row, slew, and capacitance passes (worst 18.99 fF for 23.04 fF).
- rebuilt passes 8 of 8, because ``make signoff`` put the run's text views under ``handoff/`` before the signoff run.
- core_clk skew is 79.4 ps at SS (limit 80 ps), and the offset match passes, with the phase 1 feedback read clock
  built at +86.0 ps at SS for +75 +- 15 ps.
- Our own scripts pass, except the integration check: utilization 55.98% of the L, SLVT 30.66% of cells, hold
  buffers 2.51% of cell area, the clock tree check, 16 scan chains shifted, both power-up sequences of the four-state
  reset simulation and the abstract check.

============================ ========================================================= ==========================
open item                    figure (release-2)                                        cause
============================ ========================================================= ==========================
slew                         4 pins over 320 ps at FF (worst 327.3 ps) and 2 at SS     one long scan enable net
                             (worst 321.1 ps), in both modes, on the scan enable pins  of the route stage's wire
                             of four regressor bank flops                              buffer ``wire1146``; the
                                                                                       slew is in the wire
integration check            the functional SS model reads the APB inputs' setup       not analysed
                             32.7 ps better than the block's port slack, over the
                             30 ps bound
============================ ========================================================= ==========================

The slew is in the net's wire, so a Vt swap of its driver does not meet it, and the ECO stage adds no cells in the
bank once it is routed. At global route the net drives 41 pins and reads 254 ps with the scaled capacitance, inside
the repair's target, so the next run needs a rule that splits such nets, such as a fanout limit for the repair.

Hand-off views
--------------

The hand-off folder holds the GDS, the netlist with and without supply pins, one SPEF for both corners, the LEF
abstract, the functional and shift SDCs, four timing models (functional and scan shift, each at SS 0.63 V 100 C and
FF 0.77 V 0 C), the offset list headed by the core_clk mean latency (329.9 ps at SS and 207.6 ps at FF in release-2)
and a manifest. The LEF, both SDCs, the four models and the offset list are committed under ``handoff/``. The GDS,
netlists, SPEF and manifest are never committed. The integration notes list each file.

Known limits
------------

- The block is not signed off: release-2 ends in SIGNOFF OPEN with slew open, and under ``--release`` in SIGNOFF FAIL.
- Each run's detailed route comes out a little different, so two runs of the same flow do not give the same views.
  The committed views are therefore replaced from the run they name.
- release-2's manifest gives the checksums of its views and of its final database (sha256 153bbb6a...). Its GDS,
  netlists, SPEF and manifest stay in its build folder and are not committed.
- The SRAM models are typical only and carry no power. Every model arc through a macro, the area and leakage in the
  models, and every power and IR drop figure are estimates.
- There is no TT timing model.
- The integration check reads the functional models only, so the scan shift timing at the ports is not checked through
  the views. The models' arcs carry no OCV, and the integration notes give the reading that the chip must use. With
  that reading on release-2's views, the wrapper reads the APB inputs 32.7 ps better than the block in setup at SS, so
  the block's own port slack stays the figure for the ports.
- The block has more than twice the planned instance count: 121,154 cells at synthesis in release-2, for about 50,000
  planned.
- Coverage misses the test clock mux's scan branch, because no bench run sets ``test_mode`` (release-2, as in
  bench-5).

Four of signoff's mutants survive in release-2 (27 of 30 and 19 of 20 caught), the same four as in bench-5. The
specification (Verification, Mutants that no test catches) gives the reason for each, and none of them changes what
the ports show:

====== ========================================== =================================================================
mutant change                                     why no test can catch it
====== ========================================== =================================================================
17     the fb domain's synchronizer of            it can end a waiting fb reset one fb_clk cycle sooner, but only
       ``core_rst_n`` clocked on the falling      while the core is in reset and no arm or fit can come; equivalent
       edge of fb_clk                             at the ports for pins that keep the pulse rules
18     the sequencer's ``count_full`` set by      the flag enters a carry only with its count's step, and the START
       reset                                      cycle clears every flag before any step; equivalent
25     the residual's ``valid_4`` set by reset    the stray valid loads the estimate once while the last-term flag
                                                  that would start the squares is 0, and the next slot loads it
                                                  again; equivalent
107    the residual's clock gate held open        only power changes, and the bench cannot count a gated clock,
                                                  because signoff's design check rejects a bench that reaches inside
                                                  the design; equivalent in function
====== ========================================== =================================================================
