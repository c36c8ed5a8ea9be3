integration-2: signoff-5's hand-off views under the wrapper
===========================================================

``make integration_check`` in signoff-5's build folder (commit bca049c), after its whole run: the abstract and the two
functional timing models of ``build/flow/views``, written from the final database with its extracted parasitics, read
under the port-for-port wrapper at SS and FF, and the block's own port slack read on the same final database with the
same SPEF. The check passes: every view reads cleanly and all 241 ports match the wrapper in the abstract and both
models.

::

    model insertion SS: apb_clk 199.9 ps, core_clk 464.6 ps, fb_clk 187.7 ps
    model insertion FF: apb_clk 119.5 ps, core_clk 283.7 ps, fb_clk 113.0 ps

Slack by port group
-------------------

Worst slack in ps; "none" where no path is timed (the reset pins have no hold check).

========== ====== ============= ============ =========== ==========
group      corner wrapper setup wrapper hold block setup block hold
========== ====== ============= ============ =========== ==========
reference  SS     470.8         257.1        311.7       112.9
trigger    SS     240.3         340.6        143.3       199.3
feedback   SS     1,943.3       292.1        1,899.7     258.5
apb_in     SS     4,889.4       70.8         4,836.7     42.5
apb_out    SS     4,410.5       149.9        4,404.9     110.7
resets     SS     774.8         none         241.6       none
reference  FF     531.9         170.8        443.1       75.4
trigger    FF     374.2         176.5        306.7       99.6
feedback   FF     2,013.9       240.6        1,989.7     215.2
apb_in     FF     5,027.1       35.4         4,998.0     12.7
apb_out    FF     4,550.2       75.8         4,541.5     54.7
resets     FF     790.3         none         449.5       none
========== ====== ============= ============ =========== ==========

Finding
-------

Unlike integration-1, the models now carry the built trees, yet the wrapper reads every group better than the block
itself, in setup and in hold: by 97 to 159 ps of setup on the reference and trigger inputs at SS, 533 ps on the
resets, and by 24 to 144 ps of hold. The model's core_clk insertion (464.6 ps at SS) lies 130 ps above the registers'
mean latency that the port budgets count from (334.2 ps, ``scripts/clock_tree.py``), which accounts for the size of
the setup difference on the inputs but not for the resets. A chip that timed the block from these models would see
hold margin at the ports that the block does not have, so the models are not yet fit for sign-off at the top. The
cause has not been found; the next step is to compare one input's arc in the model with the block's own path
(clock latency, setup constraint and the budget's reference) at one corner.

The SRAM models are typical only, so every figure of a port path that starts or ends at a macro is an estimate, in both
columns. The shift mode is not checked: the timing models for it exist, but the wrapper holds the scan ports at their
case values.
