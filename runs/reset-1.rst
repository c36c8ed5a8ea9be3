reset-1: the cause of the unknown outputs in the four-state reset simulation
============================================================================

signoff-1 left ``cap_trigger``, ``cap_phase`` and ``irq`` unknown after the resets in the four-state simulation
(``scripts/reset_sim.py``), on the final netlist of droute-5 and on the synthesized netlist alike. This run traced the
cause on the synthesized netlist (synth-6, RTL cc774b5) and then ran the changed script on the final netlist of
droute-5.

Trace
-----

A copy of the reset harness printed the synchronized resets, the reference capture unit's clock-gate enable and
gated clock, ``cap_trigger``, the register file's ``irq_core`` and its synchronized copy in the bridge every 5 ns
(Icarus, the kit's cell models with 10 ps on flop outputs, as the script runs them). The harness releases each pin on
a falling edge of its own clock after 8 of its rising edges: ``core_rst_n`` at 8.5 ns, ``fb_rst_n`` near 32 ns and
``apb_rst_n`` near 82 ns. Excerpt::

    t=6.0  core_rst=1 fb_rst=x apb_rst=x rc_rst=1 rc_ge=1 rc_gclk=1 trig=0 csr_irq=0 seen=x
    t=11.0 core_rst=x fb_rst=1 apb_rst=x rc_rst=x rc_ge=x rc_gclk=1 trig=0 csr_irq=0 seen=x
    t=16.0 core_rst=x fb_rst=1 apb_rst=x rc_rst=x rc_ge=x rc_gclk=x trig=0 csr_irq=0 seen=x
    t=21.0 core_rst=0 fb_rst=1 apb_rst=x rc_rst=0 rc_ge=x rc_gclk=x trig=0 csr_irq=x seen=0
    t=51.0 core_rst=0 fb_rst=0 apb_rst=1 rc_rst=0 rc_ge=x rc_gclk=x trig=x csr_irq=x seen=x

The core domain's internal reset is set while the pin synchronizer reads the pin low, and is released once both
partner domains have returned it (``lomond_reset_sync``: ``rst_hold`` clears when ``&returned``). The returned bits come
from plain synchronizers: core_rst into the fb_clk or apb_clk domain, and back into core_clk. None of them is reset,
and at 8.5 ns apb_clk has had one rising edge, so when the core pin synchronizer reads the pin high (10 ns) the
returned bits still hold their power-up values, unknown in a four-state simulation. ``rst_hold`` then takes an unknown
value for about ten cycles and settles to 0 at about 21 ns, when the round trip has carried the reset back.

During those cycles every clock-gate enable of the core domain is unknown, since the reset is ORed into each. Gated
registers that are part of their own gate's enable (``cap_trigger``, ``ref_gap`` and the pending flags of the
reference capture unit) can never return to known values once their gated clock has been unknown, because the gate
stays shut with an unknown enable whenever the rest of the enable is 0. ``cap_phase`` shares that gate; ``irq_core`` in
the register file goes unknown the same way, and ``irq`` follows it through the bridge's synchronizer.

In silicon the returned bits power up 0 or 1. Where they power up 1, the core reset ends after the pin's three cycles
plus synchronization, before the apb_clk domain has seen it; the specification's rule that a reset is held until every
partner has returned it does not hold at power-up. The gated registers themselves were reset while the pin was
read low (``trig=0`` above) and stay so with either value of the released reset; the unknown state that persists is an
artefact of the four-state simulation, but the early release is not.

Check
-----

The same netlist with all three pins held for 8 rising edges of apb_clk (the slowest clock) and then released, each
on a falling edge of its own clock, gives no unknown control output: every synchronizer of the return paths has then
carried known values before any pin is released.

``scripts/reset_sim.py`` now simulates both sequences, each compiled with the harness on its own:

- ``own``: each pin held for 8 cycles of its own clock, the shortest that the interface allows, from power-up (the
  sequence of signoff-1);
- ``together``: all three pins held for 8 cycles of apb_clk (``RESET_TOGETHER`` in ``tests/cases/reset_sim_tb.v``).

The check passes only if both do. On the final netlist of droute-5 (1 min 46 s)::

    [own] reset_sim: cap_trigger=x cap_phase=xx apb_pready=0 apb_pslverr=0 irq=x scan_out=0000000000000000
    [own] RESET_SIM FAIL 600 unknown readings in 200 samples
    [together] reset_sim: cap_trigger=0 cap_phase=00 apb_pready=0 apb_pslverr=0 irq=0 scan_out=0000000000000000
    [together] RESET_SIM PASS 200 samples
    reset_sim: FAIL: a control output is unknown after reset in the sequence own

The ``own`` sequence stays in and fails; ``reset_sim`` stays in ``signoff/pending`` with this cause.

Open
----

No change to the RTL was made here, since any RTL change now reruns every stage to the detailed route (about four
hours). The return synchronizers would need a known state before a pin is released: for example, clearing a domain's
returned bits while its pin synchronizer reads the pin low, with each partner's seen flag cleared while that partner's
own pin is read low. A trial in the harness has not been made, so whether that clears the ``own`` sequence is not
known. The integration guide now states the power-up sequence that the ``together`` case simulates.
