cts-9 and route-8: branch trim after the tree, with five copies of the bank select
===================================================================================

The bank select copies of bank-2 took 22 ps off setup at global route, but the tree builder's latency balance put the
regressor bank's entry gates behind delay buffers they did not need, and core_clk's skew after the tree rose from 69.8
to 107.0 ps. The trial trim of bank-2 removed whole delay buffers and stopped at a chain that also fed early
branches.

Change
------

``flow/scripts/clock_trim.tcl``, run in the clock tree stage right after ``clock_tree_synthesis``, moves single
branches instead of whole buffers. Each round times the tree at SS with placement parasitics, takes the latest
register more than 25 ps after the mean, follows its clock path back to the first delay buffer on it, and moves the
branch that the path takes from that buffer's output to its input. The move is undone unless the branch gets earlier
and neither the clock's earliest nor its latest register gets worse. A delay buffer left without loads is removed.

Run
---

cts-9 is the clock tree stage with the trim on bank-2's placement (RTL with five copies of the bank select, flow of
7160ee8), on 3 threads; route-8 is its global route with the committed route stage. From the stage log::

    trim: core_clk start min 303.0 mean 337.5 max 409.5 skew 106.6 ps
    trim: round 1 moved bank[0].entry[27].u_clock_gate/u_icg/CLK (32 registers, 409.5 to 391.1 ps) ahead of
          bank[0].entry[27].u_clock_gate/delaybuf_24_core_clk: ... max 392.1 skew 89.2 ps
    trim: round 2 moved clkbuf_leaf_4_core_tree_clk/A (128 registers, 392.1 to 365.1 ps) ahead of delaybuf_26_core_clk
    trim: round 3 kept bank[1].entry[27].u_clock_gate/u_icg/CLK behind u_regressor_bank/delaybuf_25_core_clk
    ...
    trim: round 6 moved clkbuf_leaf_8_core_tree_clk/A (290 registers, 392.1 to 358.8 ps) ahead of delaybuf_28_core_clk:
          min 303.0 mean 335.9 max 374.2 skew 71.2 ps
    trim: round 8 moved clkbuf_regs_0_core_clk/A (773 registers, 374.1 to 355.6 ps) ahead of delaybuf_38_core_clk
    trim: core_clk end after 7 moves: min 303.0 mean 334.0 max 374.2 skew 71.2 ps

Twelve rounds, 7 moves and 3 delay buffers removed; the trim stopped when no register more than 25 ps after the mean
had an untried delay buffer on its path.

Results
-------

================================ ================ ================ ================
figure                           signoff-2        bank-2           cts-9, route-8
================================ ================ ================ ================
RTL                              committed        five copies      five copies
core_clk after the tree (SS)     302.8, 69.8 ps   336.9, 107.0 ps  333.3, 71.7 ps
  mean and skew, placement
setup after the tree (SS)        -28.8 ps         -13.7 ps         -13.7 ps, TNS -51.8
hold after the tree (SS / FF)    +14.7 / +6.7 ps  +11.6 / +6.9 ps  +18.4 / +6.8 ps
hold buffers after the tree      3,199 (1.39%)    3,649 (1.58%)    3,343 (1.45%)
shift hold after its repair      +7.4 / +9.9 ps   +10.3 / +10.0 ps +10.5 / +10.0 ps
setup at global route (SS)       -41.0 ps, -600.0 -18.7 ps, -67.7  -21.1 ps, -92.2
hold at global route (SS / FF)   +17.2 / +9.2 ps  +20.1 / +10.0 ps +18.5 / +10.0 ps
hold buffers at global route     674              not recorded     266
global route overflow            0                0                0
worst slew at global route       -5.0 ps          -23.7 ps         -69.3 ps
core_clk at global route (SS),   318.9, 72.8 ps   not run          345.4, 79.4 ps
  ``scripts/clock_tree.py``
================================ ================ ================ ================

The worst setup path at global route has left the bank select: it now runs into the basis unit's multiplier
(``u_basis/gen_multiplier[0].high[3][23]``, -21.1 ps). The worst slew pin at global route is the enable of bank entry
gate 2 (389 ps for 320), which the last copy of the bank select drives through the entry write decode.

What is not known
-----------------

No detailed route was made from cts-9, so the extracted skew and setup are unknown. In signoff-2 the extracted tree
read 101.8 ps of skew where placement estimates read 69.8 ps and global routes 72.8 ps, so neither estimate predicts
the extracted skew; the trim only removes the builder's excess delay. The core_clk mean rises by about 30 ps with the
copies (333.3 ps after the tree, 345.4 ps at global route, against the 350 ps limit); in signoff-2 the extracted mean
was 17 ps under the global route figure.

Margins at global route (route-9, not adopted)
----------------------------------------------

In signoff-2 the 720 pins over the slew limit at SS read a median of 1.42 times their global-route slew once
extracted (1.08 to 2.09), and hold at FF lost about 20 ps from global routes (+9.2 ps) to extracted wires (-10.1 ps).
route-9 ran the route stage on cts-9 with slew and capacitance margins of 35% in place of 20%, a hold margin of 15 ps
in place of 10, and a second electrical repair after the timing repair. A first try with a hold margin of 30 ps found
11,535 endpoints to repair and was stopped.

================================ ================ ================
figure                           route-8          route-9
================================ ================ ================
buffers of the electrical repair 373 + 57         1,213 + 54, then 221 more
hold buffers at global route     266              2,891
setup at SS                      -21.1 ps, -92.2  -21.5 ps, -66.1
hold at SS / FF                  +18.5 / +10.0 ps +16.5 / +1.0 ps
worst slew                       -69.3 ps         -24.8 ps (core_clk mux, scan_clk input)
design area                      20,966 um2       21,356 um2
overflow                         0                0
================================ ================ ================

The 15 ps hold margin repairs about ten times as many endpoints as 10 ps, since the tree stage's own repair leaves
thousands of scan inputs just above 10 ps; the extracted misses of signoff-2 were 102 endpoints. The second
electrical repair, after hold repair, took hold at FF from its margin to +1.0 ps. Neither change was adopted: the
hold misses call for a repair on extracted wires rather than a wider margin everywhere, and the slew margin is to be
judged again without the second pass.
