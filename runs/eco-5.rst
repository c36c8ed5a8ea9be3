eco-5: setup repair on extracted wires, held cells, and a retry on DRT-1231
===========================================================================

The final database of signoff-4 and signoff-5 misses setup at SS in the bank's select fan-out, slew in the bank, and
shift hold at the inputs, all of which appear only on extracted wires. eco-4 stopped in its detailed route on a pin
without access point. Commit 52eda83 changes the ECO stage and makes the final database from it:

- The functional session trims drifted SRAM clock pins (``offset_trim``), repairs slew and capacitance with a 10%
  margin (the repair at global route kept 20% and still left 606 pins over on the extracted wires, so the repaired
  nets' step from placement estimates to extracted wires needs room), then repairs setup with a 10 ps margin for the
  same step, then hold.
- Every cell that a session neither added nor resized is LOCKED while the new and resized cells are legalized, so that
  no routed cell moves.
- When the detailed route stops on ``DRT-1231``, the nets on every pin of the named cell lose their wires (they keep
  their stored guides) and the route runs again, twice at most.

Run
---

``make eco`` at commit 52eda83 (through d1894df, which changes only documents) in a separate checkout, on copies of
signoff-5's ``5_3_reroute.odb``, its violation report and ``libraries.tcl`` (given to make as old files), with the
stage's own thread counts (6 for the sessions, 12 for the detailed route). It ran beside the end of signoff-5.

The tool's lines::

    offset_trim: changed instances: 0 ()                      every pin inside its tolerance on its own measure
    [INFO RSZ-0034] Found 300 slew violations.
    [INFO RSZ-0036] Found 7 capacitance violations.
    [INFO RSZ-0038] Inserted 353 buffers in 305 nets.
    repair_timing -setup:   0* ... -38.681 ... 33 endpoints   final ... 10.001 ... 0 endpoints (estimated)
    [INFO RSZ-0051] Resized 30 instances: 17 up, 0 up match, 0 down, 13 VT
    [INFO RSZ-0032] Inserted 4 hold buffers.                   functional session
    eco: cells held 130396, new or resized cells moved by legalization 369
    [INFO RSZ-0032] Inserted 78 hold buffers.                  shift session, from -9.3 ps on 37 endpoints
    eco: 940 changed nets lost their wires, 0 of them have no guides
    [ERROR DRT-1231] Pin u_basis/window\[11\]\[2\]$_SDFFCE_PP0P_/SE does not have access point

The DRT-1231 is on the same flop as in eco-4, which this time did not move and whose neighbours are unchanged, so the
retry is what carried the route past it: its five nets lost their wires and the second try passed pin access. Its
first pass ended with 28,934 violations, and 3,588 were left after the second iteration.

Figures
-------

Before the ECO, on the extraction of signoff-5's rerouted database (the stage's own sessions, SS, TT and FF loaded):

======================== ============================ =============================
figure                   func                         shift
======================== ============================ =============================
setup at SS, WNS / TNS   -120.3 / -966.6 ps           +126.4 ps
hold at SS, TT, FF       +22.0, +9.7, +1.5 ps         -9.3 ps (37 endpoints), +0.8, +1.5
slew pins SS, TT, FF     606, 62, 50                  606, 62, 50
capacitance pins         0 (signoff reads one at FF)  0
======================== ============================ =============================

Two faults stand:

- The guides of the changed nets are long. The functional session's incremental route put 135,026 um of guides on 674
  nets (200 um a net) with 4,982 gcells of overflow, and took 35 minutes of the session's 52. As eco-3 found, the
  incremental route counts every kept wire against its capacity, so in the bank it detours.

Where it stopped
----------------

The detailed route's violations after each iteration, 12 threads, about 3 minutes an iteration from the fourth on::

    28,934  ->  ...  3,588 (2nd)  ...  388 (6th)  ...  235 (8th)  146 (9th)  82 (10th)  58 (11th)  58 (12th)

The trial was stopped in its 13th iteration, ahead of the stage's bound of 20, so no figure after the ECO is measured
and the stage's report table was not written. At that rate the bound of 20 would not have been enough: signoff-5's own
detailed route needed its 32nd iteration for the last violation. The stage now has the detailed route stage's bound of
40.

Not checked: whether the repaired nets stay inside the limits once routed along the long guides, and whether setup
holds its +10.0 ps once the ECO's nets are extracted. Both need the figures after.
