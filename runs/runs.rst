Runs
====

One row per layout run that decided something. Timing is at SS in ``func`` unless noted, with
5% OCV, 30 ps setup and 8 ps hold uncertainty, scan flops and clock gates in. Before the clock
tree, clocks are ideal. The SRAM has only a typical view, so every figure on a path through it
is an estimate.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps, FF)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - 01 trial placement
     - 96b94c3
     - detailed placement
     - +21.0
     - 0
     - +5.0
     - not routed
     - not routed
     - 8,751
     - 01-trial-placement.rst
