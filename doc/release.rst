Release 1.0
===========

Release 1.0 hands ``lomond_dpdo``, the band-limited Volterra covariance engine of the predistortion observer, to chip
integration. It comes from the whole run signoff-5, and it is **not signed off**: signoff-5's verdict is SIGNOFF FAIL,
with setup, hold in scan shift, slew and capacitance open. How the views are placed, powered, clocked and timed is in
the integration notes.

Contents
--------

- RTL, testbench, reference model and constraints at commit bca049c: the RTL frozen at cc774b5 with the bank select
  copies (bank-2) and the reset hold (reset-2), at four lanes with 12 SRAM macros.
- The flow of the same commit: ORFS synthesis with Booth-encoded multipliers, then our own floorplan, power grid,
  placement with scan, clock tree with the offset list, global and detailed routing, the reroute, the final database,
  the GDS, the views and the hand-off folder (``make handoff``). signoff-5 was made before the ECO stage fed the
  final database, so its final database is the reroute stage's.
- The text views under ``handoff/`` and the integration check. The committed views are now those of signoff-7, the
  later run described below, which replace signoff-5's.

Release run
-----------

signoff-5 is ``make signoff NUM_CORES=12 SIGNOFF_CORES=12`` from a clean checkout of commit bca049c with an empty build
folder, from 18:39 to about 23:45 UTC. The detailed route took about 2 h and went from 75,505 violations at its first
iteration to none, so the reroute had nothing to do. signoff's own run took about 57 minutes. Its verdict::

   SIGNOFF FAIL lomond_dpdo (not signed off): 25 passed; failed: electrical, rebuilt; open: slack

We read it as follows:

- It is the first run with the pending list cut to its four open rows, and routing, lvs and clocks, which failed in
  signoff-4 on stale rows, pass.
- slack is open on its two pending rows, setup at SS and hold in scan shift.
- electrical fails on slew, which has a pending row, and on one pin over its capacitance limit at FF, which has none.
- rebuilt fails because the views committed under ``handoff/`` were signoff-4's and the run rebuilt its own. Six of
  the eight differ (the functional SDC, the four timing models and the offset list).
- core_clk skew is 71.3 ps at SS (limit 80 ps), and the offset match passes, with the phase 1 feedback read clock
  built at +89.0 ps at SS and +61.6 ps at FF for +75 +- 15 ps.
- Our own scripts pass: utilization 55.26% of the L, SLVT 28.56% of cells, hold buffers 2.34% of cell area, the
  clock tree check, 16 scan chains shifted, both power-up sequences of the four-state reset simulation and the
  abstract check.

============================ ========================================================= ==========================
open item                    figure (signoff-5)                                        cause
============================ ========================================================= ==========================
setup, functional, SS        -120.3 ps on 33 of 21,660 endpoints (TNS -967 ps)         the residual's term index
                                                                                       ``res_index`` into the
                                                                                       bank's ``res_phi``, ten
                                                                                       pins per buffer stage on
                                                                                       extracted wire
hold, scan shift, SS         -8.6 ps on 27 of 32,237 endpoints (TNS -97 ps)            data inputs under
                                                                                       scan_clk, worst
                                                                                       ``obs_data[55]`` into
                                                                                       ``u_obs_capture``
slew                         606 pins over 320 ps at SS (worst 506.6 ps), 62 at TT,    the bank's select nets and
                             50 at FF (worst 456 ps)                                   the scan enable of its
                                                                                       entry gate copies
capacitance, FF              one pin, ``u_regressor_bank/_24573_/Y``, 23.11 fF for     a regressor bank output
                             23.04 fF in both modes                                    on extracted wire; new in
                                                                                       signoff-5
============================ ========================================================= ==========================

