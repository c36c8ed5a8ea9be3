bank-3: the regressor bank's entry gates at their registers, and the bank spread to its lower edge
===================================================================================================

signoff-2's detailed route started from 73,094 violations, took 4 h 36 min on 12 threads and kept two shorts. The
violation reports it wrote every five iterations place the late violations in two spots of the regressor bank::

    iteration   violations   (30-40, 90-100) um   (40-60, 50-60) um
    5           3,554        422                  652
    10          579          160                  292
    15          147          62                   63
    20          55           26                   14

Cause
-----

We mapped the placed design in 10 um tiles (signal pins per um2, bank cells marked) and listed every clock gate with
the spread of its registers.

- The bank's read multiplexers pull bit k of every entry together, so placement spreads each entry's 32 registers
  over the bank's bit slices, 80 to 150 um apart (half perimeter). The 58 entry gates (ICGx2) sit beside their enable
  logic instead, 60 to 130 um from their registers' centre. In signoff-2's placement 18 of them share the tile at
  (30-40, 90-100) um, and each gated clock crosses the bank.
- The partial blockage that spreads the bank ended at y = 60 um. The bank's entry registers were packed below it at
  17.4 to 18.1 pins per um2 (tiles at y = 40 to 60 um), against 12 to 13 inside it and 14 to 16 in the rest of the L.
  That strip is the second spot.

Changes
-------

- ``flow/scripts/clone_gates.tcl``: a clock gate whose registers span more than 40 um gets one copy for every group
  of about 8 of them, placed at the group's centre. The copies share the enable and test inputs, as the unit gates'
  copies already did. The entry gates become 217 (a group that the clustering leaves empty gets no copy).
- ``flow/scripts/place.tcl``: the blockage reaches down to y = 30 um.
- ``flow/scripts/route.tcl``: setup repair at global route works on every violating endpoint (``-repair_tns 100``).

Runs
----

All on the placement inputs of bank-2 (RTL with five bank select copies, before the reset change), 4 threads,
beside other jobs.

- place-9: the blockage to y = 30 um. The bank lies at y = 60 to 150 um with no tile above 13.4 pins per um2; the
  strip below it now holds other logic at 7.7 to 10 pins per um2. Setup at placement -28.2 ps (bank-2: -18.9 ps).
- place-10: instead of the blockage, padding of one site on both sides of every bank cell. The global placer does not
  read padding set on single instances (the same average instance area, 0.143 um2, in its log), so the bank was left
  at 17 to 18 pins per um2 everywhere. Not adopted.
- cts-12: the clock tree stage on place-9 with the gate copies (239 copies, 65 of them of the unit gates as before).
  Traced through the tree's buffers, an entry gate's registers now span 19.7 um (median, 68.2 at most) and the gate
  lies 1.5 um (median) from their centre; in cts-10, with one gate for each entry moved to its registers' centre, the
  span was 77.9 um (117.8 at most).
- route-10: the global route of cts-12 with the committed repair (``-repair_tns 0``).
- route-11: as route-10 with reserves of 0.45 on M2 and 0.35 on M3 (0.15 above).

================================ ================= ================= =================
figure                           cts-9, route-8    cts-12, route-10  route-11
================================ ================= ================= =================
core_clk after tree and trim     334.0, 71.2 ps    332.6, 51.6 ps    as cts-12
  (SS, placement), mean, skew
setup after the tree (SS)        -13.7 ps, -51.8   -34.2 ps, -324.0  as cts-12
hold after the tree (SS / FF)    +18.4 / +6.8 ps   +16.7 / +7.7 ps   as cts-12
hold buffers after the tree      3,343 (1.45%)     3,506 (1.50%)     as cts-12
shift-mode hold buffers          not recorded      829               as cts-12
global route overflow            0                 0                 0
global route, its own time       not recorded      3 min 17 s        12 min 45 s
wire length at global route      not recorded      1,248,991 um      1,326,605 um
repair buffers at global route   not recorded      363               1,202
setup at global route (SS)       -21.1 ps, -92.2   -27.1 ps, -302.9  -60.2 ps, -868.6
hold at global route (SS / FF)   +18.5 / +10.0 ps  +22.1 / +10.0 ps  -21.3 / -72.4 ps
worst slew at global route       -69.3 ps          -54.5 ps          -520.8 ps
global route stage, wall clock    not recorded      22 min            1 h 9 min
================================ ================= ================= =================

