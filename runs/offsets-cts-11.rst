cts-11 and trim-1: SRAM clock pins built to their own offsets
==============================================================

The list now gives each SRAM clock pin its own offset or none (specification, Scheduled offsets). cts-11 is the clock
tree stage that builds the pins to that list, and trim-1 is the post-route offset trim on signoff-2's final database.

Change
------

``build_sram_clocks`` in ``flow/scripts/offset_trim.tcl`` replaces the tree stage's shared target. Each SRAM clock pin
still gets a buffer of its own beside its nearest clock gate, driven from the gate's clock input. Its target is its
listed offset from its clock's mean register latency at SS, or the mean for a pin that is not listed. Each round
measures every pin with placement estimates and then:

- adds a delay buffer ahead of a pin that is more than 12 ps early
- takes the last delay buffer away from a pin that is late by more than its tolerance, once
- moves a pin that is late on its own buffer to the input of the tree buffer that drives its tap, up to three levels

The buffer next to each pin is then given the size and Vt (every BUFx master in R, L and SL) that brings the pin nearest
its target, among those that keep the pin's slew at SS within 60 ps. The stage prints each pin's latency after the last
change; the old stage printed it from before the last buffer of its fourth round.

``offset_trim`` in the same file is for the post-route ECO. On a routed database with extracted parasitics it measures
every listed pin against its offset and every other SRAM clock pin against its clock's mean within 20 ps. A pin
outside that range has the last buffer ahead of it resized or swapped to another Vt, and where no master reaches, one
delay buffer is added or taken away and the buffer is fitted again. It prints each pin before and after and returns
the instances that it changed and the nets that must be rerouted. ``flow/scripts/eco.tcl`` does not call it yet.

cts-11
------

The clock tree stage (``flow/scripts/cts.tcl``, then ``flow/scripts/shift_hold.tcl``) on the placed database of the
cts experiment (RTL with five bank select copies, as cts-9), run as the Makefile's cts target runs it, on 4 threads.
The branch trim ended as in cts-9 (``trim: core_clk end after 7 moves: min 303.0 mean 334.0 max 374.2 skew 71.2
ps``). From the stage log::

    sram clocks: round 1 changed 18 pins
    ...
    sram clocks: round 8 changed 0 pins
    sram clocks: gen_lane[3].u_lane/u_acc_ram/u_macro/rclk   core_clk  -85.0 +- 15.0   -71.8  1 0 BUFx12f_ASAP7_75t_SL  within
    sram clocks: u_obs_capture/gen_phase[3].u_ram/u_macro/rclk core_clk  +75.0 +- 15.0   +80.5  8 0 BUFx12_ASAP7_75t_SL  within
    sram clocks: 21 pins, 0 outside their tolerance

=============================================== ================ ============ ======= ===== ====================
pin                                             target (ps)      built (ps)   buffers moved last buffer
                                                                                      up
=============================================== ================ ============ ======= ===== ====================
lane 0 ``rclk``                                 -85 +- 15        -84.0        1       0     BUFx12 SL
lane 1 ``rclk``                                 -85 +- 15        -83.9        1       1     BUFx12 SL
lane 2 ``rclk``                                 -85 +- 15        -83.3        2       1     BUFx12 SL
lane 3 ``rclk``                                 -85 +- 15        -71.8        1       0     BUFx12f SL
feedback phase 1 ``rclk``                       +75 +- 15        +72.8        5       0     BUFx12 L
feedback phase 2 ``rclk``                       +85 +- 15        +89.9        5       0     BUFx12 SL
feedback phase 3 ``rclk``                       +75 +- 15        +80.5        8       0     BUFx12 SL
lanes 0 to 3 ``wclk``                           mean, 20         +1.3 to +7.1 4 or 5  0     BUFx12 R, SL, L, f SL
filter history ``rclk``, ``wclk``               mean, 20         +4.1, +4.1   3, 3    0     BUFx12 R
feedback phase 0 ``rclk``                       mean, 20         -6.7         2       0     BUFx12 SL
reference ``u_ram_hi``, ``u_ram_lo`` ``clk``    mean, 20         +0.9, +0.9   4, 4    0     BUFx12 SL, L
coefficient ``clk``                             mean, 20         +5.9         3       0     BUFx12 SL
feedback phases 0 to 3 ``wclk`` (fb_clk)        fb_clk mean, 20  -3.8 to +3.2 3 or 4  0     BUFx12 SL, L
=============================================== ================ ============ ======= ===== ====================

Every pin lands within its tolerance with placement estimates, and every listed one within 6 ps of its target except
lane 3's read clock, which is 13.2 ps late on the fastest master and was not moved up because it was inside its
15 ps. The sizing chose a BUFx12 or BUFx12f for every pin.

``scripts/clock_tree.py`` on the stage's database (``4_cts.odb``, placement estimates, after setup and hold repair
and legalization) passes every line, the offsets included::

    core_clk_skew        74.0 ps at SS over 10094 sinks (7 listed offsets left out), limit 80  PASS
    sram_clocks          21 SRAM clock pins, 14 not listed, those within half the skew limit of their clock's mean at SS  PASS
    offset_range         7 offsets against the core_clk mean of 334.9 ps at SS, allowed within 100 ps  PASS
    offset_match         7 offsets against the built tree at SS  PASS

Repair and legalization moved the listed pins by up to 2.8 ps. The paths that the listed pins serve, from the same
run (setup at SS, hold at FF):

