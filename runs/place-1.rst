place-1: first placement without setup repair
=============================================

The first placement of the full design on the L floorplan (box 220.32 um, notch 88.56 x 99.36 um, 52% utilization of
the L with scan flops counted) ran global placement, electrical repair and detailed placement, with no setup repair.

From ``3_place.rpt``::

    tns max -102249.8
    wns max -412.6
    worst slack min -18.1

Of 1109 failing endpoints, 936 were in ``u_basis`` (worst -413 ps), 166 in ``u_bl_filter`` (worst -214 ps), five in
the regressor bank (worst -43 ps), one in the residual and one in a lane. The worst path started at
``u_basis/gen_multiplier[1].negate_qq``, a control register that synthesis had merged with its twin in the other
multiplier, and reached ``gen_multiplier[0].product`` through a chain of ten ``BUFx2`` buffers that electrical repair
had built across the unit. In the filter the worst endpoints were the four-input 34-bit sums.

A setup repair of the worst path alone (``repair_timing -setup -repair_tns 0``) took two minutes and left -76.1 ps and
-9,178 ps (place-2). A full TNS repair did not finish in ten minutes.

Fix, in the RTL (commit cc774b5): one copy of every steering register per multiplier and 16-bit part, kept apart in
synthesis; the conjugate taken on the operand, so no negation control is left in the half-sum stage; the filter's taps
copied into the unit and its sums added in two stages. The flow keeps the repair of the worst path.
