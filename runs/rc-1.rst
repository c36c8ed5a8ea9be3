rc-1: the regressor bank's wires against their global-route estimate
=====================================================================

Every whole run so far met setup to a few picoseconds at global route and missed it by more than 100 ps on the
extracted wires of the detailed route, with about 600 slew pins at SS, all in the regressor bank (signoff-4,
signoff-5). The repair at global route works on estimated wires, so rc-1 measures how far the estimate is from the
extraction, net by net.

What was run
------------

- The estimate: ``estimate_parasitics -global_routing -spef_file`` on signoff-5's global-route database
  (``5_1_grt.odb``, commit bca049c, the kit's layer resistance and capacitance of the platform's ``setRC.tcl``), one
  file per corner; the SS file is used.
- The extraction: ``flow/scripts/extract.tcl`` on signoff-5's rerouted database (``5_3_reroute.odb``), as the ECO
  stage of signoff-6 wrote it (``5_4_eco_input.spef``). Detailed routing changes no net, so both files name the same
  130,332 nets.
- ``scripts/rc_correlation.py`` reads both and prints, per group and size of estimated capacitance, the 10th, 25th,
  50th, 75th and 90th percentiles of extracted / estimated total capacitance and total resistance. Its tests
  (``tests/test_rc_correlation.py``) make it fail on a net in one file only, an unknown unit, a resistance line that
  does not parse, a file without nets and a missing file.
- The worst setup path of signoff-5's final database at SS, with its SPEF and ideal clocks, by ``report_checks``.

Result
------

::

    group  estimate       nets  capacitance ratio p10 p25 p50 p75 p90     resistance ratio
    bank   up to 5 fF    19618  0.30 0.46 0.73 1.11 1.31                  0.48 0.56 0.73 0.89 1.02
    bank   5 to 10 fF     2272  1.13 1.24 1.31 1.39 1.46                  0.92 0.96 1.03 1.09 1.16
    bank   over 10 fF     2721  1.20 1.29 1.35 1.40 1.44                  0.97 1.01 1.07 1.12 1.17
    lanes  up to 5 fF    36420  0.27 0.42 0.62 0.84 1.01                  0.49 0.58 0.73 0.87 0.97
    lanes  5 to 10 fF     1391  0.85 0.96 1.04 1.09 1.14                  0.87 0.91 0.96 1.01 1.05
    lanes  over 10 fF       86  0.83 0.88 0.98 1.05 1.08                  0.84 0.90 0.94 0.97 1.01
    rest   up to 5 fF    64020  0.27 0.42 0.62 0.83 0.98                  0.49 0.58 0.73 0.86 0.96
    rest   5 to 10 fF     2401  0.80 0.92 1.01 1.10 1.20                  0.84 0.89 0.94 0.99 1.04
    rest   over 10 fF     1403  0.62 0.87 1.00 1.10 1.22                  0.80 0.90 0.95 0.98 1.03

- Outside the bank, nets of more than 5 fF read their estimate to within a few percent at the median, in
  capacitance and in resistance.
- In the bank, the same nets read 1.31 to 1.35 times their estimated capacitance at the median, in a narrow spread
  (1.20 to 1.44 over 10 fF), while their resistance is only 3 to 7% above the estimate. Resistance follows the wire's
  length and layer, so the bank's routes are not much longer than their global routes; the extra capacitance is
  coupling between neighbours at the bank's pin density (12 to 13 pins per um2 against 7 to 10 elsewhere, bank-3).
- Short nets read less than their estimate everywhere (median 0.62 to 0.73); they carry no slew or setup miss.

