bench-4: the fit length rule, and the drain mutant caught
=========================================================

Mutant 95 of run bench-3 holds bit 3 of the drain count's decrement at 0 (``rtl/lomond_sequencer.sv`` line 476). The
count then steps from 16 to 7, so every fit ends 8 core_clk cycles sooner after its last slot and FIT_CYCLES reads 8
lower. The lanes have written their last result 7 cycles after the last slot cycle, so no result changes, and the
specification left the drain free, so no run could fail on it.

We first checked whether the fit length is fixed enough to test from the ports. A scratch harness (not committed) read
the sequencer's state in the workload run, the align runs with seeds 2 and 4 and the saturation run, seven fits:

- the end cycle was 17 cycles after the last slot cycle in every fit, as the drain count is loaded with 17
- the cycle in which the sequencer takes START was 5 core_clk edges after the apb_clk edge of the START write's setup
  phase in every fit
- the last slot cycle was 28,376 + k0 cycles after the trigger of phase 3 in the three fits whose last phase did not
  wait (ALIGN 1, 33 and 1023), and later in the two that waited for the done of phase 3 (by 40 cycles at ALIGN -301
  and 404 at ALIGN -1024)
- the writer's done reached the sequencer 9 to 10 cycles after the last word of a burst at the port

The front of a fit moves with the arm and acknowledge of phase 0, which cross into fb_clk and back, and with any wait
for a done, but from the trigger of phase 3 to the end nothing crosses a clock. The only crossing left in the rule is
the START request's synchronizer, one cycle, against the mutant's 8. The specification now gives the drain and the
length in its Fit end section: ``FIT_CYCLES = T3 - c0 + 28,389 + k0``, or one less, where c0 is the last core_clk edge
at or before the START write's setup edge and T3 the cycle of the phase 3 trigger.

The bench applies the rule to every completed fit that it checks against the model, within one cycle either way. It
leaves a fit out, with a note, when its receiver was paused across the arm of phase 3 or the burst of phase 3 ended
less than 32 cycles before its done is needed. In the fifteen runs, 19 fits were checked and each matched the rule
exactly, and 3 were left out (the second fits of align seeds 2, 4 and 11, with ALIGN -301, -1024 and -876)::

    116738.428 ns: workload: FIT_CYCLES 112082, the fit length rule gives 112082
    296008.058 ns: align -1: FIT_CYCLES 113630, the fit length rule gives 113630
    297382.469 ns: align -876: fit length not checked, the burst of phase 3 ended at cycle 269231, needed by 268913

Seen to fail
------------

A scratch copy of the RTL with the mutant written in (``drain <= (drain - DRAIN_W'(1)) & ~DRAIN_W'(8)``, never
committed) fails 13 of the 15 runs. Only the two vectors runs pass, as they do not apply the rule::

    BENCH FAIL: 1 failed checks in test workload, first: workload: FIT_CYCLES 112074, the length rule gives 112082 from START at cycle 4107 and trigger 3 at 87784

signoff
-------

We ran ``signoff run signoff/lomond_dpdo.toml --only lock,design,bench,coverage,mutants -j 4`` on the new bench with
the RTL unchanged::

    PASS  bench        18 of 18 items passed, 157 s
            note: the runs took 53 s in all; over 40 s makes gatesim and mutants slow
    PASS  mutants      2 of 2 items passed, 1048 s
            note: all: 93.3% by the design's own bench alone, which is what binds at a release
            note: survivor 18 (all): rtl/lomond_sequencer.sv:501: bit 0 of a constant inverted in 'if (rst) begin', in the logic of u_sequencer.count_full
            note: survivor 25 (all): rtl/lomond_residual.sv:125: bit 0 of a constant inverted in 'if (rst) begin', in the logic of u_residual.valid_4
            note: control: 95.0% by the design's own bench alone, which is what binds at a release
            note: survivor 107 (control): rtl/lomond_residual.sv:42: u_residual.issue stuck at 1 in 'rst | fit_start | issue', in the logic of u_residual.gate_enable

``mutants.csv`` gives mutant 95 as caught by ``test=collisions,seed=8``.

============================ ====================== =================================
figure                       bench-3                bench-4
============================ ====================== =================================
bench check                  pass, 12 runs          pass, 12 runs
lines                        100% (1,093 of 1,093)  100%
branches                     99.8% (426 of 427)     99.8%
mutants, all                 28 of 30               28 of 30
mutants, control logic       18 of 20               19 of 20 (mutant 95 caught)
fits checked for length      none                   19 of 22 completed fits
============================ ====================== =================================

After that run, the comment above the check was extended and its failure message shortened by two words to fit the
line length. No check changed. The scratch runs were repeated with the final bench and gave the same results, and
``signoff run signoff/lomond_dpdo.toml --only lock,design,bench -j 4`` on it passes::

    PASS  bench        18 of 18 items passed, 46 s
            note: the runs took 41 s in all; over 40 s makes gatesim and mutants slow

Not checked
-----------

- The vectors runs compare their fit with stored results and do not apply the rule.
- No run starts a fit with an apb_clk edge on a core_clk edge, or with a late START synchronizer, so the one-cycle
  allowance was not reached.
- The runs took 53 s in the first signoff run and 41 s in the second, against 45 s in bench-3, all above signoff's
  40 s. The check adds no APB access and no simulated time, so the spread is the machine's load.
