Release 1.0
===========

Release 1.0 hands ``lomond_dpdo``, the band-limited Volterra covariance engine of the predistortion observer, to chip
integration. It comes from the whole run release-3, whose whole signoff run ends in SIGNOFF PASS. How the views are
placed, powered, clocked and timed is in the integration notes.

Contents
--------

- RTL, testbench, reference model and constraints at commit 6057381: the RTL frozen at cc774b5 with the bank select
  copies (bank-2), the reset hold (reset-2), the two reset faults mended (the wait after a core reset covers any cut
  fit, and an access held through an apb reset is performed once) and the bridge's answer held when the internal apb
  reset rises in the edge that registers it (52beebb), at four lanes with 12 SRAM macros. The bench sweeps the apb
  reset across a held access (bench-7).
- The flow of commit 1cb2a3f: ORFS synthesis with Booth-encoded multipliers, then our own floorplan, power grid,
  placement with scan and the regressor bank spread to 0.36, clock tree with the offset list, global routing with the
  repairs at the bank's extracted capacitance and a fanout limit of 32, detailed routing, the reroute, the ECO stage
  (offset trim, threshold swaps on the setup paths and hold repair on extracted wires), the final database, the GDS,
  the views and the hand-off folder.
- The text views under ``handoff/`` (release-3's), with the offset list carrying the worst setup slack at SS and hold
  slack at FF of the paths that each offset serves.

Release run
-----------

release-3 is ``make signoff NUM_CORES=8 SIGNOFF_CORES=12 SIGNOFF_FLAGS=--record RUN=release-3`` from a clean clone of
commit 6057381 with an empty build folder, preceded by ``make cts NUM_CORES=8`` from 14:29 UTC. The checkout took in
d09501c (the ECO stage's threshold swaps) before the route stage and 1cb2a3f (the empty pending list) before the
signoff run, and neither changes an input of an earlier stage. The flow ended at 19:05 with a detailed route of 1 h 50
min, and the make's own signoff run with ``--record`` followed, from 19:05 to 19:52. Its verdict::

   SIGNOFF PASS lomond_dpdo: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

We read it as follows:

- Setup and hold pass in both modes at every corner: setup +10.4 ps at SS in the functional mode and +167.3 ps in
  scan shift, hold at worst +7.6 ps at FF. The rerouted database read -24.2 ps at SS, and the ECO stage's threshold
  swaps of 27 cells met it without changing a wire.
- electrical passes: no pin is over the slew or capacitance limit at any corner (worst slew 302.1 ps at SS for 320 ps,
  worst capacitance 19.51 fF at FF for 23.04 fF). release-2 had six scan enable pins over the slew limit, and the
  route stage's fanout limit of 32 removed them.
- core_clk skew is 67.4 ps at SS (limit 80 ps), clock slew 20.2 ps at TT, and static IR drop 1.70% on VDD (11.9 mV)
  and 1.60% on VSS (11.2 mV), both at the coefficient macro. Power is 100.4 mW on the bench workload.
- rebuilt passes 8 of 8, because ``make signoff`` put the run's text views under ``handoff/`` before the signoff run.
- Our own scripts all pass: utilization 56.21% of the L, SLVT 30.41% of cells, hold buffers 2.28% of cell area, the
  clock tree check with the offset match, 16 scan chains shifted, both power-up sequences of the four-state reset
  simulation, the abstract check and the integration check.

The run wrote 17 figures to ``runs/signoff.csv``. The release bars (``--release``), which compare a run's figures with
that file, have not been run on this build.

Hand-off views
--------------

The hand-off folder holds the GDS, the netlist with and without supply pins, one SPEF for both corners, the LEF
abstract, the functional and shift SDCs, four timing models (functional and scan shift, each at SS 0.63 V 100 C and
FF 0.77 V 0 C), the offset list headed by the core_clk mean latency (323.6 ps at SS and 203.4 ps at FF in release-3)
and a manifest. The LEF, both SDCs, the four models and the offset list are committed under ``handoff/``. The GDS,
netlists, SPEF and manifest are never committed. The integration notes list each file.

Known limits
------------

- The signoff run under the release bars (``--release``) has not been made on release-3's build.
- Each run's detailed route comes out a little different, so two runs of the same flow do not give the same views.
  The committed views are therefore replaced from the run they name.
- release-3's manifest gives the checksums of its views and of its final database (sha256 bd331586...). Its GDS,
  netlists, SPEF and manifest stay in its build folder and are not committed.
- The SRAM models are typical only and carry no power. Every model arc through a macro, the area and leakage in the
  models, and every power and IR drop figure are estimates.
- There is no TT timing model.
- The integration check reads the functional models only, so the scan shift timing at the ports is not checked through
  the views. The models' arcs carry no OCV, and the integration notes give the reading that the chip must use. With
  that reading the integration check passes on release-3's views, and the block's own port slack stays the figure for
  the ports.
- The block has more than twice the planned instance count: 121,087 cells at synthesis in release-3, for about 50,000
  planned.
- Coverage misses the test clock mux's scan branch, because no bench run sets ``test_mode`` (release-3, as in
  bench-5).

Three of signoff's mutants survive in release-3 (28 of 30 and 19 of 20 caught): 17, 25 and 107. Mutant 18, which
survived in release-2 and bench-5, is not among this run's survivors. The specification (Verification, Mutants that no
test catches) gives the reason for each of the four, and none of them changes what the ports show:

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
