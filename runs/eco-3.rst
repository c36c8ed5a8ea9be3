eco-3: guides for the changed nets and repair to the limits
===========================================================

eco-2 repaired the rerouted database against its extraction, but its routing step had to route the whole block
globally again, because an incremental global route started in a later session than the change finds no net to
route (``rerouting 0 nets``). That route took 38 minutes and ended with 336 congested gcells in the regressor bank,
where its 10% slew margin had added 267 ``wire`` buffers. eco-3 changes the stage in two ways:

- Every session that changes cells starts the incremental global route before its first change and ends it after
  legalization, once the wires of every net whose pins, cells or places changed are destroyed. The guides of the
  changed nets are written with the session's database, and the other nets keep their guides and wires. The cells
  around the reroute stage's two shorts are spread in a session of their own with the same bracket, and the detailed
  route (bounded at 20 iterations, failing on any violation left) is now a session of its own that reads the guides.
- The electrical repair works to the limits themselves (``-slew_margin 0 -cap_margin 0``).

Run
---

eco-3 is the stage of commit b746bc7 on a copy of signoff-3's rerouted database (``5_3_reroute.odb`` and its violation
report, copied from eco-2's build folder, which holds signoff-3's), on 6 threads, with the recipe's commands run one
session at a time. The functional and shift sessions ran with a ``-congestion_report_file`` option on the guides' route,
which the commit drops (below). The run stopped ahead of the detailed route, which needs about 20 GB: another detailed
route of the whole block held 22 GB of the machine throughout. The figures after the ECO are therefore missing.

Margin
------

The extraction of the rerouted database reads these pins at SS against the 320 ps limit, counted in a list of the
20,000 pins with the least slew slack::

    slew / limit   >= 1.20  >= 1.10  >= 1.05  >= 1.02  >= 1.00  >= 0.98  >= 0.95  >= 0.90
    pins               27      135      337      511      721    1,000    1,405    2,206

The 721 misses lie on 136 driven nets (``RSZ-0034``), all in the regressor bank, and 210 of them are less than 2% over.
A 10% margin raises the set to 2,206 pins, three times the misses, which is where eco-2's 267 ``wire`` buffers came
from. With no margin the repair reads the misses alone::

    [INFO RSZ-0034] Found 136 slew violations.
    [INFO RSZ-0036] Found 6 capacitance violations.
    [INFO RSZ-0039] Resized 11 instances.
    [INFO RSZ-0038] Inserted 146 buffers in 142 nets.
        final |     +0.2% |      11 |     146 |           142 |         0

The last line of its table reads no violation left, with the repaired nets estimated from placement and every other
net on its extraction. That makes 102 ``wire`` and 44 ``load_slew`` buffers, against 267 and 112 at 10%. A margin of
0 is therefore the smallest that clears the extracted misses by the repair's own count. Whether the repaired nets stay
under the limit once they are routed and extracted is not yet known: the step from placement estimates to extracted
wires is what a margin would cover, and only the closing extraction measures it.

Hold repair is unchanged (4 ps margin over SS, TT and FF): 172 hold buffers in the functional session (its message
reads ``Inserted 28 hold buffers``) and 3 in the shift session, against eco-2's 179 and 3.

Guides
------

The tool's own lines, one set for each session that changes cells::

    functional repair   [INFO GRT-0009] rerouting 598 nets.   Total wirelength: 49933 um   overflow 1141
                        eco: 642 changed nets lost their wires, 0 of them have no guides
    shift repair        [INFO GRT-0009] rerouting 4 nets.     Total wirelength: 27 um      overflow 0
                        eco: 6 changed nets lost their wires, 0 of them have no guides
    spreading           [INFO GRT-0009] rerouting 37 nets.    Total wirelength: 4220 um    overflow 36
                        eco: 693 changed nets lost their wires, 0 of them have no guides
                        eco: nets without wires for the detailed route: 694

The router reroutes fewer nets than changed, since a net whose pins stay in their gcells keeps its stored guides.
In ``5_4_eco_guided.odb`` every signal net with two pins or more has guides (132,355 of 132,388 nets, the rest have
one pin or none), and 131,661 nets keep their wires. The
spreading session moved the same 18 cells as eco-2 (11 entry clock gates, 4 of their clock buffers and 3 logic cells)
by 3.3 um at most. The database for the detailed route is ``5_4_eco_guided.odb``, with fill back in (158,753 cells).

