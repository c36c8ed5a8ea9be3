signoff-2: make signoff from a clean checkout
=============================================

``make signoff SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record`` in a fresh clone with an empty build folder, for the second
whole pass: the first from a clean checkout, and the first with the shift-mode changes of cts-8 and the frozen
outline drawn as fixed. It started at commit e5d6173. The CI run of that commit failed in the shift simulation of the
placed netlist::

    stitched.v:264162: error: 'scan_out_11_port222' has already been declared in this scope.
    stitched.v:123122:      : It was declared here as a net.
    scan_shift_sim: FAIL: compile failed (exit 33)

``insert_buffer`` appends the same number to the buffer's name and to its net's name, and the place stage had given
both the same base (``scan_out_11_port``), so the written netlist held an instance and a net of one name. Commit
7160ee8 gives the buffer ``<port>_port_buf`` and the net ``<port>_port_net``; its CI run on a clean clone passed (39
min on 4 threads: 78 tests, signoff's function checks, placement, the early run, the floorplan check and 16 chains in
the shift simulation). The make was stopped during its global route stage, the clone moved to 7160ee8, and the same
build folder went on from placement: synthesis, floorplan and power grid had the same inputs in both commits, and
every later stage ran again.

Stages
------

Every stage on 4 threads, detailed routing on 12.

