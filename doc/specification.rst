Lomond-DPDO specification
=========================

Lomond-DPDO is the predistortion observer of the wideband transmitter. It captures the transmitted reference and the
undersampled feedback of one transmit chain at four interleaved phases, forms a pruned 28-term band-limited Volterra
basis for every feedback instant, and accumulates the Hermitian covariance upper triangle and the cross-correlation
vector that firmware needs to fit the predistorter. It also applies the current coefficients to the same regressors and
accumulates the residual power of each phase, so firmware can vet a fit before the predistorter takes it. Firmware does
the solve.

The block is one flat ASAP7 design, top module ``lomond_dpdo``, with four clocks, two modes and 13 SRAM macros. What is
seen at the ports and registers is given in the interface document (``doc/interface.rst``). This note gives the
function exactly enough to build a reference model from, the schedule that the RTL follows, and the unit boundaries.

Sizes
-----

The lane count ``LANES`` (``lomond_pkg::LANES``) sets the slot length ``SLOT = ceil(434 / LANES)``.

========= ====== ============ ================= ================================
LANES     SLOT   macros       fit (instants)    first synthesis (cells, area)
========= ====== ============ ================= ================================
4         109    12           111,616           122,498 cells, 18,813 um2
5         87     13           89,088            136,478 cells, 20,715 um2
6         73     14           74,752            not synthesized
========= ====== ============ ================= ================================

A fit has four phases of 256 feedback instants, so 1024 instants. The lanes add one trailing slot and a short drain,
and every phase needs its capture, so a fit at 4 lanes takes about 112,000 cycles (the workload run gives the figure).

We set LANES to 4. The plan sized the block at about 50,000 instances, and the first synthesis of the full RTL gave
more than twice that at every lane count, so we took the setting nearest the plan. The counts are the cells of the
synthesized netlist (ORFS synthesis with ``-noabc``, hierarchy kept, clock gates and macros included, no scan, no
buffers from placement) and the area includes the macros (3,928 um2 at 4 lanes). The 24 real 16x16 multipliers of the
basis and filter and the operand multiplexers of the regressor bank account for most of the difference: basis 23,530
cells, filter 18,440, bank 29,591 and each lane 9,568 at 5 lanes. Nothing was cut or padded to move the count.
Synthesis later took Booth-encoded multipliers, for the multipliers' setup paths at 1 GHz, and the RTL after the
freeze (five bank select copies, the reset hold) then gave 119,265 cells at 4 lanes (synth-7).

Data formats
------------

All values are two's complement. A complex value has an in-phase part (I) and a quadrature part (Q).

============== ======== ================================================================================
value          bits     packing
============== ======== ================================================================================
reference      12 + 12  ``ref_data[23:0]`` older sample, ``ref_data[47:24]`` newer; I in bits 11:0 of a sample
feedback       14 + 14  ``obs_data[27:0]`` older sample, ``obs_data[55:28]`` newer; I in bits 13:0 of a sample
raw term       16 + 16  I in bits 15:0, Q in bits 31:16
regressor      16 + 16  as a raw term
filter tap     16       real
coefficient    14 + 14  I in bits 13:0, Q in bits 27:14 of a macro word
accumulator    32 + 32  I and Q read as two registers
residual power 48       unsigned, read as two registers
============== ======== ================================================================================

A reference sample x is scaled to 16 bits as X = x * 16, and a feedback sample as Y = y * 4. Taps are Q1.15 and
coefficients are Q2.12.

Arithmetic
----------

``sat16(v)`` clips v to -32768..32767, ``sat32(v)`` to -2^31..2^31-1. ``>>>`` is an arithmetic shift right (floor).
Products of 16-bit complex values are rounded to 16 bits:

- ``mul(a, b)``: I = sat16((aI*bI - aQ*bQ + 2^14) >>> 15), Q = sat16((aI*bQ + aQ*bI + 2^14) >>> 15)
- ``mulc(a, b)``, a times the conjugate of b: I = sat16((aI*bI + aQ*bQ + 2^14) >>> 15),
  Q = sat16((aQ*bI - aI*bQ + 2^14) >>> 15)

Basis
~~~~~

The basis is the Volterra series with symmetric kernel terms counted once (Digital distortion compensation for wideband
direct digitization RF receiver, section III.D). For every reference sample s the basis forms

- the pair products P0(s) = mul(X(s), X(s)), P1(s) = mul(X(s), X(s-1)), P2(s) = mul(X(s), X(s-2))
- the envelope chain A1(s) = mulc(X(s), X(s)), A2(s) = mul(A1(s), A1(s)), A3(s) = mul(A2(s), A1(s))

and the 28 raw terms b_k(s):

======== =========================================== ==============================================
k        term                                        raw value b_k(s)
======== =========================================== ==============================================
0..7     x(s-l), l = k                               X(s-l)
8..25    x(s-l1) x(s-l2) conj(x(s-l3))               mulc(P[l2-l1](s-l1), X(s-l3))
26       x(s) abs(x(s))^4                            mul(X(s), A2(s))
27       x(s) abs(x(s))^6                            mul(X(s), A3(s))
======== =========================================== ==============================================

