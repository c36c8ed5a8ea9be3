bench-5: the runs of each reset alone on the new reset hold
===========================================================

Main at d40adbe joins the reset hold of reset-2, in which a domain in reset also waits for its partners' pins, with the
runs of each reset alone (bench-3) and the fit length check (bench-4). Those were written on the old reset controller.
``signoff run signoff/lomond_dpdo.toml --only lock,design,bench,coverage,mutants -j 4`` on d40adbe fails::

    PASS  bench        18 of 18 items passed, 191 s
    ERROR coverage     1 of 2 items passed, 154 s
            error run: run test=alone,reset=apb,seed=23 of lomond_dpdo_tb does not pass: BENCH FAIL: 11 failed checks
            in test alone, first: no apb_pready within 1000 cycles for an access to 0008
    ERROR mutants      0 of 1 items passed, 236 s
    SIGNOFF FAIL lomond_dpdo (not signed off): 2 passed; failed: coverage, mutants

Cause
-----

The apb run releases ``apb_rst_n`` alone from power-up and expected the apb domain to answer at once, with core
accesses refused and RESET_STATUS reading CORE_IN_RESET. The specification now has the apb domain wait for
``core_rst_n`` from power-up, with ``apb_pready`` low until then (Resets and errors), and the RTL does so. The bench was
wrong, not the RTL. The same release loop also started a blocking access right after ``apb_rst_n`` and released
``core_rst_n`` only after it, so an fb run whose apb pin comes first waits for an answer that cannot come. Seeds 1 and
2 of the fb run fail so (``no apb_pready within 1000 cycles``), and seed 22 of the signoff run releases the core pin
first. The core run required that access to be performed even when ``fb_rst_n`` was still low, while the core still
waits for it; its signoff seed releases ``fb_rst_n`` first.

Fix
---

The bench now starts the access in the first apb_clk cycle after ``apb_rst_n`` rises and holds it while the other pins
are released. The access must be performed when ``core_rst_n`` and ``fb_rst_n`` were already high, and otherwise
performed or refused with ``apb_pslverr`` and zero. A monitor fails any run in which ``apb_pready`` rises before
``core_rst_n`` has risen since power-up. The checks of a core in reset behind a running apb domain stay in the core
run's mid-traffic reset. No RTL was changed.

The three runs passed with nine seeds each (1 to 6 and 21 to 23) before the signoff run. With the reset files of
f3c23d2 in a scratch copy, all nine seeds of the apb run fail on the new monitor::

    BENCH FAIL: 1 failed checks in test alone, first: apb_pready high before core_rst_n has risen since power-up

Fit length
----------

The rule of Fit end holds on the new RTL. Every one of the 19 fits checked in the 15 runs matched it exactly, and the
same three fits as in bench-4 were left out. The workload read 112,154 cycles against 112,082 in bench-4. A scratch
copy of the bench printed the internal core reset and the triggers:

============================== ============= ===========
workload, seed 1               reset of      reset-2
                               f3c23d2
============================== ============= ===========
core reset ends (core cycle)   61            131
START cycle c0                 4,107         4,107
trigger of phase 0             4,176         4,248
trigger of phase 3 (T3)        87,784        87,856
FIT_CYCLES, read and rule      112,082       112,154
============================== ============= ===========

``core_rst_n`` is released at cycle 58 and ``apb_rst_n`` at 128. The core domain now waits for the apb pin, so its
reset ends 70 cycles later. The sequencer arms no writer until ``TIMEOUT`` (4096) cycles after the core reset, and the
workload writes START before that, so the first trigger, T3 and the fit end all move by 72 cycles (the arm's crossing
into fb_clk takes the rest). The rule counts from T3, so it still gives the value read.

Surviving mutants
-----------------

The new survivor (17) clocks the fb domain's synchronizer of ``core_rst_n`` on the falling edge of fb_clk. The fb
domain reads that pin only while it is in reset, when the core domain is in reset too. The writer is also held by
the carried core reset, no arm comes for ``TIMEOUT`` cycles after the core reset, and the carried fb reset only ends a
running fit, which needs a START carried from apb_clk after the core reset has been carried there. A fb reset that
ends one cycle sooner is therefore not seen at any port, and the interface gives the end of a waiting reset only as a
few cycles after the last pin. It is listed in the specification's Verification section with the three older
survivors, and no check was added.

To back this, a scratch copy of the RTL with the mutant written in was run beside the RTL, each with the same bench,
and a hash of every output at every clock edge was compared. In 29 runs (the three runs of each reset alone with nine
seeds, ``test=resets`` and the workload) the hashes matched, and in 5 of them the fb reset ended 4 ns sooner, for
example::

    RTL:     129.223 ns cycle 129: pins c1 f1 a1, resets c0 f0 a1
    mutant:  125.223 ns cycle 125: pins c1 f1 a1, resets c0 f0 a1

signoff
-------

``signoff run signoff/lomond_dpdo.toml --only lock,design,bench,coverage,mutants -j 4`` on the bench of ca2385a::

    PASS  bench        18 of 18 items passed, 152 s
            note: the runs took 58 s in all; over 40 s makes gatesim and mutants slow
    PASS  coverage     3 of 3 items passed, 176 s
            note: lines: 99.6% by the design's own bench alone, which is what binds at a release
            note: branches: 99.3% by the design's own bench alone, which is what binds at a release
    PASS  mutants      2 of 2 items passed, 1155 s
            note: survivor 17 (all): rtl/lomond_clock_mux.sv:10: u_reset_ctrl.u_fb_reset_sync.u_partner_sync.clk ...
            note: survivor 18 (all): rtl/lomond_sequencer.sv:501: bit 0 of a constant inverted in 'if (rst) begin', ...
            note: survivor 25 (all): rtl/lomond_residual.sv:125: bit 0 of a constant inverted in 'if (rst) begin', ...
            note: survivor 107 (control): rtl/lomond_residual.sv:42: u_residual.issue stuck at 1 in 'rst | fit_start ...
    SIGNOFF PARTIAL lomond_dpdo (not signed off): 4 passed; not applicable: lock; ...

============================ ========================= =========================
figure                       d40adbe                   bench-5 (ca2385a)
============================ ========================= =========================
bench check                  pass, 12 runs             pass, 12 runs
runs of each reset alone     apb run fails 11 checks   3 of 3 pass
lines                        not reached (error)       100% (1,093 of 1,093)
branches                     not reached (error)       99.8% (426 of 427)
mutants, all                 not reached (error)       27 of 30
mutants, control logic       not reached (error)       19 of 20
fits checked for length      14 in the 12 runs         19 of 22 completed fits
FIT_CYCLES, workload         112,154                   112,154
============================ ========================= =========================

The branch left is the test clock mux's scan select. Against bench-4 (28 of 30), mutant 17 is the one more survivor,
and the drain mutant (95) is still caught, by the workload run. The design's own twelve runs alone catch the same 27
and 19 (90% and 95%), which is what binds at a release.

Not checked
-----------

- No gate-level run. gatesim needs the final netlist, and none has been built from the RTL of reset-2.
- The twelve runs took 58 s in signoff, above its 40 s. The change adds no time to them.
- The port comparison of mutant 17 was made outside signoff and is not committed. It covers the runs above, not
  every order and phase of the pins.
- Two resets that overlap in mid-traffic are still not run by the bench (reset-2).
