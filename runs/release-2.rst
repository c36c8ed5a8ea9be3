release-2: the whole run on the mended RTL
==========================================

release-2 is ``make signoff NUM_CORES=12 SIGNOFF_CORES=12 "SIGNOFF_FLAGS=--record --release" RUN=release-2`` from a
clean checkout of commit 7ef1f89 with an empty build folder, started at 02:08 UTC. It is the first layout of the RTL
with the two reset faults mended, and the first whole run with the bank's placement blockage at 60% of the room
(place-13). At 03:05, when the route stage had ended and the detailed route had just started, the make was stopped and
started again on ae9e498, which adds the bench for the faults (bench-6), the slack in the hand-off offset list, the
views side by side and the run's text views under ``handoff/`` before the signoff run. None of those commits changes
an input of a layout stage, so the content stamps kept every database up to the global route, and the detailed route
started again from it.

Stages
------

================== ============= ==========================================================================
stage              ended (UTC)   notes
================== ============= ==========================================================================
synthesis          02:13
floorplan, grid    02:15
placement          02:17         design area 19,895 um2, setup met (+1.2 ps), ideal clocks
clock tree         02:37         with the SRAM clock offsets and the scan shift hold repair
route stage        03:05         28 minutes on 12 threads, against 54 in release-1
detailed route     04:14         1 h 9 min on 12 threads (peak 24.3 GB), 2 violations left
reroute            04:35         the nets of those violations, 1 violation left
ECO                05:15         hold repair in both modes on extracted wires (94 and 70 buffers), offset trim,
                                 detailed route of the changed nets to no violation
================== ============= ==========================================================================

Global route
------------

The route stage repairs with every routing layer's capacitance at 1.35 times the kit's figure, as in release-1:

============================================ ================ ================
figure                                       release-1        release-2
============================================ ================ ================
first electrical repair                      1,173 buffers    1,004 buffers
                                             on 602 nets      on 503 nets
first setup repair                           571 buffers      505 buffers
second electrical repair                     176 on 95 nets   94 on 49 nets
second setup repair                          13 buffers       12 buffers
hold buffers                                 166              182
setup at SS, kit's capacitance               +5.4 ps          +6.0 ps
hold at SS and FF                            +22.5, +10.0 ps  +23.2, +9.7 ps
setup at SS with 1.35x capacitance           -29.5 ps         -26.4 ps (TNS -154 ps)
slew pins with 1.35x capacitance             20               5
overflow                                     0                0
design area                                  21,220 um2       21,179 um2
cells in the bank's region (x 30 to 80 um,   9,729            9,374
y 90 to 150 um)
============================================ ================ ================

Detailed route
--------------

The violations after each iteration, against release-1 and signoff-5:

========= =========== ========= ==========
iteration release-2   release-1 signoff-5
========= =========== ========= ==========
0         69,017      77,907    75,505
3         2,241       9,872
10        41          447       139
14        6           122       23
20        3           47
39        2           4         0 (ended at 29)
========= =========== ========= ==========

The two that are left are M2 shorts between bank nets at (51.1, 110.0) and (51.4, 109.7) um, and the reroute stage
routes those nets again. Spreading the bank to 0.36 took its detailed route from 3 h 46 min to 1 h 9 min.

The reroute took the two shorts to one, between ``u_regressor_bank/_20123_`` and ``_24754_`` at (51.4, 109.7) um. The
ECO stage spreads the cells around it and routes its nets again with the ones it changes, and its detailed route
ended with no violation after its tenth iteration.

Extracted wires
---------------

The ECO stage's report on the extracted wires of the rerouted database (before) and of its own routed database
(after):

====== ========================= ========== ==========
mode   figure                    before     after
====== ========================= ========== ==========
func   setup SS WNS              +21.4 ps   +14.7 ps
func   hold SS, TT, FF WNS       +23.8,     +27.8,
                                 +7.6,      +15.6,
                                 -0.1 ps    +7.7 ps
shift  setup SS WNS              +153.2 ps  +153.1 ps
shift  hold SS, TT, FF WNS       -18.2,     +9.7,
                                 -0.9,      +10.5,
                                 -0.1 ps    +7.7 ps
both   slew pins SS, TT, FF      2, 0, 4    2, 0, 4
both   capacitance pins          0          0
====== ========================= ========== ==========

signoff-5 missed setup at SS by 120.3 ps on extracted wires and had 606, 62 and 50 pins over the slew limit. With the
route stage's repairs at 1.35 times the capacitance and the bank spread to 0.36, setup is met before the ECO, and the
slew misses are down to four scan enable pins of bank flops, all on the net of the route stage's wire buffer
``wire1146`` (BUFx16f, 327.3 ps at FF and 321.1 ps at SS for 320 ps). Their slew is in the net's wire: on the
rerouted database the same buffer in SLVT still left all four over at FF (324.4 ps). The pending list now holds only
this slew row, and the setup and capacitance rows are removed before the signoff run.
