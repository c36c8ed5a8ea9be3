integration-4: how the timing models must be read for the block's OCV
======================================================================

integration-3 left the wrapper reading hold 13 to 41 ps better than the block, and setup up to 56 ps better on the
inputs, because ``write_timing_model`` ignores ``set_timing_derate`` and every arc of the models is nominal. A chip
timing run carries its own OCV, so we tried the block's own derates on the model cell to see whether they close that
lead.

The material was that of integration-3: signoff-5's final database and SPEF, signoff-5's abstract, and the functional
models that ``flow/scripts/views.tcl`` (commit be429bf) rewrote from that database. The wrapper sessions were those of
``scripts/integration/integration_check.tcl`` with extra lines after the wrapper SDC. Each port's worst setup and hold
slack was read with ``find_timing_paths`` in the wrapper and in a block session with the functional SDC and the SPEF,
and single paths with ``report_checks -format full_clock_expanded``.

The block's derates on the model
--------------------------------

The functional SDC derates cell and net delays by 0.95 early and 1.05 late (0.90 and 1.10 on the SRAMs). We put the
same 0.95 and 1.05 on ``[get_lib_cells */lomond_dpdo]`` with ``-cell_delay`` and with ``-cell_check``, early and late.
OpenSTA applies both to the model cell (the instance gives the same figures), and ``-clock`` derates change nothing,
because the macro clock tree delay is never derated. On ``ref_data[11]`` at SS::

    nominal             -317.58  652.42   macro clock tree delay
                         118.72  771.14   library setup time
                                 368.11   slack (MET)
    derated              124.66  777.08   library setup time
                                 374.05   slack (MET)
    nominal (hold)       164.84 -142.74   library hold time
                                 205.97   slack (MET)
    derated (hold)       156.60 -150.98   library hold time
                                 214.21   slack (MET)

Both checks get looser. A check arc of the model is the data path less the clock path to the port register plus the
register's own check, and at every input the clock path is the larger part: every hold arc is positive (51 to 216 ps
at SS) and most setup arcs are negative (down to -178 ps). A late factor of 1.05 makes a negative setup arc more
negative, and an early factor of 0.95 shrinks a positive hold arc. The OCV that the arc lacks is 5% of the sum of its
two paths, 25.4 ps on ``ref_data[11]`` (184.5 ps of data and 323.2 ps of clock), while a factor on the arc can move it
by 5% of their difference, 5.9 ps, and in the wrong direction.

The delay derate acts on the clock-to-output arcs as expected. The whole arc is scaled, and the clock tree path that
the ideal-clock timer takes off stays nominal, so ``cap_phase[0]`` arrives 32.6 ps later at SS (365.84 ps against
333.29 ps) and its setup slack falls from 136.7 to 104.2 ps, 39 ps below the block.

Reading adopted
---------------

The wrapper SDC (commits 1dbffd0 and 9d5b9c3) now reads the model as the integration notes tell the chip team to:

- ``-cell_delay`` 0.95 early and 1.05 late on the model
- ``-cell_check`` 1.0 early and late on the model, so that a chip's blanket check derate does not loosen its checks
- setup and hold uncertainty at the model's three clock pins raised by 10% of the clock tree path of the model read,
  at the corner read

The first version of the SDC held fixed figures from the SS models and used them at FF as well. It now takes each
clock pin's max rising path from the model being read, which ``scripts/integration_check.py`` parses, and fails when a
clock pin has no min and max path, when the two differ by more than 0.1 ps or when a value does not read. On these
models the figures are, in ps:

========== ======== ======== ========== ==========
clock pin  path SS  path FF  added SS   added FF
========== ======== ======== ========== ==========
core_clk   317.6    204.3    31.8       20.4
fb_clk     158.1    99.9     15.8       10.0
apb_clk    170.1    105.8    17.0       10.6
========== ======== ======== ========== ==========

The FF uncertainty therefore comes from the FF model. The fixed figures took 11.6 ps too much off every core_clk check
at FF. The setup and then the hold path of ``ref_data[11]`` at FF, read in the wrapper session with ``report_checks
-format full_clock_expanded``, carry the FF figure::

     -50.43  949.57   clock uncertainty
    -204.29  745.29   macro clock tree delay
     110.44  855.73   library setup time
             454.24   slack (MET)

      30.43   30.43   clock uncertainty
     204.29 -173.86   macro clock tree delay
     133.98  -39.88   library hold time
             101.31   slack (MET)

The uncertainty stands for the missing 5% of the data path and 5% of the clock path inside the block. Port registers
sit at the tree's mean latency, so the clock path is about one clock tree path and the data path is shorter. On
``ref_data[11]`` at SS the 31.8 ps exceeds the arc's 25.4 ps by 6 ps.

