preview-1: signoff's netlist and layout checks on the route-3 database
======================================================================

While detailed routing ran, signoff ran on the globally routed database of route-3 with a scratch copy of the
configuration whose only change was ``files.odb = build/flow/5_1_grt.odb``, with ``--only
size,equiv,rtl,structure,crossings,gatesim,placement,macros,grid,power,ir,corners,clocks,electrical,sdc,constrained,exceptions,slack,goals``
on 3 threads (28 minutes). The commit was 5b154f8.

============ ======= ==========================================================================================
check        result  cause and action
============ ======= ==========================================================================================
placement    pass
size         pass
structure    pass
macros       pass
equiv        pass    final netlist against the synthesized one
crossings    pass
grid         fail    9,754 supply pins of cells that repair added at global route are on no net; the global
                     route stage writes its database before ``global_connect``, which the detailed routing stage
                     runs after fill, so the final database is not affected
rtl          fail    620 registers differ, from packed register arrays (run synth-6, fixed in synthesis)
gatesim      fail    every test on both netlists; a bench fault under Verilator 5.046, see below
power, ir    error   ``power.workload`` named the bench run without its seed (``test=workload``); it is now
                     ``test=workload,seed=1``
timing (8)   error   ``extraction found no routed net``, as expected before detailed routing
goals        error   the bench figures come only from the bench check, which this run left out
============ ======= ==========================================================================================

gatesim
-------

On the synthesized netlist every failure was an APB access to ``RESET_STATUS`` (0x0080), which the bridge decodes
itself::

    228.428 ns: check failed: read of 0080 returned apb_pslverr

A traced rebuild of signoff's gate-level bench showed the bridge's address compare (``u_apb_bridge._397_``) staying 0
after ``apb_paddr`` became 0x0080, although all of its inputs read 1. Verilator had compiled that net only into its
settle function. A yosys SAT comparison of the synthesized bridge with its RTL (12 cycles from reset) found no
difference. The bench writes the DUT inputs from methods of its ``Bench`` class, and Verilator 5.046 does not count
those writes as a process's: logic that depends only on such inputs is evaluated once at settle time, and logic that
also depends on registers one clock edge late. A 21-line case (a class task writes an address, a module decodes it)
reproduces it. In the RTL runs the same fault gave every APB access one extra wait state, which no check noticed.

On the final netlist the scan flops' next-state function reads D twice, so Verilator kept the capture valids
(``obs_valid`` into ``u_obs_capture.pin_valid``, ``ref_valid`` into ``u_ref_capture.pin_valid``) as separate nets,
computed after the fb_clk and core_clk edges that sample them. The captures ran one edge late: the reference window
saw a drop (``REF_GAP``), the fit stopped at ``FIT_CYCLES`` 57, and the vectors test found 28 of 434 entries wrong.

The bench now drives the pins from a module process that copies the class's variables whenever one changes
(``tb/lomond_dpdo_tb.sv``, section PIN DRIVERS). With it, in a scratch rebuild of signoff's gate-level bench, all twelve
RTL runs passed, as did the final netlist's twelve runs from one random start, its workload run from all ones, and the
synthesized netlist's vectors and resets runs. The whole gatesim check was not rerun there. signoff's function checks on
the new bench (``make bench``) pass, with coverage and mutants unchanged (99.6% of lines, 99.3% of branches, 28 of 30
and 18 of 20 mutants). The four-phase fit now takes 112,082 cycles instead of 112,040, since the accesses lost their
extra wait state.
preview-2
---------

The same scratch configuration ran ``--only gatesim`` on the same route-3 database with the bench of commit 61a36e0 (4
threads, 16 minutes)::

    PASS  gatesim      24 of 24 items passed, 963 s

Every bench run passes on the synthesized and the route-3 netlists, from three random starts and from all ones.
