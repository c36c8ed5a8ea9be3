signoff-1: the first whole signoff run
======================================

``make signoff SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record`` on the final database of droute-5 (place-8, clock tree cts-7,
global route route-5), with the flow and constraints of commit ab08c87. The build folder held the results of the
earlier stages with stamps equal to that commit's inputs, so make reran only the final stage (on 4 threads), the GDS,
the views and the picture, then ran ``signoff run signoff/lomond_dpdo.toml -j 8 --record`` and our own scripts. A
build of every stage from an empty folder was not made in this run; it takes about four hours, three of
them in detailed routing.

Verdict
-------

::

    SIGNOFF FAIL lomond_dpdo (not signed off): 23 passed; failed: routing, ir, slack, clocks, electrical; not
    applicable: frozen, antenna, rebuilt, levels, faults, record

The pending list held only the project's own clock rows when the run started. Every failed item of the run now has a
row in ``signoff/pending``; a run with that list has not been made, so the verdict that it gives (SIGNOFF OPEN if
every row matches its item) is not shown yet.

======================= ========= ==================================================================================
check                   result    what it found
======================= ========= ==================================================================================
lock, design            pass
bench, coverage         pass      18 of 18 and 3 of 3 items
mutants                 pass      2 of 2 items (93.3% of the 30 mutants, 90.0% of the 20 in control logic)
gatesim                 pass      24 of 24 on the synthesized and the final netlist
size, structure         pass
equiv, rtl              pass      the final netlist against the synthesized one and the RTL (scan_en = 0, test_mode = 0)
crossings               pass      10 of 10
placement, macros, grid pass
routing                 fail      5 of 6: one M3 spacing violation, VSS and u_regressor_bank/_08935_ at
                                  (34.913, 109.064) um; no open and no short
antenna                 n/a       the kit has no antenna rules
drc                     pass      3 of 3 items
lvs                     pass      7 of 7; no device extraction (the kit has no LVS deck), connectivity traced to pins
parasitics, corners     pass
power                   pass      6 of 6 items, on the bench workload
ir                      fail      VDD 2.01% (14.1 mV at the coefficient macro) for 2%; VSS passes
slack                   fail      28 of 36 items pass; the misses are below
clocks                  fail      14 of 16: clock slew at TT 102.7 ps for 60 ps on 37 of 10,269 pins, in both modes
electrical              fail      0 of 13: slew and capacitance in the regressor bank at every corner and mode, and 33
                                  ports with no buffer (scan_clk, the 16 scan inputs and the 16 scan outputs)
sdc, constrained,       pass
exceptions
goals, record           pass, n/a 3 of 3 goals; record wrote 17 figures to runs/signoff.csv (nothing to compare yet)
levels, faults, frozen, n/a       nothing of the kind is listed
rebuilt
======================= ========= ==================================================================================

Timing misses
-------------

======================= ============ ======================== ===================================================
item                    worst (ps)   endpoints missing        worst path
======================= ============ ======================== ===================================================
setup/func/SS           -124.0       87 of 21,445             slot_index[0] -> bank entry 0 clock gate enable
hold/func/FF            -8.5         54 of 21,427             u_residual ii_lo[8] -> bank lane 2 b_value[15] SI
hold/shift/SS           -201.1       145 of 31,820            apb reset synchronizer -> apb_to_core sync_stage1 D
hold/shift/TT           -160.2       136 of 31,820            as at SS
hold/shift/FF           -142.5       194 of 31,820            as at SS
output_hold/shift/SS    -75.1        36 of 54                 apb_prdata[3]
output_hold/shift/TT    -71.0        36 of 54                 apb_prdata[5]
output_hold/shift/FF    -69.9        36 of 54                 apb_prdata[5]
======================= ============ ======================== ===================================================

The other 28 slack items pass.

