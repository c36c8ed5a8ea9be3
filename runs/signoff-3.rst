signoff-3: make signoff with the reroute stage
==============================================

``make signoff SIGNOFF_CORES=12 SIGNOFF_FLAGS=--record`` at commit bf3430d, in the build folder of signoff-2. That
commit adds the reroute stage between the detailed route and the final database and changes nothing that the earlier
stages read, so their stamps matched (checked stage by stage before the run) and make started at the reroute: the
reroute (reroute-1, 50 minutes on 12 threads), the final database, the GDS and the views (23 minutes), the whole
signoff run (55 minutes on 12 cores, its routing check last) and our own scripts. The RTL and the flow before the
detailed route are those of signoff-2 (commit 7160ee8).

Verdict
-------

::

    SIGNOFF OPEN lomond_dpdo (not signed off): 22 passed; open: routing, lvs, slack, clocks, electrical; not
    applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every failing item is under a row of ``signoff/pending``.

Against signoff-2
-----------------

======================= ================== ==================
figure                  signoff-2          signoff-3
======================= ================== ==================
route violations        4                  2 (the two shorts)
signoff routing items   4 fail             3 fail (Short/M2, Short/M3, shorts)
lvs                     2 shorts           2 shorts
setup at SS (func)      -105.0 ps, 92      -104.9 ps, 92
hold at FF              -10.1 ps, 102      -10.1 ps, 102
slew pins over at SS    720                721
capacitance pins at SS  1                  1
clock slew at TT        106.4 ps, 48       106.4 ps, 48
wire                    1,101,743 um       1,101,728 um
======================= ================== ==================

The two M3 spacings are gone, and every other figure moved by a few tenths of a picosecond at most. The shorts stay
in the patch of crowded entry clock gates that ``runs/reroute-1.rst`` describes.

Our own scripts
---------------

========================= ====== ===================================================================================
script                    result figures
========================= ====== ===================================================================================
``measure_design.py``     pass   utilization 55.43% of the L, SLVT 28.34%, hold buffers 2.04%, as in signoff-2
``clock_tree.py``         fail   core_clk 301.8 ps mean and 101.8 ps skew at SS, the same 4 of 16 offsets off the list,
                                 as in signoff-2
``scan_shift_sim.py``     pass   16 chains
``reset_sim.py``          fail   sequence ``own``: 600 unknown readings in 200 samples; ``together``: pass
``check_floorplan.py``    pass   abstract check on the LEF view
========================= ====== ===================================================================================

``make signoff`` ended with status 2, from the clock tree and reset scripts.
