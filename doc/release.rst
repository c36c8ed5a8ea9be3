Release 1.0
===========

Release 1.0 hands ``lomond_dpdo``, the band-limited Volterra covariance engine of the predistortion observer, to chip
integration. It comes from the whole run signoff-4, and it is **not signed off**: signoff-4's verdict is SIGNOFF FAIL,
and four misses stay open in ``signoff/pending``. How the views are placed, powered, clocked and timed is in the
integration notes.

Contents
--------

- RTL, testbench, reference model and constraints at commit 483751d: the RTL frozen at cc774b5 with the bank select
  copies (bank-2) and the reset hold (reset-2), at four lanes with 12 SRAM macros.
- The flow of the same commit: ORFS synthesis with Booth-encoded multipliers, then our own floorplan, power grid,
  placement with scan, clock tree with the offset list, global and detailed routing, the reroute, the final database
  and the GDS. The ECO stage is in the flow but does not feed the final database.
- The text views of signoff-4's final database under ``handoff/``, and ``make handoff`` to rebuild the whole hand-off
  folder.
- The view and hand-off scripts as changed after 483751d (shift-mode models, area and leakage in the models, the
  hand-off folder) and the integration check. No whole run has been made with them.

Release run
-----------

signoff-4 is ``make signoff`` from a clean checkout of commit 483751d with an empty build folder, on 12 threads, in
2 h 37 min. Its verdict::

   SIGNOFF FAIL lomond_dpdo (not signed off): 22 passed; failed: routing, lvs, slack, clocks, electrical

We read it as follows:

- Five pending rows had nothing left to cover: routing rules and shorts, the LVS shorts, capacitance, clock slew and
  functional hold. The five checks failed on those stale rows, so these failures mark items that signoff-4 closed.
  The rows were removed after the run, and no run has been made with the shorter list.
- The detailed route ended with no violation, and the reroute found no net to route.
- core_clk skew is 74.5 ps at SS (limit 80 ps), and the four-state reset simulation passes both power-up sequences.
- Our own scripts pass, except the offset match: utilization 55.27% of the L, SLVT 28.58% of cells, hold buffers
  2.35% of cell area, 16 scan chains shifted, and the abstract check.
- The four rows below stay open.

============================ ========================================================= ==========================
pending row                  figure (signoff-4)                                        cause
============================ ========================================================= ==========================
setup, functional, SS        -117.1 ps on 46 of 21,660 endpoints (TNS -1,575 ps)       the regressor bank's
                                                                                       operand select into
                                                                                       ``a_value``, ten pins per
                                                                                       buffer stage on extracted
                                                                                       wire
hold, scan shift             -7.4 ps at SS on 10 endpoints (TNS -33 ps)                APB write data into
                                                                                       ``u_apb_bridge/req_wdata``
                                                                                       under scan_clk
slew                         617 pins over 320 ps at SS (worst 465.9 ps), 60 at TT,    the bank's select nets and
                             58 at FF (worst 432.3 ps)                                 the scan enable of its
                                                                                       entry gate copies
offset match                 phase 1 feedback read clock at +95.2 ps at SS for         tree built to the list
                             +75 +- 15 ps (+67.8 ps at FF)                             with placement estimates
============================ ========================================================= ==========================

Setup, hold and slew were repaired on estimated wires only. The ECO stage would repair them on extracted wires, but
eco-4 stopped in its detailed route on a moved cell's pin without an access point (DRT-1231) and was not adopted. No
trim of the offsets runs on extracted wires.

Hand-off views
--------------

The hand-off folder holds the GDS, the netlist with and without supply pins, one SPEF for both corners, the LEF
abstract, the functional and shift SDCs, four timing models (functional and scan shift, each at SS 0.63 V 100 C and
FF 0.77 V 0 C), the offset list headed by the core_clk mean latency (334.4 ps at SS and 211.0 ps at FF in signoff-4)
and a manifest. The LEF, both SDCs, the four models and the offset list are committed under ``handoff/``. The GDS,
netlists, SPEF and manifest are never committed. The integration notes list each file.

Known limits
------------

- The block is not signed off.
- The views under ``handoff/`` were written from signoff-4's final database after that run, by the later view and
  hand-off scripts. signoff-4 itself built no hand-off folder, and no manifest of these views is kept.
- The SRAM models are typical only and carry no power. Every model arc through a macro, the area and leakage in the
  models, and every power and IR drop figure are estimates.
- There is no TT timing model.
- The integration check reads the functional models only, so the scan shift timing at the ports is not checked
  through the views. It has run once, on views of signoff-4's placed database (integration-1), and not on the
  released views.
- signoff-4 recorded no IR drop, no split of its 107.0 mW, no fb_clk or apb_clk insertion and no port skew figure.
  The integration notes give signoff-2's for these.
- The block has more than twice the planned instance count: 119,253 cells at synthesis in signoff-4, for about 50,000
  planned.
- Coverage misses the test clock mux's scan branch, because no bench run sets ``test_mode`` (bench-5).

Four of signoff's mutants survive every run of bench-5 (27 of 30 and 19 of 20 caught at commit ca2385a). The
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
