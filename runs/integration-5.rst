integration-5: the APB input lead on release-2
==============================================

On release-2's final database and views, ``make integration_check`` failed one row: the functional SS model, read
through the wrapper, gave the APB inputs 4,778.3 ps of setup slack where the block gave 4,745.6 ps, 32.7 ps ahead
against the 30 ps allowed. At FF the same row led by 14.4 ps. We lined up the worst path in both readings term by term
to see whether the model or the bound was at fault.

The material was release-2's (commit c61ffca): its final database, SPEF, abstract and functional models. The block
was read at SS and FF with the functional SDC and the SPEF, as the check's block session does, and each path with
``report_checks -format full_clock_expanded``. The model's arc was traced in sessions like the view script's, with
one corner's libraries alone and the SDC without its driving cell, once with the derates and once with every derate at
1.0.
The wrapper sessions were those of ``scripts/integration/integration_check.tcl``.

Cause
-----

The worst path in both readings starts at ``apb_paddr[10]``. In the block it ends at
``u_apb_bridge/apb_prdata[10]$_SDFFE_PP0P_/D`` through the address decode. Its input delay counts from
``u_apb_bridge/req_addr[1]$_DFFE_PP_/CLK``, the register that ``at_mean_arrival`` chose with the driving cell on the
clock pin. The view script's session leaves the driving cell out and chose ``u_apb_bridge/u_irq_sync/sync_stage1``,
whose latency, midway between early and late, is the model's clock tree path of 171.9 ps. Block, then wrapper::

    0.18  197.59 ^ u_apb_bridge/req_addr[1]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
        4697.59 v input external delay
          ...
        5096.19   data arrival time
    0.05 10160.81 ^ u_apb_bridge/apb_prdata[10]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
       -300.00 9860.81   clock uncertainty
          0.00 9860.81   clock reconvergence pessimism
        -19.05 9841.77   library setup time
                4745.57   slack (MET)

                4502.10   data arrival time
       -317.19 9682.81   clock uncertainty
       -171.91 9510.89   macro clock tree delay
       -230.53 9280.36   library setup time
                4778.27   slack (MET)

At nominal, without the driving cell, the path has 372.13 ps of data, 160.65 ps of capture clock and 19.05 ps of
setup, and 372.13 - 160.65 + 19.05 = 230.53 ps is exactly the model's arc. The model is right as a nominal model. The
lead is made of these terms, in ps:

=============================================================== ========== ========== ========
term                                                            block      wrapper    lead
=============================================================== ========== ========== ========
reference register latency, late                                197.59     171.91     +25.68
- register: ``req_addr[1]`` against ``sync_stage1``, midway                           +2.97
- late side, not the midway (nominal 169.98 and 179.33)                               +4.44
- 5% late derate                                                                      +8.97
- driving cell on ``apb_clk``                                                         +9.30
capture clock latency, early                                    160.81     160.65     -0.17
- 5% early derate                                                                     +8.03
- driving cell on ``apb_clk``                                                         -8.20
data path from the input pin                                    398.60     374.23     +24.37
- 5% late derate                                                                      +18.61
- input slew and port driver (2.37 against 2.10)                                      +5.77
setup time                                                      19.05      19.05      0.00
clock reconvergence pessimism                                   0.00       0.00       0.00
clock uncertainty                                               300.00     300.00     0.00
wrapper margin, 10% of the clock tree path                                 17.19      -17.19
total (the terms are rounded)                                                         +32.70
=============================================================== ========== ========== ========

The wrapper's data path is the model's nominal 372.13 ps inside the arc and its own 2.10 ps of port driver. The block
credits no reconvergence pessimism against the reference register, whose clock stands for one outside the block.
The skew between the reference and the capture register is in both readings and cancels, except for the difference
between the two reference registers.

The terms that the 30 ps allows come to 23.3 ps: 8.97 ps of reference derate, 7.41 ps between the block's reference
register and the model's clock tree path, 1.10 ps of driving cell net and 5.77 ps of slew. The rest is OCV that the
wrapper's margin misses. The margin stands for 5% of the data path and of the clock path to the port register, taken
as two clock tree paths. This path's data path is 2.3 times its clock path, so its OCV is 18.61 + 8.03 = 26.64 ps and
the margin gave 17.19 ps, 9.45 ps short. At FF the same terms give 14.4 ps: 11.19 ps of reference register latency
(5.44 of them derate), 1.57 ps of capture clock, 9.92 ps of data derate and 2.43 ps of slew, less 10.69 ps of margin,
with the path's OCV at 14.90 ps.

