integration-1: the views read under a chip-side wrapper
=======================================================

``scripts/integration_check.py`` reads the hand-off views as the chip team will. OpenROAD reads the kit's technology
LEF with an OVERLAP layer added, the kit's cell LEFs and the block's abstract, then, one corner to a session, the
block's timing model with the kit's SS or FF buffer library. A wrapper (``scripts/integration/``) instantiates
``lomond_dpdo`` port for port, and its SDC puts the interface's port budgets on the wrapper's ports. The check fails
when a view is missing or prints a warning or error as it is read, when a port of the wrapper is missing from the
abstract or a model (or the reverse), and when no slack is reported. ``tests/test_integration.py`` sees it fail on a
tiny block (``tests/cases/integration_tiny*``) whose model lacks an output, whose model has an unknown timing type, and
whose views are absent.

No final database existed for this run. The views were written from copies of signoff-4's databases at commit 483751d:
the abstract from the placed database (``3_place.odb`` named as ``6_final.odb``) by ``flow/scripts/views.tcl``, and
both timing models from the same database by a copy of that script that takes placement estimates in place of the
SPEF (kept in the build folder, not committed). The block's own timing at its ports was read on signoff-4's clock tree
database (``4_cts.odb``) with the functional SDC and placement estimates. None of the slacks below is a release figure.

What was found
--------------

- The abstract does not read on the kit's technology LEF alone::

      [WARNING ODB-0176] error: undefined layer (OVERLAP) referenced

  The check therefore adds ``LAYER OVERLAP TYPE OVERLAP`` to its copy, as the integration notes ask of the chip.
- Both timing models list VDD and VSS as plain inputs without arcs. The check accepts those two names only.
- With ideal clocks at the wrapper, OpenSTA subtracts the model's ``max_clock_tree_path`` from each arc ("macro clock
  tree delay"), so the wrapper's budgets count from the clock at the block's registers, as the interface states them.
  A chip that propagates its clocks into the model must deliver its own launch and capture clocks that much later than
  at the block's clock pin.
- The models written from the placed database carry the unbuilt trees as their clock tree paths (core_clk 9,697.3 ps
  at SS, 6,114.9 ps at FF), so the wrapper's slacks below are far from the block's own. On a final database the two
  columns should agree within the model's rounding. That comparison has not been made.

Slack by port group
-------------------

Worst slack in ps; "none" where no path is timed (the reset pins have no hold check).

========== ====== ============= ============ =========== ==========
group      corner wrapper setup wrapper hold block setup block hold
========== ====== ============= ============ =========== ==========
reference  SS     1,655.5       6,095.5      306.7       113.2
trigger    SS     6,323.6       1,759.5      139.4       227.3
feedback   SS     2,473.8       186.2        1,886.4     266.9
apb_in     SS     4,999.0       45.1         4,850.2     34.7
apb_out    SS     4,434.0       222.5        4,395.5     118.7
resets     SS     675.5         none         227.7       none
reference  FF     1,112.9       4,429.8      439.9       65.7
trigger    FF     4,861.9       762.1        305.2       116.0
feedback   FF     2,338.5       190.7        1,978.0     220.1
apb_in     FF     5,088.8       29.7         5,007.4     7.4
apb_out    FF     4,592.9       109.5        4,537.7     59.2
resets     FF     716.0         none         433.2       none
========== ====== ============= ============ =========== ==========

The SRAM models are typical only, and the timing models were written with them at every corner. Every figure of a
port path that starts or ends at a macro is therefore an estimate, in both columns.

Not run
-------

- ``make integration_check`` itself, which needs the final database, its SPEF and ``build/flow/views``; the script was
  run directly with the paths above.
- The shift mode: the timing models are functional only, so scan ports are held at their case values in the wrapper.
- The views of ``make handoff``, which did not exist yet. The script takes the abstract's and the models' paths, so
  ``make integration_check INTEGRATION_LEF=... INTEGRATION_SLOW=... INTEGRATION_FAST=...`` reads them.
