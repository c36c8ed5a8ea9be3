reset-2: partner pins in the reset hold
=======================================

The four-state reset simulation (``scripts/reset_sim.py``) failed the sequence ``own`` on every netlist since
signoff-1: each pin held for eight cycles of its own clock from power-up left ``cap_trigger``, ``cap_phase`` and
``irq`` unknown (``runs/reset-1.rst``). This run changes the reset controller and repeats the simulation on the
synthesized netlist of the changed RTL (commit a5e45c9), with the netlist of the unchanged RTL (f3c23d2) as the
failing input.

Cause
-----

A domain's internal reset was released once its pin read high and every partner had returned it. The returns are
plain two-flop synchronizers of the partner's copy of the reset, and neither the copy nor the return has a reset. In
the ``own`` sequence the core pin is released at 8.5 ns, when apb_clk has had one rising edge, so the core domain read
its return from the apb domain while that path still held its power-up value. In simulation the value is unknown and
the core reset goes unknown for about ten cycles; in silicon a return that powers up at 1 ends the core reset before
the apb domain has seen it.

Fix
---

Each domain now synchronizes the reset pins of its partners into its own clock (``lomond_sync`` inside
``lomond_reset_sync``), and a domain in reset takes a partner's return only while that partner's pin reads high. The
core domain reads ``fb_rst_n`` and ``apb_rst_n``, and the fb and apb domains read ``core_rst_n``. With every pin held
for eight cycles of its own clock from power-up, the copy and the return then carry the reset itself, whichever pin
is released first. A domain that is not in reset ignores its partners' pins, and the carries and returns still have no
reset, so a partner in reset returns a reset and no domain waits on another's internal reset. Overlapping resets of
two partners end together, after the later pin.

We did not clear the returns while the domain's own pin reads low. They only delay the partner's copy by two cycles,
so a clear would lengthen the reset without changing what it reads, and the stale value sits in the partner's copy,
which no clock of this domain can clear. An asynchronous set of the partner's copy was not used either: the kit's scan
flops have no set or reset pin, and the placement stage stops on any flip-flop without a scan twin.

The change adds 21 cells to the synthesized netlist, 8 of them flip-flops (four two-flop synchronizers).

Runs
----

``make synth NUM_CORES=4`` was run once on the unchanged RTL and once on the changed RTL (13 minutes each), each
followed by ``python3 scripts/reset_sim.py build/flow/1_synth.v --work build/checks/reset_sim``, the call of the
Makefile's ``reset_sim`` target on the synthesized netlist (75 s). Before::

    [own] reset_sim: cap_trigger=x cap_phase=xx apb_pready=0 apb_pslverr=0 irq=x scan_out=0000000000000000
    [own] RESET_SIM FAIL 600 unknown readings in 200 samples
    [together] RESET_SIM PASS 200 samples
    reset_sim: FAIL: a control output is unknown after reset in the sequence own

After::

    [own] reset_sim: cap_trigger=0 cap_phase=00 apb_pready=0 apb_pslverr=0 irq=0 scan_out=0000000000000000
    [own] RESET_SIM PASS 200 samples
    [together] reset_sim: cap_trigger=0 cap_phase=00 apb_pready=0 apb_pslverr=0 irq=0 scan_out=0000000000000000
    [together] RESET_SIM PASS 200 samples
    reset_sim: PASS

The first run of the changed RTL was made before a comment in ``lomond_reset_sync.sv`` was reworded. Synthesis and
the simulation were repeated at commit a5e45c9: the synthesized netlist is identical and the simulation passes as
above.

``signoff run signoff/lomond_dpdo.toml --only lock,design,bench,coverage,mutants -j 4`` on the changed RTL, repeated
at a5e45c9 with the same result:

::

    PASS  design       14 of 14 items passed, 29 s
    PASS  coverage     3 of 3 items passed, 140 s
    PASS  bench        18 of 18 items passed, 145 s
    PASS  mutants      2 of 2 items passed, 998 s
            note: survivor 17 (all): rtl/lomond_clock_mux.sv:10: u_reset_ctrl.u_fb_reset_sync.u_partner_sync.clk inverted
    SIGNOFF PARTIAL lomond_dpdo (not signed off): 4 passed; not applicable: lock; ...

Lines are covered at 99.63% and branches at 99.30%, with the same lines and branches missed as before. Mutants are
caught at 27 of 30 and 18 of 20 (signoff-2: 28 of 30 and 18 of 20). The new survivor runs the fb domain's synchronizer
of ``core_rst_n`` on the falling edge of fb_clk. That moves the end of an fb reset that waits for ``core_rst_n`` by
half an fb_clk cycle, inside the cycle of uncertainty that any synchronizer of an asynchronous pin has, so it changes
nothing that the specification fixes. It stays listed as a survivor, and the design is not changed for it. The
workload run gave a fit of 112,154 cycles and 109.11 cycles per sample.

============================================ ===================== =====================
figure                                       unchanged RTL         changed RTL
============================================ ===================== =====================
reset_sim ``own``, synthesized netlist       600 unknown readings  pass
reset_sim ``together``, synthesized netlist  pass                  pass
trial, 8-cycle power-up, random pulses       57 of 300 seeds fail  8 of 300 fail
trial, 8-cycle power-up, 30 ns gap           47 of 300 fail        0 of 300
trial, 8-cycle power-up, 12 ns gap           not run               43 of 300 fail
trial, 8-cycle power-up, 20 ns gap           not run               0 of 300
trial, 3-cycle power-up, 30 ns gap           65 of 400 fail        0 of 400
============================================ ===================== =====================

Trial of the reset controller
-----------------------------

The trial was made outside the repository and is not committed. Yosys synthesized ``lomond_reset_ctrl`` alone to
generic gates, every register was given a random power-up value, and Icarus ran it with random clock periods (core_clk
0.8 to 1.2 ns, fb_clk 3.2 to 4.8 ns, apb_clk 8 to 12 ns) and phases. Each pin was held from power-up for eight (or
three) cycles of its own clock and 0 to 31 more, then pulsed six times for 3 to 66 cycles at random times, so that
resets of partners overlap in every order. A gap in the table is the least time from the end of a domain's reset to
the next pulse of its pin; without one, pulses start 0 to 300 ns after the previous pin release. It failed a seed when
a domain left reset before every partner's copy had either been set by two partner edges inside that reset or stayed
high through all of it, when a pin pulse gave no internal reset, or when any reset or copy was still high 200 ns after
the last pin rose.

The unchanged controller failed at power-up in 49 of its 57 failing seeds, the core domain leaving reset at about
12 ns after one apb_clk edge or none inside its reset; the other 8 are mid-run cases like those below. All eight failures of the changed controller are core resets whose pin fell again 1.7 to 12.7 ns
after the previous core reset ended, while the apb copy still held the previous one; with the next pulse of a pin
started at least 20 ns after its domain left reset, 300 seeds pass, and at 12 ns, 43 fail. The specification now gives
this as a rule for a second pulse (Resets and errors).

Not run
-------

- No flow stage after synthesis, and no whole signoff run: the final netlist of signoff-2 still fails ``own``, and
  the ``reset_sim`` row of ``signoff/pending`` stands until a final netlist of this RTL has been simulated.
- signoff's crossings check, which reads the final netlist. The three reset pins now also reach the partner pin
  synchronizers of other domains; the crossing entry for the pins and the comment on the reset pins in the functional
  SDC still describe one synchronizer per pin.
- Apart from the power-up release of the three pins in random order, the testbench has no run in which two resets
  overlap; the trial above is the only check of overlapping resets in mid-traffic.
