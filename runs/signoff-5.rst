signoff-5: the whole flow again, with the hand-off folder
=========================================================

``make signoff NUM_CORES=12 SIGNOFF_CORES=12 SIGNOFF_FLAGS=--record RUN=signoff-5`` from a clean checkout of commit
bca049c with an empty build folder, on an otherwise idle machine for its first two hours. The flow is that of
signoff-4 with ``make handoff`` added ahead of signoff's run, so this is the first run that builds the hand-off folder
through make. Stage times: synthesis to global route 1 h 10 min (18:39 to 19:49 UTC), detailed route 2 h (to
21:48, from 75,505 violations at the end of its first pass to none, on 12 threads), reroute nothing to do, final
database, GDS, views and hand-off to about 22:35, signoff's run 57 min, then our own scripts. From 21:50 an ECO trial
(eco-5) ran beside it on 12 threads, so the later stages' times are not comparable with signoff-4's.

Verdict
-------

::

    SIGNOFF FAIL lomond_dpdo (not signed off): 25 passed; failed: electrical, rebuilt; open: slack

- ``rebuilt`` failed because the committed views under ``handoff/`` were signoff-4's and the run rebuilds its own. They
  are replaced by signoff-5's views, and ``signoff run --only rebuilt`` on this build folder then passes 8 of 8.
- ``electrical`` failed on one capacitance pin at FF, ``u_regressor_bank/_24573_/Y`` at 23.11 fF for 23.04, which
  signoff-4's route did not have. The row is added to ``signoff/pending``. Slew stays open under its row.
- ``slack`` is open on its two rows.

The detailed routes of signoff-4 and signoff-5 differ although the flow and its inputs are the same up to global
route (equal global-route figures), so each whole run moves the open figures by a few picoseconds and pins.

Figures
-------

===================================== ====================================== ======================================
figure                                signoff-4                              signoff-5
===================================== ====================================== ======================================
setup at SS, func                     -117.1 ps, 46 endpoints                -120.3 ps, 33 of 21,660 (TNS -0.967 ns)
hold at SS, shift                     -7.4 ps, 10 endpoints                  -8.6 ps, 27 of 32,237 (TNS -0.097 ns)
slew pins over 320 ps, SS / TT / FF   617 / 60 / 58                          606 / 62 / 50 (worst 506.6 ps at SS)
capacitance pins                      none                                   one at FF (23.11 fF for 23.04)
core_clk mean and skew at SS          334.4 ps, 74.5 ps                      334.2 ps, 71.3 ps
offset_match                          fails (phase 1 read clock +95.2 ps)    passes (+89.0 ps SS, +61.6 ps FF)
power on the workload at TT           107.0 mW                               107.0 mW
IR drop VDD / VSS                     not recorded                           1.70% / 1.60% (11.9 / 11.2 mV)
utilization, SLVT, hold buffers       55.27%, 28.58%, 2.35%                  55.26%, 28.56%, 2.34%
===================================== ====================================== ======================================

Worst setup path at SS: ``u_residual/res_index[0]`` into ``u_regressor_bank/res_phi[14]``, again through the bank's
select fan-out on extracted wires. Worst shift hold: ``obs_data[55]`` into ``u_obs_capture/pin_data[55]`` under
scan_clk. fb_clk is at 167.8 ps mean with 16.6 ps of skew and apb_clk at 182.9 ps with 8.9 ps (SS).

Our own scripts: ``measure_design.py`` and ``clock_tree.py`` pass with no failure, and ``scan_shift_sim.py`` passes on
the 16 chains (785 cycles). Coverage is 99.6% of lines and 99.3% of branches by the design's own bench, mutants
leave the same four survivors (17, 18, 25 and 107), and the routing, LVS, DRC, IR, power, gatesim and equivalence
checks pass.

Hand-off
--------

``make handoff`` built ``build/flow/handoff`` with the manifest naming signoff-5 and commit bca049c, and the offset
list headed by the core_clk mean latency of 334.2 ps at SS and 210.9 ps at FF. The text views are committed under
``handoff/``.
