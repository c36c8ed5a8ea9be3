signoff-2: make signoff from a clean checkout, through detailed routing
=========================================================================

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

The route was written (``5_2_route.odb``) 6 h 14 min after the make started. The make then went on to the final
stage; the final database, the GDS, the views and the whole signoff run did not finish before the run was stopped,
so no signoff result came from it.

Open
----

The whole signoff run of this flow, from the detailed route on, is still to be made. The last whole run is still
signoff-1, and ``signoff/pending`` still lists its misses.
