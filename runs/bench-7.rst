bench-7: an apb reset that rises in the edge of the answer
==========================================================

The bridge of 7ef1f89 registered a core answer into ``ready`` in the apb_clk edge that also raised the internal apb
reset. The port masks ``ready`` while the reset is high, the reset clears it in the next edge, and ``held_done`` only
recorded a request that finished while the reset was already high. After the reset the held access was issued again,
so a START gave two fits. Commit 52beebb keeps an answer that the reset masks at the port as a held answer, with the
error it ended with, so the access completes once the reset is over and is not issued again.

Bench changes
-------------

``test=apb_held`` now lets ``apb_rst_n`` fall every 0.5 ns from 39.75 ns before to 39.75 ns after the setup edge of a
held access, and every 0.25 ns from 9.5 to 6.5 ns before it, 167 falls in all, none on an apb_clk edge. The pin stays
low for 50.7 ns. The sweep runs at four core_clk phases, with apb_clk moved by 0.25 ns between them. At each fall:

- a held START (CTRL, COEF_BANK 0) must complete once with OKAY and start exactly one fit. The bench reads STATUS and
  IRQ_STATUS at once. Taken before the reset, the fit ends with APB_RESET, FIT_CYCLES puts it before the reset, and no
  phase 0 trigger or fit follows the reset. Taken after it, STATUS is BUSY with ERROR 0, and the fit has one phase 0
  trigger and ends with TIMEOUT. The edge in which the internal reset rises decides which is expected: before the
  setup edge the access must be taken after the reset, after it before the reset, and in that edge either.
- a held IRQ_STATUS clear of ERROR, during a fit that the reset ends, must complete once with OKAY. If the reset rises
  after the setup edge, the ERROR bit set by the fit's end must stay set.
- a held TIMEOUT read must return its own value, and a held write to STATUS must return ``apb_pslverr``.

The read cut in the reset is kept at the falls from 6.5 to 9.5 ns before the setup edge.

Before and after
----------------

Each RTL was run with the same bench in a scratch copy, seeds 13, 14 and 15:

=========== ========================================================= ============================================
RTL         result                                                    fall times (ns from the setup edge)
=========== ========================================================= ============================================
7ef1f89     BENCH FAIL, 400 failed checks (100 in each phase group,   START after the reset -39.75 to -30.25,
            20 falls by 5 checks), first ``trigger 1 of fit 175 has   before it -29.75 to -0.25, **failed** +0.25
            cap_phase 0``; ``a fit ended by the reset and another     to +9.75, completed before the reset +10.25
            busy after it, STATUS 00000001, IRQ_STATUS 2``; ``ERROR   to +39.75; the same for every phase and seed
            of the ended fit cleared, by a clear performed again
            after the reset``
52beebb     BENCH PASS, 167 falls and no failed check in each group   after the reset -39.75 to -30.25, before it
                                                                      -29.75 to +9.75, completed before the reset
                                                                      +10.25 to +39.75
=========== ========================================================= ============================================

The falls that fail on 7ef1f89 are exactly those whose reset rises in the third apb_clk edge after the setup edge,
the edge that registers the answer. The run takes 5.2 s alone (850 us simulated).

``signoff run signoff/lomond_dpdo.toml --only lock,design,bench,coverage,mutants -j 8`` on 52beebb with this bench, in a
scratch copy beside the layout run: design 14 of 14, bench 18 of 18 (with the note that the twelve runs took 41 s,
over 40 s, on the loaded machine), coverage 99.8% of lines and 99.5% of branches, mutants 90.0% of all and 95.0% of
control. Three mutants survived this draw (``lomond_clock_mux.sv`` line 10, ``lomond_residual.sv`` lines 125 and 42),
none in the bridge. The five bridge mutants drawn were caught, one of them by ``apb_held``.

Open
----

- A clear performed before the reset looks the same at the ports as one never performed, because the fit's end sets
  ERROR again either way. Only START shows a lost write.
- When the reset rises in the setup edge either outcome is accepted, so which one the bridge takes there is not
  checked.
- The check that a START was taken after the reset assumes that FIT_CYCLES is sampled within about 20 core_clk cycles
  of the read's setup edge (the crossing gives 2 to 4).
- A second performance is looked for in the reads of about 300 core_clk cycles after the access completes. A later
  one would show only as a failed trigger check or a refused next START.
- The reset pulse is always 50.7 ns, so the three-cycle minimum is not swept. The read cut runs only at the old
  falls.
- The four core_clk phases and three seeds gave the same windows, because the answer always lands in the third
  apb_clk edge.
- An apb reset together with a core reset is not in this run (the specification leaves that access issued again).
- In the falls where the access is taken before the reset, one phase 0 trigger may still come after the apb reset has
  reached the core and before the fit ends. The bench allows it, because the specification does not say whether a
  trigger may come between the error and the end.
