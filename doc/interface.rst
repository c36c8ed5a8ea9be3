Lomond-DPDO interface
=====================

This note gives everything that is seen at the ports and registers of ``lomond_dpdo``. The function behind it is in
the specification (``doc/specification.rst``).

Ports
-----

=============================== ===== ====== ============ ==================================================
port                            dir   bits   clock        function
=============================== ===== ====== ============ ==================================================
``core_clk``                    in    1                   transmit DSP clock, 1.0 GHz
``core_rst_n``                  in    1      async        core domain reset, active low
``ref_valid``                   in    1      core_clk     reference word valid
``ref_data``                    in    48     core_clk     two reference samples, older in bits 23:0
``cap_trigger``                 out   1      core_clk     one-cycle capture trigger
``cap_phase``                   out   2      core_clk     phase of the trigger, valid with it
``fb_clk``                      in    1                   observation receiver clock, 250 MHz
``fb_rst_n``                    in    1      async        fb domain reset, active low
``obs_valid``                   in    1      fb_clk       feedback burst frame
``obs_data``                    in    56     fb_clk       two feedback samples, older in bits 27:0
``apb_clk``                     in    1                   register bus clock, 100 MHz
``apb_rst_n``                   in    1      async        apb domain reset, active low
``apb_psel`` .. ``apb_pprot``   in           apb_clk      APB4 requester signals, ``apb_paddr[13:0]``
``apb_pready``                  out   1      apb_clk      APB4
``apb_prdata``                  out   32     apb_clk      APB4
``apb_pslverr``                 out   1      apb_clk      APB4
``irq``                         out   1      apb_clk      interrupt, level, active high
``scan_clk``                    in    1                   scan shift clock, 100 MHz
``test_mode``                   in    1      static       1 selects scan_clk for every register
``scan_en``                     in    1      scan_clk     scan shift enable
``scan_in``                     in    16     scan_clk     chain inputs
``scan_out``                    out   16     scan_clk     chain outputs, low in functional mode
=============================== ===== ====== ============ ==================================================

A sample has its I part in the low bits (12 bits for the reference, 14 for the feedback) and its Q part above it.
``test_mode`` and ``scan_en`` must be low in functional operation.

Operation
---------

Firmware writes the filter taps, the coefficients of one bank, ``CONFIG`` and ``TIMEOUT``, then writes ``CTRL`` with
START set and the bank that the residual must use. ``STATUS.BUSY`` is set while the fit runs. At the end of the fit
``IRQ_STATUS.DONE`` is set, or ``IRQ_STATUS.ERROR`` with the code in ``STATUS.ERROR``, and ``irq`` follows the enabled
status bits. Firmware then reads the 434 accumulator entries, the four residual powers and, if it wants, the feedback
captures.

Register map
------------

Addresses are byte addresses on ``apb_paddr``, every register is 32 bits wide, and ``apb_paddr[1:0]`` is ignored. Bits
not listed read as zero and are ignored on write. An access to an address that is not listed, or a write to a read-only
location, returns ``apb_pslverr`` and reads zero. A write must have every bit of ``apb_pstrb`` set; any other strobe
returns ``apb_pslverr`` and writes nothing. ``apb_pprot`` is ignored.

