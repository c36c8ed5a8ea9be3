synth-5: first synthesis at five lanes
======================================

The first synthesis of the complete RTL, at the planned five lanes, gave 136,478 cells and 20,715 um2 with the macros
(ORFS synthesis, ``-noabc``, hierarchy kept). The plan had estimated about 50,000 instances and 6,900 um2 of cells.

The largest modules, from ``synth_stat.txt``::

    23530 lomond_basis$lomond_dpdo.u_basis
    18440 lomond_bl_filter$lomond_dpdo.u_bl_filter
    29591 lomond_regressor_bank$lomond_dpdo.u_regressor_bank
     9568 lomond_lane$lomond_dpdo.gen_lane[0].u_lane   (one of five)
    11386 lomond_residual$lomond_dpdo.u_residual
   136478 design hierarchy

The basis and filter hold the 24 real 16x16 multipliers that the plan's schedule needs, and the regressor bank holds a
29-way operand multiplexer for each operand of each lane. No unit is padded, and none can lose function to save
cells.

Decision: LANES = 4, the accepted setting nearest the plan's instance count. The same synthesis at four lanes gave
122,498 cells and 18,813 um2. The block remains more than twice the planned size, and the specification's Sizes
section says so. Six lanes were not synthesized, since they only move further from the plan.
