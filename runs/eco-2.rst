eco-2: the ECO stage on signoff-3's rerouted database
=====================================================

signoff-2 and signoff-3 miss hold at FF and TT and the slew limit at SS on extracted wires only, all in the regressor
bank: repair runs at global route with estimated wires, and nothing repaired after detailed routing. The ECO stage
(``flow/scripts/eco.tcl``, ``make eco``) now sits between the reroute stage and the final database, which is made
from its database (``5_4_eco.odb``). Its sessions:

- extraction of the rerouted database (``extract.tcl``, the rules and via resistances that the final stage uses);
- the figures before, in each mode, at SS, TT and FF with that extraction;
- slew and capacitance repair (``repair_design``, 10% of each limit kept), then hold repair over SS, TT and FF
  together with a margin of 4 ps, in the functional constraints with scan_en free, and legalization
  (``detailed_placement -incremental``);
- hold repair with the shift constraints in a session of its own, and legalization;
- the routing step: the cells within 0.5 um of the reroute stage's two shorts get two sites of padding and are
  legalized with every other cell held, every net whose pins, cells or places changed loses its wires, fill goes back
  in, the block is routed globally again (only nets without wires use the new guides), and the detailed router is
  bounded at 20 iterations; the stage fails if it leaves a violation;
- extraction of the routed database, the figures after in each mode, and the table (``5_4_eco.rpt``).

Run
---

eco-2 is the stage on a copy of signoff-3's build folder (commit bf3430d's RTL and flow up to the reroute), with the
stage's scripts of this commit, on 6 threads.

The first make run stopped when the functional session read the script while it was being edited (``[ERROR
STA-0341] incomplete command at end of file``). The same session, started again by hand, stopped in its repair, and
two trials with the slow corner alone settled how the repair reads the parasitics:

============================================ ===================================================================
what was tried                               what stopped it
============================================ ===================================================================
``estimate_parasitics -placement``, then the ``[ERROR EST-0104] inconsistent parasitics state`` in
SPEF read over it at each corner             ``repair_design``
the SPEF, then ``global_route                ``[ERROR RSZ-0074] Failed to build tree from global routes for pin
-start_incremental`` and the estimator's     'u_bl_filter/_29350_/Y' and net 'u_bl_filter/_07193_' ... found
source set to ``detailed_routing``           route to 1 pins, expected 2`` (the stored guides, as in eco-1)
the SPEF, with the estimator's source set to runs: the repaired nets are estimated from placement, every other
``placement`` and no estimate of the block   net keeps its extraction (adopted)
============================================ ===================================================================

In the shift session, estimating the nets that the functional session had changed (``est::estimate_parasitic_net``)
crashed OpenROAD (``Signal 11`` in ``est::EstimateParasitics::computeAverageCutResistance``), since no whole-block
estimate had been made. Those 1,161 nets keep their old extraction in that session, and the new ones have no wire
load there, until the routing step extracts them. The second make run, with the adopted reading, passed the extraction,
the figures before and the functional repair, and stopped on that crash. The shift session and the routing step were
then run by hand, with the recipe's own commands, on its databases.

Repair
------

::

    [INFO RSZ-0034] Found 356 slew violations.
    [INFO RSZ-0036] Found 8 capacitance violations.
    [INFO RSZ-0039] Resized 68 instances.
    [INFO RSZ-0038] Inserted 379 buffers in 351 nets.
    [INFO RSZ-0046] Found 187 endpoints with hold violations.    (func, with the 4 ps margin: -14.9 ps)
    [INFO RSZ-0046] Found 4 endpoints with hold violations.      (shift, +2.0 ps with the margin)

The electrical repair added 267 ``wire`` and 112 ``load_slew`` buffers, all in the regressor bank. Hold repair added
179 ``hold`` buffers (BUFx2) in the functional session, although its own message reads ``Inserted 30 hold
buffers``, and 3 in the shift session. Legalization moved 579 cells (the new ones among them) by 4.7 um at most.
The routing step moved 18 cells around the two shorts (11 entry clock gates, 4 of their clock buffers and 3 logic
cells) by 3.8 um at most, and 1,212 nets lost their wires.

Figures
-------

