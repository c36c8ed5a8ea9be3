reroute-1: routing again the nets of the detailed route's violations
=====================================================================

signoff-2's detailed route ended after its 40 iterations with four violations in the regressor bank, and signoff's
routing and lvs checks failed on them. The reroute stage (``flow/scripts/reroute.tcl``, ``make reroute``) takes the
nets that the router's violation report names, destroys their wires, gives them new guides with an incremental
global route and runs the detailed router again, bounded at 20 iterations. The final database is now made from its
database.

Run
---

reroute-1 is the stage's first run, on signoff-2's detailed route, within ``make signoff`` at commit bf3430d (12
threads)::

    reroute: 4 violations in the detailed route, 5 signal nets in them
    reroute: u_regressor_bank/_15414_
    reroute: u_regressor_bank/gen_bank\[1\].gen_entry\[17\].entry_clk
    reroute: u_regressor_bank/_19626_
    reroute: u_regressor_bank/_24554_
    reroute: u_regressor_bank/_21177_

The router's first pass runs over the whole block, and it opened violations away from the five nets, which the next
passes cleared::

    iteration   0     1     2     3     4     5     6     7     8 to 20
    violations  263   51    28    19    19    3     3     2     2

Pin access and track assignment took 9 minutes and the routing 41 minutes (peak 23,779 MB). The two M3 spacings are
gone. The two shorts are left where they were (``5_3_reroute_drc.rpt``)::

    Short  M2  u_regressor_bank/_15414_ and gen_bank[1].gen_entry[17].entry_clk   (35.158, 95.616)
    Short  M3  u_regressor_bank/_19626_ and VDD                                  (35.007, 94.753)

Cause of the shorts
-------------------

Both lie in a patch of about 4 x 4 um that holds 18 of the bank's 58 entry clock gates (ICGx2), each 1.03 um wide,
between the bank's decode and select cells; ``gen_bank[1].gen_entry[17].u_clock_gate/u_icg`` sits at (34.24, 95.58)
and ``gen_bank[1].gen_entry[22].u_clock_gate/u_icg`` at (34.18, 94.50). The placer keeps each gate beside the logic
of its enable, so the gates of all entries crowd together while their registers spread over the bank. Each gate's
clock pin and gated clock need access in that patch, and rerouting the nets alone does not make room. The gated
clock nets then run from the patch to registers up to the bank's width away, which also fits the bank's clock slew
misses at TT.

What is open
------------

The stage costs about 50 minutes of a whole pass. A first trial of placing the gates near their registers (cts-10,
not committed) moved all 93 clock gates to the centre of the registers each one clocks, legalized them and built the
tree as cts-9 does, on the same placement. After the tree it read core_clk skew 85.8 ps at SS against cts-9's 71.7
ps (the trim ended at 86.4 ps in place of 71.2), setup -13.7 ps (TNS -56.5 against -51.8) and 3,362 hold buffers;
it was stopped during its global route, so its effect on the patch's routing is not known. Spreading the patch before
routing, or moving only the bank's entry gates, has not been tried.
