DCU integration notes
=====================

The DCU is delivered as one flat hard macro, ``dcu``, on ASAP7. Its core is 220.75 x 170.64 um in
the current layout, with the eight SRAMs in a row along the north edge, and the outline is fixed at RTL
freeze. It runs on ``clk`` at 1 GHz and on ``ring_clk`` for configuration. Its behaviour at the
ports is given in the DCU interface note, and its floorplan and constraints in the DCU plan.

Views
-----

.. list-table::
   :header-rows: 1

   * - view
     - content
   * - GDS
     - the block layout
   * - LEF
     - outline, pins and obstructions
   * - netlist
     - the final Verilog netlist, with scan stitched
   * - Liberty
     - timing models at SS and FF
   * - SPEF
     - extracted parasitics of the final layout
   * - SDC
     - one file for each mode, ``func`` and ``shift``

None of these views has been produced yet. The flow currently reaches placement, so the outline,
the pin positions and every timing figure can still change.

The SRAMs are the kit's fakeram_256x128 models. They have no layout, so the GDS will hold an
empty cell for each of them. They also have only a typical timing view, so SRAM paths inside the
block are timed at SS and FF from that view with a 10% derate, and those figures are estimates.

Pins and power
--------------

.. list-table::
   :header-rows: 1

   * - edge
     - ports
   * - west
     - ``s_valid``, ``s_data``, ``s_position``, ``s_start``
   * - east
     - ``m_valid``, ``m_data``, ``m_ready``
   * - north
     - ``t_`` and ``ring_`` ports, on M5 and M7 above the SRAMs
   * - south
     - ``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``

The supply pins ``VDD`` and ``VSS`` are on M9. The block keeps its own static IR drop within 3%
of the supply with 4 mW taken for each SRAM. The drop in the chip's grid adds to this, so the
chip must budget its own share on top.

The port budgets that the block is closed against are listed in the DCU plan (Clocks, modes
and constraints), and the Liberty views give the resulting timing at the pins.

Clocks and resets
-----------------

- ``clk`` runs at 1 GHz in functional mode and at 100 MHz in scan shift.
- ``ring_clk`` runs at 100 MHz and is asynchronous to ``clk``. An update completes only while
  ``clk`` runs.
- ``rst_n`` and ``ring_rst_n`` are asynchronous. ``rst_n`` must stay low for at least three
  ``clk`` cycles. Transfers that complete at the first two ``clk`` edges after ``rst_n`` falls
  are lost to the reset.
- ``scan_en`` must be 0 in functional operation.

Ring master
-----------

- The configuration of one slice is written with 731 shifts, bit 0 first.
- ``ring_shift`` must stay low for four ``ring_clk`` cycles after ``ring_update``.
- ``ring_shift`` must not come with ``ring_capture``.
- The status is read by pulsing ``ring_capture`` and reading ``ring_out`` before each of the
  next eight shifts. The core flags reach the status two or three ring cycles late.
- A status read shifts the chain, so the whole configuration must be shifted in again before
  the next ``ring_update``.
- Any refused command sets ``ring_busy`` (status bit 5), which the master should check after
  each sequence.

Bringing up the slice
---------------------

1. Release both resets with both clocks running. The core comes up disabled in 8x mode, with
   tap selects 0 and no valid table.
2. Shift in the configuration (mode and tap selects, ``enable`` at 0) and pulse ``ring_update``.
3. Start the DMA with the table for the first field. The table is complete when ``t_ready``
   falls.
4. Shift in the configuration again with ``enable`` at 1 and pulse ``ring_update``.
5. Start the stream. The first ``s_start`` swaps in the table, and output begins with that
   field.

From then on the DMA sends exactly one table per field, for the field after the one in
progress. Steps 2 and 4 can be one write with ``enable`` at 1, because no output starts before a
field start finds a valid table. After a core reset, software pulses ``ring_update`` again with
the configuration still in the chain (shifted in again if a status read has moved it) and
restarts the DMA with the table for the next field.
After a ring reset during an update, the update is repeated.

Scan
----

There are 32 chains from ``scan_in[i]`` to ``scan_out[i]``, shifted with ``scan_en`` at 1 and
both clocks at 100 MHz. The chains invert, and the chain table delivered with the netlist gives
each stage's polarity.

Power reports
-------------

.. list-table::
   :header-rows: 1

   * - report
     - activity
   * - full load
     - testbench run at 8x and the maximum input rate
   * - half load
     - testbench run at 16x and the maximum input rate
   * - idle
     - testbench run with the stream stopped, the slice enabled and the clock running

Each report gives the standard-cell power of the final netlist with extracted parasitics and the
run's activity, with each SRAM taken at 4 mW. The idle and half-load figures are also given
as shares of full load. No report has been produced yet. The SRAM power rests on the typical
view and is an estimate.