====================== ================ ====== ===================================================================
address                name             access function
====================== ================ ====== ===================================================================
0x0000                 ID               RO     0x4C44_5000 plus LANES
0x0004                 CTRL             RW     bit 0 START (writing 1 starts a fit, reads 0), bit 4 COEF_BANK
0x0008                 CONFIG           RW     bits 3:0 SHIFT, bits 26:16 ALIGN (signed)
0x000C                 TIMEOUT          RW     bits 15:0 feedback time-out in core_clk cycles, reset 4096
0x0010                 TAPS01           RW     bits 15:0 tap 0, bits 31:16 tap 1
0x0014                 TAPS23           RW     taps 2 and 3
0x0018                 TAPS45           RW     taps 4 and 5
0x001C                 TAPS67           RW     taps 6 and 7
0x0020                 STATUS           RO     bit 0 BUSY, bits 5:4 PHASE, bits 11:8 ERROR, bit 12 SATURATED
0x0024                 IRQ_STATUS       W1C    bit 0 DONE, bit 1 ERROR, bit 2 SATURATION
0x0028                 IRQ_ENABLE       RW     bits 2:0, as IRQ_STATUS
0x002C                 FIT_CYCLES       RO     core_clk cycles from START to the end of the last fit, both included (specification, Fit end); while BUSY, it counts the running fit; START clears it
0x0030                 COMPUTE_CYCLES   RO     slot cycles of the last fit; while BUSY, it counts the running fit; START clears it
0x0040 + 8p            RESIDUAL_LO(p)   RO     residual power of phase p, bits 31:0
0x0044 + 8p            RESIDUAL_HI(p)   RO     residual power of phase p, bits 47:32 in bits 15:0
0x0080                 RESET_STATUS     RW     bit 0 CORE_RESET (W1C), bit 8 CORE_RESET_ENABLE, bit 16 CORE_IN_RESET (RO)
0x0100 + 4w            COEF(w)          RW     w = 0..27 bank 0, w = 32..59 bank 1; bits 13:0 I, bits 27:14 Q
0x1000 + 8e            ACC_I(e)         RO     entry e = 0..433, I part
0x1004 + 8e            ACC_Q(e)         RO     entry e, Q part
0x2000 + 0x400p + 8w   CAP_LO(p,w)      RO     phase p, word w = 0..127, bits 31:0
0x2004 + 0x400p + 8w   CAP_HI(p,w)      RO     bits 55:32 in bits 23:0; bits 31:24 read as zero
====================== ================ ====== ===================================================================

Reset values are zero except TIMEOUT (4096) and TAPS01 (tap 0 = 0x7FFF, so the filter passes the terms through). COEF,
ACC and CAP are macro words, unknown after power-up and kept through a core reset. STATUS.PHASE is the phase of the
instant that the basis is working on and keeps its value after a fit ends, so it reads 3 after a fit that completed.
START sets it to 0. STATUS.ERROR holds the end code of the last fit and is cleared by START. START does not clear
IRQ_STATUS. STATUS.SATURATED is set when any accumulator part is clipped and is cleared by START. RESET_STATUS lives in
the apb_clk domain, so a core reset does not clear it. Every other register lives in the core_clk domain.

A capture word holds 56 bits: the older sample in bits 27:0 of the word (I in 13:0, Q in 27:14), the newer in bits
55:28.

Fit end codes
~~~~~~~~~~~~~

==== ============= ===================================================================================
code name          cause
==== ============= ===================================================================================
0    NONE          the fit completed
1    REF_GAP       ``ref_valid`` was low in a cycle inside a reference window
2    EARLY_BURST   ``obs_valid`` was already high when the writer was armed
3    BURST_GAP     ``obs_valid`` fell before the 128th word of a burst
4    TIMEOUT       the feedback of a phase was not complete within TIMEOUT cycles of its trigger
5    FB_RESET      the fb_clk domain was reset during the fit
6    APB_RESET     the apb_clk domain was reset during the fit
==== ============= ===================================================================================

A core reset during a fit clears STATUS, so it is recorded in RESET_STATUS.CORE_RESET instead. That bit is set on every
core reset that ends a running fit.

Interrupt
~~~~~~~~~

``irq`` is high while any bit of IRQ_STATUS is set with its enable, or while RESET_STATUS.CORE_RESET is set with
CORE_RESET_ENABLE. DONE is set at the end of every fit that completes, ERROR at the end of every fit with a nonzero code,
and SATURATION on the first clipping of a fit. When a status bit is set in the cycle that a write clears it, it stays
set.

Access outcomes
---------------

An APB access to a core_clk resource is carried into core_clk and takes a few apb_clk cycles more than a bridge
register. Where an access meets the datapath on one macro or register, the outcome is fixed:

