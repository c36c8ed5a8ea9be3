Lomond-DPDO units
=================

The unit ports are fixed by the module headers in ``rtl/``. This note gives the timing that two units must agree on.
Every signal between units is synchronous to core_clk unless its name says otherwise, and every control output of a
unit comes from a register unless noted.

Sequencer
---------

- ``slot_run`` is high in every cycle of a slot, and ``slot_cycle`` counts 0..SLOT-1 in it. ``bank``, ``basis_*`` and
  ``lane_*`` are constant over a slot. Between slots ``slot_run`` is low.
- ``bank`` is ``BANK_COPIES`` (5) equal registers, each loaded with the slot's bank select in the same cycle, so that
  no single register drives every load of the select. The regressor bank decodes its entry writes from the last copy
  and reads its entries through the other four, in runs of neighbouring entries.
- ``basis_valid`` marks a slot that carries a basis instant (slots 0..1023 of a fit), ``lane_valid`` a slot whose lane
  instant is accumulated (instant 4..255 of any phase, in slots 1..1024). ``lane_first`` is high with ``lane_valid`` in
  the slot of phase 0, instant 4.
- A slot starts only when its basis instant's reference half is complete and, for instants 4..255, when the done of its
  phase has arrived. The capture has moved to the next phase when ``ref_phase`` differs from the instant's phase and
  that phase was launched, so the check is: launched(p) and (ref_phase != p or ref_words >= 256 for instants 0..127, or
  512 for 128..255).
- ``launch`` is a one-cycle pulse with ``launch_phase``. ``capture_abort`` is a one-cycle pulse whenever a fit ends with
  an error; it closes an open window and cancels a pending trigger.
- ``arm`` and ``arm_tag`` follow the four-phase handshake of the specification; ``arm_tag`` only changes while ``arm`` and
  ``fb_ack`` are both low.
- ``fit_done`` and ``fit_error`` are one-cycle pulses; ``error_code`` holds the last end code until the next start.
  ``busy`` rises the cycle after ``start`` and falls with the end pulse.
- ``fit_cycles`` counts the cycles from ``start`` to the end pulse and ``compute_cycles`` the cycles with ``slot_run``
  high; both clear at ``start`` and hold after the end.
- A rise of ``fb_rst_seen`` or ``apb_rst_seen`` while ``busy`` ends the fit with FB_RESET or APB_RESET.

Reference capture
-----------------

- ``cap_trigger`` and ``cap_phase`` leave flip-flops that drive the ports.
- ``ref_words`` counts the words of the current window written so far (0..512), and ``ref_phase`` is the phase of that
  window; both change at ``launch``.
- ``ref_gap`` pulses once when a word inside the window arrives with ``ref_valid`` low, and the window then closes.
- ``rd_data`` is the output of the addressed macro the cycle after ``rd_en``. Word w holds stored sample 2w in bits
  23:0 and 2w + 1 in bits 47:24, each packed as at the port. The capture never writes the macro that ``rd_en``
  addresses in the same cycle; an assertion checks it.

Feedback capture
----------------

- ``fb_ack``, ``fb_done``, ``fb_tag`` and ``fb_status`` are core_clk levels from ``lomond_sync`` inside the unit; tag and
  status are only read while ``fb_done`` is high.
- The core read port serves the basis while ``busy`` and the register file otherwise; the top selects.

Basis and filter
----------------

- The basis issues the two reference reads and the feedback read in slot cycles 0 and 1 of a slot with
  ``basis_valid``. Their enables and addresses are decoded from the sequencer's slot registers and are not registered
  again, because a slot start is not known a cycle ahead. The feedback read is skipped for instants 0 to 3, whose done
  may not have arrived, and their Y is zero.
- ``term_valid`` pulses once a term, at least two cycles apart, with the four new raw values b_k(m-3..m). Terms 0..7
  come first.
- The filter uses ``basis_instant[0]`` as the history half h that it reads, and writes half 1-h.
- ``phi_valid`` pulses once a term with phi_k(m); ``y_valid`` once a slot with Y. Every one of these writes lands while
  the slot that made it still runs, so it goes to the bank named by ``bank`` at that time.

Regressor bank
--------------

- Writes go to bank ``bank``; operand reads come from bank ``~bank``.
- In a slot with ``lane_valid``, the bank registers, in slot cycle c + 1, the operand pair of entry e = c*LANES + l for
  every lane l with e < 434: ``op_a`` = phi_i and ``op_b`` = phi_j or Y. ``op_word`` is c and ``op_first`` is
  ``lane_first``. ``op_valid[l]`` is low for e >= 434 and outside accumulated slots.
- ``res_phi`` is phi_k of the bank being read, with k = ``res_index`` of the previous cycle; ``res_y`` is Y of that bank.

Lane
----

- The lane registers ``op_*`` on arrival, multiplies, shifts by ``cfg_shift`` and accumulates into word ``op_word`` of
  its macro, with read, add and write-back in three consecutive cycles as the specification gives. Its pipeline does
  not depend on ``slot_run`` and empties within ``DRAIN`` cycles of the last operand.
- ``saturated`` pulses for every accumulate that clips a part.
- The macro word holds I in bits 31:0 and Q in bits 63:32. ``rd_en`` is only raised while no fit runs.

Residual
--------

- In a slot with ``lane_valid``, ``res_index`` = k in slot cycle k for k = 0..27, and coefficient word k (bank 0) or
  32 + k (bank 1) is read in the same cycle. The power of ``lane_phase`` is updated before the slot ends.
- ``coef_req`` is a level that the register file holds until ``coef_ack``; the residual grants it in a cycle that it
  does not use the macro itself, and ``coef_rdata`` is valid with ``coef_ack``.
- ``fit_start`` clears the four powers.

Register file and bridge
------------------------

- ``req`` is the bridge's request after ``lomond_sync`` in core_clk. It falls only once its acknowledge is seen or while
  the core domain is in reset, never on an apb reset. ``req_write``, ``req_addr``, ``req_wdata`` and ``req_strb`` are
  apb_clk registers held while the request is high, and are never reset.
- the bridge answers an access only while it is still on the bus. A request that ends inside an apb reset, or whose
  answer is registered in the edge that raises the reset, is answered once the reset is over with the error it ended
  with, and is not issued again.
- ``ack`` is a core_clk level raised once the access is done; it falls after ``req`` falls. ``ack_rdata`` and
  ``ack_error`` are held until the next access is done.
- ``irq_core`` is the OR of the enabled core interrupt status bits; the bridge synchronizes it and ORs in
  RESET_STATUS.CORE_RESET when enabled.
- ``busy`` is synchronized into apb_clk, so the bridge knows whether a core reset ended a fit.
