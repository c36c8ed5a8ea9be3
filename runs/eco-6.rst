eco-6: the ECO stage in a whole run, and guides for its changed nets
=====================================================================

signoff-6 is the first whole run with the ECO stage in front of the final database. It made the block worse, and the
cause is the guides that the ECO gave its changed nets.

Run
---

``make signoff NUM_CORES=12 SIGNOFF_CORES=12 SIGNOFF_FLAGS=--record RUN=signoff-6`` at 6e33ad9, in signoff-5's clean
checkout and build folder, brought forward from bca049c. Between the two commits only the ECO stage, the final
database's input and documents changed. Synthesis ran again because its settings stamp had been rewritten by a later
target in signoff-5's folder, and wrote a database with the same SHA-256 as signoff-5's, so the floorplan through the
reroute stage kept signoff-5's databases by their content stamps. The ECO stage ran from 00:57 to 03:41 UTC.

Its sessions repeated eco-5 exactly: no SRAM clock pin outside its tolerance, 353 buffers from the electrical repair,
30 cells resized and setup at +10.0 ps by the repair's own estimate, 4 hold buffers in the functional session and 78
in the shift session, then the same DRT-1231 on ``u_basis/window[11][2]$_SDFFCE_PP0P_/SE`` and a retry that passed
pin access. The detailed route cleared its last violation in the 30th iteration::

    28,934  5,514  3,588  1,934  918  667  388  309  235  146  82  58  58  4  4  4  2 ... 1  0
    [INFO DRT-0267] cpu time = 06:59:25, elapsed time = 01:11:24

Figures
-------

The stage's own table (``5_4_eco.rpt``), extracted wires before and after, SS, TT and FF:

=========================== ========================== ==========================
figure                      before                     after
=========================== ========================== ==========================
func setup at SS, WNS / TNS -120.3 / -967 ps           -690.1 / -57,303 ps
func hold, SS / TT / FF     +22.0 / +9.7 / +1.5 ps     +21.8 / +11.8 / +3.0 ps
shift setup at SS           +126.4 ps                  +103.3 ps
shift hold at SS            -9.3 ps (37 endpoints)     +13.7 ps
slew pins, SS / TT / FF     606 / 62 / 50              976 / 804 / 763
capacitance pins            0 / 0 / 0                  3 / 3 / 3
=========================== ========================== ==========================

Hold in both modes is met at every corner after the ECO. Setup and slew are much worse, and the run was stopped by
hand during the final database's extraction, since signoff would only have measured a database that the ECO had
spoiled. signoff-6 has no verdict and no figure in ``runs/signoff.csv``.

Cause
-----

The worst slews are on the regressor bank's select nets, 1.1 ns against the 320 ps limit. The nets that the ECO
changed were routed far longer than before it (wire length read from the databases):

=================================== ===================== =====================
net                                 before: pins, wire    after: pins, wire
=================================== ===================== =====================
``u_regressor_bank/_17616_``        11, 144 um            6, 398 um
``u_regressor_bank/_14481_``        11, 130 um            7, 357 um
``u_regressor_bank/net8110`` (new)  none                  9, 440 um
``u_regressor_bank/net8134`` (new)  none                  8, 534 um
=================================== ===================== =====================

The detailed route follows the guides, and the guides were long (guide span 675 um on ``_17616_`` against 209 um at
the global route stage). They came from incremental global routes in the repair sessions, which count every kept
wire of the routed database as a blockage. Its congestion report shows the effect: 3.60 M of resource left against
6.02 M at the global route stage, 4,982 overflows for 674 nets with 5.6% usage, and 135,026 um of guides on those
nets. The repair's estimate from placement (+10.0 ps) never saw those detours.

Fix
---

Commit b14b070 drops the incremental global routes. The changed nets lose their wires in the routing step, a new
guides session routes the whole block globally with no wires and the global route stage's settings, and an attach
session gives the changed nets those guides in place of their old ones, while every other net keeps its wires and
guides. Judged at global route on signoff-6's repaired database::

    Total          6021329       1876977           31.17%             0 /  0 /  0
    eco: guides of 940 changed nets, 78067 um of guide span
    [INFO GRT-0303] Global routing runtime = 00:01:33

No overflow, a guide span of 83 um a net, and the functional session loses its 35 minutes of incremental route.

Trial
-----

The guides, attach, access, detailed route and report sessions of b14b070, run one by one in a separate checkout on
copies of signoff-6's repaired database, its signatures and its figures before the ECO (the repair sessions were not
run again, because they are unchanged apart from the guides that the new sessions replace).

The detailed route met the same DRT-1231 on its first try and passed pin access on the second. It then converged
far more slowly than with the incremental guides::

    with guides from a global route without wires:  39,791  16,244  13,271  9,760  8,182  7,082
    with incremental guides (signoff-6):             28,934   5,514   3,588  1,934    918    667

Its iterations took about 5 minutes against 3. The short guides cross gcells whose tracks the kept wires of other
nets already fill, because that global route placed every net afresh while only the changed nets are routed again,
so the router has to push kept wires aside across the bank. At about 15% fewer violations an iteration it would not
have ended inside the bound of 40, and it was stopped in its seventh iteration.

Decision
--------

Neither way of routing the ECO's buffers through the regressor bank works: incremental guides route them along detours
that cost more than the repair gained, and guides from a global route without wires do not converge. The bank has no
routing room for new buffers after the detailed route, so its slew, capacitance and setup misses have to be met before
it, at the global route stage, where the extracted slew of the missing pins is 1.42 times their global-route slew
(median, signoff-2, ``cts-9.rst``). The ECO stage keeps the offset trim and the hold repair in both modes, whose
endpoints in signoff-5 are the feedback capture registers and the APB bridge's inputs, outside the bank, and stops
repairing slew, capacitance and setup (eco-7).

Not checked: a whole run with either change, so no signoff verdict on an ECO database exists yet.
