cts-1: first clock tree, SRAMs on distant leaves
================================================

The first clock tree stage ran on the placed database of the committed flow (place stage of commit 237c796, 3_place.odb
with WNS -23.1 ps at ideal clocks). It held the 21 SRAM clock pins out of the tree, built BUFx12 trees below the
three test clock muxes with clock wires estimated on M5, hung each SRAM clock pin on the nearest ungated register leaf
of its own clock, read the SDC again with propagated clocks, and repaired setup (worst path only) and hold with a
10 ps margin over SS and FF together. The stage took 6 minutes 37 seconds on 4 threads (``make cts``, with the placed
database held as it was, since the working tree had a change to the place script that was not in that database).

The tree builder balanced the free register branch against the gated ones with delay buffers::

    [INFO CTS-0033] Balancing latency for clock core_clk
    [INFO CTS-0036]  inserted 36 delay buffers
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0032] Inserted 8588 hold buffers.

The only ungated leaves of core_clk are those of its 774 free registers, so most SRAMs landed on a leaf 30 to 66 um
away, and the capture macros' write clocks on fb_clk leaves 55 to 108 um away. The wire alone took 165 ps at
``gen_lane[1].u_lane/u_acc_ram/u_macro/rclk``, whose clock arrived at 643 ps against 397 ps at the capturing register
``total_q[30]``. That late read launch is the whole setup miss: the accumulate's read and add
(``u_acc_ram/u_macro`` to ``total_q[30]``) fails by 149 ps in every lane. The same late macro clocks turned the macro
inputs into hold work, which made most of the 8,588 hold buffers, in chains of up to 12 ``BUFx2`` in
``u_obs_capture``.

From ``4_cts.rpt`` (insertion and skew at the register clock pins, midway between early and late arrival; clock gates
and SRAMs are not counted):

========= ====== ============== ============== ============== =========
clock     corner insertion min  insertion mean insertion max  skew (ps)
========= ====== ============== ============== ============== =========
core_clk  SS     378.2          418.1          533.9          155.7
core_clk  FF     217.3          245.1          330.5          113.3
fb_clk    SS     223.1          230.4          299.6          76.5
fb_clk    FF     131.1          136.5          205.4          74.3
apb_clk   SS     173.3          187.4          192.3          18.9
apb_clk   FF     100.9          108.3          111.5          10.6
========= ====== ============== ============== ============== =========

=================== ============== ==========================
figure              place-4        cts-1
=================== ============== ==========================
setup WNS, SS (ps)  -23.1          -149.4
setup TNS, SS (ps)  -29.0          -5,847.0
setup WNS, FF (ps)                 169.2
hold WNS, SS (ps)   -18.5          19.2
hold WNS, FF (ps)                  8.5
hold buffers                       8,588, 626.1 um2 (3.61%)
design area (um2)   20,358         21,383
=================== ============== ==========================

Against the specification, core_clk misses both its limits at SS (418 ps mean insertion for 350, 156 ps skew for 80),
fb_clk meets them (230 ps, 77 ps), and the hold buffers stay inside 10% of the standard-cell area (17,362.7 um2).
Hold passes at both corners. Electrical checks show one slew (0.06 ps) and one capacitance (0.11 fF) miss in
``u_regressor_bank``.

The SRAM clock pins need a leaf of their own: a buffer at each pin, driven from the leaf level of the tree, or a place
on the gated leaves of their own unit, which lie next to them. The seven delay buffers ahead of the free branch also
show that the gated branches set the insertion, so the 350 ps limit needs a shallower gated tree.

Not checked: the shift mode (the scan_clk path through the muxes was not timed), scheduled offsets (none were
bought), clock slew at the SRAM pins, and the figures against extracted parasitics or signoff.
