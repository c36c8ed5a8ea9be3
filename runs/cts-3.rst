cts-3: the clock tree stage on the place-6 database
=====================================================

The committed clock tree stage ran unchanged on the place-6 database (target density 0.60), in a scratch folder on 3
threads, beside the detailed routing of droute-1 and a CI run, so its time says little.

From ``4_cts.rpt`` (registers only):

========= ====== ============== ============== ============== =========
clock     corner insertion min  insertion mean insertion max  skew (ps)
========= ====== ============== ============== ============== =========
core_clk  SS     319.1          354.0          418.5          99.3
core_clk  FF     198.6          223.3          270.5          71.9
fb_clk    SS     167.3          182.4          186.1          18.8
fb_clk    FF     106.5          112.8          115.1          8.6
apb_clk   SS     150.2          159.7          162.4          12.1
apb_clk   FF     93.0           96.7           98.0           5.0
========= ====== ============== ============== ============== =========

=================== ============== ==============
figure              cts-2          cts-3
=================== ============== ==============
setup WNS, SS (ps)  -8.2           -5.3
setup TNS, SS (ps)  -15.1          -8.8
setup WNS, FF (ps)  305.0          301.5
hold WNS, SS (ps)   19.5           24.0
hold WNS, FF (ps)   8.1            8.5
hold buffers        4,060 (1.74%)  4,594 (1.96%)
=================== ============== ==============

The spread placement brought the core_clk mean within 4 ps of its limit, but widened the skew to 99.3 ps: the
filter's gated clock spreads further (78.6 um of average sink wire against 74.8 um), and its deepest leaves set the
maximum as before. Both core_clk limits are still missed; fb_clk meets both.

The SRAM clock rounds stopped at their limit of four for the filter history macro. The stage's printout shows the
arrival measured before the last buffer went in (79.1 ps and 68.7 ps ahead of the mean for the write and read
clocks), so it overstates how early those two pins are; the offset list is checked against the built tree by
``scripts/clock_tree.py``, which was not run on this database.