The figures before come from the stage's own sessions on the rerouted database's extraction, one session a mode
with SS, TT and FF loaded. No figure after the ECO exists, because the routing step was stopped (below).

======================== ============== ============== ===========================================
figure                   func, before   shift, before  after the ECO
======================== ============== ============== ===========================================
setup at SS, WNS         -104.9 ps      +255.8 ps      not measured (setup is not repaired)
setup at SS, TNS         -2,699.8 ps    0              not measured
hold at SS               +0.2 ps, 0     +0.2 ps, 0     not measured
hold at TT               -3.2 ps, 6     -3.2 ps, 6     not measured
hold at FF               -10.1 ps, 102  -10.1 ps, 102  not measured; the repair's last line reads
                         (TNS -393.9)   (TNS -393.9)   WNS 4.082 over all corners, estimated
slew pins (SS, TT, FF)   721, 16, 10    721, 16, 10    not measured
capacitance pins         1, 1, 1        1, 1, 1        not measured
fanout pins              0, 0, 0        0, 0, 0        not measured
======================== ============== ============== ===========================================

Hold is given as worst slack and violating endpoints. A trial of the same electrical repair with the slow corner
alone (same database and SPEF) read 2 slew pins at SS afterwards, against 721, with its new nets estimated from
placement and setup at -68.2 ps; that is an estimate, not an extraction.

Routing, time and memory
------------------------

The routing step read the shift session's database, moved the 18 cells, destroyed the wires of 1,212 nets and put
back 158,764 fill cells. The global route of the whole block then took about 38 minutes on one thread and ended
with congestion::

    [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

``5_4_eco_congestion.rpt`` lists 336 congested gcells, nearly all in the regressor bank (x 20 to 80 um, y 40 to 120
um), where the ECO placed its 561 new cells. The route stage's own global route of the same block had cleared its
overflow. The detailed router had just started pin access when the step was stopped after 43 min 38 s: its first
two passes over the whole block would have taken about 50 more minutes on 6 threads (reroute-1 took 50 minutes on
12), and its guides in the bank were congested, so the run was not expected to converge within the time set for it.
No routed database, extraction or figures after the ECO exist, and the stage did not pass.

============================================= ============ ============
session                                       wall time    peak memory
============================================= ============ ============
extraction (4 threads)                        2 min        not measured
shift figures before, beside the repair       10 min       5.2 GB (eco-2's first make run)
functional figures and repair                 16 min       5.97 GB
shift repair                                  8 min        5.89 GB
routing step, stopped in pin access           43 min 38 s  3.25 GB
============================================= ============ ============

The two sessions that ran side by side held about 11 GB together, by the sum of their peaks. The detailed router's peak on 6 threads was not
reached, so the 18 GB bound is not shown to hold for the routing step.

What is open
------------

The stage's repair works on the extraction, but its routing does not yet finish in time. Both fixes below are for the
next run:

- The new nets need guides without a global route of the whole block. In a later session an incremental global route
  finds nothing to route (``rerouting 0 nets``, no demand loaded), so the guides have to come from the session that
  changes the nets, or be written for the changed nets alone.
- The 10% slew margin added 379 buffers in the bank, which is already the most crowded part of the block. A smaller
  margin, or repair of only the nets over the limit, would change fewer nets.

What failed or was not checked
------------------------------

- Setup is not repaired by the stage. SS setup in the functional mode read -104.9 ps before (signoff-3's figure).
- The clock slew at TT (106.4 ps for 60 ps on 48 bank register clock pins) is not repaired: the stage leaves clock
  nets alone.
- The shift mode's SS setup reads 255.8 ps here against signoff's 258.7 ps; every other figure before the ECO equals
  signoff-3's (setup -104.9 ps, hold -3.2 ps at TT on 6 endpoints and -10.1 ps at FF on 102, 721, 16 and 10 slew pins).
- The routing step did not finish, so the router's violation count, the closing extraction and the figures after
  are missing, and whether the two shorts clear with the spread cells is not known.
- No signoff run, final database, GDS or LVS was made from the stage's database, and the clock tree and offset
  scripts have not measured the moved clock gates. ``make finish`` now needs ``5_4_eco.odb``, which no run has made.
- The run was on bf3430d's database, without the five bank select copies and the branch trim of later commits.