=========================================== =====================================================================
access                                      outcome
=========================================== =====================================================================
accumulator read while BUSY                 ``apb_pslverr``, reads zero
capture read while BUSY                     ``apb_pslverr``, reads zero
coefficient read, either bank, while BUSY   performed in a slot cycle that the residual leaves free
coefficient write, inactive bank, BUSY      performed in a free slot cycle; the running fit's residual is unchanged
coefficient write, active bank, BUSY        not performed, ``apb_pslverr``
CTRL, CONFIG, TIMEOUT or TAPS write, BUSY   not performed, ``apb_pslverr`` (a second START included)
IRQ_STATUS or IRQ_ENABLE write, BUSY        performed
any core_clk resource, core in reset        ``apb_pslverr``, reads zero, nothing written
core reset during a core_clk access         ``apb_pslverr``; a write may or may not have been performed
any access, apb_clk domain in reset         not accepted, ``apb_pready`` stays low
=========================================== =====================================================================

APB coefficient accesses take any cycle in which the residual reads no coefficient: slot cycles 28..SLOT-1 of an
accumulated slot, and every cycle outside one.

The active bank is CTRL.COEF_BANK, which cannot change while BUSY. A START while the sequencer still waits out the
time-out after an ended fit, or the wait after a core reset (66,047 cycles, specification, Resets and errors), is
accepted: BUSY is set at once and the first arm follows when the wait is over.

Resets
------

The three reset pins are asynchronous and active low. A pulse must last at least three cycles of its own clock. At
power-up each pin must be low for at least eight cycles of its own clock, with every clock running, and the pins may
then be released in any order. A domain in reset also waits for its partners' pins: the core domain for ``fb_rst_n``
and ``apb_rst_n``, the fb and apb domains for ``core_rst_n``. Its reset ends a few cycles of its own clock after the
last of those pins rises, or later if a partner's clock is slow to return it (specification, Resets and errors). A
domain that is not in reset never waits for another pin. RESET_STATUS.CORE_IN_RESET reads 1 while the core domain's
reset, carried into apb_clk, is asserted.

============ ============================================================ ===============================================
reset        at the ports while the domain is in reset                    when the reset ends
============ ============================================================ ===============================================
core         ``cap_trigger`` and ``cap_phase`` low, reference words       an access in the first apb_clk cycle after
             dropped; an access to a core resource returns                ``core_rst_n`` rises returns ``apb_pslverr``
             ``apb_pslverr`` and reads zero, and RESET_STATUS stays       and reads zero, or is performed on the reset
             readable; ``irq`` is high only for RESET_STATUS.CORE_RESET   values; once CORE_IN_RESET reads 0, every
             with its enable                                              access is performed as usual
fb           feedback words dropped; a running fit ends with FB_RESET;    the writer is idle and takes the next arm,
             APB accesses are not affected                                with ``obs_valid`` low as at every arm
apb          ``apb_pready``, ``apb_pslverr``, ``apb_prdata`` and ``irq``  an access held through the reset, or started
             low, an access is not accepted; a running fit ends with      in the first cycle after ``apb_rst_n`` rises,
             APB_RESET                                                    is accepted once the domain has left reset
                                                                          and performed once; RESET_STATUS reads zero
============ ============================================================ ===============================================

From power-up no control output is defined until its domain's internal reset has risen, three cycles of its clock
after power-up. When a domain's pin is released while a partner's pin is still low, the rows above hold until both
domains have left reset. With ``apb_rst_n`` already high, for example, the core and fb domains leave reset together a
few cycles after the later of ``core_rst_n`` and ``fb_rst_n`` rises.

Receiver and reference rules
----------------------------

- ``ref_valid`` must be high in every cycle of a reference window; the window covers stored samples 0..1023 of a phase
  (512 port words, or 513 for an odd ALIGN) and starts ALIGN samples after the trigger's sample 0, which is the low
  sample of the word at the port in the trigger cycle.
- ``obs_valid`` must be low when the writer is armed and must stay high for at least 128 fb_clk cycles. The burst must
  rise early enough that its 128th word arrives at least 16 cycles before TIMEOUT cycles after ``cap_trigger`` have
  passed; a later 128th word may end the fit with TIMEOUT, and one after that time always does. The burst must never
  rise later than TIMEOUT cycles after its trigger.
