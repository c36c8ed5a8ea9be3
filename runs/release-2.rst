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
final database     05:17         with its DEF, netlist and SPEF
GDS and views      05:24         the GDS and the eight view sessions side by side
hand-off           05:32         the folder with its manifest, and the text views put under ``handoff/``
our own scripts    05:39         beside the signoff run, which signoff refused at once (below)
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

Signoff
-------

The make's signoff run stopped at once::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

signoff takes ``--record`` and ``--release`` only in separate runs. The whole run was therefore made by hand on the
run's build at c61ffca, with release-2's text views under ``handoff/``, as ``signoff run signoff/lomond_dpdo.toml -j
14 --record`` from 05:49 to about 06:20 (its routing check last, at 1,815 s)::

    SIGNOFF OPEN lomond_dpdo (not signed off): 27 passed; open: electrical; not applicable: lock, frozen, antenna,
    levels, faults, record

- slack passes 36 of 36 items: setup at SS +14.66 ps (func) and +144.5 ps (shift), hold at worst +7.7 ps (FF, both
  modes), +27.8 and +13.4 ps at SS
- electrical is open on the pending slew row: 2 pins at SS (321.1 ps) and 4 at FF (327.3 ps) in each mode, none at TT
  (worst 318.3 ps); capacitance passes at every corner (worst 18.99 fF for 23.04 fF)
- clocks: core_clk skew 79.4 ps for 80 ps, clock slew 25.0 ps at TT, port skew within its limits (core_clk 31.2 ps at
  SS for 50 ps, scan_clk 43.8 ps for 500 ps)
- ir: VDD 1.70% (11.9 mV), VSS 1.60% (11.2 mV), both at the coefficient macro; power 100.8 mW on the workload
- routing, drc and lvs pass, with no router violation and 1.12 m of wire
- bench 18 of 18, coverage 100% of lines and 99.76% of branches, mutants 27 of 30 and 19 of 20, gatesim 24 of 24,
  equiv, rtl, crossings and rebuilt (8 of 8) pass

It wrote 17 figures to ``runs/signoff.csv``. The same build was then run with ``--release`` on 10 cores, from 06:30
to about 07:05::

    SIGNOFF FAIL lomond_dpdo (not signed off): 28 passed; failed: electrical; not applicable: lock, frozen, antenna,
    levels, faults

Under the release bars the pending slew row does not hold electrical open, so it fails on the same six pins, and
record passes 19 of 19 against the figures just written.

Our own scripts
---------------

All pass but the integration check: utilization 55.98% of the L, SLVT 30.66% of cells, hold buffers 2.51% of cell
area, the clock tree check (core_clk 329.9 ps mean and 79.4 ps skew at SS, all seven offsets inside their tolerance,
the phase 1 feedback read clock at +86.0 ps for +75 +- 15 ps), the 16 scan chains, both power-up sequences of the
four-state reset simulation and the abstract check. The integration check fails::

    integration_check: FAIL: the wrapper reads better than the block by more than 30 ps: apb_in SS setup 32.7 ps

The functional SS model reads the APB inputs' setup at 4,778.3 ps where the block's own port slack is 4,745.6 ps. The
other port groups lead by at most 27.9 ps in setup and 16.6 ps in hold at SS. In integration-4 the largest lead was
26 ps, traced to the block's own derates on its input paths, which the models do not carry. Why the APB inputs now
lead by more has not been analysed.

Open
----

- slew on four scan enable pins of the bank, one net of the route stage's wire buffer ``wire1146``. On the global
  route database that net drives 41 scan enable pins over about 30 by 40 um, with 30 fF of wire at the scaled
  capacitance, and its worst pin reads 254 ps there, inside the repair's 272 ps target (15% margin). Extracted, the
  same pin reads 327 ps at FF, 1.29 times the scaled estimate. The 5 pins that the route stage left over the limit
  with the scaled capacitance are the clock muxes' inputs and one scan input, not these, and a third electrical repair
  on that database adds nothing. The net has to be split by a rule that the estimate does not hide, such as a fanout
  limit for the repair, which has not been tried.
- the integration check on the APB inputs.
- The run was not one make from start to end: it was started again at the detailed route on ae9e498, and its signoff
  run was made by hand. No layout input changed between 7ef1f89 and c61ffca.
