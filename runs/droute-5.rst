droute-5: detailed routing of route-5, bounded at 40 iterations
================================================================

The detailed route stage ran on route-5 (place-8, clock tree cts-7) with the bound of 40 iterations from commit
150c331, on 12 threads, from the same global route as droute-3 and droute-4. Its counts equal droute-4's at every one
of the 40 iterations, so the router again repeated exactly at a fixed thread count.

========= ============ ============= ===========================
iteration violations   elapsed       note
========= ============ ============= ===========================
0         72,057       13 min 20 s
1         34,799       13 min 58 s
2         35,387       11 min 54 s
3 to 9    10,778 to    30 min 22 s
          1,051
10 to 21  685 to 52    86 min 45 s
22 to 31  16 to 4      17 min 5 s 
32 to 39  1            4 min 57 s
========= ============ ============= ===========================

The stage took 2 h 59 min in the router (``DRT-0267`` at its end: cpu time 16:25:30, elapsed time 02:59:00, peak
24,272 MB), with pin access (3 min 44 s) before iteration 0 and 2 h 58 min in the 40 iterations. It ended as bounded,
with the one violation that droute-4 kept from iteration 32 on::

    violation type: Metal Spacing
        srcs: net:u_regressor_bank/_08935_ net:VSS
        bbox = (34.9050, 109.0630) - (34.9200, 109.0640) on Layer M3

Antenna check: ``Found 0 net violations``, ``Found 0 pin violations`` (the kit's technology LEF has no antenna rules).
Wire length 1,099,045 um on M2 to M7 (none on M1) and 1,625,224 vias.

What followed
-------------

The timing ECO stage (runs/eco-1.rst) reroutes the net of that violation along with the nets that its repair changes:
its wires are destroyed, and the router routes it afresh from its guide.
