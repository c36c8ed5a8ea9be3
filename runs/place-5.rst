place-5: scan chains stitched
=============================

Place-5 ran the flow of commit 7bf2de4 from synthesis: the placement of place-4 with ``stitch.tcl`` between global
placement and electrical repair. The 10,273 scan flops form 16 chains by location, each ordered in a U from the south
edge, where the scan pins are, and each ``scan_out`` is driven by an AND2 with ``test_mode``.

=========== ======== ===========================
domain      chains   flops a chain
=========== ======== ===========================
core_clk    14       721 (chains 0 to 6), 720
fb_clk      1        82
apb_clk     1        104
=========== ======== ===========================

From ``3_place.rpt``::

    Design area 20359 um^2 43% utilization.
    tns max -63.9
    wns max -28.4
    worst slack min -15.0

The worst path is the one of place-4, in the filter's tap copy to its half products; the chains cost 5 ps of WNS and
35 ps of TNS. The floorplan check passed 16 of 16 items, including chain count, domains, ends, balance and scan
enable. The shift simulation (``scripts/scan_shift_sim.py``, Icarus, 785 cycles) passed all 16 chains, and failed
with "chain 7 ... stops after 715 flops; scan_out[7] unknown" on a copy of the netlist with one SI opened.

The first early run after stitching failed ``exceptions``: the functional SDC's false path to ``scan_out`` matched no
path once the AND2 held the outputs low under ``test_mode = 0``. The false path was removed, and the early run then
passed.

Not checked: hold on the shift paths, which the clock tree stage repairs, and the chains after the clock tree.
