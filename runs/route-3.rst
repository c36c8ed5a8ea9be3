route-3: global route of the place-6 database
===============================================

The committed global route stage ran unchanged on the cts-3 database (place-6, target density 0.60), in a scratch
folder on 3 threads beside droute-1 and a CI run.

======================= ============== ==============
figure                  route-2        route-3
======================= ============== ==============
overflow rounds         9              3
wire length (um)        1,206,174      1,231,580
setup WNS, SS (ps)      -27.9          -11.3
setup TNS, SS (ps)      -272.4         -63.1
setup WNS, FF (ps)      300.7          310.6
hold WNS, SS (ps)       18.9           11.7
hold WNS, FF (ps)       10.0           10.0
hold buffers added      384            150
electrical repair       71 buffers     48 buffers
design area (um2)       21,092         21,145
======================= ============== ==============

Before repair the worst path missed by 37.0 ps at a lane register (``gen_lane[1].u_lane/qi_lo[22]``); the repair of
the worst path left -11.3 ps in the filter (``u_bl_filter/low[1][95]``) and 10 endpoints below zero. One slew pin
remains (``u_regressor_bank/res_phi[19]`` D, 335.1 ps for 320). The lower density took the router from nine rounds
to three, which is the figure detailed routing is expected to follow; that is the next run.
