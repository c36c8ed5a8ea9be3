3_place: placed database of the current flow
============================================

``make flow`` took the RTL of commit cc774b5 and the working tree's flow through ``build/flow/3_place.odb``, with four
threads, and ``make image`` drew ``runs/3_place.png`` from it. The scan flops are swapped in and their SI pins are open,
since the chains are not stitched yet. Timing is the slow corner with the functional SDC, ideal clocks and placement
parasitics. The SRAM figures rest on typical-only models and are estimates.

Report excerpt
--------------

From ``2_floorplan.log`` and ``3_place.rpt``:

.. code-block:: text

   Outline: box 222.480 um, notch 88.560 x 100.440 um, cells 15911 um2, macros 4020 um2, utilization 51.5%
   Design area 20358 um^2 43% utilization.
   tns max -29.0
   wns max -23.1
   worst slack min -18.5

The design area line counts over the bounding box of the core, notch included. Over the core L the placed cells, taps
and macros fill 52.6%.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells without taps, area
     - 126,331, 16,176 um2
   * - taps and end caps, area
     - 5,175, 162 um2
   * - macros, area
     - 12, 4,020 um2
   * - SLVT share of cells
     - 25.8%
   * - setup WNS, TNS at SS
     - -23.1 ps, -29.0 ps
   * - hold WNS at SS, ideal clocks
     - -18.5 ps
   * - stage times: synthesis, floorplan, power grid, placement
     - 6 min 15 s, 20 s, 1 min 41 s, 4 min 6 s

The two failing endpoints are in the filter, from ``u_bl_filter/tap[0][24]``. Electrical repair left one slew and one
capacitance pin in the regressor bank 0.06 ps and 0.05 fF over their limits, after the setup repair resized their
drivers.

``signoff run signoff/lomond_dpdo.toml --early build/flow/3_place.odb`` gave ``SIGNOFF PARTIAL`` with lock, placement
(taps), constrained, exceptions and sdc passed, and ``scripts/check_floorplan.py`` passed all 11 of its checks, with the
chains not judged.

Global placement mode
---------------------

Both optional modes of the global placer were tried on the netlist of commit 368b2e9 and dropped:

.. list-table::
   :header-rows: 1

   * - global placement
     - time
     - outcome
   * - timing and routability driven
     - 45 min
     - routability stalled; the run then stopped at the constraint check on the open SI pins
   * - timing driven, repairs not kept
     - over 20 min
     - stopped by hand inside the first of two timing iterations
   * - plain, then setup repair of the worst path
     - 5 min
     - kept

Routability mode held about 15.5% of the tiles overflowed through 16 iterations, close to the notch's share of the
bounding box, because net boxes across the notch put demand on tiles without tracks. Timing mode rebuffered the whole
netlist in each iteration, even with its repairs not kept and buffer pruning off. The first run also showed the open SI
pins as unconstrained endpoints:

.. code-block:: text

   Warning: There are 10581 unconstrained endpoints.
     gen_lane[0].u_lane/a_i[0]$_DFF_P_/SI

The constraint check now runs before placement and lets only those pins pass.

Not checked
-----------

Clock trees, hold repair, routing, parasitics and shift-mode timing of the placed design were not run. The feedback pins
on M6 are checked against the M6 straps in ``pdn.tcl``, but their routes across the capture column are not.
