bank-2: copies of the bank select, through global route
=========================================================

A trial of one RTL change for the functional setup miss of signoff-1, on the flow of commit 7160ee8, from synthesis
to global route on 3 threads. The RTL change is not committed: the whole pass signoff-2 was made without it.

Cause
-----

signoff-1 missed setup at SS by 124.0 ps on 87 endpoints. The worst paths start at the sequencer's ``slot_index[0]``,
which is the bank select, and pass a buffer tree of seven levels across the regressor bank into the enables of the
bank's 58 entry clock gates and into its read multiplexers (29 entries of 32 bits). One register drives all of them.

Change tried
------------

- ``rtl/lomond_pkg.sv``: ``BANK_COPIES = 5``.
- ``rtl/lomond_sequencer.sv``: ``bank`` becomes five equal registers, kept from merging (``(* keep *)``), each loaded
  with the next slot's bank select in the cycle in which ``slot_index`` is, with an assertion that every copy equals
  ``slot_index[0]``.
- ``rtl/lomond_regressor_bank.sv``: the entry write decode reads the last copy, and entry ``k`` of the read
  multiplexers reads copy ``k * 4 / 29``, so that each read copy serves a run of neighbouring entries.
- ``rtl/lomond_dpdo.sv``: the ``bank`` net is five bits wide.

``signoff run --only lock,design,bench,coverage,mutants`` passed on this RTL (11 minutes on 4 threads).

Results
-------

Against the same stages of signoff-2 (the committed RTL, same flow):

================================ ======================== ========================
figure                           signoff-2 (committed RTL) bank-2 (five copies)
================================ ======================== ========================
cells at synthesis               15,656 um2               15,709 um2
utilization of the frozen L      52.0%                    52.1%
setup at placement (SS)          -4.0 ps, TNS -4.9        -18.9 ps, TNS -36.5
setup after the tree (SS)        -28.8 ps, TNS -203.6     -13.7 ps, TNS -49.5
hold after the tree (SS / FF)    +14.7 / +6.7 ps          +11.6 / +6.9 ps
hold buffers after the tree      3,199 (1.39%)            3,649 (1.58%)
core_clk at SS: mean, skew       302.8 ps, 69.8 ps        336.9 ps, 107.0 ps
shift hold after its repair      +7.4 / +9.9 ps           +10.3 / +10.0 ps
setup at global route (SS)       -41.0 ps, TNS -600.0     -18.7 ps, TNS -67.7
hold at global route (SS / FF)   +17.2 / +9.2 ps          +20.1 / +10.0 ps
global route overflow            0                        0
worst slew at global route       -5.0 ps (a lane scan in) -23.7 ps (core_clk mux, scan_clk input)
================================ ======================== ========================

The copies take 22 ps off the worst setup path at global route and nine tenths of its TNS. They cost the clock tree:
core_clk's skew at SS rose from 69.8 to 107.0 ps and its mean from 302.8 to 336.9 ps.

Clock tree
----------

The tree builder's latency balance put 39 delay buffers into core_clk (22 with the committed RTL). Grouping the
core_clk registers of the bank-2 tree by their first clock gate (placement estimates, clock wires at M5) shows where
they went: the latest groups are the bank's entry gates, each of 32 registers, behind a chain of delay buffers::

    u_regressor_bank/gen_bank[0].gen_entry[27]    32 registers, mean 405.7 ps, max 407.4 ps
    u_regressor_bank/gen_bank[0].gen_entry[17]    32 registers, mean 385.4 ps, max 389.7 ps
    u_regressor_bank/gen_bank[0].gen_entry[16]    32 registers, mean 386.1 ps, max 389.1 ps
    ...
    gen_lane[2].u_lane (the lane's own gate)     159 registers, mean 303.3 ps, min 300.4 ps

    407.4 ps  u_regressor_bank/gen_bank[0].gen_entry[27].entry_value[27]$_DFF_P_/CLK
              <- entry clock buffers <- gen_entry[27] ICG <- delaybuf_24_core_clk <- u_regressor_bank/delaybuf_25_core_clk
              <- delaybuf_27 .. delaybuf_31_core_clk <- clkbuf_leaf_8_core_tree_clk <- ...

In the committed RTL's tree the latest group is the registers with no clock gate (772 registers, max 344.4 ps) and the
bank's entry groups end at 334.7 ps. The builder balances each gate's subtree as a sink of the tree above, and here it
delayed the bank's gates past every other branch; the static timing of the built tree does not show a branch that
late for them to match.

Open
----

The change is not adopted until the tree is balanced again. A trial script on the bank-2 tree (not committed) took out
each delay buffer at the head of a chain whose registers all arrived more than 25 ps after the mean, joining its
output's loads to its input, and timed the tree again::

    trim: round 1, core_clk min 300.4 mean 336.9 max 407.4 skew 107.0
    trim:  remove u_regressor_bank/delaybuf_25_core_clk (96 registers, earliest 385.8 ps)
    trim: round 2, core_clk min 300.4 mean 337.0 max 389.7 skew 89.3
    trim:  remove u_regressor_bank/gen_bank\[0\].gen_entry\[27\].u_clock_gate/delaybuf_24_core_clk (32 registers, ...)
    trim: round 3, core_clk min 300.4 mean 336.9 max 389.7 skew 89.3

The other late entry groups (385 to 390 ps) hang behind a chain of five delay buffers (``delaybuf_27`` to
``delaybuf_31``) that also feeds early branches, so taking those out moves both ends, and lane 2's own gate sets the
early end at 300.4 ps. With the two buffers out, setup at SS read -15.9 ps (TNS -82.5) and hold -9.6 ps before any new
hold repair, with placement estimates. The next step is to split that shared chain or to limit the builder's delay
buffers, and to judge it at global route. No detailed route of bank-2 was made.

The change was committed later together with the branch trim of cts-9 (``runs/cts-9.rst``).
