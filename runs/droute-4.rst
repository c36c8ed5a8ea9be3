droute-4: detailed routing of route-5 to one violation
======================================================

The detailed routing stage ran again on route-5 (place-8, clock tree cts-7), unchanged from commit b980b6c's flow, on
12 threads, from the same database and stamps as droute-3, which the previous session's end had stopped. Its counts
equal droute-3's at every iteration that both reached, so the router repeats exactly at a fixed thread count.

========= ============ ============= ===========================
iteration violations   elapsed       kind of iteration
========= ============ ============= ===========================
0         72,057       13 min 20 s   optimization
1         34,799       13 min 19 s   optimization
2         35,387       11 min 30 s   optimization
3         10,778       7 min 39 s    optimization
4         5,399        4 min 31 s    optimization
5         3,504        3 min 17 s    optimization
6         2,418        3 min 4 s     optimization
7         1,845        2 min 14 s    optimization
8         1,373        3 min 7 s     optimization
9         1,051        4 min 25 s    optimization
10        685          5 min 54 s    optimization
11        537          6 min 23 s    optimization
12        292          7 min 41 s    optimization
13        247          9 min 39 s    optimization
14        140          8 min 45 s    optimization
15        127          8 min 59 s    optimization
16        125          12 min 32 s   optimization
17        125          4 min 57 s    optimization
18        81           5 min 14 s    optimization
19        59           5 min 15 s    optimization
20        52           5 min 10 s    optimization
21        52           5 min 10 s    optimization
22        16           7 min 34 s    optimization
23 to 31  15 to 4      11 min        optimization, guides and stubborn tiles
32        1            2 min 7 s     stubborn tiles
33 to 50  1            18 min        optimization, guides and stubborn tiles
51        1            23 min 35 s   guides tiles
52        1            7 s           guides tiles
========= ============ ============= ===========================

Pin access took 3 min 55 s before iteration 0. From iteration 13 on, one worker at a time was busy (CPU time about
the elapsed time), so the tail ran on one core of the twelve.

Where the violations were
-------------------------

From iteration 15 to 25 nearly all of them sat in one spot of the regressor bank, x = 45 to 60 um and y = 50 to 60 um
(94 of the 127 at iteration 15 in x = 45 to 60 um, y = 55 to 60 um; 34 of the 52 at iteration 20 in x = 45 to 60 um, y = 50 to 60 um). The spot lies just
south of y = 60 um, where the place stage's partial blockage over the bank begins (runs/bank-1.rst): the cells are at
44 to 51% of the area there against about 30% north of the line, and they are the bank's operand multiplexers
(OA211x2, NAND2x1, AO21x1, OR3x1: 2,532 pins in 15 x 6 um). At iteration 15 the kinds were end-of-line keep-out 51,
short 32, metal spacing 29, end-of-line spacing 10, cut spacing 4, cut short 1.

From iteration 32 one violation was left, an M3 spacing of 15 nm by 1 nm between the bank's net ``_08935_`` and VSS at
(34.905, 109.063) um::

    violation type: Metal Spacing
        srcs: net:u_regressor_bank/_08935_ net:VSS
        bbox = (34.9050, 109.0630) - (34.9200, 109.0640) on Layer M3

The router's later iterations did not remove it, and some of them took far longer than the rest (iteration 51 took
23 minutes on that one violation).
