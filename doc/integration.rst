Integration notes
=================

Lomond-DPDO is delivered as one flat hard block, ``lomond_dpdo``, for the transmit chain's partition of the radio chip.
The chip carries two of them, each shared by four transmit chains. These notes give what the chip team needs to place,
connect and time the block. The port list and the register map are in the interface document.

Outline and pins
----------------

- The outline is an L. The transmit chain's interpolator takes the notch at the northeast corner, 40% of the bounding
  box wide and 45% high, so the reference path to the block stays short.
- The die and core are the L polygon itself. No row, pin, wire or obstruction of the block lies in the notch, and the
  LEF abstract describes the L with an overlap polygon, so the interpolator can be placed and routed there.
- The reference, trigger and core clock pins sit on the notch's inner edges, the feedback pins on the west edge, and
  the APB, interrupt, scan and test pins on the south edge.
- Signal routing uses M1 to M7. Supply pins are on M7.

Clocks and resets
-----------------

============ ========= ===============================================================================
clock        period    note
============ ========= ===============================================================================
core_clk     1.0 ns    the reference and ``cap_trigger`` are synchronous to it
fb_clk       4.0 ns    asynchronous to core_clk
apb_clk      10.0 ns   asynchronous to both
scan_clk     10.0 ns   shift only; selected for every register when ``test_mode`` is 1
============ ========= ===============================================================================

- The port budgets of the interface are counted from the mean clock arrival at the block's registers.
- The three resets are asynchronous at the pins and synchronized inside. Each must be held low for at least three
  cycles of its own clock. A reset of one domain alone ends a running fit, as the interface document gives.
- At power-up, hold each reset low for at least eight cycles of its own clock, with every clock running. The resets
  may then be released in any order and at any time, because a domain in reset also waits for the pins of the domains
  that it shares a handshake with (the core domain for ``fb_rst_n`` and ``apb_rst_n``, the other two for
  ``core_rst_n``). A reset pin held low therefore keeps an overlapping reset of a partner domain in force until it is
  released.
- A second pulse of the same reset pin should start no earlier than two cycles of each partner's clock after the
  domain has left the first reset, since the partner's copy of the first may still be high (specification, Resets
  and errors).
- ``test_mode`` is static. It must be 0 in functional operation and 1 for scan shift.

Timing at the ports
-------------------

=================================== =================== ==================
ports                               clock               budget
=================================== =================== ==================
``ref_valid``, ``ref_data``         core_clk            valid 400 ps after the clock, held 60 ps
``cap_trigger``, ``cap_phase``      core_clk            500 ps output delay
``obs_valid``, ``obs_data``         fb_clk              valid 1.8 ns after the clock, held 0.2 ns
APB inputs                          apb_clk             4.5 ns input delay
APB outputs and ``irq``             apb_clk             5.0 ns output delay
every data port in scan shift       scan_clk            4.0 ns in and out
=================================== =================== ==================

Every input is modeled as driven by ``BUFx4_ASAP7_75t_R`` and every output as loaded with 10 fF.

Power
-----

The block has one supply pair, VDD and VSS. The SRAM models carry no power, so the block's power figures use estimates
for them: 2.0 mW for each two-port 128x64 macro, 2.5 mW for each 256x64 and 0.6 mW for the 64x28. Static IR drop stays
within 2% of the supply inside the block; the chip's grid adds its own share on top.

Scan
----

There are 16 chains: 14 on core_clk registers, one on fb_clk and one on apb_clk, balanced within each domain. Scan
flops have only an inverted output, so each chain inverts between ``scan_in`` and ``scan_out``. ``scan_en`` enables
shift. ``scan_out`` is held low in functional mode.

Hand-off views
--------------

``make views`` writes every view from the final database into ``build/flow/views``, each in a session of its own.

============================== ==============================================================================
file                           contents
============================== ==============================================================================
``lomond_dpdo.gds``            the stream of the final layout (``build/flow/6_final.gds``); the SRAM models have
                               no layout of their own, so their cells are left empty
``lomond_dpdo.lef``            the abstract: the L as an overlap polygon, pins on its boundary, obstructions cut
                               back to the L on M1 to M7, none in the notch
``lomond_dpdo.v``              the netlist without taps, fillers and decaps
``lomond_dpdo.pg.v``           the netlist with supply pins and every cell, for LVS
``lomond_dpdo.def``            the placed and routed design
``lomond_dpdo.spef``           extracted parasitics; the kit has one set of extraction rules, so the one file
                               serves the slow and the fast corner
``lomond_dpdo.func.sdc``       the functional constraints as read on the final layout, port delays resolved
``lomond_dpdo.shift.sdc``      the same for scan shift
``lomond_dpdo_slow.lib``,      timing models at SS and FF, each written with only its corner loaded, from
``lomond_dpdo_fast.lib``       constraints without input drivers; functional mode only
``lomond_dpdo.offsets.csv``    the scheduled core_clk offsets (``constraints/``), with the slack of their paths
                               written by ``make clock_tree``
============================== ==============================================================================

The chip's technology LEF must define ``LAYER OVERLAP TYPE OVERLAP``. The kit's own technology LEF leaves it out, and
a reader that meets an unknown layer there drops the outline.
