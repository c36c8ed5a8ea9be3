release-1: the first whole run with the scaled route-stage repairs, from an empty build folder
==============================================================================================

``make signoff NUM_CORES=12 SIGNOFF_CORES=12 "SIGNOFF_FLAGS=--record --release" RUN=release-1`` from a clean checkout
of commit ba9d69e with an empty build folder, on an otherwise idle machine. It is the first whole run whose route stage
runs its electrical and setup repairs at 1.35 times the layer capacitance (route-16, ``runs/rc-1.rst``), and it is the
candidate for release 1.0. The run had not ended when this record was written (19:10 UTC); what it had reached is below.

Stage times
-----------

============================== ================ ========================================================
stage                          ended (UTC)      note
============================== ================ ========================================================
synthesis                      13:35            started 13:23
floorplan, grid, placement     13:44            design area 19,856 um2 after placement, as in signoff-5
clock tree, shift hold repair  14:18
route stage (route-16)         15:12            54 min on 12 threads
detailed route                 18:59            3 h 46 min on 12 threads, 4 violations left
reroute                        not ended        started 18:59 on the two nets of those violations
============================== ================ ========================================================

Route stage
-----------

The same figures as route-16 had on signoff-5's tree, within a few ps and pins: the first electrical repair inserted
1,173 buffers in 602 nets, setup repair 571, the second electrical repair 176 in 95 nets and the second setup repair
13; hold repair found 161 endpoints and inserted 166 buffers. Global route ends with no overflow (M2 47%, M3 50%).

=========================================== ==========================
figure at global route                      release-1
=========================================== ==========================
setup SS WNS, the kit's capacitance         +5.4 ps
hold SS / FF                                +22.5 / +10.0 ps
setup SS WNS with the repairs' x1.35        -29.5 ps (TNS -393.7 ps)
slew pins with the repairs' x1.35           20
slew pins, the kit's capacitance            1 (``gen_lane[3].u_lane/total_q[11]$_DFF_P_/SI``, 357.4 ps)
capacitance pins                            0
design area                                 21,220 um2
=========================================== ==========================

The one slew pin at the kit's figures is a scan input behind hold buffers, which hold repair adds after the last
electrical repair.

Detailed route
--------------

The detailed route started at 15:13 on 12 threads (peak 22.3 GB). Violations at the end of each iteration, against
signoff-5, whose route stage had repaired with the kit's capacitance:

========== ============ ============
iteration  release-1    signoff-5
========== ============ ============
0          77,907       75,505
1          34,362       30,496
2          35,586       31,106
3          9,872        6,840
5          3,654        1,590
8          1,347        599
10         447          139
11         270          49
13         199          23
14         122          23
========== ============ ============

After iteration 14 (17:54 UTC, 2 h 41 min into the stage, when signoff-5's detailed route had ended with none after
29 iterations in 2 h) the count fell to 82, 64, 47 (iterations 18 to 20), 12 (21 to 26), 7, 5 (29 to 34) and 4 (35
to 40). The stage ends after iteration 40 by design, at 18:59, 3 h 46 min after it started, with 4 violations
(one end-of-line spacing and three end-of-line keep-outs) at one place on M2, between the bank's nets
``u_regressor_bank/_10170_`` and ``u_regressor_bank/_18091_`` at (68.24, 119.99) um. The reroute stage routes the
nets of those violations again (``runs/reroute-1.rst``). The iterations from 15 on took 2 to 10 minutes each, and
from about iteration 25 on 1 to 2 minutes.

At iteration 20, 26 of the 47 violations lay on M3 between a bank net and VSS or VDD, at x = 34.9 to 72.7 um in steps
of 5.4 um (67.3 um alone has 7): these are the M3 landings of the grid's M2-to-M5 via stacks under the M5 straps.

Of the 447 violations left at iteration 10 (the router's report every fifth iteration: 196 end-of-line keep-out, 100
shorts, 82 metal spacing, 48 end-of-line spacing, 21 cut), 443 involve a net of the regressor bank and 445 lie between
x = 30 and 80 um and y = 100 and 150 um, most of them in the 10 um squares at (60, 110) and (60, 120). A count of the
global-route databases over the bank (x 30 to 80 um, y 90 to 150 um) gives the cause: with the scaled repairs it holds
379 more cells (377 of them buffers) and 9.5% more cell area than signoff-5's, 9,729 cells and 1,121 um2 against 9,350
and 1,024 um2, with 12.5 to 13 signal pins per um2 in the hot squares (1.5% more pins than signoff-5's). The bank was
already the block's limit for routing, and the repairs that its extracted wires need make it harder to route.

Next
----

The bank needs routing room for the repairs that its extracted wires call for. place-13, a placement on release-1's
grid database with the bank's partial blockage at 60% of the room in place of 70%, takes the bank's hot 10 um squares
from about 1,240 to 1,130 signal pins with setup still met at placement; it is to be judged at global route, by the
same cell and pin counts and the scaled setup and slew, before any detailed route.