The model is not optimistic, but the reading that the integration notes gave the chip is, by 9.4 ps on this path at
SS, wherever a port's data path inside the block is longer than its clock path. APB has 4.7 ns of slack, so no chip
would be hurt here. The bound does not understate apb_clk's terms. They are smaller than core_clk's, and a bound
derived for each clock from them would fail this row by more. On the reference inputs the terms of the same kinds are
about 30.3 ps at SS (24.5 ps of reference register net of the driving cell on the capture side and 5.8 ps of slew on
``ref_data[21]``), and the row leads by 27.9 ps only because the margin there exceeds the path's OCV by 2.4 ps (31.2
against 28.8 ps).

Fix
---

``scripts/integration_check.py`` now reads the largest setup arc and the smallest hold arc of each clock pin from the
model of the corner read. A setup arc is the data path less the clock path plus the setup time, so a data path is at
most one clock tree path plus the largest setup arc. The setup margin is therefore 10% of the clock tree path plus 5%
of the largest setup arc when it is positive, and the hold margin 10% plus 5% of the smallest hold arc when it is
negative. The check passes both to the wrapper SDC, prints them and fails on an arc that does not read. Only apb_clk
changes on release-2's models, to 28.7 ps at SS and 16.1 ps at FF in setup. The bound stays at 30 ps.

::

    wrapper margin SS (setup/hold): apb_clk 28.7/17.2 ps, core_clk 31.2/31.2 ps, fb_clk 18.9/18.9 ps
    wrapper margin FF (setup/hold): apb_clk 16.1/10.7 ps, core_clk 20.1/20.1 ps, fb_clk 12.0/12.0 ps

Before and after
----------------

``scripts/integration_check.py`` with ``make integration_check``'s arguments on release-2's build folder, the block
read from its final database and SPEF. Worst slack in ps. Only the apb_in setup column moves.

========== ====== ========= ========= ========= ========= =========
group      corner wrapper   wrapper   block     wrapper   block
                  setup     setup     setup     hold      hold
                  before    after
========== ====== ========= ========= ========= ========= =========
reference  SS     296.0     296.0     268.1     153.3     143.9
trigger    SS     194.7     194.7     234.6     182.9     173.6
feedback   SS     1,890.5   1,890.5   1,866.9   279.2     273.1
apb_in     SS     4,778.3   4,766.7   4,745.6   84.5      80.1
apb_out    SS     4,391.1   4,391.1   4,419.7   111.3     94.7
resets     SS     792.6     792.6     253.5     none      none
reference  FF     439.2     439.2     426.7     93.2      86.0
trigger    FF     338.7     338.7     359.7     84.6      82.6
feedback   FF     1,977.9   1,977.9   1,965.8   225.7     223.0
apb_in     FF     4,972.3   4,966.9   4,957.9   28.8      24.8
apb_out    FF     4,534.8   4,534.8   4,548.6   50.2      44.2
resets     FF     797.9     797.9     458.6     none      none
========== ====== ========= ========= ========= ========= =========

Before, the check ends in ``FAIL: ... apb_in SS setup 32.7 ps``. After, it passes, with the APB inputs 21.1 ps ahead
at SS and 9.0 ps at FF, and at most 27.9 ps in setup (reference, SS) and 16.6 ps in hold (APB outputs, SS) over all
rows. ``python3 -m pytest -q tests/test_integration.py`` passes (15 tests). The new ones fail the check on a setup
arc that does not read and on a block 37.5 ps behind a model whose data path is longer than its clock tree, and check
the hold margin of a negative hold arc.

Not checked
-----------

- The margin takes the largest arc of each clock pin, so the other APB inputs read up to 11.5 ps pessimistic at SS.
- The reference terms were split only on the apb_in path. On core_clk we did not trace how much of the 24.5 ps is
  register choice, the late side and the derate.
- Hold was not split term by term. Every hold arc on release-2's models is positive, so the hold margins did not change.
- The shift models, ``make views`` and ``make signoff`` were not run, and the views were not written again.
