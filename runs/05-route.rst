05 Route and final database
===========================

The whole back end from ``5_place.odb``: ``make route`` (``flow/cts.tcl`` then
``flow/route.tcl``) and ``make finish``, 8 threads. The clock tree is that of run 04 with the
delay chain of the ungated registers trimmed by four buffers.

Clock tree
----------

Hold repair after the tree inserted 6,442 buffers, and setup repair left +6.2 ps at SS. The
clock report of ``6_cts.odb`` (placement parasitics, M5 clock wires):

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - mean ``clk`` arrival
     - 515 ps
     - 380 ps
     - 305 ps
   * - ``clk`` skew, all registers
     - 92 ps
     - 75 ps
     - 64 ps
   * - worst port register off the mean
     - 37 ps
     - 33 ps
     - 30 ps
   * - worst register clock pin slew
     - 65 ps
     - 60.0 ps
     - 58 ps

Each gate group's own skew at SS is 10 to 65 ps, the datapath group being the widest. The SRAM
clock pins arrive 6 to 58 ps after the mean, because the tree builder's latency balancing
already puts the SRAM gates late, so the delay loop in ``flow/cts.tcl`` added nothing.

Routing
-------

Global routing had no overflow (14.4% of the M2 to M7 resources). Repair at global routing took
75 setup and 18 hold endpoints to +5.1 ps and +10.1 ps. The detailed router converged in seven
iterations in 22 minutes::

    iteration   0      1      2     3   4   5   6
    violations  19269  2809   1807  40  2   2   0

The route stage took 30 minutes in all, the tree 5, and the final database and GDS 2.

The same report on ``8_final.odb`` with its SPEF:

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - mean ``clk`` arrival
     - 472 ps
     - 349 ps
     - 280 ps
   * - ``clk`` skew, all registers
     - 84 ps
     - 65 ps
     - 54 ps
   * - worst port register off the mean
     - 31 ps
     - 26 ps
     - 24 ps
   * - worst register clock pin slew
     - 69 ps
     - 64.0 ps
     - 64 ps

Final database
--------------

Extracted with OpenRCX (``rcx_patterns.rules``), timing fell back from the global-route figures.
The worst setup paths run from ``u_sequencer.issue_valid`` to the address of
``gen_bank[2].u_bank.u_sram_a`` and to the enable of its set-B gate. The worst hold paths run
from ``u_config.tap_select`` to the sequencer's ``issue_valid`` and ``drain``::

    Startpoint: u_sequencer.issue_valid$_SDFF_PP0_
    Endpoint: gen_bank[2].u_bank.u_sram_a.u_macro
                                 -18.0   slack (VIOLATED)

.. list-table::
   :header-rows: 1

   * - figure
     - global route (estimate)
     - final (extracted)
   * - setup WNS, TNS at SS
     - +5.1 ps, 0
     - -18.0 ps, -37.4 ps
   * - hold WNS, TNS at FF
     - +10.1 ps, 0
     - -4.4 ps, -8.2 ps
   * - hold WNS at SS
     - +13.8 ps
     - +6.7 ps
   * - Liberty slew violations
     - 0
     - 71 pins (worst 455 ps against 320)
   * - worst register clock pin slew at TT
     - 60.0 ps
     - 64.0 ps
   * - router violations
     - not routed
     - 0
   * - signal wire length
     - 481,581 um (global)
     - 370,838 um
   * - design area with the SRAMs
     - not measured
     - 21,048 um2, 56%

A repair round on the extracted database was tried and given up (run 06), so these figures
stand in the final database.

Sign-off
--------

``signoff run signoff/dcu.toml --out build/signoff-full -j 8`` on this database took 19 minutes
and ends OPEN, with every failure listed in ``signoff/pending``. Its timing equals the flow's
OpenRCX figures (setup -18.0 ps, hold -4.4 ps). Port registers are at most 31 ps off the mean
arrival, cell area is 9,646.5 um2 and utilisation 55.9%. DRC, LVS, routing, equivalence and
crossings pass. Gate-level simulation, power and IR do not run, because the synthesised netlist
splits the bus ports into single bits. The ``make checks`` targets for figures, scan and reset
pass on ``8_final.odb``, while the power ratio check was not run on it.