============================== ========== ======================= =======================
pin                            built (ps) launched setup / hold   captured setup / hold
============================== ========== ======================= =======================
lane 0 ``rclk``                -84.1      58.0 / 193.1            421.1 / 28.9
lane 1 ``rclk``                -81.1      67.1 / 153.6            426.5 / 52.2
lane 2 ``rclk``                -80.8      59.0 / 171.9            494.6 / 21.7
lane 3 ``rclk``                -70.1      86.1 / 184.0            461.5 / 45.2
feedback phase 1 ``rclk``      +71.3      158.7 / 326.6           151.2 / 14.0
feedback phase 2 ``rclk``      +88.4      184.7 / 332.3           138.7 / 16.8
feedback phase 3 ``rclk``      +80.6      167.0 / 354.1           104.3 / 28.5
feedback phase 0 ``rclk``      -6.8       230.8 / 281.4           125.6 / 23.1
============================== ========== ======================= =======================

The feedback read clocks of phases 1 to 3 are now close to balanced. Phase 0's read enable keeps 125.6 ps here at the
mean, which is under the 150 ps of the listing rule: on this placement phase 0 would qualify for a late offset like
the others, while signoff-2's extracted figure (171.1 ps) did not. The list follows extracted figures, so phase 0 is
to be judged again on the next extracted database.

The rest of the stage against cts-9, from ``build/flow/4_cts.rpt`` and ``4_cts_shift.rpt`` (placement estimates):

================================ ================ ================
figure                           cts-9            cts-11
================================ ================ ================
core_clk mean and skew (SS)      333.3, 71.7 ps   334.9, 74.0 ps
setup after the tree (SS)        -13.7 ps, -51.8  -13.7 ps, -46.5
hold after the tree (SS / FF)    +18.4 / +6.8 ps  +15.9 / +5.7 ps
hold buffers after the tree      3,343 (1.45%)    4,452 (1.92%)
shift hold after its repair      +10.5 / +10.0 ps +10.1 / +9.6 ps
================================ ================ ================

The 1,109 more hold buffers are the price of the write clocks, the reference, coefficient and filter history pins
moving from about 50 ps early to the mean: their inputs lose that much hold at SS and about half of it at FF. They
stay well inside the 10% limit. Setup WNS is unchanged, and core_clk's skew is 2.3 ps higher.

trim-1
------

``offset_trim`` on signoff-2's final database with its SPEF and with signoff-2's own list (every core_clk SRAM clock
pin at -50 +- 20 ps but phase 1's read clock), as the ECO stage would call it, in a session that writes the result to
a scratch folder only. It took 452 s on 4 threads. From its log::

    offset_trim: removed macro_clock_5_delay1 ahead of macro_clock_5_buffer
    offset_trim: gen_lane[2].u_lane/u_acc_ram/u_macro/wclk: macro_clock_5_buffer BUFx12_ASAP7_75t_SL to BUFx12f_ASAP7_75t_L
    offset_trim: u_obs_capture/gen_phase[3].u_ram/u_macro/rclk: macro_clock_18_buffer BUFx12_ASAP7_75t_SL to BUFx12_ASAP7_75t_R
    offset_trim: changed instances: 10 (...)
    offset_trim: nets to reroute: 15

================================================ ================ ========== ==========
pin                                              target (ps)      before     after
================================================ ================ ========== ==========
lane 2 ``wclk``                                  -50 +- 20        -23.1      -51.4
lane 2 ``rclk``                                  -50 +- 20        -24.6      -30.5
feedback phase 3 ``rclk``                        -50 +- 20        -74.3      -54.0
reference ``u_ram_hi`` ``clk``                   -50 +- 20        -26.6      -32.5
feedback phase 1 ``rclk`` (not listed)           mean, 20         -40.7      -7.5
feedback phase 3 ``wclk`` (fb_clk, not listed)   fb_clk mean, 20  -25.2      -6.8
lane 0 ``wclk``                                  -50 +- 20        -69.6      -54.5
================================================ ================ ========== ==========

Every one of the 21 pins ends inside its range; the other 14 moved by 0.6 ps or less. Lane 0's write clock was
inside (-69.6 ps) until the other changes moved the mean, and was taken up by the trim's second pass (a BUFx24 R in
place of its BUFx12 SL). Phase 1's read clock took two delay buffers and phase 3's write clock one, because no faster
or slower master of their last buffer reached while keeping the slew bound.

The first run of the trim, before the slew bound and the later passes were added, also ended with every pin inside
its range (lane 0's write clock at -69.7 ps, by the mean's move). ``scripts/clock_tree.py`` on its written database,
with signoff-2's SPEF less the entries of the removed buffer and its net (the read stops on a net that the database
lacks), gave every offset line a pass, ``offset_match`` and ``sram_clocks`` included, and each pin's figure within
0.1 ps of the trim's own. A second run with the slew bound and one pass left lane 0's write clock at -70.2 ps, which
is why the trim now passes over the pins again. The check was not repeated on the last run's database: its added
delay buffers take pins off nets that signoff-2's SPEF names, and the check stops on that (``the SPEF files do not
read cleanly``), as it should until the ECO reroutes and extracts. The nets that the trim made or joined
have no extracted wires in either run, so their figures count the pins' loads alone until the ECO reroutes and
extraction runs again.

What was not run
----------------

- cts-11 was not routed or extracted, so the listed pins have not been measured on extracted wires. In signoff-2 the
  pins that the tree stage built on one buffer moved by up to 32.7 ps between its placement estimates and the
  extracted final database (the phase 0 feedback read clock, 19.4 to 52.1 ps early), which is more than every
  tolerance; the offset trim is there for that step. Lane 3's read clock has 0.1 ps left before its tolerance on
  the repaired database, and the tree stage leaves a pin alone once it is inside its tolerance, rather than aiming
  at the middle of it.
- ``offset_trim`` has not run inside the ECO stage, which another change owns; the ECO stage must legalize and reroute
  what it returns.
- Hold at FF of the macro inputs with the write clocks at the mean is repaired by the tree stage's own hold repair with
  placement estimates only.
