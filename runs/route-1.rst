route-1: global route with the stock reserve, stopped at fill
===============================================================

The first global route stage ran on the cts-2 database with the platform's 25% reserve on M2 to M7 and pin access
ahead of routing. It took 61 minutes on 4 threads and stopped at its last step, so it wrote no database::

    [INFO GRT-0101] Running extra iterations to remove overflow.
    [INFO GRT-0102] Start extra iteration 17/50
    ...
    [ERROR DPL-0050] No fillers found for RVTN.

Three things came out of it.

- Pin access alone took 20 minutes, and the router repeats it. A probe run without it routed the same design in
  under 2 minutes to 698 overflows (13 at most in a tile), all in the regressor bank, between x = 40 and 73 um and
  y = 93 and 124 um. The overflows are 1 or 2 tracks a tile, at 32% usage over the whole block, and the tool itself
  suggested a smaller reserve (``GRT-0704 Try reduce the layer adjustment from 25% to 8%``). With 25% the router
  needed 17 extra rounds to clear them.
- Setup at SS read far worse on the routes than on placement estimates. After electrical repair the worst path
  missed by 964 ps, and repair of the worst path alone left -332.9 ps and -16,399 ps TNS over 89 endpoints, all in
  the regressor bank's read muxes (``res_phi``, and the lane operands ``a_value``). The placed database shows why:
  ``res_index[2]`` runs 70 um from the residual unit to the bank's muxes, and the mux output of
  ``u_regressor_bank/res_phi[29]`` runs 90 um to its register, since the register sits by the residual unit that
  reads it. Placement estimates gave such nets the average signal wire and no detour.
- The fill step asked for fillers of the low-threshold implant only; rows of RVT and SLVT cells need fillers of
  their own.

The next run (route-2) uses a 15% reserve, leaves pin access to the detailed router, and writes the database before
fill, which now opens the detailed routing stage with fillers of all three threshold voltages. A version that also
buffered every net over 50 um was stopped after 30 minutes in electrical repair (``RSZ-0065 max wire length less than
151u increases wire delays``); it was not needed, since route-2 without it read -58.8 ps before repair. The -964 ps of
route-1 therefore came with the 25% reserve and its 17 rounds of rerouting, whose detours in the congested bank were
not examined further.

======================= ==================== ====================
figure                  cts-2 (placement)    route-1 (global route)
======================= ==================== ====================
setup WNS, SS (ps)      -8.2                 -332.9 after repair
setup TNS, SS (ps)      -15.1                -16,399
routing overflow                             0, after 17 rounds
electrical repair                            634 buffers, 57 resized
======================= ==================== ====================