For the cubic terms, k = 8 + 3*q + l3 with l3 = 0..2 and q indexing the pairs (l1, l2) in the order (0,0), (0,1),
(0,2), (1,1), (1,2), (2,2).

Band-limiting filter
~~~~~~~~~~~~~~~~~~~~

One programmable filter with eight real taps f_0..f_7 band-limits every term, as the same document proposes (section
III.D.2). The regressor of term k at reference sample m is

    phi_k(m) = ( sat16((sum_t f_t * b_k(m-t).I + 2^14) >>> 15), sat16((sum_t f_t * b_k(m-t).Q + 2^14) >>> 15) )

with t = 0..7. The sums are exact (35 bits).

Instants and windows
~~~~~~~~~~~~~~~~~~~~

Each phase p stores 1024 reference samples r_p(0..1023) and 256 feedback samples y_p(0..255). Feedback instant n of
phase p lines up with reference sample m = 4n + p, so its regressors are phi_k(4n + p) computed over r_p, and its
feedback value is Y = 4 * y_p(n). A regressor needs reference samples m-14..m. Instants 0 to 3 of each phase only prime
the sample window and the filter history, so only instants 4..255 are accumulated: 252 a phase, 1008 a fit. Reference
samples with a negative index never reach an accumulated instant, and the RTL reads them as zero.

Covariance and cross-correlation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Entry e = 0..405 is the upper triangle of the covariance in row order: (i, j) = (0,0), (0,1) .. (0,27), (1,1) .. (27,27).
Entry e = 406..433 is the cross-correlation with i = e - 406 and the feedback in place of phi_j. For every accumulated
instant, with a = phi_i and b = phi_j (or b = Y):

- the product has 33-bit parts: pI = aI*bI + aQ*bQ, pQ = aQ*bI - aI*bQ
- the shifted product is p >>> SHIFT, with SHIFT = 0..15 from ``CONFIG``
- the entry becomes sat32(entry + shifted product) in each part, and any clipping sets the sticky saturation flag
- the first accumulated instant of a fit (phase 0, instant 4) writes sat32(shifted product), so no clearing pass is
  needed

Residual power
~~~~~~~~~~~~~~

The coefficient bank chosen at start (``CTRL.COEF_BANK``) holds c_0..c_27. For every accumulated instant:

- est = sum_k mulfull(c_k, phi_k), with exact complex products (cI*aI - cQ*aQ, cI*aQ + cQ*aI) and an exact sum
- estimate E = (est + 2^11) >>> 12 in each part, error e = Y - E (exact, 24 bits)
- the power of phase p grows by (eI^2 + eQ^2) >>> 8

The four phase powers are 48-bit sums. They are cleared at start and cannot overflow (252 * 2^40 < 2^48).

Capture
-------

Reference window
~~~~~~~~~~~~~~~~

The reference is timed on core_clk and needs no handshake. Define the trigger cycle T as the core_clk cycle in which
``cap_trigger`` is high at the port. The reference word at the port in cycle T + k holds samples 2k (low) and 2k + 1
(high) of the trigger's time base. Stored sample 0 of phase p is sample ``ALIGN`` of that base, where ``ALIGN`` is the
signed sample count from ``CONFIG``. An odd ``ALIGN`` makes the capture re-pair samples, so stored word w always holds
stored samples 2w (low) and 2w + 1 (high).

The window is the port words that hold stored samples 0..1023: 512 words for an even ``ALIGN`` and 513 for an odd
one, because the last stored word takes the low sample of the word after the window's 512th. A negative ``ALIGN`` opens
the window before the trigger. Every port word inside the window must have ``ref_valid`` high; a low ``ref_valid`` there ends the fit with
error REF_GAP. Outside the window ``ref_valid`` and ``ref_data`` are ignored.

Words 0..255 go to the lower 256x64 macro and words 256..511 to the upper one, one word a cycle. Both macros have one
port, so the capture and the basis never use one macro in the same cycle:

- phase 0 starts its basis only once the lower macro is full, and reads it while the capture fills the upper one
- the capture of phase p + 1 fills the lower macro while phase p reads its upper half, and enters the upper macro only
  after the basis has read words 510 and 511 of phase p
- the basis of phase p + 1 starts on the full lower macro, and reads the upper macro only once the capture has left it

The sequencer launches phase p + 1 from a fixed point of phase p's schedule, given below, so this order holds at every
alignment. The RTL carries an assertion that no macro sees a read and a write in one cycle.

Feedback window
~~~~~~~~~~~~~~~

The receiver holds ``obs_valid`` low between bursts, raises it with the first word of the burst that a trigger starts,
and keeps it high for at least 128 words. It must raise it no later than ``TIMEOUT`` core_clk cycles after the trigger,
and the block relies on that (see Resets and errors). The feedback window is the 128 words from the rising edge of
``obs_valid``; word w holds samples 2w (low) and 2w + 1 (high) of the phase.

The fb_clk writer of phase p is armed by the sequencer with a four-phase level handshake that carries the phase tag:

