synth-6: register arrays mapped word by word
============================================

signoff's ``rtl`` check, run on the route-3 database (``--only``, run preview-1), failed::

    FAIL  rtl          5 of 6 items passed, 930 s
            fail registers: 620 of 10324 registers' next states differ from the RTL: u_basis.gen_multiplier[0].factor_b[10], ...
            note: 228 registers of the final netlist have no partner: u_apb_bridge.req_addr[0], u_apb_bridge.req_addr[1], u_basis.pair2[1][0], ...

The check pairs flops with RTL registers by name. Synthesis had packed neighbouring words of register arrays into one
wide word (``memory_share`` and ``opt_mem_widen`` inside ``synth``), and the wide word took the name of another RTL
word:

- ``u_basis.window`` (14 words of 24 bits) became 7 words of 48 bits, so the netlist's ``window[k][0..23]`` held RTL
  ``window[2k]`` under the name of RTL ``window[k]``
- ``pair2[2:5]`` became two 64-bit words named ``pair2[1]`` and ``pair2[2]``, and ``pair1[1:5]`` one 160-bit word
- the filter's ``tap``, ``value``, ``value_q``, ``low``, ``high`` and ``product`` were packed four words to one, and
  the register file's ``taps`` (8 by 16) two by 64

Every register fed by a wrongly paired one then differed too (``term``, the multipliers' ``factor_a``, ``factor_b``
and ``high``, the filter's ``sum_pair``, the register file's ``ack_rdata``). Separately, the register file's word
decode was read as a ROM whose read port took in the ``access_addr`` register, and ``memory_map`` rebuilt it as two
unnamed flops, so ``read_select``, ``write_select`` and ``access_error`` had no partner. The residual unit's
``power_reg`` read gave two more such flops.

The fix is ORFS's canonicalize hook (``SYNTH_CANONICALIZE_TCL``), with ``flow/scripts/synth_canonicalize.tcl``
running ``memory_collect`` and ``memory_map`` right after the RTL is read. Every array then becomes flip-flops one RTL
word at a time, before the memory passes can pack them. The checks ran on the synthesized database alone (``--only
rtl,equiv,size``, files.odb and files.synth set to ORFS's results), in a scratch folder on 2 threads:

=========================================== =================== ================================
figure                                      without the hook    with the hook
=========================================== =================== ================================
rtl                                         fail, 619 registers pass, 7 of 7 items
points left to random runs                  110                 70 (69 multiplier bits, 1 divider bit), 0 differences
equiv, size                                 pass                pass
cells (``synth_stat.txt``)                  124,514             122,179
cell area with macros (um2)                 19,090.6            18,835.9
flip-flops                                  10,273              10,269
=========================================== =================== ================================

Slang's ``--no-implicit-memories`` alone stopped the packing but kept the ROM, and left 33 registers unmatched. Most of
the change in cell count is the mapper's run-to-run spread: the regressor bank, which has no array, moved between
24,430 and 27,216 cells over three syntheses of the same RTL. Register merging (the multipliers' equal ``factor``
sign bits) is handled by the check and is not a cause.

ORFS's memory size guard (``SYNTH_MEMORY_MAX_BITS``) now sees no inferred memory, since all are mapped by the hook.
Every real store of the design is a macro, but a large register array added later would not be flagged.

The same flow from this synthesis (place-7, cts-5) gave:

========================== =============== ===============
figure                     place-6, cts-3  place-7, cts-5
========================== =============== ===============
placed setup WNS, SS       -4.8 ps         -4.0 ps
clock tree setup WNS, SS   -5.3 ps         -17.8 ps
core_clk mean and skew, SS 354.0, 99.3 ps  363.8, 66.7 ps
fb_clk mean and skew, SS   182.4, 18.8 ps  181.1, 11.3 ps
hold buffers               4,594 (1.96%)   3,821 (1.66%)
design area after the tree 21,120 um2      20,792 um2
========================== =============== ===============

The clock figures are the stage's report (registers only, placement parasitics).