``scripts/integration_check.py`` (commit 7aa8941) now fails when the wrapper reads a port group more than 30 ps better
than the block, in setup or hold, at either corner. The reset rows are exempt, because they compare two readings of
one latency-free bound (integration-3). The tolerance covers the block's own 5% derate on the latency of its reference
register (about 17 ps on core_clk at SS), which the ideal clocks of the wrapper leave out and a chip run carries on its
own tree, and about 6 ps of input slew that the scalar checks leave out. The check's tests now include a block log
with a group 38 ps behind the wrapper, and models with a clock pin that has no clock tree path, whose min and max
paths differ or whose path does not read. Each of them fails.

Before and after
----------------

Worst slack by port group in ps, with ``make integration_check``'s command line run directly on the material above.
The run with the adopted reading ends in ``integration_check: PASS``. The block columns do not change.

========== ====== ======== ======== ======== ======== ======== ======== ======== ========
\                 setup                               hold
----------------- ----------------------------------- -----------------------------------
group      corner nominal  block    adopted  block    nominal  block    adopted  block
                           derates                             derates
========== ====== ======== ======== ======== ======== ======== ======== ======== ========
reference  SS     368.1    374.0    336.4    311.7    153.5    164.2    121.7    112.9
trigger    SS     136.7    104.2    104.2    143.3    238.0    209.7    209.7    199.3
feedback   SS     1,933.1  1,933.9  1,917.3  1,899.7  281.4    284.9    265.6    258.5
apb_in     SS     4,880.1  4,872.7  4,863.1  4,836.7  62.4     67.8     45.4     42.5
apb_out    SS     4,402.1  4,378.7  4,378.7  4,404.9  140.6    124.6    124.6    110.7
resets     SS     774.8    773.6    774.8    241.6    none     none     none     none
reference  FF     474.7    480.2    454.2    443.1    100.2    107.9    79.7     75.4
trigger    FF     303.5    285.0    285.0    306.7    119.2    102.5    102.5    99.6
feedback   FF     2,005.5  2,006.9  1,995.5  1,989.7  230.8    233.8    220.8    215.2
apb_in     FF     5,021.9  5,018.3  5,011.3  4,998.0  26.1     29.7     15.5     12.7
apb_out    FF     4,540.9  4,527.6  4,527.6  4,541.5  70.6     61.2     61.2     54.7
resets     FF     790.3    789.9    790.3    449.5    none     none     none     none
========== ====== ======== ======== ======== ======== ======== ======== ======== ========

"Block derates" is the wrapper with 0.95 and 1.05 on both ``-cell_delay`` and ``-cell_check`` of the model, "adopted"
the reading above with the uncertainty from the model of each corner. With the block's derates the inputs lead by
more than before (62 ps of setup and 51 ps of hold on the reference at SS). With the adopted reading the largest leads
are 26.4 ps of setup (apb_in, SS) and 13.9 ps of hold (apb_out, SS). At FF they are 13.3 ps of setup (apb_in) and
6.5 ps of hold (apb_out), inside the 30 ps tolerance.

What is left
------------

On ``ref_data[11]`` at SS the wrapper reads 336.4 ps of setup against the block's 312.3 ps. The 24.1 ps is the block's
late derate on its reference register, 24.4 ps (357.8 ps against 317.6 ps nominal and 15.8 ps of driving cell), and
6 ps of input slew, less the 6.4 ps that the uncertainty takes beyond the arc's OCV. In hold the lead is 12.7 ps (174.2
against 161.5 ps) for the same reasons. Both reference terms are the block's own reading of a chip launch register at
its reference register's derated latency. A chip run puts its own OCV on its own longer launch tree instead.

The outputs now read worse than the block in setup, by 14 to 39 ps. The block takes the clock of its reference
register on the same side as the path, late for the setup of an output, so its launch and reference latencies are both
late and the derate largely cancels. The wrapper derates the whole arc, latency included, against a nominal clock tree
path. The outputs still lead in hold by 3 to 14 ps. On ``cap_trigger`` at SS the wrapper's arrival, less the ideal
clock, is 219.7 ps (0.95 x 565.5 - 317.6), and the block's is 208.9 ps (its launch register 7.4 ps after the reference
register at 310.6 ps, then 201.5 ps of data). The block's early path from the clock pin, less the driving cell, is
504.2 ps, or about 531 ps at nominal, while the model's fall arc is 565.5 ps. Its late path is about 557 ps at nominal
and the model's arc for setup is 572.8 ps. The model seems to keep one arc per output edge from the slowest path, which
leaves hold at the outputs on the model's side. We did not confirm this in the tool.

Not checked
-----------

- The 10% was set against the OCV that the arc of ``ref_data[11]`` lacks at SS (31.8 ps for 25.4 ps). No arc was
  worked out term by term at FF, so the FF figure rests on the same ratio.
- The SRAM derate (0.90 and 1.10) was not put on the model, because no single factor fits the arcs. No port arc was
  traced through a macro.
- The shift models were not read, and neither was a model with OCV written into its arcs, which would remove the input
  margin.
- ``make views`` through the Makefile and ``make signoff`` were not run. ``python3 -m pytest -q tests`` passes (98
  tests).
