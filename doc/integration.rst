Integration notes
=================

Lomond-DPDO is delivered as one flat hard block, ``lomond_dpdo``, for the transmit chain's partition of the radio chip.
The chip carries two of them, each shared by four transmit chains. These notes give what the chip team needs to place,
power, clock, reset, test and time the block. The port list and the register map are in the interface document.

Figures measured on a layout name their run. The hand-off views are those of run release-3, a whole run from a clean
clone of commit 6057381 with an empty build folder, built by ``make cts`` and then
``make signoff NUM_CORES=8 SIGNOFF_CORES=12 SIGNOFF_FLAGS=--record RUN=release-3``. The checkout took in commit d09501c,
which adds threshold swaps to the ECO stage, before the route stage, and commit 1cb2a3f, which empties the pending
list, before the signoff run. The views were gathered at commit 1cb2a3f, which their manifest names. The whole signoff
run is the make's own, with ``--record``. Any figure that release-3 did not record is given with its own run.

Outline and pins
----------------

The die is an L: a bounding box of 220.32 x 220.32 um that loses a notch of 88.56 um wide by 99.36 um high at its
northeast corner. The inner corner of the L stands at (131.76, 120.96) um from the die's lower left corner. The core is
the same L inset 2.16 um. The transmit chain's interpolator takes the notch, so that the reference path stays short.

- No row, pin, wire or obstruction of the block lies in the notch. The abstract gives the L as an OVERLAP polygon and
  cuts every obstruction back to the L, so the interpolator can be placed and routed in the notch.
- The chip's technology LEF must define ``LAYER OVERLAP TYPE OVERLAP``. The kit's own technology LEF leaves it out,
  and OpenROAD then drops the rest of the abstract's obstructions (integration-1).
- Signal routing inside the block uses M1 to M7, and the abstract obstructs M1 to M7 over the L. M8 and above are free
  over the whole block.

============================================ ========================================= ======
pins                                         edge                                      layer
============================================ ========================================= ======
``ref_valid``, ``ref_data``                  notch, vertical inner edge (x = 131.76)   M4
``core_clk``, ``core_rst_n``,                notch, horizontal inner edge (y = 120.96) M5
``cap_trigger``, ``cap_phase``
``fb_clk``, ``fb_rst_n``, ``obs_valid``,     west, beside the capture macros           M6
``obs_data``
``scan_clk``, ``test_mode``, ``scan_en``,    south, 10% to 25% of the edge             M5
``scan_in``, ``scan_out``
APB and ``irq``                              south, 25% to 60% of the edge             M5
``VDD``, ``VSS``                             the M7 straps over the whole L            M7
============================================ ========================================= ======

The feedback pins sit between the block's M6 straps, three to a 5.4 um strap period, so each leaves on a clear track.

Power
-----

