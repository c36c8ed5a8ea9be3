droute-3: detailed routing of the spread placement
==================================================

The detailed routing stage ran unchanged on route-5 (place-8 with the regressor bank spread, clock tree cts-7), on 12
threads, from commit b980b6c's flow, beside a CI run. It was still running when this record was committed.

========= ============ ============
iteration droute-2     droute-3
========= ============ ============
0         73,832       72,057
1         38,494       34,799
2         41,473       35,387
3         16,571       10,778
4         10,400       5,399
5         7,673        3,504
6         6,616        2,418
7         5,512        1,845
8         4,316        1,373
9         3,320        1,051
10        1,986        685
11        1,335        537
12        1,091        292
========= ============ ============

From iteration 4 on, droute-3 has half of droute-2's violations or fewer at each step. The first eight iterations took
about 55 minutes, and the first thirteen about 80. At iteration 5, 3,499 of the 3,504 violations are still on the
regressor bank's nets, now spread over the larger area that the bank takes (x = 20 to 80 um, y = 40 to 120 um), most of
them on M2 and M3:

========================== ======
kind (iteration 5)         count
========================== ======
Lef58EolKeepOut            1,598
Short                      870
Metal Spacing              409
Lef58SpacingEndOfLine      382
Lef58CutSpacingTable       214
Cut Short                  31
========================== ======

Whether it converges is not known yet. droute-2 slowed to 5 to 15% an iteration below about 2,000 violations, while
droute-3 still removed 46% in iteration 12.
