synth-7: Booth-encoded multipliers
==================================

With the bank's entry gates at their registers (cts-12), the worst setup paths after the tree and at global route lay
in the multipliers of the filter, the basis unit, the residual unit and the lanes: ``u_bl_filter/tap`` to
``u_bl_filter/low`` and ``high``, ``u_basis`` ``factor_b`` to ``low``, ``u_residual/coef_q`` to ``qq_hi``, each a 16 by 8
or 16 by 9 partial product registered on its own. The worst of them, from cts-12's report::

    344.8 ^ u_bl_filter/tap[3][8]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    467.0 v u_bl_filter/tap[3][8]$_DFF_P_/QN
    ...   35 cells: OA21, AO21, XOR2, MAJx2, AO221, OA211, ...
   1285.5 ^ u_bl_filter/high[3][23]$_DFF_P_/D
          -34.2   slack (VIOLATED)

About 820 ps of the path is logic. Yosys maps a multiplier as an array of partial products by default; its ``-booth``
option encodes one operand in radix 4 and halves the number of partial products to add.

Change
------

``SYNTH_ARGS = -noabc -booth`` in ``flow/config.mk``. The RTL is unchanged.

Runs
----

synth-7 to route-12 ran the committed flow of f2ede96 with that setting on the RTL of 982f1ca (five bank select copies,
the reset hold), on 4 threads beside other jobs.

================================ ================================ ================================
figure                           array multipliers                Booth (synth-7 to route-12)
================================ ================================ ================================
cells at synthesis, Yosys area   121,407, 18,892.0 um2 (reset-2)  119,265, 18,582.2 um2
setup at placement (SS)          -28.2 ps, TNS -78.0 (place-9)    +1.8 ps, TNS 0 (place-11)
setup after the tree (SS)        -34.2 ps, TNS -324.0 (cts-12)    +0.8 ps, TNS 0 (cts-13)
hold after the tree (SS / FF)    +16.7 / +7.7 ps                  +16.8 / +8.3 ps
hold buffers after the tree      3,506 (1.50%)                    3,161 (1.38%)
core_clk skew after the trim     51.6 ps                          59.6 ps (78.9 before it)
global route overflow            0                                0 (after 5 extra rounds)
wire length at global route      1,248,991 um (route-10)          1,306,051 um (route-12)
setup at global route (SS)       -27.1 ps, TNS -302.9             -1.0 ps, TNS -4.0
hold at global route (SS / FF)   +22.1 / +10.0 ps                 +22.5 / +10.0 ps
worst slew at global route       -54.5 ps (bank)                  -37.4 ps (a lane's scan input)
================================ ================================ ================================

route-10 repaired setup at its worst endpoint alone; route-12 already ran the repair on every violating endpoint.
That repair alone took route-10's database to -4.7 ps (bank-3), so the columns differ by both changes at global
route. After the tree, where the repair is the same, Booth encoding is worth 35 ps.

The placed design holds the bank at no more than 13.2 pins per um2; the multipliers outside it reach 17.5 (16.8 with
array multipliers in place-9). The global route is 4.6% longer.

Not checked
-----------

- No detailed route has been made with the Booth netlist. signoff's rtl check compares the final netlist with the RTL
  register by register; a restructured multiplier that it cannot prove rests on its random runs, as its help says.
