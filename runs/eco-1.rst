eco-1: timing ECO on the detailed route of droute-5
====================================================

The timing ECO stage (``make eco``) ran for the first time on a detailed route: droute-5's database, extracted in a
session of its own (``flow/scripts/extract.tcl``), on 12 threads. Besides the nets whose pins its repair changes, it
now also destroys the wires of the nets that the detailed route's violation report names, so that the router routes
them afresh; on droute-5 that is ``u_regressor_bank/_08935_``.

Before the ECO
--------------

The extracted wires read, in the functional mode with scan_en free::

    check   corner  WNS (ps)  TNS (ps)
    setup   slow      -124.0   -3276.6
    hold    slow         5.9       0.0
    setup   fast       275.2       0.0
    hold    fast        -8.5    -168.6

98 endpoints missed setup at SS. The worst is a clock-gating check: the sequencer's ``slot_index[0]`` fans out through
a chain of seven buffers across the regressor bank into the enable of the bank's entry clock gate
``gen_bank[1].gen_entry[0].u_clock_gate/u_icg`` (arrival 1,193.0 ps). The gate is clocked from the top of the tree
(1,191.1 ps at the next edge, against 337.7 ps for the launching flop's 0 ps edge), and the ICG's setup time is
98.2 ps, so the path has 1,069.0 ps.

Attempts
--------

========= =================================================== =============================================
attempt   repair                                              result
========= =================================================== =============================================
1         ``repair_timing -setup`` as at global route         stopped in its first pass: ``[ERROR RSZ-0074] Failed
                                                              to build tree from global routes for pin
                                                              'u_bl_filter/value\[0\]\[1\]$_DFFE_PP_/QN' and net
                                                              'u_bl_filter/_00498_' ... found route to 1 pins,
                                                              expected 2``, after many ``RSZ-0075
                                                              makeBufferedNet failed``
2         ``-skip_buffering``                                 the same error on the same net
3         ``-skip_buffering -skip_gate_cloning``              the same error later, on ``u_bl_filter/_05022_``
4         as 3, each repair bounded at 200 iterations          repaired; rerouting follows
========= =================================================== =============================================

The repair builds trees for the nets it touches from the global routes that ``global_route -start_incremental``
loads. On a detailed route those are the router's updated guides, and some of them do not reach every pin of their
net. A trial with ``-skip_buffering`` and without ``global_route -start_incremental`` before the repair crashed OpenROAD
(``Signal 11 received`` in ``grt::GlobalRouter::addDirtyNet``). The bound of 200
iterations was taken from a trial of attempt 3's commands on a copy, which ended without the error; it is a
workaround, not a cure, and another database may meet the error inside the bound.

Attempt 4
---------

::

       Iter   | Removed | Resized | Inserted | Cloned |  Pin  |   Area   |    WNS   |   StTNS    |   EnTNS    |  Viol
           0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -123.982 |   -14248.5 |    -3276.6 |     98
         227* |       0 |     126 |        0 |      0 |    14 |    +0.0% |   -9.475 |   -14049.9 |      -16.1 |     98
        final |       0 |     139 |        0 |      0 |    14 |    +0.0% |   -7.686 |   -14040.4 |      -14.3 |      5
    [INFO RSZ-0051] Resized 139 instances: 65 up, 0 up match, 0 down, 74 VT
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0032] Inserted 112 hold buffers.     (hold at FF: -8.486 -> +5.005 ps)
    eco: nets in the detailed route's violations: 1 (u_regressor_bank/_08935_)
    eco: nets to reroute: 470

The repair's own figures for the nets it changed read wire load models (``EST-0027``), so they are optimistic until
the closing extraction. Legalization moved 204 cells, by 2.4 um at most.

The rerouting of 470 nets reopened far more than those nets: 6,111 violations at the first iteration, then 1,508,
1,200, 709, 542, 408, 300, 236, 225, 192, 166, 98, 68, 61, 60 and 60 by the sixteenth, one to six minutes an
iteration (peak 26,336 MB). In the seventeenth iteration (a stubborn-tiles pass, 60 violations at 20%), the kernel's
out-of-memory killer ended the session (``Out of memory: Killed process 2274 (openroad.bin) ... anon-rss:24168188kB``)
while the whole signoff run signoff-1 ran beside it. No database was written, and the closing extraction did not run.

Decision
--------

The final database stays the detailed route's (droute-5), with its one violation, and the ECO stays a trial stage.
Its rerouting left 60 violations where the detailed route had left one, so a round with this many changed nets costs
more routing than it mends; its setup and hold figures are wire-load estimates for the changed nets and are not
confirmed by extraction. What the stage keeps from this run: the rerouting of the nets named in the detailed route's
violation report, and the repair without rebuffering and cloning, bounded at 200 iterations. It needs a run of its
own, with the memory that the router takes (about 26 GB) and nothing large beside it.
