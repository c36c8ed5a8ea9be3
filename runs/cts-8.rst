cts-8: scan port buffers, the scan clock balance and hold repair in the shift mode
=====================================================================================

A trial of three flow changes for the shift-mode misses of signoff-1, on the synthesized netlist, floorplan and power
grid of signoff-1 (RTL cc774b5), through placement and the clock tree stage, 4 threads (shift repair on 3). The
functional flow is unchanged, and so are its figures.

Diagnosis
---------

signoff-1 missed hold in the shift mode by 201.1 ps at SS (145 endpoints), and output hold by 75.1 ps on the APB read
data. Timing the clock tree database of signoff-1 with the shift constraints (placement estimates, the clock wires at
M5 as the flow sets them) gave the same picture: the worst groups of failing endpoints were the apb_clk to core_clk
paths (register file write data, -190.5 ps at SS, 49 endpoints; the reset carry, -202.6 ps), the APB outputs (-77.9
ps, 32), the reference data inputs (-50.4 ps, 48), scan_en into the residual's scan enables (-34.0 ps, 31) and scan
inputs straight into their chains' first flops (-72.5 ps).

Under scan_clk the registers of all three domains hang from one clock, but through different trees: the mean latency
at SS was 437.9 ps for the core_clk registers, 270.9 ps for fb_clk and 222.0 ps for apb_clk. The flow repaired hold
only with the functional constraints, where test_mode holds every clock mux on its functional clock and the scan ports
are held by case analysis, so none of these paths was ever repaired.

Changes
-------

- ``flow/scripts/place.tcl``: after the chains are stitched, scan_clk, the 16 scan inputs and the 16 scan outputs each
  get a BUFx4 at the port (the stage stops unless all 33 are buffered). signoff-1 listed these 33 ports as unbuffered.
- ``flow/scripts/scan_balance.tcl``, sourced by the clock tree stage after the SRAM clock pins: measures each domain's
  mean register latency under scan_clk at SS and puts a chain of BUFx2 on the scan_clk input of the fb_clk and
  apb_clk muxes until each is within 10 ps of the core_clk mean. The functional clocks do not pass the chains.
- ``flow/scripts/shift_hold.tcl``, a second session of the clock tree stage: loads the stage's database with the
  shift constraints alone and repairs hold with the functional stage's margin of 10 ps.

Results
-------

Placement timing is the same as before (setup -4.0 ps, TNS -4.9 ps at SS). The balance, from the stage log::

    scan_balance: round 1, mean latency under scan_clk at SS: core_clk 439.7 ps, fb_clk 280.4 ps, apb_clk 251.1 ps
    scan_balance: round 2, mean latency under scan_clk at SS: core_clk 439.7 ps, fb_clk 320.5 ps, apb_clk 292.1 ps
    scan_balance: round 3, mean latency under scan_clk at SS: core_clk 439.7 ps, fb_clk 367.0 ps, apb_clk 361.3 ps
    scan_balance: round 4, mean latency under scan_clk at SS: core_clk 439.7 ps, fb_clk 435.3 ps, apb_clk 429.7 ps
    scan_balance: round 5, mean latency under scan_clk at SS: core_clk 439.7 ps, fb_clk 435.3 ps, apb_clk 452.5 ps
    scan_balance: fb_clk, 6 buffers on the scan_clk input of u_fb_clock_mux
    scan_balance: apb_clk, 8 buffers on the scan_clk input of u_apb_clock_mux

The first buffer gains about 41 ps, since it also cuts the long port wire off the mux; the later ones about 22 ps.
Round 5 added one buffer for a 10.0 ps deficit and overshot by 12.8 ps; the script now adds the nearest whole number
of buffers and none where that is zero. It also named the buffers with a whole dictionary in this run (names with
spaces); that is corrected, and the next run is the first with the correct names.

The functional figures of the clock tree stage equal cts-7's: setup -28.8 ps (TNS -203.6 ps) at SS, hold +14.7 ps (SS)
and +6.7 ps (FF), 3,199 hold buffers. The shift repair, from its log::

    shift_hold: before, slow: setup 270.6 ps, hold -68.9 ps (TNS -8194.1 ps)
    shift_hold: before, fast: setup 476.4 ps, hold -54.6 ps (TNS -6702.9 ps)
    shift_hold: 884 hold buffers added
    shift_hold: after, slow: setup 270.6 ps, hold 7.4 ps (TNS 0.0 ps)
    shift_hold: after, fast: setup 476.4 ps, hold 9.9 ps (TNS 0.0 ps)

The repaired database read with the functional constraints again gives setup -28.8 ps at SS and hold +14.7 ps (SS) and
+9.9 ps (FF, scan_en held at 0): the shift repair cost the functional mode nothing at this stage. The worst shift hold
paths left are feedback data inputs into the fb_clk registers, each with three hold buffers.

Open
----

These figures are placement estimates at the clock tree stage. Routing and extraction move hold by a few ps, and only
the functional mode is repaired at global route, so the shift mode's margin at signoff is not known until a detailed
route of this flow.
