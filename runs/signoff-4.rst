signoff-4
=========

``make signoff NUM_CORES=12 SIGNOFF_CORES=12 SIGNOFF_FLAGS=--record`` from a clean checkout of commit 483751d with an
empty build folder, on an otherwise idle machine. The whole run took 2 h 37 min (11:19 to 13:57 UTC): synthesis to
global route 35 min, detailed route 1 h 16 min, reroute, final database, GDS and views about 25 min, signoff's run
and our own scripts the rest.

The detailed route started from 75,598 violations and ended with none after its iterations, so the reroute stage found
no net to route. Routing, LVS, clock slew, capacitance and hold in the functional mode now pass.

Verdict
-------

::

   SIGNOFF FAIL lomond_dpdo (not signed off): 22 passed; failed: routing, lvs, slack, clocks, electrical

The five failures are the old pending rows under which nothing fails any more (routing rules and shorts, LVS shorts,
capacitance, clock slew, functional hold), plus the misses below, which their rows cover. The rows that no longer
fail are removed from ``signoff/pending``; no run has been made with the new list.

=========================== =============================== ===============================
figure                      signoff-2                       signoff-4
=========================== =============================== ===============================
detailed route              4 h 36 min, 4 violations left   1 h 16 min, none left
setup func SS               -105.0 ps, 92 endpoints         -117.1 ps, 46 endpoints
hold func FF                -10.1 ps, 102 endpoints         met
hold shift SS               met                             -7.4 ps, 10 endpoints
slew SS / TT / FF (pins)    720 / 16 / 10                   617 / 60 / 58
capacitance                 one pin                         met
clock slew TT               106.4 ps                        met
core_clk skew SS            125.0 ps                        74.5 ps (mean 334.4 ps)
offsets in tolerance        0 of 7                          6 of 7
reset_sim                   fails                           passes, both sequences
power                       103.7 mW                        107.0 mW
=========================== =============================== ===============================

Worst setup path at SS: ``u_regressor_bank/gen_lane[3].pair[5]`` into ``gen_lane[3].a_value[14]`` through an INVx2
and three BUFx2, each with a fan-out of ten and 22 to 41 fF of extracted wire at 0.23 to 0.25 ns of slew. The
slew misses sit on the same select nets and on the scan enable of the bank's entry clock gate copies. Both come from
the step to extracted wires, which no repair follows.

Our own scripts: measure_design passes (utilization 55.27% of the L, SLVT 28.58%, hold buffers 2.35%),
scan_shift_sim passes on 16 chains, reset_sim passes both sequences, the abstract check passes, and clock_tree fails
only on offset_match (the phase 1 feedback read clock at +95.2 ps for +75 +- 15 ps).

eco-4
-----

``make eco`` on a copy of this build folder stopped in its detailed route with ``[ERROR DRT-1231] Pin
u_basis/window[11][2]$_SDFFCE_PP0P_/SE does not have access point``: a cell moved by the ECO's legalization has a
pin the router cannot reach. Not adopted, and the cause is not yet fixed.
