bench-6: the bench for the two reset faults
===========================================

Commit 7ef1f89 mends two reset faults in the RTL. A core reset loaded the wait before the first arm with TIMEOUT,
which the same reset sets to 4096, so a late burst of the cut fit could be taken as the next fit's phase 0 feedback.
An apb reset cleared the bridge's request while the core could already have taken it, so an access held through the
reset was performed twice. The wait after a core reset is now 66,047 cycles, and the request clears only on its
acknowledge or in a core reset.

Bench changes
-------------

- The bench notes the cycle in which all three reset pins are high again after ``core_rst_n`` was low, and fails any
  ``cap_trigger`` within 66,047 cycles of it in every run. Every limit of the form "a trigger, burst or fit end within
  N cycles" after a core reset now counts from the end of that wait.
- The workload's START is written once the wait after power-up is over, so FIT_CYCLES is the fit's own length:
  112,040, against 174,106 with the START inside the wait.
- ``test=late_burst`` runs the fault's sequence: TIMEOUT 8000, ALIGN 10, bursts 6,000 cycles after each trigger, a
  10-cycle core reset 84 cycles after the phase 2 trigger, then a fit with TIMEOUT 4096 whose receiver answers in
  3,000 cycles. A second part puts the same reset in the wait after a REF_GAP fit, with a START written in that wait.
  Each new fit must trigger within 8,000 cycles after the wait and match the model bit-exact, with CAP(0,*) its own
  burst.
- ``test=apb_held`` holds START, and an IRQ_STATUS write during a fit, through an apb reset that falls 6.5 to 9.5 ns
  before the sampling apb_clk edge in 0.25 ns steps, at four core_clk phases (52 cases). The access must complete
  once with OKAY, the fit must end with APB_RESET and no trigger or second fit may follow, and the ERROR bit set by
  the reset must stay set after the held write-one-to-clear. A read dropped during the reset must give nothing to
  the next access.

signoff allows at most twelve runs in ``design.json``, so the two new runs are extra bench runs of the signoff
configuration, beside the runs of each reset alone. signoff's coverage and mutant checks run them, and its bench check
does not.

Before and after
----------------

The old RTL was taken from 466a30d into a scratch copy with the new bench:

============ ========================================================== ==========================================
run          RTL of 466a30d                                             RTL of 7ef1f89
============ ========================================================== ==========================================
late_burst   BENCH FAIL, 540 failed checks: ``cap_trigger at cycle      BENCH PASS: phase 0 trigger 66,074 cycles
             75685, 4126 cycles after the core reset pins were all      after the pins were high, 434 entries and
             high``; ``late burst: 28 of 434 entries differ``;          4 residual powers match; REF_GAP part
             ``CAP_LO(0,0): address 2000 expected add8c7cd got          66,073 cycles, match
             3eaa7852``; the REF_GAP part 4,123 cycles, 269 failed
apb_held     BENCH FAIL, 260 failed checks (5 in each of the 52          BENCH PASS, no failed check in any case
             cases): STATUS expected 00000600 got 00000001; ``1
             triggers, 1 of them after the reset``; IRQ_STATUS write
             held: expected 00000002 got 00000000
============ ========================================================== ==========================================

Results on 7ef1f89 with the new bench, run by ``signoff run signoff/lomond_dpdo.toml --only lock,design,bench`` and
then ``--only coverage,mutants``, once without and once with the two extra runs in the configuration (the same
figures):

- bench: 18 of 18 items pass, the twelve runs in 21 s (1.4 to 5.7 s each)
- the runs of each reset alone, ``late_burst`` (5.6 s, 667 us simulated) and ``apb_held`` (1.8 s): BENCH PASS
- coverage: 100% of lines (1,086 of 1,086), 99.76% of branches (420 of 421; the miss is the test clock mux's scan
  branch)
- mutants: 27 of 30 and 19 of 20, the same four survivors as in bench-5

Open
----

- In the bench the old RTL repeats the held START in all 52 cases, not in about one in three as the fault's own
  sweep found.
- The held START ends its fit before the first launch (FIT_CYCLES 36 in every case), so no case shows the phase 0
  trigger that a START taken just before the reset can give. The bench checks at most one trigger and none after
  the reset.
- The wait is measured from the cycle in which the pins rise, and the first trigger came 66,071 to 66,074 cycles
  later, so a change that shortens the wait by less than about 20 cycles would not be caught.
- The errors run still fails a trigger of a phase refused with EARLY_BURST at the first arm, which the specification
  now allows. It passes on this RTL.
- With the two extra runs the bench takes 43 s in all, and signoff notes that over 40 s makes gatesim and mutants
  slow.
