place-4: placement within 5% of the period
==========================================

Runs place-3 and place-4 placed the RTL of commit cc774b5, in which the basis and filter paths of place-1 were
shortened. Both ran the whole flow from synthesis in 14.5 minutes on 4 threads. Place-4 also turned the coefficient
macro to face west: in place-3 its residual logic had been placed south-west of it, behind its pins, which the
floorplan check reported.

From ``3_place.rpt`` of place-4::

    Design area 20358 um^2 43% utilization.
    tns max -29.0
    wns max -23.1
    worst slack min -18.5

The worst setup paths now end in the filter's output stage (the 35-bit sum of the near and far halves with its
rounding and saturation), 23 ps short; in place-3 the same stage was 1.7 ps short. Both are inside the 50 ps that the
placed design may miss by before the clock tree. The floorplan check passed all its items on place-4::

    outline          die L 222.480 x 222.480 um, notch 88.560 x 100.440 um (39.81% x 45.15%)  PASS
    utilization      51.92% of the core L in 2_floorplan.odb (10273 flops at scan area), ...  PASS
    macro_logic      12 macros, 0 with their logic behind the pins  PASS

Not yet checked on this database: scan chains (not stitched), the LEF abstract (not written), hold after repair, and
anything after the clock tree.

============ ============ ========
figure       place-1      place-4
============ ============ ========
WNS (ps)     -412.6       -23.1
TNS (ps)     -102,249.8   -29.0
hold (ps)    -18.1        -18.5
============ ============ ========
