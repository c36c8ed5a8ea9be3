signoff-7: the whole flow with the hold-only ECO stage
======================================================

``make signoff NUM_CORES=12 SIGNOFF_CORES=12 SIGNOFF_FLAGS=--record RUN=signoff-7`` at commit b24e378, in the build
folder that signoff-5 and signoff-6 had used, brought to that commit by a fast-forward of its clean checkout. The
stamps hash the stages' inputs, and synthesis through reroute had the same inputs as in signoff-5 (synthesis at the
same settings, flow scripts and constraints unchanged up to the route), so make kept their databases and reran the
ECO stage and everything after it. This is not a run from an empty build folder.

Stage times: ECO from about 07:02 to 07:55 UTC (53 min), final database 08:03, GDS 08:10, views 08:27, signoff's run
to 09:55, our own final checks to 10:17. The route-14 and route-15 trials and a detailed route of route-14 (stopped
by the kernel's out-of-memory killer at 09:45) ran beside it, so the times are not those of an idle machine.

ECO stage
---------

The stage of eco-7 with the 8 ps hold margin of b24e378: the offset trim changed nothing, hold repair added 65
buffers in the functional mode and 94 in the shift mode, and 315 changed nets got 4,034 um of guides. The detailed
route stopped once on a pin without access point (DRT-1231 on ``u_basis/window[11][2]$_SDFFCE_PP0P_/SE``, as in
eco-7), passed after its retry, and went from 233 violations to 0 in six iterations (12 min 51 s, peak 22.3 GB).

=========================== ============================ ============================
figure                      before the ECO               after the ECO
=========================== ============================ ============================
shift hold at SS            -9.3 ps on 37 endpoints      +8.2 ps, none
func hold at TT / FF        +9.7 / +1.5 ps               +14.0 / +8.0 ps
func setup at SS            -120.3 ps (TNS -966.6)       -120.3 ps (TNS -965.5)
slew pins SS / TT / FF      606 / 62 / 50                606 / 62 / 50
capacitance pins            0 (the stage's own count)    0
=========================== ============================ ============================

Verdict
-------

::

    SIGNOFF FAIL lomond_dpdo (not signed off): 25 passed; failed: slack, rebuilt; open: electrical; not applicable:
    lock, frozen, antenna, levels, faults, record

- ``slack`` failed on the pending row of shift hold, because nothing fails under it any more: hold is met in both
  modes at every corner (worst +8.0 ps, func at FF; shift +9.0 ps at SS). The row is removed from
  ``signoff/pending``. Setup at SS stays open under its row.
- ``rebuilt`` failed because the committed views under ``handoff/`` were signoff-5's. They are replaced by
  signoff-7's (``make handoff_commit RUN=signoff-7``), and ``signoff run --only rebuilt`` on this build folder then
  passes 8 of 8.
- ``electrical`` is open on its two rows: 606 / 62 / 50 slew pins and one capacitance pin at FF
  (``u_regressor_bank/_24573_/Y``, 23.11 fF for 23.04), as in signoff-5.

With the row removed and the views committed, the failed groups of this run are all under pending rows.

Figures
-------

===================================== ====================================== ======================================
figure                                signoff-5                              signoff-7
===================================== ====================================== ======================================
setup at SS, func                     -120.3 ps, 33 endpoints                -120.3 ps, 33 endpoints (TNS -0.966 ns)
hold, worst of both modes             -8.6 ps (shift, SS), 27 endpoints      +8.0 ps (func, FF); shift +9.0 ps at SS
slew pins over 320 ps, SS / TT / FF   606 / 62 / 50                          606 / 62 / 50 (worst 506.6 ps at SS)
capacitance pins                      one at FF                              one at FF (the same pin)
core_clk mean and skew at SS          334.2 ps, 71.3 ps                      334.2 ps, 71.3 ps
power on the workload at TT           107.0 mW                               107.0 mW (106.99)
IR drop                               1.70%                                  1.70% (11.9 mV)
utilization, SLVT, hold buffers       55.26%, 28.56%, 2.34%                  55.30%, 28.53%, 2.41%
wire length                           1,111,990 um                           1,112,227 um
===================================== ====================================== ======================================

Our own final checks: ``measure_design.py``, ``clock_tree.py`` (offset_match included) and ``scan_shift_sim.py`` (16
chains, 785 cycles) pass, and ``integration_check.py`` passes on signoff-7's views (241 ports in the LEF and both
Liberty models).
