bank-1: room for the regressor bank (place-8)
=============================================

Detailed routing stalled in the regressor bank on both routed trials (droute-1, droute-2). The same bank dominates the
global route probe (25% reserve, three rounds, no repair) on the synth-6 netlist's placement (place-7): 889
overflowing tiles, all but a few between x = 20 and 80 um and y = 80 and 120 um. The placer's log shows why the lower
target density of place-6 helped so little::

    [INFO GPL-0019] Utilization:                    66.086 %
    [WARNING GPL-0302] Target density 0.6000 is too low for the available free area.
    [INFO GPL-0023] Placement target density:       0.6700

The cell padding of one site on each side inflates the cells to 66% of the free area, so the placer raised the target
density to 0.67, and the bank sat at the density of the whole L.

Each variant below ran the place stage of commit cb6db26 from the same power grid database, with only the global
placement line changed, on 4 threads, followed by the probe. The partial blockage covers x = 10 to 100 um and y = 60
to 160 um and was removed after global placement.

================================= ====== ======== ============ ============ =================
variant                           tiles  overflow worst tile   placed WNS   placed TNS
================================= ====== ======== ============ ============ =================
place-7: padding 1, no blockage   889    1,152    6            -4.0 ps      -5.3 ps
padding 2 on the bank's cells     1,061  1,427    6            -4.0 ps      -4.0 ps
padding 0, no blockage            3,075  4,892    8            -15.7 ps     -15.7 ps
padding 1, blockage at 85%        291    344      4            -7.1 ps      -9.4 ps
place-8: padding 0, blockage 70%  137    156      3            -4.0 ps      -4.9 ps
================================= ====== ======== ============ ============ =================

The placer ignores per-instance padding (``set_placement_padding -instances``): its movable area was unchanged, and
only the legalizer spread the bank's cells, which made it worse. Without padding or blockage the bank packs tighter
still. A blockage at 45% kept during legalization made the legalizer run for over 20 minutes before it was stopped; at
45% the bank also left the blocked area for the south arm, where the probe found 3,513 overflowing tiles. Removing the
padding frees the room that the blockage needs: place-8 leaves the bank at about 0.42 and the rest of the L at 0.60, and
cuts the probe's overflow by a factor of seven, with the placed slack unchanged.

The place stage now does this (``flow/scripts/place.tcl``). ``runs/3_place.png`` shows place-8, with the bank as the
sparser square in the middle of the west arm. Whether detailed routing now converges is the next run (droute-3).
