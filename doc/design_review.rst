Design review
=============

The plan was read against the requirements by reviewers who had no part in it, each looking for faults in one area:
ordinary operation, limits and errors, and budgets. Every finding below came with a failing case and changed the plan.
The last column names the test or run that shows the fix; bench runs are named by their plusargs.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 28 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A cubic value needs two products, so 18 cubic terms cost 144 products an instant and the basis needs 82 cycles
       on two complex multipliers, against a 73-cycle slot at 6 lanes.
     - serious
     - Pair products x(s)x(s-d) and the envelope chain are formed once per sample and kept in a delay line: 104
       products, 52 cycles.
     - ``test=workload`` (FIGURE cycles_per_sample at LANES = 5); the schedule at 4, 5 and 6 lanes in the
       specification's Sizes section
   * - R2
     - With ``obs_valid`` held high, the feedback window started on whichever fb_clk edge the arm reached, so word 0
       moved by one word between captures, and a gap shifted the rest silently.
     - serious
     - ``obs_valid`` frames a burst, the arm is acknowledged before the trigger, the window opens on the rising edge,
       and an early burst or a gap is an error.
     - ``test=workload``, ``test=align*`` (random clock phase, several receiver latencies), ``test=errors``
   * - R3
     - The alignment could only delay the reference, in steps of two samples, so a loop delay longer than the
       receiver's start latency could not be matched.
     - serious
     - Signed ALIGN in reference samples, with re-pairing so stored sample 0 is the aligned one.
     - ``test=align*`` (odd, even and negative ALIGN), ``test=vectors``
   * - R4
     - After a core reset the fb side took a cleared toggle as a new arm, and after a time-out a late burst was taken
       as the next fit's phase 0.
     - serious
     - Four-phase level handshakes, resets carried into the partner domains, the phase tag on the done, the arm
       withdrawn when a fit ends, and the core-reset code kept in the APB domain.
     - ``test=resets``, ``test=errors`` (time-out followed at once by a new start), ``test=alone`` with
       ``reset=core``, ``reset=fb`` and ``reset=apb`` (each reset alone from power-up and in mid-traffic)
   * - R5
     - Gated registers never saw their synchronous reset, so status, enables and the trigger output kept their
       power-up values.
     - serious
     - The synchronized reset is ORed into every clock-gate enable.
     - four-state reset simulation of the netlist; ``test=resets`` checks ``irq`` and ``cap_trigger`` after reset
   * - R6
     - Offsets were planned to cover macro input hold, but an offset of clock buffers halves at FF, so lane macro
       write pins missed hold by about 30 ps.
     - serious
     - Offsets only where placed timing needs them, each listed with its slack at SS and FF; macro hold is budgeted as
       buffer work inside the 10% limit.
     - hold-buffer share on the routed design; the offset list against the built tree
   * - R7
     - A rectangular die with blockages in the notch gives an abstract that obstructs the notch and puts the
       reference pins inside the box.
     - serious
     - The die and core are the L polygon, and the LEF abstract has no obstruction in the notch.
     - the floorplan check on the placed database and the written LEF
   * - R8
     - Each phase captured 512 reference words before it computed, so a fit took about 91,200 cycles.
     - minor
     - The next phase's capture overlaps the end of the current phase.
     - ``test=workload`` (FIGURE fit_cycles); the RTL assertion that no macro sees a read and a write in one cycle
   * - R9
     - Coefficient writes to the inactive bank use the one port of the 64x28 macro that the residual reads.
     - minor
     - Every coefficient access is arbitrated into a slot cycle that the residual leaves free.
     - ``test=collisions``
   * - R10
     - The 256x64 macros have one port. With the capture of phase p+1 writing the upper macro in every cycle while the
       basis still reads words 506 to 511 of phase p, each read either loses a reference word or gets no data.
     - serious
     - The capture enters the upper macro only after the last basis read of the previous phase, phase 0 starts its
       basis on a full lower macro, and the feedback is needed only from instant 4.
     - ``test=align*`` at ALIGN 1023 and -1024 against the scoreboard; the RTL assertion on the macro ports
   * - R11
     - A time-out ends a fit, firmware restarts, and the first trigger's late burst rises after the new arm and is
       taken as the new phase 0 with the wrong reference.
     - serious
     - The burst must rise within TIMEOUT cycles of its trigger, and after any ended fit or core reset no writer is
       armed until TIMEOUT cycles have passed; a burst still high then gives EARLY_BURST.
     - ``test=errors`` (time-out, immediate restart, late burst)
   * - R12
     - A 5 ns core reset falls between two apb_clk edges, so the APB domain never records it and a pending request is
       executed twice.
     - serious
     - A domain's internal reset is held until every partner domain has returned it through its synchronizers, and a
       reset must last three cycles of its own clock.
     - ``test=resets`` (three-cycle core reset)
   * - R13
     - An APB reset clears the held address and data of a coefficient write that the core can still grant, so a
       wrong word can be written.
     - serious
     - The bridge's address, data and write registers are never reset; only the request is.
     - ``test=resets`` (APB reset in the middle of an access)
   * - R14
     - From power-up with each reset pin held for eight cycles of its own clock, the core domain reads its returns when
       its pin rises, before apb_clk has run twice with the core reset at its input. The returns still hold power-up
       values, so the core reset can end before the apb_clk domain has seen it, and the four-state simulation leaves
       ``cap_trigger``, ``cap_phase`` and ``irq`` unknown.
     - serious
     - Each domain synchronizes its partners' reset pins, and a domain in reset takes a partner's return only once
       that partner's pin reads high. Overlapping resets of two partners end together after the later pin; each pin
       is held for eight cycles of its own clock at power-up.
     - four-state reset simulation of the synthesized netlist, sequences ``own`` and ``together`` (reset-2); the
       reset controller trial with random power-up values and reset orders (reset-2); ``test=resets``
