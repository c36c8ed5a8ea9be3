place-6: a lower target density for the regressor bank
=========================================================

Global routing (route-1, route-2) first overflowed, and detailed routing (droute-1) kept most of its violations, in
one area: the regressor bank between x = 20 and 80 um and y = 80 and 140 um. At the router's fifth iteration 16,759 of
its 17,249 violations lay there. At a target density of 0.72 the global placer packed the bank's read muxes, whose
select and operand nets serve four lanes and the residual unit, as densely as the rest of the L, while the L as a
whole is only 52% full.

place-6 ran the place stage of commit a4ec0bf with the target density lowered to 0.60, in a scratch folder from the
same power grid database, on 3 threads. A global route probe (25% reserve, three rounds, no repair) then read both
placed databases the same way:

========================================= ============== ==============
figure                                    place-5 (0.72) place-6 (0.60)
========================================= ============== ==============
setup WNS, SS, ideal clocks (ps)          -28.4          -4.8
setup TNS, SS (ps)                        -63.9          -9.3
hold WNS, SS, before repair (ps)          -15.0          -14.9
design area (um2)                         20,359         20,384
global placer overflow at its end         0.0998         0.0990
probe: congested tiles after 3 rounds     316            125
probe: total overflow (tracks)            412            143
probe: worst tile overflow                5              2
========================================= ============== ==============

The router's own hint moved with it (``GRT-0704 Try reduce the layer adjustment from 25% to 8%`` on place-5, ``to
13%`` on place-6). The shorter nets also took most of the setup miss away. The place stage now uses 0.60; the chain
lengths are unchanged (721 and 720 on core_clk, 82 on fb_clk, 104 on apb_clk).

Not run on place-6 yet: the clock tree, routing and every later stage. The routed run in progress (droute-1) comes
from the place-5 database.