The block has one supply pair, VDD and VSS, at the kit's 0.7 V. Its grid has rails on M1 and M2, straps on M5 and M6
at a pitch of 5.4 um, and straps on M7 at a pitch of 10.8 um (0.544 um wide, from 2.16 um above the die's lower edge).
The supply pins are the M7 straps themselves. The chip's straps must run on M8 across the M7 straps and connect to
them by vias along their length over the whole L; a connection at the edge only would leave the block's centre fed
through M7.

Static IR drop adds across the levels. release-3 measured 1.70% on VDD (11.9 mV) and 1.60% on VSS (11.2 mV) inside the
block, both worst at the coefficient macro, with the macros' estimated power. Of the 2% limit per rail, the chip's grid
therefore has 0.30% (2.1 mV) on VDD and 0.40% (2.8 mV) on VSS between its bumps and the block's M7 pins at the block's
workload current. The SRAM models carry no power, so these drops rest on the estimates of 2.0 mW for each two-port
128x64 macro, 2.5 mW for each 256x64 and 0.6 mW for the 64x28.

Clocks
------

============ ======== ============== ============== ========== ==================================
clock        period   mean at SS     mean at FF     run        note
============ ======== ============== ============== ========== ==================================
core_clk     1.0 ns   323.6 ps       203.4 ps       release-3  the reference and ``cap_trigger``
fb_clk       4.0 ns   212.0 ps       129.8 ps       release-3  asynchronous to core_clk
apb_clk      10.0 ns  186.1 ps       113.7 ps       release-3  asynchronous to both
scan_clk     10.0 ns  as built       as built                  shift only, every register
============ ======== ============== ============== ========== ==================================

Insertion is the mean arrival at the block's registers, measured from the clock pin on the extracted final database
(``scripts/clock_tree.py``). In release-3 core_clk is at 323.6 ps at SS and 203.4 ps at FF over 10,094 registers (the
head of its offset list), with a skew of 67.4 ps at SS against the 80 ps limit. fb_clk has a skew of 21.5 ps and
apb_clk 15.3 ps at SS. The port budgets count from that mean arrival. The chip must therefore clock the registers
that drive and take the block's ports at the same latency: the chip's clock at those registers must arrive one mean
insertion later than at the block's clock pin.

Each timing model gives every clock pin one clock tree path, as its min and its max: the nominal latency of the
register that the port budgets count from, read at the clock pin without a driving cell (integration-3). In release-3's
models this is 308.9 ps for core_clk at SS and 197.5 ps at FF, rising. A timer with ideal clocks subtracts the min path
from setup checks and early output arrivals and the max path from hold checks and late output arrivals, so with one
value the budgets count from the clock at the block's registers.

core_clk has scheduled offsets at seven SRAM clock pins, each within 100 ps of the mean and held to 15 ps either side
(``constraints/lomond_dpdo.offsets.csv``):

- the four lanes' accumulator read clocks at -85 ps, for the read-and-add path
- the feedback capture read clocks of phases 1, 2 and 3 at +75, +85 and +75 ps, for the read enable

The offsets are inside the block and change nothing at the ports, whose registers stay at the mean. In release-3 all
seven lie inside their tolerance at SS, the nearest to its edge being the phase 1 feedback read clock at +88.8 ps
(+60.2 ps at FF) for +75 +- 15 ps. The margin moves with each run's route (signoff-4 built that pin at +95.2 ps).

The hand-off copy of the list, ``lomond_dpdo.offsets.csv``, gives each offset with the worst slack of the paths that
its pin serves, measured with the extracted parasitics on the final database that the hand-off is made from. Its head
names the run, the database and its sha256, and the core_clk mean register latency at SS and FF. The hand-off is not
made while a listed pin lacks any of the figures below. Slack is in ps.

=================================== ================================================================================
column                              contents
=================================== ================================================================================
``pin``                             the SRAM clock pin
``clock``                           core_clk
``offset_ps``, ``tolerance_ps``     the scheduled offset from the core_clk mean register latency at SS, and its
                                    tolerance
``reason``                          the paths that the offset serves
``launched_setup_ss_ps``            worst setup slack at SS of the paths that the pin launches (macro outputs into
                                    registers)
``launched_hold_ff_ps``             worst hold slack at FF of the same paths
``captured_setup_ss_ps``            worst setup slack at SS of the paths that the pin captures (registers into the
                                    macro's inputs)
``captured_hold_ff_ps``             worst hold slack at FF of the same paths
``..._start``, ``..._end``          start and end pin of the worst path behind the slack column of the same prefix
=================================== ================================================================================

In scan shift, ``test_mode`` selects scan_clk at every clock mux. Buffer chains on the scan_clk inputs of the fb_clk
and apb_clk muxes bring those domains to the core_clk registers' mean under scan_clk, so the chip need balance scan_clk
against nothing else. In release-3 scan_clk arrives at its registers at a mean of 438.9 ps at SS, with a port skew of
38.9 ps against signoff's 500 ps limit. Its shift models give scan_clk a clock tree path of 433.8 ps at SS and 270.4 ps
at FF, rising.

Resets
------

The three reset pins are asynchronous, active low, and synchronized inside.

- At power-up, hold each pin low for at least eight cycles of its own clock with every clock running. The pins may
  then be released in any order, because a domain in reset also waits for its partners' pins: the core domain for
  ``fb_rst_n`` and ``apb_rst_n``, the fb and apb domains for ``core_rst_n``.
- A later pulse must last at least three cycles of its own clock. A second pulse of the same pin should start no
  earlier than two cycles of each partner's clock after its domain left the first reset (reset-2).
- A reset of one domain alone ends a running fit, with FB_RESET or APB_RESET in STATUS.ERROR, or with
  RESET_STATUS.CORE_RESET for the core.

========== ===================================================== ==================================================
reset      at the ports while the domain is in reset             first cycle after it
========== ===================================================== ==================================================
core       ``cap_trigger``, ``cap_phase`` low; reference words   an APB access to a core resource returns
           dropped; a core access returns ``apb_pslverr``        ``apb_pslverr`` or is performed on reset values;
           and reads zero; ``irq`` only for CORE_RESET           every access is performed once CORE_IN_RESET is 0
fb         feedback words dropped; APB not affected              the writer is idle and takes the next arm
apb        ``apb_pready``, ``apb_pslverr``, ``apb_prdata``       an access held through the reset is accepted once
           and ``irq`` low; no access accepted                   the domain has left reset; RESET_STATUS reads 0
========== ===================================================== ==================================================

From power-up no output of a domain is defined until its internal reset has risen, three cycles of its clock after
power-up. The four-state simulation of release-3's final netlist passes both power-up sequences: each pin held eight
cycles of its own clock, and all three held eight apb_clk cycles.

Scan
----

There are 16 chains, balanced within each domain. In release-3's final netlist, 14 are on core_clk registers (721
flops in each of chains 0 to 13), chain 14 holds the 84 fb_clk flops and chain 15 the 110 apb_clk flops. Chain n runs
from ``scan_in[n]`` to ``scan_out[n]``. The scan flops have only an inverted output, so a chain of odd length (chains
0 to 13) inverts and a chain of even length (chains 14 and 15) passes its data true. The shift simulation of
release-3's final netlist passed all 16 chains with these polarities.

- ``test_mode`` is static: 0 in functional operation, 1 for the whole of a test. The chip must drive it from a test
  controller register or pin and never from logic that toggles in function.
- ``scan_en`` enables shift and must be 0 in functional operation. It is a data port on scan_clk in test.
- ``scan_out`` is held low while ``test_mode`` is 0.
- Every scan port is buffered at the pin.

Timing at the ports
-------------------

=================================== =================== ==========================================
ports                               clock               budget
=================================== =================== ==========================================
``ref_valid``, ``ref_data``         core_clk            valid 400 ps after the clock, held 60 ps
``cap_trigger``, ``cap_phase``      core_clk            500 ps output delay
``obs_valid``, ``obs_data``         fb_clk              valid 1.8 ns after the clock, held 0.2 ns
APB inputs                          apb_clk             4.5 ns input delay
APB outputs and ``irq``             apb_clk             5.0 ns output delay
reset pins                          own clock           800 ps, asynchronous, no hold check
every data port in scan shift       scan_clk            4.0 ns in and out
=================================== =================== ==========================================

Every input is modeled as driven by ``BUFx4_ASAP7_75t_R`` and every output as loaded with 10 fF. release-3's port
skew check passed in every mode and corner (core_clk 10.6 ps at SS against 50 ps).

The models' arcs are nominal, because OpenSTA writes them without ``set_timing_derate``. The chip's timing run must
read the model cell (``lomond_dpdo``) as follows, and the wrapper of the integration check does the same
(integration-4):

- Derate its delay arcs, which are the clock-to-output arcs, by 0.95 early and 1.05 late with ``-cell_delay``, as
  the block's own constraints do.
- Keep its check arcs at 1.0 (``set_timing_derate -cell_check`` early and late on the model). These arcs are the data
  path less the clock path inside the block, so a factor on them moves an arc by 5% of the difference of the two
  paths instead of their sum, and where the clock path is the larger part it loosens setup and hold.
- Add setup and hold uncertainty at its clock pins for the OCV that the check arcs lack, 5% of the data path and of
  the clock path to the port register. The clock path is about one clock tree path (``max_clock_tree_path``,
  rising), so the figure is 10% of the clock tree path that the model being read gives that clock pin while the data
  path is the shorter one. A positive setup arc means a longer data path, so the setup figure also takes 5% of the
  largest setup arc at that clock pin when it is positive, and the hold figure 5% of the smallest hold arc when it is
  negative. Both are read from the model of the corner being read and go on top of the clock's own uncertainty. They
  are not fixed figures, because every model is written from its own run's database. An uncertainty set on a pin
  replaces that of its clock, so the pin gets the sum.

On release-3's models the added part is, in ps:

========== ============ ============ ============ ============
clock pin  setup at SS  hold at SS   setup at FF  hold at FF
========== ============ ============ ============ ============
core_clk   30.9         30.9         19.7         19.7
fb_clk     18.7         18.7         12.0         12.0
apb_clk    27.5         17.6         15.7         11.1
========== ============ ============ ============ ============

Only apb_clk has a positive setup arc. Its largest, 197.6 ps at SS and 92.1 ps at FF, belongs to the APB address
inputs (``apb_paddr[10]``). In release-2 their decode to the read data register took 372 ps at nominal at SS against a
clock tree path of 171.9 ps. Every hold arc is positive.

``make integration_check`` reads the abstract and the timing models through a port-for-port wrapper with these budgets
and this reading (``scripts/integration/``), and prints the setup and hold slack of each port group at SS and FF
beside the block's own. The wrapper takes the clock tree paths from the models that it reads, and the check fails
when a clock pin has no min and max path, when the two differ by more than 0.1 ps or when a value does not read. It
takes the setup and hold arcs for the margins from the same models and fails when one of them does not read. It
also fails when the wrapper reads a group more than 30 ps better than the block, which allows for the block's 5%
derate on the latency of its reference register and for input slew.

On release-3's final database and views the check passes. The wrapper leads the block by at most 24.0 ps in setup at
SS (reference) and 16.0 ps in hold (APB outputs at SS), and at FF by at most 11.1 ps in setup (APB inputs) and 8.7 ps
in hold (APB outputs). It reads the outputs 15 to 38 ps worse than the block in setup. On release-2, with 10% of the
clock tree path alone as the apb_clk margin, the check failed on the APB inputs: the wrapper read them 32.7 ps better
than the block in setup at SS (4,778.3 against 4,745.6 ps) and 14.4 ps better at FF. Of the 26.6 ps of OCV that the
worst arc (``apb_paddr[10]``) lacked at SS, 17.2 ps were covered. With the margin above, release-3's wrapper reads
the APB inputs at 4,796.5 ps against the block's 4,779.5 ps at SS, 17.0 ps ahead, and 11.1 ps ahead at FF.

- On the inputs, the lead is the block's own late or early reading of its reference register and about 6 ps of input
  slew that the scalar checks leave out. On ``apb_paddr[10]`` of release-2 at SS the reference register gives 17.5 ps:
  9.0 ps of its 5% derate, 7.4 ps by which its nominal late latency (179.3 ps, ``u_apb_bridge/req_addr[1]``) exceeds
  the model's clock tree path, and 1.1 ps of the driving cell on ``apb_clk``. The slew gives 5.8 ps, and the margin
  takes 2.1 ps more than the arc's OCV. A chip run puts its own OCV on its own launch tree in place of the reference
  register's derate. On ``ref_data[11]`` of signoff-5 integration-4 found 24 ps and 6 ps of the same kinds.
- On the outputs, the model's arcs are longer than the block's earliest path to the same port (on ``cap_trigger`` at
  SS about 35 ps at nominal in integration-4), so the outputs keep a small hold lead. The block's own figures are the
  ones to use for output hold.

The reset rows of the check are two different readings of the 800 ps bound. The block counts the release from its
reference register's clock, which ``-ignore_clock_latency`` leaves in the arrival. The model gives a setup arc to each
capture clock with that clock's latency already taken off, and a latency-free bound at the top never adds it back. The
block's figure is the stricter and is the one to use for the resets. The check reads the functional models only, so the
scan shift ports are not checked through the views.

Hand-off views
--------------

``make views`` writes every view from the final database into ``build/flow/views``, each in a session of its own.
``make handoff RUN=<run>`` then gathers the hand-off folder, ``build/flow/handoff``, and writes its manifest, and
``make signoff`` does the same before its signoff run. The folder holds exactly the files below. The DEF stays in
``build/flow/views`` and is not handed off.

================================ ============================================================== =============
file                             contents                                                       committed
================================ ============================================================== =============
``lomond_dpdo.gds``              the stream of the final layout; the SRAM models have no        never
                                 layout of their own, so their cells are left empty
``lomond_dpdo.v``                the netlist without taps, fillers and decaps                   never
``lomond_dpdo.pg.v``             the netlist with supply pins and every cell, for LVS           never
``lomond_dpdo.spef``             extracted parasitics; the kit has one set of extraction        never
                                 rules, so the slow and the fast corner read this same SPEF
``lomond_dpdo.lef``              the abstract: the L as an OVERLAP polygon, pins on its         ``handoff/``
                                 boundary, obstructions on M1 to M7 cut back to the L, none
                                 in the notch
``lomond_dpdo.func.sdc``         the functional constraints as read on the final layout, port   ``handoff/``
                                 delays resolved
``lomond_dpdo.shift.sdc``        the same for scan shift                                        ``handoff/``
``lomond_dpdo_slow.lib``         timing model, functional mode, SS (0.63 V, 100 C)              ``handoff/``
``lomond_dpdo_fast.lib``         timing model, functional mode, FF (0.77 V, 0 C)                ``handoff/``
``lomond_dpdo_shift_slow.lib``   timing model, scan shift, SS (0.63 V, 100 C)                   ``handoff/``
``lomond_dpdo_shift_fast.lib``   timing model, scan shift, FF (0.77 V, 0 C)                     ``handoff/``
``lomond_dpdo.offsets.csv``      the scheduled core_clk offsets with the paths they serve and   ``handoff/``
                                 their worst setup slack at SS and hold slack at FF, headed by
                                 the run, the final database and the core_clk mean register
                                 latency that the offsets count from (see Clocks)
``manifest.txt``                 run, commit, checksum of the final database, the clock tree    never
                                 check's verdict, and the size and checksum of every file
================================ ============================================================== =============

``make handoff_commit`` copies the eight text views into ``handoff/``, and signoff compares them with the views that its
run rebuilds. The GDS, netlists and SPEF are never committed, and neither is the manifest. The committed views are
release-3's, whose manifest names run release-3, commit 1cb2a3f and a clock tree check with no failure.

Each run's detailed route comes out a little different, so two runs of the same flow do not give the same views. The
committed views are therefore replaced from the run they name, and a figure taken from them belongs to that run.

Each model was written with its own corner alone loaded. The functional models hold no scan_clk arcs, because
``test_mode`` and scan_clk are held at 0 in that mode, and the shift models hold the scan_clk arcs alone. Every model
lists VDD and VSS as plain inputs without arcs. There is no TT model.

The following are estimates and must be read as such:

- every arc of the timing models that passes through an SRAM macro, because the SRAM models are typical only and
  carry a 10% derate at every corner
- the area in the models, which is the area of the L (39,741.6 um2)
- the leakage in the models, which is that of the standard cells alone at the model's corner, because the SRAM
  models carry no power: 4.59 mW at SS and 1.84 mW at FF in release-3's functional models
- every power and IR drop figure, which rests on the macros' estimated power

Figures at release
------------------

======================== ================================================================ ============
figure                   value                                                            run
======================== ================================================================ ============
setup at SS              functional +10.4 ps, scan shift +167.3 ps: met                   release-3
hold at SS, TT, FF       functional +24.4, +15.4 and +7.6 ps, scan shift +16.5, +15.4     release-3
                         and +7.6 ps: met
slew                     no pin over 320 ps at any corner (worst 302.1 ps at SS): met     release-3
capacitance              no pin over its limit at any corner                              release-3
core_clk skew, SS        67.4 ps, limit 80 ps                                             release-3
scheduled offsets        all seven inside their tolerance at SS                           release-3
integration check        passes, the wrapper at most 24.0 ps ahead of the block (30 ps    release-3
                         allowed). In release-2, with 10% of the clock tree path alone as
                         the apb_clk setup margin, it read the APB inputs 32.7 ps ahead
                         at SS.
power, bench workload    100.4 mW at 1.0 GHz: macros 74.0 mW (estimated), clock 7.4 mW,   release-3
                         leakage 2.1 mW
static IR drop           VDD 1.70% (11.9 mV), VSS 1.60% (11.2 mV), limit 2% per rail      release-3
hold-buffer share        2.28% of cell area, limit 10%                                    release-3
SLVT share               30.41% of cells, limit 35%                                       release-3
utilization of the L     51.4% at the floorplan, 56.21% final                             release-3
throughput               109.11 slot cycles per feedback sample at four lanes; 112,040    release-3
                         cycles for a four-phase fit
======================== ================================================================ ============

The timing, slew and capacitance figures are signoff's, on the extracted wires of the final database.

A later whole run's figures replace these once its record is written.