============== ========================================================================================================
stage          result
============== ========================================================================================================
synthesis      15,656 um2 of cells (flip-flops at their scan flops' area) and 4,020 um2 of macros, as synth-6
floorplan      the frozen outline, box 220.32 um, notch 88.56 x 99.36 um: 52.0%
placement      setup -4.0 ps (TNS -4.9 ps) at SS, as place-8; 33 scan port buffers
clock tree     as cts-8: core_clk 302.8 ps mean, 69.8 ps skew at SS; setup -28.8 ps (TNS -203.6), hold +14.7 (SS) and
               +6.7 ps (FF) with 3,199 hold buffers (1.39% of cell area); scan_clk balance 6 buffers (fb_clk) and 7
               (apb_clk), the means then 435.3 and 429.7 ps against core_clk's 439.7 ps; shift hold -68.9 / -65.3 ps
               before its repair and +7.4 / +9.9 ps after, with 880 hold buffers
global route   overflow 0; setup -41.0 ps (TNS -600.0) at SS, hold +17.2 (SS) and +9.2 ps (FF) after 674 more hold
               buffers; worst slew -5.0 ps at a lane 3 scan input; no capacitance miss (route-7)
detailed route 40 iterations in 4 h 35 min 48 s (peak 24,215 MB): 4 violations left (below)
============== ========================================================================================================

The worst setup path at global route runs inside the band-limiting filter (``u_bl_filter/tap[1][2]`` to
``low[1][23]``, -41.0 ps); route-5 read -43.1 ps there.

Detailed routing
----------------

Violations at the end of each iteration, with its elapsed time (``5_2_route.log``)::

    iteration   0      1      2      3      4     5     6     7     8     9    10   11   12   13   14   15
    violations  73,094 36,459 36,478 11,096 5,565 3,554 2,352 1,760 1,285 1,057 579  408  321  270  197  147
    minutes     23.2   24.2   19.1   11.7   6.4   4.8   4.3   5.0   5.8   5.4   7.5  9.0  7.4  12.4 16.1 18.1

    iteration   16     17     18     19     20    21    22    23    24    25    26   27   28   29 to 31  32 to 39
    violations  139    139    105    83     55    53    53    51    45    45    33   33   7    7         4
    minutes     19.5   7.4    8.0    5.8    3.1   2.1   2.4   15.3  1.9   4.2   1.7  0.6  7.9  0.9       12.5

droute-5 took 13 and 14 minutes for its first two iterations, 87 minutes for iterations 10 to 21 and 2 h 59 min in
all; here the first two took 23 and 24 minutes (with trial runs on up to three more threads beside it during its
first 45 minutes) and the whole route 4 h 36 min. The route ended as bounded, with four violations in the regressor
bank (``5_2_route_drc.rpt``)::

    Short          M2  u_regressor_bank/_15414_ and gen_bank[1].gen_entry[17].entry_clk  (35.158, 95.616)
    Short          M3  u_regressor_bank/_19626_ and VDD                                 (35.007, 94.753)
    Metal Spacing  M3  u_regressor_bank/_24554_ and VSS                                 (56.505, 57.256)
    Metal Spacing  M3  u_regressor_bank/_21177_ and VDD                                 (56.697, 127.693)

The route was written (``5_2_route.odb``) 6 h 14 min after the make started. The make had just gone on to the final
stage when the run was stopped. The same build folder was kept, and ``make signoff SIGNOFF_CORES=14
SIGNOFF_FLAGS=--record`` in the same clone went on from there: its stamps matched, so it started at the final stage
and built nothing earlier again.

Final database, GDS and views
-----------------------------

The final stage (4 threads) took 7 minutes with its extraction, the GDS one minute, the views 12 minutes. The signoff
run then took 49 minutes on 14 cores (its routing check last, 2,849 s), and our own scripts 16 minutes.

Verdict
-------

::

    SIGNOFF FAIL lomond_dpdo (not signed off): 21 passed; failed: routing, ir, lvs, slack, electrical; open: clocks;
    not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The run used the pending list of signoff-1. The ir check failed only on that list's row for VDD, under which nothing
failed any more, and the electrical and slack checks also named stale rows (port buffers, shift-mode output hold).
``lock`` is not applicable in a clone outside the project's working folder; ``signoff run --only lock`` passes in
the working folder. After the run, ``signoff/pending`` was rewritten to hold exactly the misses below.

======================= ========= ==================================================================================
check                   result    what it found
======================= ========= ==================================================================================
design, bench           pass      14 of 14 and 18 of 18 items
coverage, mutants       pass      99.6% of lines, 99.3% of branches; 93.3% of the 30 mutants, 90.0% of the 20 in
                                  control logic
gatesim                 pass      24 of 24 on the synthesized and the final netlist
size, structure         pass
equiv, rtl, crossings   pass
placement, macros, grid pass
routing                 fail      4 of 8: the route's four violations (two shorts, two M3 spacings); no open
drc                     pass      3 of 3; the kit's deck ran 258 rules
lvs                     fail      6 of 7: the route's two shorts, traced in the GDS; no open
parasitics, corners     pass
power                   pass      103.7 mW on the bench workload
ir                      fail      only on the stale row: VDD 1.70% (11.9 mV) and VSS 1.60% (11.2 mV), both worst at
                                  the coefficient macro, pass their 2%
slack                   fail      31 of 37 items pass; the misses are below
clocks                  open      clock slew at TT 106.4 ps for 60 ps on 48 of 10,269 pins, in both modes, under its
                                  pending row; port skew passes in every mode and corner
electrical              fail      1 of 14: slew and capacitance in the regressor bank at every corner and mode; the
                                  33 scan ports are buffered
sdc, constrained,       pass
exceptions, goals
======================= ========= ==================================================================================

Timing misses
-------------

======================= ============ ======================== ===================================================
item                    worst (ps)   endpoints missing        worst path
======================= ============ ======================== ===================================================
setup/func/SS           -105.0       92 of 21,445             slot_index[0] -> u_regressor_bank/res_phi[0]
hold/func/TT            -3.2         6 of 21,427              u_residual phi_q[0] -> bank entry 16 register SI
hold/func/FF            -10.1        102 of 21,427            u_residual iq_lo[15] -> u_obs_capture read_phase_q[0]
                                                              SI
hold/shift/TT, FF       -3.2, -10.1  6 and 102 of 31,820      as in the functional mode
======================= ============ ======================== ===================================================

Setup in the shift mode is met at every corner (+258.7 ps at SS), and so are hold at SS in both modes (+0.2 ps) and
output hold in the shift mode. signoff-1 missed shift hold by 201.1 ps and output hold by 75.1 ps.

The worst setup path (``timing/func/SS/setup.rpt``, ns)::

    0.3346 ^ u_sequencer/slot_index[0]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
    0.4073 v u_sequencer/slot_index[0]$_SDFFE_PP0P_/QN
    0.4382 ^ u_sequencer/_1347_/Y (INVx1_ASAP7_75t_SL)
    0.4641 ^ u_regressor_bank/_25051_/Y (BUFx12f_ASAP7_75t_SL)  fanout 9,  44.6 fF
    0.5166 ^ u_regressor_bank/_25060_/Y (BUFx12f_ASAP7_75t_SL)  fanout 10, 36.3 fF
    0.6208 ^ u_regressor_bank/_25368_/Y (BUFx2_ASAP7_75t_SL)
    0.6703 ^ u_regressor_bank/wire6314/Y (BUFx16f_ASAP7_75t_R)
    0.7208 ^ u_regressor_bank/wire6313/Y (BUFx16f_ASAP7_75t_R)
    0.8709 ^ u_regressor_bank/_28621_/Y (BUFx2_ASAP7_75t_SL)    fanout 10, 51.6 fF, slew 283 ps
    0.9950 ^ u_regressor_bank/_28638_/Y (BUFx2_ASAP7_75t_SL)    fanout 10, 42.8 fF, slew 247 ps
    1.1312 ^ u_regressor_bank/_29631_/Y (OA21x2_ASAP7_75t_R)
    1.3402 ^ u_regressor_bank/_40394_/Y (AO221x1_ASAP7_75t_SL)  23.1 fF, slew 255 ps
    1.3673 ^ u_regressor_bank/res_phi[0]$_DFF_P_/D
    1.3190 ^ u_regressor_bank/res_phi[0]$_DFF_P_/CLK (next edge)
    -0.0300 uncertainty, +0.0236 reconvergence pessimism, -0.0503 library setup time
    1.2623 data required, -0.1050 slack (VIOLATED)

The worst hold path (``timing/func/FF/hold.rpt``, ns) runs between two branches of core_clk::

    0.1693 ^ u_residual/iq_lo[15]$_DFF_P_/CLK   behind the residual's clock gate and its delaybuf_0
    0.2078 v u_residual/iq_lo[15]$_DFF_P_/QN
    0.2290 v hold2741/Y (BUFx2_ASAP7_75t_R)
    0.2293 v u_obs_capture/read_phase_q[0]$_SDFFE_PP0P_/SI
    0.2276 ^ u_obs_capture/read_phase_q[0]$_SDFFE_PP0P_/CLK   behind delaybuf_18 to delaybuf_21 and the tree of the
                                                             ungated registers
    +0.0100 uncertainty, -0.0031 reconvergence pessimism, +0.0049 library hold time
    0.2393 data required, -0.0101 slack (VIOLATED)

At FF the capturing register's clock arrives 58 ps after the launching one's: the tree builder's four delay buffers
ahead of the ungated registers' tree put that branch late. Hold repair at global route had met FF by 9.2 ps with
estimated wires; no repair runs on the extracted ones.

Our own scripts on the final database
-------------------------------------

``make -k final_checks`` ran after the signoff run:

==================== ====== ==================================================================================
script               result figures
==================== ====== ==================================================================================
measure_design.py    pass   utilization 55.43% of the L (16,964.1 um2 of cells and taps, 4,020.3 um2 of macros in
                            37,856.7 um2); SLVT 28.34% of cells (37,446 of 132,134; limit 35%); hold buffers 2.04%
                            of cell area (4,753 buffers, 346.6 um2; limit 10%)
clock_tree.py        fail   core_clk mean 301.8 ps at SS (limit 350), min 255.4, max 357.2, skew 101.8 ps over
                            10,084 sinks with 16 listed offsets left out (limit 80); at FF 191.2 ps, 70.2 ps;
                            fb_clk 179.4 ps, 30.6 ps; apb_clk 160.4 ps, 5.8 ps; 12 of the 16 listed offsets match
                            the built tree (``runs/offsets-signoff-2.rst``)
scan_shift_sim.py    pass   16 chains shifted through the final netlist (785 cycles)
reset_sim.py         fail   sequence ``own``: cap_trigger, cap_phase and irq unknown (600 unknown readings in 200
                            samples); sequence ``together``: pass
check_floorplan.py   pass   ``--only abstract`` on the LEF view: 220.32 x 220.32 um, one OVERLAP shape, 35
                            obstructions, 243 pins, none off the L
==================== ====== ==================================================================================

``make signoff`` therefore ended with status 2.

The latest core_clk registers are the regressor bank's entry registers behind entry gate 27 and its lane operand
registers (+55.5 and +54.5 ps from the mean); the earliest are lane 0's (-46.4 ps). After the tree, with placement
estimates, the same tree read 69.8 ps of skew (cts-8).

Figures
-------

From the run's figures (``runs/signoff.csv``): power 103.7 mW on the bench workload at 1.0 GHz (macros 74.1 mW,
internal 66.0 mW, switching 12.1 mW, leakage 2.1 mW, clock 7.4 mW); 132,134 placed cells with 16,802.7 um2 of cells
and 4,020.3 um2 of macros; wire 1,101,743 um and 1,638,399 vias; mean clock arrival at SS 301.8 ps (core_clk),
180.2 ps (fb_clk), 160.4 ps (apb_clk); worst clock slew 106.4 ps. Signoff's utilization figure, 45.0%, divides by
the core's bounding box (46,656 um2).

