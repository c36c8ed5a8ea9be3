bench-3: each reset alone, and the surviving mutants
====================================================

The bench gained a run for each reset alone (``test=alone`` with ``reset=core``, ``reset=fb`` or ``reset=apb``): the
pin under test is held from power-up for three cycles of its own clock, the other two for at least eight apb_clk
cycles and then never again, and each run then cuts a fit with that reset, with accesses at the ports in the first
cycle after it ends. ``design.json`` already lists signoff's limit of twelve runs, so the three runs are an extra
bench in ``signoff/lomond_dpdo.toml``. signoff's bench check does not run an extra bench and a release does not count
one; the coverage and mutant checks do. Each run took 4 to 10 s (Verilator, one thread).

We ran ``signoff run signoff/lomond_dpdo.toml --only lock,design,bench,coverage,mutants -j 4`` on the commit before
(f3c23d2) and on the new bench, both on the unchanged RTL::

    PASS  coverage     3 of 3 items passed, 142 s
            note: lines: 99.6% by the design's own bench alone, which is what binds at a release
            note: branches: 99.3% by the design's own bench alone, which is what binds at a release
    PASS  mutants      2 of 2 items passed, 1048 s
            note: survivor 18 (all): rtl/lomond_sequencer.sv:501: bit 0 of a constant inverted in 'if (rst) begin', in the logic of u_sequencer.count_full
            note: survivor 25 (all): rtl/lomond_residual.sv:125: bit 0 of a constant inverted in 'if (rst) begin', in the logic of u_residual.valid_4
            note: survivor 95 (control): rtl/lomond_sequencer.sv:476: bit 3 of 'drain - DRAIN_W'(1)' stuck at 0, in the logic of u_sequencer.drain (Yosys's $sub, pin Y, bit 3 of 5)
            note: survivor 107 (control): rtl/lomond_residual.sv:42: u_residual.issue stuck at 1 in 'rst | fit_start | issue', in the logic of u_residual.gate_enable

============================ ====================== =================================
figure                       f3c23d2                bench-3
============================ ====================== =================================
bench check                  pass, 12 runs          pass, 12 runs
lines                        99.6%                  100% (1,093 of 1,093)
branches                     99.3%                  99.8% (426 of 427)
mutants, all                 28 of 30               28 of 30
mutants, control logic       18 of 20               18 of 20
============================ ====================== =================================

The apb run cuts a request inside the register file, which covers the two branches of ``rtl/lomond_csr.sv`` (lines
185 and 240) that no run reached before. The one branch left is the test clock mux's scan select. The figures of the
design's own twelve runs are unchanged. After the run, two failure messages of the new runs were split to fit the line length; no check
changed, the design check passes and the three runs pass again with the same seeds.

Seen to fail
------------

With the fb_clk reset taken out of the writer's reset in a scratch copy (``writer_rst = core_rst_seen_fb``), the fb
run fails and ``test=resets`` still passes::

    253143.037 ns: check failed: fb alone: phase 2 capture has 88 words of the cut burst (reset at word 55) and 0 words that are neither burst's

Power-up state of the return synchronizers
------------------------------------------

signoff's design check rejects a bench that reaches inside the design (``bench/inside``, tried once), so no run can
give the return synchronizers of the reset handshake a power-up value. A harness outside signoff (not committed) set
both stages of every carry and return synchronizer to 1 at time zero, the state in which every round trip already
reads returned, and ran the three runs with seeds 21 and 22. The core left reset before apb_clk had carried it::

    3.600 ns: power-up: core released alone
    10.500 ns: core_rst falls, seen_apb 1 seen_fb 1
    22.341 ns: seen_apb 0

against 14.5 ns without the power-up value (seed 22: 6.5 ns against 14.5 ns). All six runs passed. The apb_clk and
fb_clk domains act on the same power-up value of their copy of the core reset, so they treat the core as in reset for
as long as they would have, and no port shows the early release in two-state logic. The run that was to fail on it
therefore does not. The four-state reset simulation of the netlist (``reset_sim``, sequence ``own``) stays the test that
fails on it, and these runs have not yet been made on an RTL with the fix.

Survivors
---------

None of the four survivors changes a result that the specification fixes, so no run was added for them. The
specification's Verification section gives the reason for each: the carry flag and the residual's stray valid are
equivalent (the valid only once a core reset always lasts five cycles or more), the clock gate held open changes only
power, and the drain mutant ends a fit 8 cycles sooner, which the specification leaves free. A test of the last two
would need a rule that the specification does not give: when the residual unit's gated clock is stopped, and how many
cycles after its last slot a fit ends.