Setup, hold, slew and capacitance were repaired on estimated wires only. The ECO stage now repairs all four on
extracted wires and feeds the final database. In its first whole run (signoff-6) it met hold in both modes, but its
incremental global routes detoured the changed nets, setup fell to -690.1 ps and slew rose to 976 pins at SS, and the
run was stopped before signoff (eco-6). Its guides now come from a global route of the whole block without wires,
which has not been through a whole run. The offset match, open in signoff-4, is closed in signoff-5 without a trim.

Since the release run, the ECO stage repairs hold only, with an 8 ps margin. signoff-7 (``make signoff`` at commit
b24e378 in signoff-5's build folder, where synthesis to the reroute were kept by their content stamps) met hold in
both modes at every corner (worst +8.0 ps), and the shift hold row is removed from ``signoff/pending``. Its setup,
slew and capacitance are signoff-5's. It did not start from an empty build folder, so it is not a release run. The
cause of the bank's misses is measured in rc-1: the bank's long nets read 1.35 times their global-route capacitance
once extracted, and the route stage's repairs now use that capacitance (route-16). The first whole run with it,
release-1 from an empty build folder at commit ba9d69e, had not ended when this note was written: its detailed route
converged slowly in the bank and ended after 40 iterations (3 h 46 min) with 4 violations at one place there
(``runs/release-1.rst``).

Hand-off views
--------------

The hand-off folder holds the GDS, the netlist with and without supply pins, one SPEF for both corners, the LEF
abstract, the functional and shift SDCs, four timing models (functional and scan shift, each at SS 0.63 V 100 C and
FF 0.77 V 0 C), the offset list headed by the core_clk mean latency (334.2 ps at SS and 210.9 ps at FF in signoff-5)
and a manifest. The LEF, both SDCs, the four models and the offset list are committed under ``handoff/``. The GDS,
netlists, SPEF and manifest are never committed. The integration notes list each file.

Known limits
------------

- The block is not signed off: signoff-5 ends in SIGNOFF FAIL with four items open.
- signoff's rebuilt check compares the views committed under ``handoff/`` with the ones that its run builds. Each
  run's detailed route comes out a little different, so two runs of the same flow do not give the same views:
  signoff-4 and signoff-5 differ by a few ps in their worst slacks and model arcs and by 11 to 17 pins or endpoints in
  their slew and hold counts. The committed views are therefore replaced from the run they name, and signoff-5 failed
  the check because they were still signoff-4's.
- signoff-5's manifest gives the checksums of its views and of its final database. Its GDS, netlists, SPEF and
  manifest stay in its build folder and are not committed.
- The SRAM models are typical only and carry no power. Every model arc through a macro, the area and leakage in the
  models, and every power and IR drop figure are estimates.
- There is no TT timing model.
- The integration check reads the functional models only, so the scan shift timing at the ports is not checked through
  the views. On signoff-5's views it passes, but the wrapper read every port group better than the block, because the
  models' clock tree paths were the earliest and the latest sink of each tree (integration-2). The view script now
  writes the latency of the register that the port budgets count from (integration-3). The models' arcs carry no OCV,
  and the block's own derates on the model loosen its input checks. The integration notes give the reading that the chip
  must use instead: the delay derate on the model, its check arcs at 1.0 and extra uncertainty at its clock pins of 10%
  of the clock tree path of the model read, at the corner read. With that reading, on models rewritten from signoff-5's
  database, the wrapper still leads the block by up to 26 ps in setup and 14 ps in hold at SS (integration-4), so the
  block's own port slack stays the figure for hold at the outputs. The models committed under ``handoff/`` are
  signoff-7's; the integration check passes on them in signoff-7's final checks.
- The block has more than twice the planned instance count: 119,253 cells at synthesis in signoff-5, for about 50,000
  planned.
- Coverage misses the test clock mux's scan branch, because no bench run sets ``test_mode`` (signoff-5, as in
  bench-5).

Four of signoff's mutants survive in signoff-5 (27 of 30 and 19 of 20 caught), the same four as in bench-5. The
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
