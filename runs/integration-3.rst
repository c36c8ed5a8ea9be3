integration-3: why the timing models read better than the block
================================================================

integration-2 found that the wrapper, reading signoff-5's functional models, gave every port group more setup and
more hold slack than the block's own port timing on the same database. A shift of the clock latency would have moved
setup and hold in opposite directions, so we lined up one port's path in both readings term by term.

The material was signoff-5's (commit bca049c): its final database, its SPEF and its views. The paths below were read in
OpenROAD sessions of our own at SS, the wrapper session as in ``scripts/integration/integration_check.tcl`` and the
block session with the functional SDC and the SPEF, each with ``report_checks -format full_clock_expanded``. The
reference input ``ref_data[11]`` was read at SS. In the block it is captured by ``u_ref_capture/pin_data[11]``, and its
input delay counts from ``u_bl_filter/value_q[0][4]``, the register that ``at_mean_arrival`` chose.

Cause
-----

Setup, block and then wrapper::

    17.21    0.39  357.80 ^ u_bl_filter/value_q[0][4]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                 400.00  757.80 v input external delay
    ...
                 -20.07 1272.84   library setup time
                         312.26   slack (MET)

                 400.00  400.00 v input external delay
                         970.00 ^ u_block/core_clk (lomond_dpdo)
                -214.93  755.07   macro clock tree delay
                 118.72  873.80   library setup time
                         470.77   slack (MET)

Hold, block and then wrapper::

    15.65    0.28  310.64 ^ u_bl_filter/value_q[0][4]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                  60.00  370.64 ^ input external delay
    ...
                         161.48   slack (MET)

                  60.00   60.00 ^ input external delay
                 421.20 -411.20   macro clock tree delay
                 164.84 -246.36   library hold time
                         309.60   slack (MET)

The block counts the input delay from its reference register's clock (357.8 ps late, 310.6 ps early). With ideal clocks,
OpenSTA takes the model's clock tree path off the arc, but it takes ``min_clock_tree_path`` (214.9 ps) off a setup check
and ``max_clock_tree_path`` (421.2 ps) off a hold check. ``write_timing_model`` fills those two paths with the nominal
arrival at the earliest and the latest sink of the whole tree. ``report_clock_latency`` in a block session read without
the driving cell gives these sinks as the accumulator read clock of lane 0 (204.2 ps early, -85 ps offset) and the phase
2 capture read clock (442.3 ps late, +85 ps offset), and 204.2 / 0.95 and 442.3 / 1.05 are the model's two figures. Each
side therefore counts from the tree extreme that favours it, which explains 143 ps of this port's setup difference and
111 ps of its hold difference. Outputs see the same error, because the latest sink comes off a late clock-to-output
arrival and the earliest off an early one::

    10.60   45.14  229.67  229.67 ^ u_block/cap_phase[0] (lomond_dpdo)     (cell_rise about 650.9 less 421.2)
                         240.33   slack (MET)                               (block: 142.79)

integration-1 wrote that the timer subtracts ``max_clock_tree_path`` from each arc. That was true of hold and of late
output arrivals only.

The model's arcs have a second, smaller error. ``write_timing_model`` leaves out ``set_timing_derate``. We wrote a
model of a small netlist of kit cells with and without the 5% derates, and the two files were identical. The block
session read without the driving cell, as the model is written, gives -93.34 ps for the setup arc of ``ref_data[11]``
with the derates, where the model says -118.72 ps (the nominal value, 193.67 / 1.05 - 307.08 / 0.95 + 20.07).

The reset pins read differently for a reason of their own. In the block, the input delay of ``core_rst_n`` also counts
from the reference register, and ``-ignore_clock_latency`` on the 800 ps bound leaves that register's latency in the
arrival::

    17.21    0.39  357.80 ^ u_bl_filter/value_q[0][4]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                   0.00  357.80 ^ input external delay
    ...
                 800.00  800.00   max_delay
                 -39.12  760.88   library setup time
                         242.12   slack (MET)

The model turns the same path into a setup arc against each capture clock, with that clock's latency taken off (15.03 ps
to apb_clk, which is the path and its setup less about 170 ps of apb_clk latency). The wrapper reads it under the same
latency-free bound and takes no clock tree path off a path delay, so the capture latency is never counted.

Fix
---

