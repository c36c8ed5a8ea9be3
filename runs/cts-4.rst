cts-4: clock gate copies ahead of the tree
==========================================

The core_clk misses of cts-3 (354.0 ps mean insertion, 99.3 ps skew at SS) come from the unit clock gates. A report
of the tree on cts-3 shows where the time goes. The band-limiting filter's gate drives 1,483 registers over 57 um by
150 um, and the tree below it has five levels of BUFx12 (155 ps) behind three levels above the gate and the gate
itself (61 ps). Every free branch is then padded to match it, with seven delay buffers (145 ps) at the root of the
register tree::

     2    4.5   37.5   30.4   54.1 ^ u_core_clock_mux/_4_/Y (AO21x2_ASAP7_75t_SL)
     1    1.3   12.6   26.7   80.8 ^ delaybuf_24_core_clk/Y (BUFx12_ASAP7_75t_SL)
   ...
     1    1.4   10.9   20.4  223.8 ^ clkbuf_regs_0_core_clk/Y (BUFx12_ASAP7_75t_SL)

The other large gates are alike: the basis gate drives 2,234 registers over 156 um by 178 um, the residual gate 896,
each lane gate 637 and the register file gate 164.

The run sourced ``flow/scripts/clone_gates.tcl`` in a scratch copy of ``cts.tcl``, just ahead of the SRAM clock pins,
on the place-6 database, on one thread beside detailed routing. Each gate with more than 160 registers got one copy
for every group of about 128 registers that lie together (51 copies in all), with the enable and test inputs shared.
Clock figures are from ``scripts/clock_tree.py`` on the stage's database, with placement parasitics.

=========================== ============== ==============
figure                      cts-3          cts-4
=========================== ============== ==============
core_clk mean insertion, SS 354.0 ps       315.1 ps
core_clk skew, SS           99.3 ps        84.6 ps
fb_clk mean and skew, SS    182.4, 18.8 ps 182.0, 19.1 ps
setup WNS, SS               -5.3 ps        -52.4 ps
setup TNS, SS               -8.8 ps        -470.0 ps
hold WNS, SS and FF         24.0, 8.5 ps   21.7, 6.8 ps
hold buffers                4,594 (1.96%)  3,633 (1.55%)
=========================== ============== ==============

The copies meet the insertion limit and take 961 hold buffers away, but the skew limit is still missed, and three
new faults show:

- Setup fails by 52.4 ps in the filter: ``u_bl_filter/value[1][51]`` is launched by copy 8 at 357 ps and
  ``u_bl_filter/low[1][95]`` captured by copy 9 at 273 ps. The tree builder balances the copies only coarsely
  against each other, so two copies of one gate can be 84 ps apart.
- The enable of the basis gate now runs to 18 copies over the whole unit and has a slew of 754 ps at
  ``u_basis/u_clock_gate/u_icg_clone17/ENA`` (limit 320 ps). The stage runs no electrical repair after the copies.
- The SRAM clock pins, which the stage only delays, not advances, no longer match the offset list: the lane 2
  accumulator pins are 27 ps and 23 ps early, ``u_ref_capture/u_ram_hi`` 10 ps, and the phase 3 feedback read clock
  46 ps early where +50 ps is listed.

Next: repair the enable nets after the copies, cluster the copies with the tree's own sink clustering in mind, and
redo the offset list against the new tree. The copies are not in the committed clock tree stage.
