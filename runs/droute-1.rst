droute-1: first detailed routing
==================================

The first detailed routing stage ran on the route-2 database (commit a4ec0bf's flow) on 12 threads. It placed 158,339
fill and decap cells of all three threshold voltages, then routed with up to 64 iterations. The first run stopped at
once on a deprecated option (``DRT-0509 -bottom_routing_layer is deprecated``); the layers come from
``set_routing_layers``, and the option was removed.

The violations fell slowly after the first iterations:

========= ============ ==================
iteration violations   minutes
========= ============ ==================
0         85,776       12.8
1         51,528       13.8
2         56,911       11.8
3         29,133       11.2
4         21,305       8.2
5         17,249       6.6
6         14,094       6.2
7         12,560       5.4
8         11,028       7.5
9         9,002        8.2
10        6,341        11.8
11        5,008        15.6
12        4,281        21.6
13        3,817        25.1
========= ============ ==================

After 14 iterations and about 170 minutes the run still had 3,817 violations and each iteration took longer (the
last four shared the machine with a CI run and the place-6, cts-3 and route-3 runs). It was still going when this
record was committed, so no routed database, final view or GDS exists yet.

At the fifth iteration 16,759 of the 17,249 violations lay in the regressor bank (x = 20 to 80 um, y = 80 to 140 um),
the same area where global routing first overflowed. They are shorts, end-of-line keep-outs and cut spacing on M2 to
M4, the usual marks of too many wires through too few tracks::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0   1682      0   1434      0    229      0    146      0
    Short                0   5130    433   3497    101   2998    122    965     25    401     19     42
    eolKeepOut           0   9369      0   6040      0   7694      0   2790      0    738      0     75

(iteration 2). The cure is in the placement (place-6): a lower target density halves the bank's congestion at global
route and needs no other change.
