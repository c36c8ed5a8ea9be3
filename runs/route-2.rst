route-2: global route with a 15% reserve
==========================================

The second global route stage ran on the cts-2 database with a 15% reserve on M2 to M7 and without its own pin access
step. It took 21 minutes on 4 threads. The router cleared its overflow in nine rounds::

    [INFO GRT-0101] Running extra iterations to remove overflow.
    [INFO GRT-0102] Start extra iteration 9/50
    Total          6174274       1694046           27.44%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1206174 um

Electrical repair found 29 slew and 13 capacitance misses and added 71 buffers. Setup at SS then missed by 58.8 ps
at a clock gate enable of the regressor bank (``gen_bank[0].gen_entry[4].u_clock_gate/u_icg/ENA``); repair of the
worst path, mostly by threshold voltage swaps (899 of 954 resized cells), left -27.9 ps over 20 endpoints, in the
band-limiting filter. Hold repair at SS and FF together added 384 buffers with its 10 ps margin.

From ``5_1_grt.rpt``:

=================== ============== ==============
figure              cts-2          route-2
=================== ============== ==============
setup WNS, SS (ps)  -8.2           -27.9
setup TNS, SS (ps)  -15.1          -272.4
setup WNS, FF (ps)  305.0          300.7
hold WNS, SS (ps)   19.5           18.9
hold WNS, FF (ps)   8.1            10.0
routing overflow                   0
design area (um2)   21,052         21,092
=================== ============== ==============

One slew pin (``u_regressor_bank/_50059_/A1``, 422.6 ps for 320) and one capacitance pin
(``u_regressor_bank/_36434_/Y``, 25.5 fF for 23.0) remain. The miss against the placed figure comes from the routed
wires of the filter's adder trees and the regressor bank, which placement estimated at the average layer. The run was
made in a scratch folder from the committed stage script and copied into the build folder for detailed routing.