1. the sequencer raises ``arm`` with the tag held stable
2. the writer, in fb_clk, samples ``obs_valid``: if it is low it raises ``ack``; if it is high it raises ``ack`` and
   ``done`` at once with status EARLY_BURST. The trigger of a phase refused with EARLY_BURST may still
   appear.
3. the writer waits for the rising edge of ``obs_valid`` and writes 128 words into the phase's macro, one per fb_clk cycle
4. after the last word it raises ``done`` with status OK, or at once with status BURST_GAP if ``obs_valid`` fell earlier
5. the sequencer takes a ``done`` whose tag is its own, and withdraws ``arm``; a done with another tag is dropped
6. the writer drops ``ack`` and ``done`` when ``arm`` falls, whatever state it is in, and stops writing

Ending a fit withdraws ``arm`` at once, and the writer acknowledges that in step 6. The core reads a capture macro only
after the done of its phase.

Schedule
--------

Slots
~~~~~

The datapath runs in slots of ``SLOT`` cycles, with slot cycle c = 0..SLOT-1. Slot j of a fit carries basis instant j
(global instant g = 256p + n) for j = 0..1023 and lane instant j - 1 for j = 1..1024, so a fit has 1025 slots. Once a
slot starts it runs all its cycles. A slot starts only when its basis instant is ready:

- reference: the capture of the instant's phase has written the macro half that the instant reads, in full (word 256
  for instants 0..127, all 512 words for 128..255)
- feedback: for instants 4..255, the done of the phase has arrived

Between slots the pipeline may wait. After instant 4 of a phase the slots of that phase run back to back in practice,
because the feedback window is complete by then.

The regressor bank has two banks. In slot j the basis and filter write bank ``j mod 2`` and the lanes and residual read
the other one.

Phase launch
~~~~~~~~~~~~

The launch of phase p starts its reference window and its trigger. With k0 = floor(ALIGN / 2):

- for k0 >= 0 the trigger is the cycle after the launch and the window starts k0 words later
- for k0 < 0 the window starts the cycle after the launch and the trigger follows -k0 cycles later

Phase 0 is launched once its writer has acknowledged the arm. Phase p + 1 is launched when the basis of phase p
reaches position ``LAUNCH_POS = 255*SLOT - 256 - max(k0, 0)`` (position = n*SLOT + c of the basis), and not before its
writer has acknowledged; a late acknowledge only delays the launch, which is always safe. With this position the
capture enters the upper macro at least one cycle after the last basis read of phase p at every ``ALIGN``. The arm of
phase p + 1 is raised 64 cycles before ``LAUNCH_POS``, after phase p's handshake has closed, so the receiver's previous
burst has long ended.

Time-out
~~~~~~~~

A done must arrive within ``TIMEOUT`` cycles of its trigger, else the fit ends with error TIMEOUT.

Fit end
~~~~~~~

The last slot (j = 1024) carries lane instant 1023 alone. In the cycle after its last cycle the sequencer loads the
drain count with ``DRAIN + 1`` = 17 and counts it down by one a cycle, and the fit ends in the cycle in which the count
reads 1. The end cycle is therefore exactly 17 cycles after the last slot cycle, and ``busy`` falls and ``fit_done``
pulses in the cycle after it. An error lets a running slot finish; the end cycle is then 17 cycles after its last cycle,
or 18 cycles after the sequencer sees the error when no slot runs. FIT_CYCLES counts the cycles from the START cycle
(the cycle in which the sequencer takes START) to the end cycle, both included. With S the START cycle and L the last
slot cycle::

    FIT_CYCLES = L - S + 18

The drain covers the lane pipeline. The last operand pair leaves the regressor bank in the last slot cycle, and the
lane's arrival register and the six stages behind it (operands, partial products, products, complex product, scale
with the read, add) put the last write into an accumulator macro in the 7th cycle after it. Its saturation flag is
in STATUS.SATURATED from the 9th cycle. The residual's last power update is inside the last slot. ``DRAIN``
(``lomond_pkg::DRAIN`` = 16) is a fixed constant, not derived from these depths, so the fit ends 8 cycles after the
last change of any result.

The start of a fit is not fixed in the same way. Phase 0 is launched when the writer acknowledges the arm, which
crosses into fb_clk and back, so the first trigger can move by one fb_clk period and one core_clk cycle, and a slot
that waits for a done moves everything after it. The length is therefore tied to the trigger of phase 3 (cycle T3,
the cycle with ``cap_trigger`` high and ``cap_phase`` 3), which the ports show. That trigger is placed at
``LAUNCH_POS`` of phase 2, so when no slot waits after it::

    L = T3 + 258*SLOT + 254 + k0 = T3 + 28,376 + k0 (LANES = 4)

No slot waits after T3 when both of these hold:

- phase 3 was launched at ``LAUNCH_POS``, so its writer acknowledged the arm within the 64 cycles before it
- the done of phase 3 reaches the sequencer at least 3 cycles before the slot of its instant 4 is due, which is
  5*SLOT + 255 + k0 = 800 + k0 cycles after T3

