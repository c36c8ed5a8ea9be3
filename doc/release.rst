Release 1.0
===========

Release 1.0 hands ``lomond_dpdo`` to chip integration from one whole ``make signoff`` run. This note lists what it
contains and what it leaves open. How the views are used is in the integration notes.

Contents
--------

- RTL, testbench, reference model and constraints at commit 483751d: the frozen RTL of cc774b5 with the bank select
  copies (bank-2) and the reset hold (reset-2), at four lanes.
- The flow of the same commit: ORFS synthesis, then the project's own floorplan, power grid, placement with scan,
  clock tree with the offset list, global and detailed routing, the reroute, the final database, the GDS and the views.
  The ECO stage is in the flow but does not feed the final database.
- Run: signoff-4, ``make signoff`` from a clean checkout of 483751d with an empty build folder. Verdict: SIGNOFF FAIL on
  pending rows that no longer failed; the misses left are in ``signoff/pending`` (``runs/signoff-4.rst``). Release 1.0
  is not signed off.

Hand-off views
--------------

============================== ===========================================================================
view                           note
============================== ===========================================================================
GDS                            SRAM cells left empty, since the models have no layout
LEF abstract                   the L as an OVERLAP polygon, no obstruction in the notch
Liberty, SS and FF             functional mode only; arcs through the SRAM macros are estimates
netlists, DEF, SPEF            one SPEF for both corners
SDC, functional and shift      port delays resolved against the built trees
offset list                    seven scheduled core_clk offsets with their slacks
============================== ===========================================================================

``make integration_check`` reads the abstract and both models under a port-for-port wrapper with the interface's
budgets. It has run on views of a placed database only (integration-1), not yet on signoff-4's.

Known limits
------------

- The block is not signed off. The misses below stand in the pending list with the figures of signoff-2 and
  signoff-3, and will be replaced by signoff-4's.
- The SRAM models are typical only and carry no power, so macro timing at SS and FF, power and IR drop are estimates.
- There is no TT timing model and no scan-mode model.
- The block has more than twice the planned instance count (about 120,000 cells for 50,000 planned).
- Coverage misses the test clock mux's scan branch, and four mutants survive the bench (bench-5).

Listed misses
-------------

================== ==============================================================================
check              figure (run)
================== ==============================================================================
setup, SS, func    -105.0 ps on 92 endpoints, the bank select's buffer tree (signoff-2); -1.4 ps at
                   global route with the committed flow (route-13)
hold, TT and FF    -3.2 ps on 6 and -10.1 ps on 102 endpoints in both modes, scan inputs of the
                   regressor bank and the observation capture (signoff-2)
slew, capacitance  720 pins over 320 ps at SS, one pin over capacitance, in the regressor bank
                   (signoff-2)
clock slew         106.4 ps at TT for 60 ps on 48 regressor bank clock pins (signoff-2)
routing, LVS       two shorts in the regressor bank after the reroute (signoff-3)
core_clk skew      125.0 ps against the per-pin offset list, limit 80 ps (signoff-2)
offsets            none of the seven offsets built, seven unlisted SRAM clock pins more than 40 ps
                   from the mean (signoff-2)
reset simulation   power-up with each pin held eight cycles of its own clock leaves three outputs
                   unknown on the final netlist of signoff-2; passes on the synthesized netlist of
                   the reset hold (reset-2)
================== ==============================================================================
