cts-6 and cts-7: the clock tree on the spread placement
=======================================================

cts-6 ran the clock tree stage of commit 61a36e0 on place-8 (the regressor bank spread, runs/bank-1.rst). With the
bank's registers spread over a larger area, the unit gates' branches grew, and core_clk moved further from both
limits than on cts-5 (place-7).

cts-7 ran the same stage with the clock gate copies of cts-4, changed in two ways after what cts-4 showed: groups of
about 256 registers instead of 128 (24 copies instead of 51), so fewer copies of one gate have to be balanced against
each other, and ``repair_design`` right after the copies, which buffers the shared enable nets. This is the committed
clock tree stage now (``flow/scripts/cts.tcl``, ``flow/scripts/clone_gates.tcl``). Both ran in scratch folders on the
place-8 database, cts-7 on 2 threads. A second copy of cts-7 with ``-balance_levels`` gave identical results; the tool
reports the option as obsolete (``CTS-0132``).

Clock figures are from the stage's report (registers only, placement parasitics):

=========================== ============== ============== ==============
figure                      cts-5          cts-6          cts-7
=========================== ============== ============== ==============
placement                   place-7        place-8        place-8
clock gate copies           none           none           24
core_clk mean insertion, SS 363.8 ps       380.3 ps       302.8 ps
core_clk skew, SS           66.7 ps        104.7 ps       69.8 ps
fb_clk mean and skew, SS    181.1, 11.3 ps 175.9, 19.2 ps 175.1, 19.5 ps
setup WNS, SS               -17.8 ps       -9.3 ps        -28.8 ps
setup TNS, SS               -55.8 ps       -25.2 ps       -203.6 ps
hold WNS, SS and FF         21.4, 7.7 ps   24.6, 8.1 ps   14.7, 6.7 ps
hold buffers                3,821 (1.66%)  4,196 (1.82%)  3,199 (1.39%)
worst slew                  met            met            met (319.5 ps for 320 ps)
=========================== ============== ============== ==============

cts-7 meets both core_clk limits with margin and needs the fewest hold buffers. Its setup miss is again in the filter,
between two copies of the filter's gate::

    25.5  253.6 ^ u_bl_filter/u_clock_gate/u_icg_clone3/GCLK (ICGx2_ASAP7_75t_R)
   ...
     0.9  317.6 ^ u_bl_filter/tap[0][4]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   ...
    27.9 1190.4 ^ u_bl_filter/u_clock_gate/u_icg_clone5/GCLK (ICGx2_ASAP7_75t_R)
   ...
     0.1 1264.4 ^ u_bl_filter/low[0][22]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   ...
   -28.8   slack (VIOLATED)

The launching copy's branch is 53 ps later than the capturing one's. The filter's multiply paths from ``tap`` and
``value`` into ``low`` and ``high`` are the longest logic of the block, and they cross between the copies' groups. The
next step is to group the filter's registers by these paths rather than by location alone, or to give that path a
scheduled offset.