The worst setup path at SS (-91.5 ps with ideal clocks; -120.3 ps in signoff's own reading) runs from
``u_residual/res_index[0]`` through six buffer stages of ten loads each (17.7 to 53.9 fF, wire delays up to 76 ps) and
the bank's read multiplexer, whose ``AOI221x1`` stage drives 15.3 fF at 359.8 ps of slew (over the 320 ps limit) and
takes 161.6 ps. At global route the repair saw these loads at about 1/1.35 of their extracted value.

route-14 to route-16: the route stage with the scaled capacitance
-----------------------------------------------------------------

Each ran the route stage (``flow/scripts/route.tcl``) on signoff-5's clock tree database (``4_cts.odb``) with 3
threads, beside signoff-7. In all three, the electrical repair and the setup repairs run with the capacitance of M2 to
M7 at 1.35 times the kit's figure and keep 15% of the slew and capacitance limits (20% before); hold repair and the
stage's reports use the kit's figures, and the report adds setup and the slew and capacitance counts with the scaled
capacitance.

- route-14: electrical repair, setup repair, hold repair.
- route-15: as route-14, then a second electrical repair after hold repair.
- route-16: electrical repair, setup repair, a second electrical repair and a second setup repair, then hold repair.

=================================== ================== ================== ================== ==================
figure at global route              route-13 (flow of  route-14           route-15           route-16
                                    signoff-5)
=================================== ================== ================== ================== ==================
electrical repair: buffers in nets  389 in 196         1,173 in 602       1,173 in 602       1,173 in 602
  (slew / capacitance misses found) (201 / 30)         (611 / 68)         (611 / 68)         (611 / 68)
setup repair                        153 buffers,       572 buffers,       as route-14        as route-14, then
                                    315 resized        2,416 resized                         11 buffers, 47
                                                       (from -183.9 ps                       resized
                                                       on 522 endpoints)
second electrical repair            none               none               146 buffers in 80  146 buffers in 80
hold buffers                        147                161                161                162
design area                         20,921 um2         21,170 um2         21,209 um2         21,211 um2
setup / hold at SS, kit's figures   -1.4 / +22.1 ps    +6.2 / +22.0 ps    +5.6 / +8.0 ps     +5.6 / +22.0 ps
hold at FF, kit's figures           +10.0 ps           +10.0 ps           -0.4 ps            +10.0 ps
setup at SS, scaled capacitance     not measured       -27.0 ps           -51.8 ps           -29.2 ps
slew pins, scaled capacitance       not measured       71                 32                 25
stage time, 3 threads               22 min (12)        55 min             61 min             65 min
=================================== ================== ================== ================== ==================

- With the scaled capacitance, route-14's worst setup paths are the lanes' multipliers (``gen_lane[1].u_lane/a_q``
  into ``qq_lo``), where the scale is pessimistic by about a third; 61 of its 71 slew pins are in the bank, 6 in the
  reference capture unit, 2 in lane 3 (scan inputs) and 2 on the core_clk multiplexer (a clock net, whose extracted
  capacitance reads 0.78 times its estimate).
- route-15's second electrical repair is not timing-driven: it put BUFx2 and BUFx3 stages on the bank's select path
  from ``u_sequencer/bank[0]`` into ``u_regressor_bank/gen_lane[0].a_value[19]`` (-51.8 ps with the scaled
  capacitance), and as the last repair it left hold at FF at -0.4 ps.
- route-16 repairs setup again after the second electrical repair. Its worst paths with the scaled capacitance are
  again in the filter's and the lanes' multipliers (-29.2 ps, ``u_bl_filter/tap[2][13]`` into ``high[2][23]``), and
  25 slew pins are left. It is the committed route stage.

The stage takes about three times as long as before on 3 threads; it was not run on 4 or 12.

droute-7
--------

The detailed route of route-14's database (``flow/scripts/detail_route.tcl``), started at 08:12 UTC on 8 threads
beside signoff-7's signoff run: 76,816 violations after its first pass (signoff-5: 75,505) and 33,398 at 30% of the
second, when the kernel's out-of-memory killer stopped it at 09:45 (23.7 GB resident, with two of signoff's routing
tiles at 7 and 9 GB beside it). Started again at 10:03 on 11 threads, beside a CI run for its first hour. Violations
after each iteration::

    76,816  33,398  35,098  9,394  5,303  3,687  2,657  2,136  1,409  1,106  695  490  333

(13 iterations by 12:07 UTC; signoff-5: 75,505 after its first and none after about two hours on 12 threads). The
first pass is 1.7% above signoff-5's, with about 1,200 more buffers from the repairs. The route had not ended when this
record was written, so there is no extraction of it and no extracted setup or slew figure. No detailed route of
route-16 has been made.

What follows
------------

Whether the bank's extracted slew and setup are met with the scaled repairs is known only after a detailed route and
extraction. Outside the bank, the scaled estimate is pessimistic by about a third for long nets, so the repairs do
more than needed there (+1.4% of design area against route-13).
