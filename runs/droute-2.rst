droute-2: detailed routing of route-3
=====================================

The detailed routing stage ran unchanged on the route-3 database (place-6 at a target density of 0.60, clock tree
cts-3), on 12 threads, from commit 5b154f8's flow, and was stopped after iteration 18. Against droute-1 on route-2
(density 0.72) it started lower and fell faster, but stalled in the same place:

========= ============ ============
iteration droute-1     droute-2
========= ============ ============
0         85,776       73,832
1         51,528       38,494
2         56,911       41,473
3         29,133       16,571
4         21,305       10,400
5         17,249       7,673
6         14,094       6,616
7         12,560       5,512
8         11,028       4,316
9         9,002        3,320
10        6,341        1,986
11        5,008        1,335
12        4,281        1,091
13        3,817        1,014
14                     897
15                     856
16                     825
17                     825
18                     706
========= ============ ============

The first ten iterations took about 90 minutes. From then on each iteration took 15 to 25 minutes and removed up to
15% of what was left, with the machine mostly idle: the remaining violations lie in a few dense tiles, which the router
works on with few threads. After about 240 minutes it had 706 violations, and it was stopped there to free the cores
for droute-3 on the spread placement. No routed database, GDS, hand-off view or whole signoff run exists yet.

At iteration 10 the report had 1,986 violations, all in the regressor bank between x = 20 and 80 um and y = 80 and
140 um, most of them on M2 to M4::

    violation type: Short
            srcs: net:u_regressor_bank/_16775_ net:u_regressor_bank/_23781_
            bbox = (76.0630, 115.9020) - (76.1270, 115.9200) on Layer M2

========================== ======
kind (iteration 10)        count
========================== ======
Lef58EolKeepOut            904
Short                      458
Metal Spacing              260
Lef58SpacingEndOfLine      239
Lef58CutSpacingTable       80
others                     45
========================== ======

The global route probe on the same placement had put 113 of its 125 overflowing tiles there, all horizontal, all on the
bank's own nets: the bank's operand multiplexers are denser in pins and local wires than any other logic of the block.
The lower target density of place-6 helped, but the bank still sits at the density of the whole L (about 0.66 after the
placer's cell padding, which the placer raises the 0.60 target to). Runs bank-1 (``runs/bank-1.rst``) look for a
placement that gives the bank more room.