``flow/scripts/views.tcl`` (commit be429bf) now sets both clock tree paths of each clock pin to the latency of the
register that the port delays count from, midway between early and late, which matches the nominal arcs. It is read in
the model's own session with no driving cell, so core_clk gets 317.6 ps at SS and 204.3 ps at FF. The models at SS
and FF were rewritten from signoff-5's database and SPEF with it. Only those 12 values changed, and the other arcs came
out identical. ``scripts/integration_check.py`` (commit 971cd27) now prints the rising min and max clock tree path of
each clock pin::

    model clock tree path SS (min/max, rise): apb_clk 170.1/170.1 ps, core_clk 317.6/317.6 ps, fb_clk 158.1/158.1 ps
    model clock tree path FF (min/max, rise): apb_clk 105.8/105.8 ps, core_clk 204.3/204.3 ps, fb_clk 99.9/99.9 ps

signoff-5's own models give 214.9/421.2 ps for core_clk at SS.

Before and after
----------------

``make integration_check`` on signoff-5's final database and SPEF, with the abstract of signoff-5 and its models
before and after the fix. Worst slack in ps. The block columns do not change.

========== ====== ======== ======== ======== ======== ======== ========
\                 setup                      hold
----------------- -------------------------- --------------------------
group      corner before   after    block    before   after    block
========== ====== ======== ======== ======== ======== ======== ========
reference  SS     470.8    368.1    311.7    257.1    153.5    112.9
trigger    SS     240.3    136.7    143.3    340.6    238.0    199.3
feedback   SS     1,943.3  1,933.1  1,899.7  292.1    281.4    258.5
apb_in     SS     4,889.4  4,880.1  4,836.7  70.8     62.4     42.5
apb_out    SS     4,410.5  4,402.1  4,404.9  149.9    140.6    110.7
resets     SS     774.8    774.8    241.6    none     none     none
reference  FF     531.9    474.7    443.1    170.8    100.2    75.4
trigger    FF     374.2    303.5    306.7    176.5    119.2    99.6
feedback   FF     2,013.9  2,005.5  1,989.7  240.6    230.8    215.2
apb_in     FF     5,027.1  5,021.9  4,998.0  35.4     26.1     12.7
apb_out    FF     4,550.2  4,540.9  4,541.5  75.8     70.6     54.7
resets     FF     790.3    790.3    449.5    none     none     none
========== ====== ======== ======== ======== ======== ======== ========

The wrapper's lead over the block falls from 21 to 144 ps of hold to 13 to 41 ps. In setup it falls from up to 159 ps
to between -7 and +56 ps. On ``ref_data[11]`` at SS the 56 ps of setup that remains is made of three parts:

- 25.4 ps because the arc is nominal
- about 24 ps of late derate on the block's reference register latency (357.8 ps against 317.6 ps without the driving
  cell, less the 15.8 ps that the driving cell on core_clk also adds to the capture clock)
- 6 ps of input slew, which the scalar arc, taken at zero slew, leaves out

Its 44 ps of hold is made up the same way: 25.0 ps of arc, about 24 ps of early derate on the reference register and
the driving cell, less 5 ps of slew. The reset rows do not change.

Still open
----------

- The models carry no OCV. In hold that leaves the wrapper 13 to 41 ps ahead of the block. On the inputs about half
  of it comes from the nominal arcs, and the rest from the derate that the block's own reading puts on its reference
  register. Until the arcs carry the derates, the block's own port slack remains the figure for hold at the top.
- The reset rows compare two readings of one bound. signoff's reading, which counts the release from the reference
  register, is the stricter one and stands. A reading of the reset pins through the model that counts the capture
  latency has not been worked out.
- The views committed under ``handoff/`` were still signoff-5's, with the old clock tree paths, when this record was
  written. They have since been written again from signoff-5's final database with the fixed script.

Not run: ``make views`` through the Makefile and ``make signoff``. The models were written by running
``flow/scripts/views.tcl`` on a build folder linked to signoff-5's database and SPEF. Of the shift models only the SS
one was rewritten, which set scan_clk to 436.7 ps on both paths (signoff-5's model has 332.3 and 541.1 ps). The shift
models are not read by the check. ``python3 -m pytest -q tests`` passes (92 tests), and these include the integration
check's failures on a model without an output, a model that does not read and a missing view.