Against signoff-1
-----------------

======================= ================== ==================
figure                  signoff-1          signoff-2
======================= ================== ==================
setup at SS (func)      -124.0 ps, 87      -105.0 ps, 92
hold at FF (func)       -8.5 ps, 54        -10.1 ps, 102
hold at SS (shift)      -201.1 ps, 145     +0.2 ps
output hold (shift)     -75.1 ps, 36       met
slew pins over at SS    2,701              720
capacitance pins at SS  25                 1
clock slew at TT        102.7 ps, 37       106.4 ps, 48
unbuffered ports        33                 0
IR drop VDD / VSS       2.01% / 1.81%      1.70% / 1.60%
route violations        1                  4
core_clk skew at SS     86.8 ps            101.8 ps
offsets off the list    0                  4
hold-buffer share       1.56%              2.04%
======================= ================== ==================

Open
----

Every miss above stands in ``signoff/pending``. The whole signoff run was made again on the same final database with
the rewritten list (``signoff run signoff/lomond_dpdo.toml -j 8``, 53 minutes)::

    SIGNOFF OPEN lomond_dpdo (not signed off): 23 passed; open: routing, lvs, slack, clocks, electrical; not
    applicable: lock, frozen, antenna, rebuilt, levels, faults

Every item that fails is under a row of the list, and no row is left without a failing item.