At the ports, the START write reaches the sequencer 5 core_clk rising edges after the apb_clk rising edge that samples
its setup phase (two synchronizer stages, the register file's idle and decode states and the START register), or 6
when the request synchronizer resolves one edge late. With c0 the last core_clk rising edge at or before that apb_clk
edge, and cycles numbered by the rising edge that begins them::

    FIT_CYCLES = T3 - c0 + 28,389 + k0, or one less

Firmware and the testbench can rely on this value. In run bench-6 (``test=workload``, ALIGN 33, so k0 = 16) FIT_CYCLES
reads 112,040, the value that this rule gives from the bench's c0 and T3. The START write comes after the wait that
follows the power-up reset (Resets and errors), so the first arm follows it at once.

Datapath timing
---------------

Basis and filter (slot of basis instant n of phase p):

- cycles 0 and 1: read reference words 2n and 2n + 1, and feedback word n >> 1 of macro p
- the sample window shifts in four new samples (4n..4n+3) and selects m = 4n + p; reference samples m-10..m feed the basis
- two complex multipliers make the 104 products of the instant in 52 issue cycles: pair products and the envelope chain
  first, then the cubic terms term by term, four samples a term
- the filter takes one term every two cycles (I then Q, eight real multipliers), reading the term's four old raw values
  from the history macro and writing its four new ones to the other half; terms 0..7 first, then 8..25, then 26 and 27
- every phi_k and Y are written into the bank before the slot ends, at every accepted lane count (73 cycles at 6 lanes)

The history macro keeps b_k(m-7..m-4) of term k in words 4k + 2h and 4k + 2h + 1, two raw values a word (older in the
low half), where h alternates with the instant: the filter reads half h and writes half 1-h (112 words used).

Lanes (slot of lane instant n):

- in slot cycle c lane l takes entry e = c*LANES + l, if e < 434, and keeps it in word c of its own macro
- the regressor bank sends each lane its own operand pair from registers, and each lane registers it on arrival, so the
  broadcast that turns the corner of the L has a whole cycle
- the read address of word c is issued in cycle t, the 218 ps read and the 32-bit add finish in cycle t + 1, and the sum
  is written in cycle t + 2; the same word is read again one slot later, so no read meets an unfinished write
- the lanes carry no bypass

Residual (slot of lane instant n, accumulated instants only): coefficient c_k is read in cycle k (k = 0..27) from word
k of bank 0 or word 32 + k of bank 1; the power of the phase is updated before the slot ends. APB coefficient accesses
take any cycle in which the residual reads no coefficient: slot cycles 28..SLOT-1 of an accumulated slot, and every
cycle outside one.

The sequencer ends the fit 17 cycles after the last slot (Fit end); it then withdraws the arm, sets STATUS and the DONE
interrupt status.

Resets and errors
-----------------

Each domain has its own reset pin (``core_rst_n``, ``fb_rst_n``, ``apb_rst_n``, active low). A pin is sampled by a
two-flop synchronizer of its domain, and every flip-flop uses a synchronous reset, because the ASAP7 scan flops have no
reset pin. A reset pulse must last at least three cycles of its own domain's clock. At power-up every pin must be low
for at least eight cycles of its own clock, with every clock running. The pins may then be released in any order.

The core domain shares a handshake with each of the other two, so its partners are the fb and apb domains, and each of
those has the core domain as its only partner. A domain's internal reset rises on the third edge of its clock after
its pin falls. It is carried into each partner by ``lomond_sync``, and the partner's copy is carried back by another,
which is the return. The internal reset falls on the third edge of its own clock after the last of these events:

- its own pin rises
- the pin of each partner rises (each domain synchronizes its partners' pins into its own clock)
- the second edge of each partner's clock after the reset rose, which sets the partner's copy

A short pulse is therefore always seen by every partner. The synchronized reset is ORed into every clock-gate enable of
its domain, so gated registers are reset too.

The carries and returns are plain synchronizers without a reset, so at power-up they hold arbitrary values until their
clocks have run with known inputs. A return is taken only once the partner's pin reads high, and with every pin held
for eight cycles of its own clock from power-up the return then carries this reset, whichever pin is released first.
A partner in reset still returns a reset, because nothing in the carries or returns is reset. A domain that waits on a
partner's pin leaves reset once that pin is released, and a domain that is not in reset is never affected by a
partner's pin. Two partners whose resets overlap therefore both leave reset after the later of their two pins rises,
each on its own clock, and neither can wait on the other's internal reset.

A reset whose pin falls again within about two cycles of a partner's clock after the domain's previous reset ended can
end before that partner's copy has carried it, because the copy and the return may still hold the previous reset. A
second pulse of the same pin should therefore start no earlier than two cycles of each partner's clock after the domain
has left the first reset. A trial of the reset controller alone, with random clock phases, power-up values and reset
orders, found no other case in which a domain left reset before a partner's copy had carried it (``runs/reset-2.rst``).

============ =============================================== ==========================================================
reset        from power-up, released alone                    in mid-traffic, alone
============ =============================================== ==========================================================
core         the core domain leaves reset only once           clears every core register, the coefficient and
             ``fb_rst_n`` and ``apb_rst_n`` are high too;     accumulator contents stay; a running fit ends and the APB
             until then no trigger is issued, reference       domain records RESET_STATUS.CORE_RESET; the writer's
             words are dropped and APB accesses to core       handshake and the bridge's request are cleared; a pending
             resources, once the apb domain is out of reset,  APB access ends with ``apb_pslverr``
             return ``apb_pslverr``
fb           the fb domain leaves reset only once             clears the writer; a running fit ends with error
             ``core_rst_n`` is high too; feedback words are   FB_RESET; captured words stay
             dropped until both domains have left reset
apb          the apb domain leaves reset only once            clears RESET_STATUS and the bridge's answer; a running
             ``core_rst_n`` is high too, and does not wait    fit ends with error APB_RESET; an access in flight is
             for ``fb_rst_n``; ``apb_pready`` stays low       either performed once and, if still held, completed with
             until then                                       its own data after the reset, or not performed, because
                                                              the apb reset clears neither the bridge's request nor its
                                                              address, data and write registers
============ =============================================== ==========================================================

An access whose answer waits through an apb reset while a core reset also falls is issued again after both, to the
reset core.

No port takes a transfer while the logic behind it is in reset: reference and feedback words are dropped, an APB access
to a core resource returns ``apb_pslverr`` while core_clk's domain is in reset, and the APB port holds ``apb_pready`` low
while its own domain is in reset.

After a fit that ended with an error, the sequencer arms no writer until ``TIMEOUT`` cycles have passed since the last
trigger. The wait after an error fit uses the TIMEOUT with which that fit started. After a core reset it arms no writer
until 66,047 cycles have passed since the reset ended, the largest TIMEOUT (65,535) plus the largest max(-k0, 0)
(512), because the reset sets TIMEOUT to 4096 and the fit or wait that it cut may have used a longer one. A late burst
from the ended fit has then risen, so it is either over, or still high at the arm, which gives EARLY_BURST; it is
never taken as the next fit's feedback.

Clocks and scan
---------------

Each functional clock passes a ``lomond_clock_mux`` that selects ``scan_clk`` when ``test_mode`` is 1. Clock gates are
ICG cells behind ``lomond_clock_gate`` with the test enable on ``scan_en``. In the layout, the scan_clk inputs of the
fb_clk and apb_clk muxes pass chains of buffers that bring those domains' registers to the mean latency of the
core_clk registers under scan_clk, since in shift mode the paths between the domains are paths of one clock; the
functional clocks do not pass these chains. Crossings:

- core to fb: ``arm`` through ``lomond_sync``, tag held stable while ``arm`` is high (qualified)
- fb to core: ``ack`` and ``done`` through ``lomond_sync``, tag and status held while ``done`` is high (qualified)
- apb to core: request through ``lomond_sync``, address, data and write flag held while it is high (qualified)
- core to apb: acknowledge through ``lomond_sync``, read data and error held while it is high (qualified)
- reset carries, the core's interrupt line and the core's busy level, through ``lomond_sync``
- each reset pin, into its own domain's reset synchronizer and through ``lomond_sync`` into each partner domain
- the two-clock capture macros, written on fb_clk and read on core_clk only after their phase's done

Scan has 16 chains: 14 on core_clk registers, one on fb_clk and one on apb_clk, none crossing domains and none ending
on a synchronizer's first stage. The RTL carries ``scan_in[15:0]``, ``scan_out[15:0]`` (tied low), ``scan_en`` and
``test_mode``; the flow swaps flip-flops to scan flops and stitches the chains.

Floorplan
---------

The die and the core are one L polygon: the bounding box loses its northeast corner, 40% of the box wide and 45% high,
to the transmit chain's interpolator. The box follows from the synthesized netlist at 52% utilization of the L, with
every flip-flop counted at the area of its scan flop:

- cells 15,656 um2 and macros 4,020 um2 (LEF outlines) at four lanes, so the core L needs 37,840 um2 (run synth-6;
  the first synthesis, run place-4, gave 15,911 um2 and a box of 222.48 um)
- the L keeps 1 - 0.40 * 0.45 = 82% of its box, and the core is inset 2.16 um from the die, so the box is 220.32 um
  and the notch 88.56 x 99.36 um, and the core L holds 37,857 um2 (51.98% utilization)
- every edge of the outline lies on a 1.08 um grid (four rows, twenty sites), so the notch is within half a step of its
  shares

The RTL is frozen at commit cc774b5 after the first whole signoff run (signoff-1), and this outline is the one it
fixes: a bounding box of 220.32 x 220.32 um (48,540.9 um2), the notch 88.56 um wide and 99.36 um high, and the L's die
area 39,741.6 um2. A later RTL change needs a reason from a report, a review or a failing test, and keeps this
outline: the floorplan stage now draws it as fixed and prints the utilization that the new netlist gives. The one
change since, five copies of the sequencer's bank select for the setup miss in its buffer tree (signoff-1 and
signoff-2), gives 15,709 um2 of cells and 52.1% of this outline (run bank-2).

The macros are placed from the data flow:

- the four capture macros stand in a column against the west edge with their pins facing east, where the fb_clk
  writer sits; the feedback pins cross them on M6 between the straps
- the two reference macros sit under the notch's south inner edge, next to the inner corner and its reference pins
- the filter history macro and the coefficient macro sit in the middle of the L, south-west of the inner corner, next
  to the basis, filter, regressor bank and residual unit
- the lanes are split between the north edge of the west arm and the east part of the south edge, each macro on the
  die edge with its lane logic in front of its pins; the operand pairs leave the bank in registers and arrive in
  registers, so the broadcast that turns the corner has a whole cycle
- macros keep a 2.16 um halo, and the rows are cut there, which also removes slivers between a macro and the core edge

Pins sit on the L's own boundary: reference, trigger, core clock and reset on the notch's inner edges, feedback on the
west edge, APB, interrupt, scan and test pins on the south edge. The grid has M1 and M2 rails, straps on M5, M6 and M7,
and block pins on M7; the M5 straps cross the macros' M4 supply pins. Signal routing uses M1 to M7.

Timing budget
-------------

Every core_clk path has one 1000 ps cycle at the slow corner, less 30 ps of setup uncertainty (3% of the period) and
5% of derate on every cell and net. The tightest fixed path is the accumulate's read and add:

- 1000 ps, less 30 ps of uncertainty and 80 ps of skew, leaves 890 ps
- the read takes 218 ps at the typical corner, which is the only view of the macro, and 240 ps with its 10% derate
- the flop's setup takes about 25 ps, which leaves about 625 ps for the 33-bit add

The extracted read paths are longer than this budget. On the final database of run signoff-2 the lanes' read paths
kept 15.8 to 49.3 ps of setup at SS with their read clocks 23 to 70 ps early, which is -35.6 to +10.0 ps with the read
clock at the mean, so the lanes' read clocks take a scheduled offset. The macro inputs need 50 ps of hold at every
corner, and 55 ps with the derate; that is buffer work, budgeted at about 4% of cell area inside the 10% limit. Every
crossing between the asynchronous clocks is bounded by ``set_max_delay`` rather than cut, as the constraints give.

Scheduled offsets
~~~~~~~~~~~~~~~~~

Every SRAM clock pin either has its own offset in ``constraints/lomond_dpdo.offsets.csv`` or runs at its clock's mean
register latency at SS, like a register, within half the skew limit (40 ps) of it. Offsets are allowed on core_clk
only, so the four fb_clk write clocks are never listed. The rules for the list are:

- a pin is listed where one of its setup paths would keep less than 150 ps at SS with the pin at the mean; that is
  about twice the skew limit, which the tree's spread and the step from placement estimates to extracted wires can
  take up
- its offset balances the setup slack at SS of the paths that it launches (macro outputs into registers) against the
  paths that it captures (registers into the macro's inputs), since moving the pin later by t takes t from the first
  and gives it to the second
- the offset stays within 85 ps of the mean, so that its 15 ps tolerance keeps the built pin inside the 100 ps range
- hold at FF sets no offset, because an offset of clock buffers shrinks to about half at FF and macro input hold is
  buffer work; the hold slack of the launched paths (about 190 ps at FF) is checked at the offset
- the reason column names the paths that the pin serves

The measured setup and hold slack of the paths that each offset serves is given in the hand-off offset list
(``handoff/lomond_dpdo.offsets.csv``), which is written from the final database.

On the final database of run signoff-2, the lanes' read clocks balanced more than 240 ps early, where the accumulator
read meets the 32-bit add, so they are listed at the 85 ps limit. The feedback read clocks of phases 1 to 3 balanced 74
to 100 ps late, because the sequencer's read enable (``slot_cycle`` to ``ren_in``) is their tightest path; phase 0 kept
171 ps at the mean and is not listed. Every other pin kept 295 ps or more at the mean and runs there. The write clocks
launch nothing and have nothing to balance; at the mean their inputs lose about 25 ps of hold at FF to the earlier list,
which hold repair buys back with buffers.

The tree builder puts all macro clock pins on one tree of their own, which in the first trial (run cts-1) clocked the
SRAMs far from their registers and cost 8,588 hold buffers. The clock tree stage therefore drives each SRAM clock pin
from the ungated input of its nearest clock gate through a buffer of its own, and builds each pin to its own target
with placement estimates: delay buffers in series while it is early, its tap moved one tree buffer up while it is late
on its own buffer, and then the size and Vt of the buffer next to the pin chosen to bring it nearest the target. Masters
that leave the pin's slew above 60 ps at SS are not used, so that the pin keeps the 60 ps clock slew limit at TT. After
routing, ``flow/scripts/offset_trim.tcl`` measures every pin again on the extracted wires, and for a pin outside its
tolerance resizes or swaps the Vt of that last buffer, or adds or removes one delay buffer. The ECO stage runs it
on the rerouted database. ``scripts/clock_tree.py`` holds the built tree to the list: a listed pin outside its
tolerance, an offset more than 100 ps from the mean, and an SRAM clock pin that is neither listed nor within 40 ps of
its clock's mean each fail it.

Clock gates are copied before the tree is built, and every copy shares its gate's enable and test inputs. A unit gate
with more than 320 registers gets one copy for each group of about 256 registers that lie together. The regressor
bank's entry gates feed 32 registers each, which placement spreads over the bank's bit slices, because the read
multiplexers pull bit k of every entry together. An entry gate whose registers span more than 40 um therefore gets
one copy for each group of about 8, placed among them (bank-3).

Units
-----

=========================== ======== =====================================================================
unit                        clock    memory
=========================== ======== =====================================================================
``lomond_ref_capture``      core     ``u_ram_lo``, ``u_ram_hi`` (``lomond_ram_256x64``)
``lomond_obs_capture``      fb, core ``gen_phase[p].u_ram`` (``lomond_regfile_128x64``, write fb, read core)
``lomond_sequencer``        core
``lomond_basis``            core
``lomond_bl_filter``        core     ``u_history`` (``lomond_regfile_128x64``)
``lomond_regressor_bank``   core
``lomond_lane``             core     ``u_acc_ram`` (``lomond_regfile_128x64``) in each ``gen_lane[l].u_lane``
``lomond_residual``         core     ``u_coef_ram`` (``lomond_ram_64x28``)
``lomond_apb_bridge``       apb,core
``lomond_csr``              core
=========================== ======== =====================================================================

The wrappers are ``lomond_clock_gate``, ``lomond_clock_mux``, ``lomond_sync``, ``lomond_reset_sync`` and one per macro
type, whose macro instance is always ``u_macro``. The unit ports are listed in ``doc/units.rst``.

Verification
------------

The self-checking testbench (``tb/lomond_dpdo_tb.sv``) is written from this note and the interface note. It drives
the reference, a feedback receiver that answers each trigger with a framed burst, and an APB requester, and checks
every fit bit-exact against its own model of the arithmetic above. signoff's bench check runs the twelve runs that
``design.json`` lists, which is signoff's limit. The runs of each reset alone are therefore an extra bench of the same
top in ``signoff/lomond_dpdo.toml``. The coverage and mutant checks run them, and the mutant check fails if one of
them fails with no mutant in, but the bench check does not run them and a release does not count them.

Every completed fit that the bench checks against the model is also held to the length in Fit end. The bench counts
core_clk rising edges up to the apb_clk edge that samples the START write's setup phase (c0) and up to the trigger of
phase 3 (T3), and FIT_CYCLES must be within one cycle of ``T3 - c0 + 28,389 + k0``. The rule allows one less for the
request synchronizer, and the bench also allows one more, because in simulation an apb_clk edge that falls on a
core_clk edge may be counted on either side of it. A fit is left out, with a note, when the receiver was paused across
the arm of phase 3 or the last word of the phase 3 burst was at the port less than 32 cycles before its done is
needed, because a slot may then wait. The writer's done reached the sequencer 9 to 10 cycles after the last word in
run bench-4. The vectors runs compare their fit with stored results and do not apply the rule.

Each reset alone
~~~~~~~~~~~~~~~~

========================== =========================================================================================
run                        checks
========================== =========================================================================================
``test=alone,reset=core``  power-up with the core pin alone; a core reset at a trigger before its burst, with an APB
                           access pending; accesses in reset; a capture read in the first apb_clk cycle after
``test=alone,reset=fb``    power-up with the fb pin alone and an unarmed burst in its first cycle; an fb reset in
                           mid-burst; a burst in the first fb_clk cycle after and an APB access in the first apb_clk
                           cycle after
``test=alone,reset=apb``   power-up with the apb pin alone and an access in its first cycle, held until the core pin
                           is released; an idle reset that cuts a request inside the core, then an access to another
                           address in the first cycle after; a reset in mid-fit that cuts a held coefficient read
``test=late_burst``        a core reset 84 cycles after the phase 2 trigger of a fit with TIMEOUT 8000 whose bursts
                           rise 6,000 cycles after their triggers, then a restart with TIMEOUT 4096; the same in the
                           wait after a REF_GAP fit; no trigger within 66,047 cycles of either reset, and each new fit
                           matches the model with its own bursts
``test=apb_held``          START and an IRQ_STATUS clear held through an apb reset whose pin falls every 0.5 ns from
                           39.75 ns before to 39.75 ns after the setup edge (every 0.25 ns from 9.5 to 6.5 ns before
                           it), at four core_clk phases. Each write is performed once and completed with OKAY. When
                           the reset rises before the setup edge, the START gives one fit after the reset, which
                           ends with TIMEOUT because no burst comes, and the clear is taken after the reset has
                           ended the running fit, so IRQ_STATUS.ERROR reads 0 and STATUS.ERROR reads APB_RESET.
                           When it rises after the setup edge, the fit ends with APB_RESET with no trigger or fit
                           after the reset, and ERROR stays set. Either may happen when it rises in the setup edge.
                           A read cut in the reset gives nothing to the next access
========================== =========================================================================================

Every pin is low from time zero. The pin under test is released after three cycles of its own clock, the shortest
pulse that the interface allows, and the other two are held for at least eight apb_clk cycles and then released once.
Neither of them is asserted again in the run. An access starts in the first apb_clk cycle after ``apb_rst_n`` rises
and is held while the other pins are released. From power-up the apb domain waits for ``core_rst_n``, so
``apb_pready`` must stay low until that pin has risen, which the bench checks in every run. The access must then be
performed if ``core_rst_n`` and ``fb_rst_n`` were both high before ``apb_rst_n``, because the core domain then leaves
reset before the apb domain, and otherwise it is either performed or refused with ``apb_pslverr`` and zero. Each run
then makes a whole fit, ends a second fit with the reset under test, and checks at the ports what the table in Resets
and errors gives:

- core: the pending access and every access in reset end with ``apb_pslverr`` and read zero, a START in reset starts
  nothing, RESET_STATUS reads CORE_RESET and CORE_IN_RESET and ``irq`` follows CORE_RESET_ENABLE, and the burst that
  the receiver sends for the cut phase is written nowhere (every capture word is the last fit's or the cut fit's)
- fb: the fit ends with FB_RESET, the words of the cut phase before the reset are the cut burst's and every word from
  the reset on is still the last fit's, and bursts in reset or while unarmed are dropped
- apb: ``apb_pready`` stays low in reset, an access held through the reset is completed with its own address and data,
  the access after a cut request reads its own address, RESET_STATUS is cleared, and the fit ends with APB_RESET

A whole fit after the reset must then match the model.

In a two-state simulation every flip-flop starts at zero, and signoff's design check rejects a bench that reaches
inside the design, so the bench cannot give the return synchronizers of the reset handshake a power-up value. In a
harness outside signoff that sets every round trip of the reset handshake to its returned state at time zero (run
bench-3), the core left reset at 6.5 and 10.5 ns instead of 14.5 ns, before apb_clk had carried it, and every check of
the three runs still passed. Since the partner domains act on the same power-up value of their carried copy, this
early release is not seen at the ports in two-state logic. The four-state reset simulation of the netlist
(``scripts/reset_sim.py``) is the test that fails on it.

Mutants that no test catches
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Four of signoff's mutants survive every run (run bench-5). None of them changes a result that this note or the
interface note fixes:

============================================ =========================================================================
mutant                                       why no test can catch it
============================================ =========================================================================
sequencer ``count_full`` set by reset        A flag enters a carry only ANDed with its count's step (``busy`` for
(``rtl/lomond_sequencer.sv`` line 505)       FIT_CYCLES, ``slot_run`` for COMPUTE_CYCLES). The same reset clears
                                             both, ``busy`` rises only after the START cycle and ``slot_run`` only
                                             while ``busy`` is high, and that START cycle clears every flag. A set
                                             flag never reaches a carry. Equivalent.
residual ``valid_4`` set by reset            The stray valid reaches stage 5 in the first cycle after the core
(``rtl/lomond_residual.sv`` line 125)        reset and loads the estimate once. The estimate is read only by the
                                             squares, which start on ``valid_5`` with the last-term flag of stage 5.
                                             The reset clears ``slot_cycle`` at its first edge, so the flag is 0
                                             from the fifth edge on. A core reset that keeps the pulse rules lasts
                                             far longer than five edges, because it ends only after apb_clk has
                                             carried it and returned it (from power-up, after ``apb_rst_n`` has been
                                             low for eight apb_clk cycles). The first term of the next slot loads
                                             the estimate again. No port sees the stray valid, and the rule that no
                                             port takes a transfer in reset is kept. Equivalent.
residual clock gate held open                The gated registers are clocked in every cycle, and every value that
(``rtl/lomond_residual.sv`` line 42)         reaches an output is still loaded under its own valid, start or reset.
                                             Only power changes. The bench cannot count a gated clock, because
                                             signoff's design check rejects a bench that reaches inside the design.
                                             Equivalent in function.
fb domain's synchronizer of ``core_rst_n``   The fb domain reads ``core_rst_n`` only while it is in reset itself,
on the falling edge of fb_clk                and the core domain is then in reset too. Sampled on the falling edge,
(``u_fb_reset_sync.u_partner_sync``,         the pin can end the fb reset on the second fb_clk edge after it rises
reported at ``rtl/lomond_clock_mux.sv``      instead of the third. The fb reset reaches only the writer, which the
line 10)                                     carried core reset also holds and which idles until an arm, and the
                                             sequencer, which reads it only while ``busy`` is high. No arm comes for
                                             ``TIMEOUT`` cycles after the core reset. A START must cross from
                                             apb_clk after the core reset has been carried there, which takes
                                             longer than three fb_clk cycles, so no fit is running. The interface
                                             note gives the end of a waiting reset only as a few cycles after the
                                             last pin. Equivalent at the ports for pins that keep the pulse rules.
============================================ =========================================================================

For the last mutant, a copy of the RTL with it written in was compared with the RTL at every clock edge of 29 runs,
in a harness outside signoff: the three runs of each reset alone with nine seeds each, ``test=resets`` and the
workload. Every output was the same in every run, and in five of them the fb reset ended one cycle sooner (run
bench-5).

The drain mutant that survived run bench-3 (bit 3 of the drain count's decrement stuck at 0, ``rtl/lomond_sequencer.sv``
line 480) ends a fit 8 cycles sooner. Since Fit end fixes the drain, the fit length check catches it in every run that
completes a fit and applies the rule (13 of the 15 runs, all but the two vectors runs).