Two faults showed up here:

- The incremental route counts the other nets' wires against its capacity: its report gives 3,649,353 tracks of resource
  on M2 to M7, against 6,022,014 in the route stage's global route of the same block, and it overflows by 1,141 at 2%
  usage. In the bank the new guides therefore overflow and detour. Of the 643 nets without wires after the functional
  session, 157 have a guide box more than 20 um longer (half perimeter) than their pins' box and 74 more than 50 um, up
  to 159 um of box for 45 um of pins. The changed nets' guides add up to 27,025 um of half perimeter against 17,628 um
  of pins. If the router follows them, the repaired nets will be longer than their placement estimates.
- With the default 50 maze iterations and no congestion allowed, the functional session's incremental route ran for
  over 20 minutes on the 598 nets and was stopped. The stage now bounds it at 5 iterations and allows congestion. It
  then took about 14 minutes. The ``-congestion_report_file`` given to that route wrote no file, so the congested
  gcells of the guides are not listed, and the option is not kept.

Figures
-------

The figures before come from the stage's sessions on the rerouted database's extraction (``5_4_eco_input.spef``), one
session a mode with SS, TT and FF loaded, and equal eco-2's. Hold is worst slack, total negative slack and violating
endpoints.

======================== ================= ================= ==================================
figure                   func, before      shift, before     after the ECO (both modes)
======================== ================= ================= ==================================
setup at SS, WNS / TNS   -104.9 / -2,699.8 +255.8 / 0        not measured (setup not repaired)
hold at SS               +0.2, 0, 0        +0.2, 0, 0        not measured
hold at TT               -3.2, -10.4, 6    -3.2, -10.4, 6    not measured
hold at FF               -10.1, -393.9,    -10.1, -393.9,    not measured; repair's last line
                         102               102               reads +4.1 ps over all corners,
                                                             estimated
slew pins (SS, TT, FF)   721, 16, 10       721, 16, 10       not measured; 0 by the repair's
                                                             count, estimated
capacitance pins         1, 1, 1           1, 1, 1           not measured
fanout pins              0, 0, 0           0, 0, 0           not measured
======================== ================= ================= ==================================

``5_4_eco.rpt`` was not written, since its table needs the figures after.

Time and memory
---------------

============================================= ============ ============
session                                       wall time    peak memory
============================================= ============ ============
extraction (4 threads)                        1 min 58 s   0.78 GB
shift figures before, beside the repair       8 min 10 s   5.18 GB
functional repair, first try (stopped)        27 min       6.7 GB
functional figures and repair                 25 min 20 s  6.72 GB
shift repair                                  8 min 5 s    6.75 GB
spreading and guides                          1 min 46 s   2.08 GB
detailed route (6 threads), first pass         18 min 19 s  20.5 GB
============================================= ============ ============

The detailed route then ran with the stage's own session. Its first pass over the 694 unrouted nets ended with 18,164
violations (the reroute stage's first pass on 4 violations' nets had 263, reroute-1), spread over every layer from M2
to M7 and mostly shorts and end-of-line keep-outs::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Short                0   1213    105   1211     30   1319    108   1602     63   1325     83    582
    eolKeepOut           0    744      0    872      0   1569      0   1253      0    869      0    252

The router follows the detoured guides through tracks that the kept wires already hold, so the repaired nets meet
them on the upper layers too. We stopped the run in its second pass, and it wrote no database.

What failed or was not checked
------------------------------

- The stage did not pass end to end: the detailed route's first pass left 18,164 violations, and the closing
  extraction, the figures after and ``5_4_eco.rpt`` are missing, so whether the router clears them and whether the two
  shorts clear are not known. Guides made from the repaired nets' own pins, with the kept wires as obstacles rather
  than as used capacity, are the next thing to try.
- The guides of the repaired nets detour in the bank (above). The router's time and the repaired nets' slew after
  extraction may suffer from it. A guide made without the other nets' wires as capacity, or a guide bounded to the
  pins' box, has not been tried.
- Margin 0 clears the misses only by the repair's estimate. The closing extraction decides it.
- Setup is not repaired (-104.9 ps at SS in the functional mode before), and the clock slew at TT on the bank's
  register clock pins is not repaired either, as in eco-2.
- No signoff run, final database or GDS was made from the stage's database, and the run was on signoff-3's database
  (commit bf3430d's flow up to the reroute), without the later bank select copies and branch trim.