The worst setup path (signoff's ``timing/func/SS/setup.rpt``, times in ns)::

    0.3377 ^ u_sequencer/slot_index[0]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
    0.4103 v u_sequencer/slot_index[0]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L)
    0.4417 ^ u_sequencer/_1347_/Y (INVx1_ASAP7_75t_SL)
    0.4680 ^ u_regressor_bank/_25051_/Y (BUFx12f_ASAP7_75t_SL)     fanout 9,  44.6 fF
    0.5459 ^ u_regressor_bank/_25064_/Y (BUFx12f_ASAP7_75t_SL)     fanout 10, 15.8 fF
    0.6010 ^ u_regressor_bank/_25116_/Y (BUFx4f_ASAP7_75t_SL)      fanout 10, 45.7 fF
    0.6851 ^ u_regressor_bank/_25203_/Y (BUFx3_ASAP7_75t_SL)       fanout 10, 20.6 fF
    0.7474 ^ u_regressor_bank/_28671_/Y (BUFx3_ASAP7_75t_SL)       fanout 10, 30.2 fF
    0.8533 ^ u_regressor_bank/_30376_/Y (BUFx3_ASAP7_75t_SL)       fanout 10, 44.6 fF
    0.9440 ^ u_regressor_bank/_31856_/Y (BUFx3_ASAP7_75t_SL)       fanout 10, 51.2 fF
    1.0114 ^ u_regressor_bank/_47474_/Y (AND3x1_ASAP7_75t_SL)
    1.0494 ^ u_regressor_bank/_47475_/Y (BUFx2_ASAP7_75t_SL)
    1.1702 ^ u_regressor_bank/_48193_/Y (AO21x1_ASAP7_75t_SL)      24.8 fF, slew 271 ps
    1.1930 ^ u_regressor_bank/gen_bank[1].gen_entry[0].u_clock_gate/u_icg/ENA (ICGx2_ASAP7_75t_R)
    1.1911 ^ u_regressor_bank/gen_bank[1].gen_entry[0].u_clock_gate/u_icg/CLK (next edge)
    -0.0300 clock uncertainty, +0.0061 reconvergence pessimism, -0.0982 library setup time
    1.0690 data required, -0.1240 slack (VIOLATED)

The slot index fans out across the whole bank through one buffer tree, whose later stages drive 30 to 51 fF each. The
next paths (to ``res_phi[0]``, -114.7 ps; ``res_phi[25]``, -99.7 ps) start at the same register. The clock gate's
clock comes from the top of the tree, 146 ps ahead of the launching register, and the ICG takes 98 ps of setup.

The worst shift-mode hold path (``timing/shift/SS/hold.rpt``, second endpoint, ns)::

    0.2040 ^ u_apb_bridge/req_wdata[24]$_DFFE_PP_/CLK    (scan_clk through the apb_clk mux and tree)
    0.2974 v u_csr/access_wdata[24]$_DFFE_PP_/D
    0.4694 ^ u_csr/access_wdata[24]$_DFFE_PP_/CLK        (scan_clk through the core_clk mux and tree)
    0.4852 data required, -0.1878 slack (VIOLATED)

Under scan_clk the apb_clk and core_clk trees hang from one clock, and the core_clk tree is about 265 ps longer. In
the functional mode these paths cross between asynchronous clocks, so the flow's hold repair, which reads only the
functional constraints, does not see them.

Our own scripts on the final database
-------------------------------------

``make -k final_checks`` ran after the signoff run, on the final database, its netlist and its LEF abstract:

==================== ====== ==================================================================================
script               result figures
==================== ====== ==================================================================================
measure_design.py    pass   utilization 55.00% of the L (16,799.1 um2 of cells and taps, 4,020.3 um2 of macros in
                            37,856.7 um2); SLVT 28.61% of cells (limit 35%); hold buffers 1.56% of cell area
                            (3,591 buffers, 261.8 um2; limit 10%)
clock_tree.py        fail   core_clk mean 299.0 ps at SS (limit 350), skew 86.8 ps over 10,084 sinks with 16
                            listed offsets left out (limit 80); fb_clk 180.1 ps, 31.3 ps; apb_clk 164.3 ps, 6.3 ps;
                            all 16 listed offsets match the built tree (``runs/offsets-signoff-1.rst``)
scan_shift_sim.py    pass   16 chains shifted through the final netlist (785 cycles)
reset_sim.py         fail   cap_trigger, cap_phase and irq stay unknown after the resets are released at 276.7 ns
                            (600 unknown readings in 200 samples); apb_pready, apb_pslverr and scan_out are known
check_floorplan.py   pass   ``--only abstract`` on the LEF view: 220.32 x 220.32 um, one OVERLAP shape, 35
                            obstructions, 243 pins, none off the L
==================== ====== ==================================================================================

The four-state reset simulation ran on a design netlist for the first time here. The synthesized netlist
(``build/flow/1_synth.v``) gives the same three unknown outputs, so layout is not the cause; the cause is not found
yet.
``make signoff`` therefore ended with status 2 after 58 min 37 s.

Figures
-------

From the run's figures: power 103.6 mW on the bench workload at 1.0 GHz (macros 74.1 mW, internal 65.9 mW,
switching 12.0 mW, leakage 2.1 mW, clock 7.4 mW); static IR drop 2.01% (14.07 mV) on VDD, 1.81% (12.7 mV) on VSS;
130,419 placed cells with 16,637.7 um2 of cells and 4,020.3 um2 of macros; wire 1,099,045 um and 1,625,224 vias;
53,360 timed endpoints, 16 exceptions over 228 endpoints; mean clock arrival at SS 299.0 ps (core_clk), 181.0 ps
(fb_clk), 164.3 ps (apb_clk); worst clock slew 102.7 ps. Signoff's utilization figure, 44.6%, divides by the core's
bounding box (46,656 um2); over the L it is 55.0% (``scripts/measure_design.py``).
