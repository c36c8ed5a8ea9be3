eco-7: the ECO stage with the offset trim and hold repair only
===============================================================

After eco-6 the ECO stage no longer repairs slew, capacitance or setup, because the regressor bank has no routing room
for new buffers once it is routed. It trims the SRAM clock offsets and repairs hold in both modes on the extracted
wires of the rerouted database, and the changed nets get guides from a global route of the whole block without wires.

Run
---

The ECO sessions of 3700dc2, run one by one with the stage's thread counts in a separate checkout, on copies of
signoff-6's rerouted database (the same as signoff-5's), its violation report, ``libraries.tcl`` and the extraction
that signoff-6's ECO stage had made of it. The tool's lines::

    offset_trim: changed instances: 0 ()
    [INFO RSZ-0032] Inserted 4 hold buffers.                  functional session
    eco: cells held 130444, new or resized cells moved by legalization 4
    [INFO RSZ-0032] Inserted 78 hold buffers.                 shift session
    eco: cells held 130448, new or resized cells moved by legalization 78
    eco: changed nets that lost their wires: 164
    eco: guides of 164 changed nets, 2200 um of guide span

The repair sessions took 10 and 8 minutes, against 51 and 9 in signoff-6 with the slew, capacitance and setup repair
and the incremental guides, and the routing sessions took 2.5 minutes against 11. The guides are 13 um a net. 50 of
the 82 buffers lie within 40 um of the west edge, at the feedback capture column.

The detailed route stopped on the same DRT-1231 on its first try (``u_basis/window[11][2]$_SDFFCE_PP0P_/SE``), and
after its cell's five nets lost their wires it passed pin access and ended with no violation after four iterations
and 14 minutes::

    98  16  15  0
    eco: router violations after the bound: 0

The whole stage took 67 minutes, against 2 h 44 min in signoff-6.

Figures
-------

The stage's own table, extracted wires before and after, SS, TT and FF:

=========================== ========================== ==========================
figure                      before                     after
=========================== ========================== ==========================
func setup at SS, WNS / TNS -120.3 / -966.6 ps         -120.3 / -964.9 ps
func hold, SS / TT / FF     +22.0 / +9.7 / +1.5 ps     +22.0 / +10.5 / +4.3 ps
shift setup at SS           +126.4 ps                  +126.4 ps
shift hold at SS            -9.3 ps, 37 endpoints      -1.6 ps, 1 endpoint
shift hold, TT / FF         +0.8 / +1.5 ps             +10.5 / +4.3 ps
slew pins, SS / TT / FF     606 / 62 / 50              606 / 62 / 50
capacitance pins            0 / 0 / 0                  0 / 0 / 0
=========================== ========================== ==========================

The ECO takes shift hold at SS from 37 endpoints to one and changes nothing else. The 4 ps margin that the repair
keeps for its new nets' step from placement estimates to extracted wires was not enough on that endpoint, which the
table does not name and which was not looked up. Setup, slew and capacitance are as before, as intended.

Not checked: a whole run with this stage, so no signoff verdict on an ECO database exists yet.
