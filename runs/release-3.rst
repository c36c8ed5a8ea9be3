release-3: the whole run on the bridge mended in the answer's edge
==================================================================

release-3 is the layout of the RTL of 52beebb, whose APB bridge holds an answer that the internal apb reset masks in the
edge that raises it (bench-7). The machine's cache was empty, so every stage ran from a clean clone of 6057381 with an
empty build folder: ``make cts NUM_CORES=8`` from 14:29 UTC, then ``make signoff NUM_CORES=8 SIGNOFF_CORES=12
SIGNOFF_FLAGS=--record RUN=release-3`` from 15:22, as soon as the clock tree had ended. The checkout took in d09501c
(the ECO stage's threshold swaps) at about 15:05 and 1cb2a3f (the empty pending list) at 18:52, each before the stage
that reads it; neither changes an input of an earlier stage, so the content stamps kept every database before the ECO.

Against release-2 the run has two flow changes: the route stage's repair splits every net of more than 32 loads
(592df0c), and the ECO stage swaps the logic cells of the setup paths below 8 ps at SS to their super-low threshold
flavor before its hold repair (d09501c).

Stages
------

================== ============= ==========================================================================
stage              ended (UTC)   notes
================== ============= ==========================================================================
synthesis          14:40         8 threads
floorplan, grid    14:42
placement          14:46         design area 19,903 um2
clock tree         15:22         core_clk skew 56.5 ps at SS, setup -17.5 ps with placement estimates
route stage        16:02         40 minutes on 8 threads
detailed route     17:52         1 h 50 min on 12 threads, no violation left after iteration 14
reroute            17:54         nothing to route again
ECO                18:37         threshold swaps (27 cells), hold repair in both modes (104 and 36 buffers),
                                 detailed route of 277 changed nets to no violation
final database     18:46         with its DEF, netlist and SPEF
GDS and views      18:53
hand-off           19:05         the folder with its manifest, and the text views put under ``handoff/``
signoff run        19:52         12 cores, beside our own scripts
================== ============= ==========================================================================

The detailed route took 1 h 50 min here against 1 h 9 min in release-2, on a machine of 15 cores at 2.0 GHz.

Global route
------------

============================================ ================ ================
figure                                       release-2        release-3
============================================ ================ ================
first electrical repair                      1,004 buffers    1,429 buffers
                                             on 503 nets      on 689 nets
first setup repair                           505 buffers      288 buffers
second electrical repair                     94 on 49 nets    435 on 219 nets
second setup repair                          12 buffers       none needed
hold buffers                                 182              184
setup at SS, kit's capacitance               +6.0 ps          +8.8 ps
hold at SS and FF                            +23.2, +9.7 ps   +20.2, +9.6 ps
setup at SS with 1.35x capacitance           -26.4 ps         -30.5 ps (TNS -290 ps)
slew pins with 1.35x capacitance             5                2
overflow                                     0                0
design area                                  21,179 um2       21,270 um2
============================================ ================ ================

The fanout limit adds about 425 buffers to the first electrical repair. The largest fanout left is 28
(``load_slew1015``), and the two scaled slew pins are the core clock mux's inputs.

Detailed route
--------------

Violations after each iteration: 70,527 (0), 25,037, 25,005, 3,773, 1,530, 947, 542, 361, 248, 189, 69 (10), 19, 8,
8 and 0 (14).

Extracted wires
---------------

The ECO stage's report (``build/flow/5_4_eco.rpt``) on the extracted wires of the rerouted database (before) and of its
own routed database (after):

====== ========================= ========== ==========
mode   figure                    before     after
====== ========================= ========== ==========
func   setup SS WNS              -24.2 ps   +10.4 ps
func   hold SS, TT, FF WNS       +24.4,     +24.4,
                                 +11.6,     +15.4,
                                 -1.0 ps    +7.6 ps
shift  setup SS WNS              +178.3 ps  +178.3 ps
shift  hold SS, TT, FF WNS       -12.5,     +9.8,
                                 +5.5,      +11.2,
                                 -1.0 ps    +7.6 ps
both   slew pins SS, TT, FF      0, 0, 0    0, 0, 0
both   capacitance pins          0          0
====== ========================= ========== ==========

The fanout limit removed every slew miss: release-2's rerouted database had 2, 0 and 4 pins, all on one scan enable
net of 41 loads. Setup instead missed by 24.2 ps at SS on five ends, all operand registers of the regressor bank's
lanes 2 and 3 (``gen_lane[2].b_value[12]`` at -24.2 ps, ``gen_lane[3].b_value[27]`` at -12.1 ps,
``gen_lane[3].a_value[12]`` at -7.4 ps, read on the rerouted database with its SPEF). Release-2 had +21.4 ps there.
The ECO stage had no setup repair, because its buffers could only be routed along detours in the bank (eco-6), so the
threshold swap was added for this run: 27 logic
cells on the paths of those five ends went to their SLVT flavor, which took setup to +10.4 ps on the same extracted
wires, and the routed and extracted ECO database reads the same +10.4 ps, because no swapped cell lost a wire.

Signoff
-------

The make's own signoff run (``--record``, 12 cores, 19:05 to 19:52, the routing check last)::

    SIGNOFF PASS lomond_dpdo: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

- slack passes 36 of 36 items: setup at SS +10.4 ps (func) and +167.3 ps (shift), hold at worst +7.6 ps (FF, both
  modes), +24.4 and +16.5 ps at SS
- electrical passes: no pin over a limit, worst slew 302.1 ps at SS (``u_regressor_bank/_26801_/A1``) for 320 ps,
  worst capacitance 19.51 fF at FF for 23.04 fF
- clocks: core_clk skew 67.4 ps for 80 ps, clock slew 20.2 ps at TT, port skew 38.9 ps
- ir: VDD 1.70% (11.9 mV), VSS 1.60% (11.2 mV), both at the coefficient macro; power 100.4 mW on the workload
- routing, drc and lvs pass, with no router violation and 1.13 m of wire
- bench 18 of 18, coverage 100% of lines and 99.76% of branches, mutants 28 of 30 and 19 of 20 (survivors 17, 25
  and 107), gatesim 24 of 24, equiv, rtl, crossings and rebuilt (8 of 8) pass

It wrote 17 figures to ``runs/signoff.csv`` (setup 0.010441 ns, hold 0.007554 ns, cell area 17,098.2 um2, 121,087
cells at synthesis).

Our own scripts all pass: utilization 56.21% of the L, SLVT 30.41% of cells (40,727 of 133,942), hold buffers 2.28%
of cell area, the clock tree check (core_clk 323.6 ps mean and 67.4 ps skew at SS, fb_clk 212.0 ps and 21.5 ps, all
seven offsets inside their tolerance), the 16 scan chains, both power-up sequences of the four-state reset simulation,
the abstract check and the integration check.

Not run
-------

- The signoff run under the release bars (``--release``), which compares the figures with ``runs/signoff.csv``, was
  not made on this build.
- The threshold swap has been run on this one database. Its 8 ps target and the candidate rule (logic cells only, no
  clock net, no flop) are set from this run and have not been tried on another route.