The worst setup paths after the tree and at global route lie in the filter's, the basis unit's and the residual
unit's multipliers (``u_bl_filter/tap`` to ``u_bl_filter/low`` and ``high``, ``u_basis`` ``factor_b`` to ``low``,
``u_residual/coef_q`` to ``qq_hi``), with about 820 ps of logic at SS. The repair at global route had worked on the
worst endpoint alone and stopped. Run again on route-10's database with ``-repair_tns 100 -max_passes 200`` it took
the 28 violating endpoints from -27.1 ps to -4.7 ps (TNS -302.9 to -4.7 ps) in 452 s, with 65 buffers inserted, 9
removed and 83 cells resized (50 of them to a faster threshold voltage); hold at SS then read -2.6 ps, which the hold
repair that follows in the stage takes. The stage now repairs that way.

droute-6
--------

The detailed route stage on route-10's database (array multipliers, the repair of f3c23d2, so setup -27.1 ps), on 12
threads, started beside the other runs of this record, signoff's function checks and two CI runs; the load average
stayed between 13 and 27 on the 15 cores, so wall times are longer than the router's own work. Per iteration:

=========== ============ ============ ============ ============
iteration   droute-6     wall time    CPU time     signoff-2
=========== ============ ============ ============ ============
pin access               19 min       1 h 28 min   7 min
0           64,124       37 min 54 s  4 h 20 min   73,094
1           27,283       26 min 37 s  4 h 17 min   36,459
2           28,113       21 min 10 s  3 h 19 min   36,478
3           7,405        10 min 23 s  1 h 42 min   11,096
4           3,010        5 min 10 s   44 min       5,565
5           1,647        3 min 30 s   27 min       3,554
7           818          2 min 29 s   18 min       1,760
10          195          5 min 15 s   15 min       579
11          76           4 min 18 s   10 min       408
15          25                                     147
19          20           51 s         2 min        83
=========== ============ ============ ============ ============

The first pass's CPU time is the same as signoff-2's, and its violations are 12% fewer. From the third iteration on
the count falls two to four times faster, and at the fifteenth 25 are left against 147. We stopped the run in its
twentieth iteration, with 20 violations left after the nineteenth (signoff-2: 83), to free its memory (peak 24.0 GB)
for another run; it wrote no database. No entry gate stands in the violations any more. The
report written at the fifteenth iteration holds 25: 14 shorts, 10 metal spacings and one cut spacing, 24 of them on
the bank's nets and 14 against a rail, spread over (30 to 70, 80 to 150) um with no more than 5 in one 10 um tile.

Open
----

- The bank still holds every late violation. Its multiplexer logic is at 12 to 13 pins per um2; a lower density for
  the bank, or the first level of its operand selection placed with the entries, is the next step. place-12 (the
  committed flow on synth-7's netlist with the blockage at 40% in place of 30%, not committed) put the bank's inner tiles at 10.8 to
  12.1 pins per um2 and setup at placement at +1.3 ps, but the logic beside the bank rose to 18.9; it has not been
  routed.

- route-11 moved 114,000 of M2's demand and 84,000 of M3's up to M4 to M7, but its router took four times as long,
  repair added three times the buffers, and after the incremental routes of its repairs setup read -60.2 ps (the
  residual's operand select into the bank), hold -72.4 ps at FF and slew -520.8 ps in the bank. Not adopted; its
  detailed route was not run.
