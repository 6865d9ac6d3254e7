DCU integration notes
=====================

The DCU is delivered as one flat hard macro, ``dcu``, on ASAP7. It runs on ``clk`` at 1.0 GHz
and on ``ring_clk`` at 100 MHz for configuration, and it holds eight fakeram_256x128 SRAMs in a
row along its north edge. These notes give what the chip team needs to place, power and time the
block. The behaviour at the ports is in the DCU interface note, and the floorplan and constraints
in the DCU plan.

Every figure below names the run that made it. Release 1.4 (run 21) is a new layout from
synthesis after a change to the table loader (DCU plan, RTL freeze), and it releases the routed
base with its spare cells. Its outline and supply pins are those of run 14, and its signal pins,
clock tree, drop and generated port and spare tables are run 21's. Tables that name an earlier
run were not measured again on run 21. Figures that rest on the SRAM's typical-only
view are marked as estimates.

Views
-----

``make views`` writes the hand-off views from the final database.

.. list-table:: Views (run 14)
   :header-rows: 1

   * - view
     - content
   * - GDS
     - the block layout, with an empty cell for each SRAM because the fakeram macros have no
       layout
   * - LEF abstract
     - outline, pins, supply pins and obstructions
   * - netlist
     - the final Verilog netlist with the scan chains stitched
   * - Liberty
     - timing models at SS (0.63 V, 100 C) and FF (0.77 V, 0 C), written from the extracted
       layout in the ``func`` mode
   * - SPEF
     - extracted parasitics of the final layout
   * - SDC
     - one file for each mode, ``func`` and ``shift``
   * - scan chain table
     - chain, clock domain, stage, instance and polarity of every scan flop

There is no Liberty view at TT. The SRAM paths inside the block are timed at SS and FF from the
SRAM's typical view with a 10% derate, so every figure on such a path is an estimate.

Outline and placement
---------------------

The outline is fixed and the floorplan check of the flow fails on any other.

.. list-table:: Outline (run 14)
   :header-rows: 1

   * - item
     - width (um)
     - height (um)
     - area (um2)
   * - die, the LEF outline
     - 225.072
     - 174.960
     - 39,378.6
   * - core, 2.16 um inside the die
     - 220.752
     - 170.640
     - 37,669.1

The block is delivered in orientation R0, with the SRAM row along the north edge and the data
flowing from west to east. The pin layers follow the preferred directions of the kit (M4 and M6
horizontal on the west and east edges, M5 and M7 vertical on the north and south edges), and the
supply pins are vertical M9 straps. A mirrored or 180-degree placement keeps those directions
but moves the buses to other edges of the chip floorplan. A 90-degree rotation is not possible.

The die is 4,168 sites wide and 648 rows high (0.054 x 0.270 um). Its origin must lie on the
chip's site grid, so that its rows and routing tracks line up with those of the chip.

The LEF abstract obstructs every metal layer from M1 to M9 over the whole outline. The chip can
therefore neither place cells nor route signals over the block, and it reaches the pins only at
the die edge.

Pins
----

The table gives the 789 signal pins of run 21, read from its LEF abstract. Positions run along
the edge from the die origin (south-west corner), in um. The buses are spread over two layers of
one direction, bit by bit, except ``m_data``, which lies on M4 alone. The ranges give the extent
of each bus. The pins are placed after global placement, so their positions follow the placement
of each layout run within the edges and layers of the DCU plan.

.. list-table:: Signal pins (run 21)
   :header-rows: 1

   * - edge
     - ports
     - pins
     - layers
     - position along the edge (um)
   * - west
     - ``s_data[299:0]``
     - 300
     - M4 (122), M6 (178)
     - 57.616 to 92.816
   * - west
     - ``s_valid``, ``s_start``
     - 2
     - M6, M4
     - 87.184, 83.628
   * - west
     - ``s_position[23:0]``
     - 24
     - M4 (8), M6 (16)
     - 73.616 to 90.540
   * - east
     - ``m_data[255:0]``
     - 256
     - M4
     - 69.612 to 95.724
   * - east
     - ``m_ready``, ``m_valid``
     - 2
     - M4
     - 77.292, 87.660
   * - north
     - ``t_data[127:0]``
     - 128
     - M5 (85), M7 (43)
     - 103.500 to 203.340
   * - north
     - ``t_valid``, ``t_last``, ``t_ready``
     - 3
     - M7, M7, M5
     - 92.432, 92.560, 119.052
   * - north
     - ``ring_in``, ``ring_update``, ``ring_capture``, ``ring_shift``, ``ring_clk``,
       ``ring_rst_n``, ``ring_out``
     - 7
     - M5, M7, M7, M7, M5, M5, M7
     - 74.892, 88.976, 89.232, 89.104, 100.620, 101.292, 112.528
   * - south
     - ``clk``, ``rst_n``
     - 2
     - M5, M7
     - 47.916, 114.320
   * - south
     - ``scan_en``
     - 1
     - M5
     - 2.892
   * - south
     - ``scan_in[31:0]``, ``scan_out[31:0]``
     - 64
     - M5 (44), M7 (20)
     - 2.700 to 220.140

Note that the ``s_`` and ``m_`` pins sit near the middle of the west and east edges, between
y = 57 and 96 um. The 258 ``m_`` pins take 26.1 um of the east edge, so the image packer's
receiving registers should sit beside the middle of the block's east edge. The ``t_data`` pins
run along the eastern half of the SRAM row, above the loader's port registers, and the other
``t_`` pins and the ``ring_`` pins lie between x = 74 and 120 um on the north edge.

Power
-----

The block has one supply, 0.7 V nominal, on the ports ``VDD`` and ``VSS``.

.. list-table:: Supply pins (run 14, LEF abstract)
   :header-rows: 1

   * - port
     - layer
     - straps
     - x of the strap centres (um)
     - y extent (um)
   * - ``VDD``
     - M9
     - 10 straps, 1.6 um wide, 21.6 um pitch
     - 12.76 + 21.6 k (k = 0 to 9)
     - 2.151 to 172.809
   * - ``VSS``
     - M9
     - 10 straps, 1.6 um wide, 21.6 um pitch
     - 10.16 + 21.6 k (k = 0 to 9)
     - 2.151 to 172.809

Inside the block the grid runs from M1 and M2 rails along the rows through M5, M6, M7 and M8
straps to the M9 straps, and the SRAM supply bars on M4 are strapped from M5. Because the abstract
obstructs M1 to M9, the chip grid joins the block from above: horizontal straps on the Pad
layer, the only layer above M9, cross the block and drop onto every VDD and VSS strap with V9
vias. Every one of the 20 straps must be joined, because the block's drop was analysed with all
of them as ideal sources.

The block takes at most 3% of the supply on each rail, counted from its own M9 pins. The chip's
grid, bumps and package must hold the rest of the chip's drop budget between the supply and those
pins.

.. list-table:: Static IR drop at 0.7 V with ideal supplies at the M9 pins (run 21, sign-off)
   :header-rows: 1

   * - rail
     - limit
     - worst drop
     - where
   * - ``VDD``
     - 3% (21.0 mV)
     - 0.80% (5.6 mV)
     - at the SRAM ``gen_bank[1].u_bank.u_sram_b``, (104.1, 130.7) um
   * - ``VSS``
     - 3% (21.0 mV)
     - 1.44% (10.1 mV)
     - at a port register of the loader below the SRAM row, (158.0, 88.0) um

The drop analysis drew 69.3 mW (full load at TT, of which 43.0 mW in the SRAMs), that is 99 mA
per rail. The SRAM share holds the 32 mW budget of the SRAM row (see Power by mode), so the drop
is taken at the row's full read rate.

Clocks
------

``clk`` and ``ring_clk`` are asynchronous to each other. Every crossing between them inside the
block ends in a synchroniser or is held still by a synchronised handshake, so the chip needs no
relation between the two. ``clk`` enters on the south edge and ``ring_clk`` on the north edge.
``ring_clk`` may stop between ring sequences.

.. list-table:: Clock insertion delay, pin to register clock pins (run 21)
   :header-rows: 1

   * - clock
     - corner
     - mean arrival at the registers (sign-off)
     - earliest and latest register, rising (clock report at SS, sign-off at TT and FF)
   * - ``clk``
     - SS
     - 356 ps
     - 324 to 387 ps
   * - ``clk``
     - TT
     - 264 ps
     - 244 to 288 ps
   * - ``clk``
     - FF
     - 211 ps
     - 195 to 231 ps
   * - ``ring_clk``
     - SS
     - 306 ps
     - 300 to 310 ps
   * - ``ring_clk``
     - TT
     - 230 ps
     - 221 to 234 ps
   * - ``ring_clk``
     - FF
     - 187 ps
     - 174 to 191 ps

The tree is built from the block's clock gates (DCU plan, Clock tree): a buffer at the pin, one
trunk buffer over the first-level gates, each gate driving one buffer, and leaf buffers of at
most 20 registers. It has 63 ps of skew in the sign-off report, the port registers on ``clk``
lie within 32 ps of the mean arrival at every corner, and the worst register clock-pin slew is
30.0 ps at TT (run 21, sign-off). The Liberty views give the earliest and latest arrival at the
block's sinks as the clock-tree path of the ``clk`` pin (the generated tables below).

The port budgets below count from the mean arrival at the block's port registers, not from the
``clk`` pin. The chip's clock tree must therefore treat the ``clk`` pin of the DCU as a sink with
the block's insertion delay, so that the pin is reached about 0.36 ns (SS) earlier than the
registers that exchange data with the ``s_``, ``t_`` and ``m_`` ports. The Liberty views carry
this delay as the clock-tree path of the ``clk`` pin, and a tree builder that balances macro
insertion delay (``clock_tree_synthesis -insertion_delay`` in OpenROAD) takes it from there.
Balanced as an ordinary sink instead, the block's registers clock about a third of a period late,
so its outputs lose that time against their 400 to 550 ps budgets and its inputs need that much
more hold. The same holds for ``ring_clk`` with 0.31 ns, against budgets of 4 ns.

Port budgets
------------

The budget is the delay outside the block, from the mean clock arrival at the port registers to
the pin for an input and from the pin to the capturing register for an output. The minimum delay
outside is 0 on every port, and the chip meets hold on its side against the Liberty views. Inputs
are driven by BUFx2_ASAP7_75t_R in the constraints. Outputs carry 4 fF, and ``t_ready``
carries 10 fF because the DMA sits across the die.

.. list-table:: Port budgets, delay outside the block (the ``func`` and ``shift`` constraints)
   :header-rows: 1

   * - ports
     - clock
     - ``func`` (1.0 ns)
     - ``shift`` (10 ns)
   * - ``s_valid``, ``s_data``, ``s_position``, ``s_start``
     - ``clk``
     - 450 ps
     - 4 ns
   * - ``t_valid``, ``t_data``, ``t_last``, ``t_ready``
     - ``clk``
     - 550 ps
     - 4 ns
   * - ``m_ready``, ``m_valid``, ``m_data``
     - ``clk``
     - 400 ps
     - 4 ns
   * - ``scan_in[29:0]``, ``scan_out[29:0]``
     - ``clk``
     - 500 ps
     - 4 ns
   * - ``scan_en``
     - ``clk`` and ``ring_clk``
     - held at 0, no budget
     - 4 ns
   * - ``scan_in[31:30]``, ``scan_out[31:30]``
     - ``ring_clk``
     - 5 ns
     - 4 ns
   * - ``ring_in``, ``ring_shift``, ``ring_update``, ``ring_capture``, ``ring_out``
     - ``ring_clk``
     - 4 ns
     - 4 ns
   * - ``rst_n``, ``ring_rst_n``
     - none
     - 1 ns to the reset synchroniser, no hold check
     - 1 ns, no hold check

``scan_en`` is a constant 0 in ``func``, so it has no budget there. In ``shift`` it enables the
chains of both clocks, and its 4 ns budget holds against each of them. The block was closed
against these budgets with 30 ps of setup and 8 ps of hold uncertainty and a 5% derate on cells
and wires. The timing that results at each pin is listed below.

.. include:: integration_ports.rst

Resets and bring-up
-------------------

``rst_n`` resets the core on ``clk`` and ``ring_rst_n`` resets the ring on ``ring_clk``. Both are
asynchronous inputs, each with its own reset synchroniser inside the block, so the chip needs no
synchroniser of its own. The edges at which each domain enters and leaves reset, the minimum low
time and what each reset alone clears and keeps are given in the DCU interface note, Clocks and
resets. Both resets are held high while the scan chains shift.

We bring the slice up as follows:

1. Release both resets with both clocks running. The core comes up disabled in 8x mode, with tap
   selects 0 and no valid table.
2. Shift in the configuration with ``enable`` at 1 and pulse ``ring_update``.
3. Start the DMA with the table for the first field. The table is complete when ``t_ready``
   falls.
4. Start the stream. The first field start swaps the table in, and output begins with that
   field.

From then on the DMA sends exactly one table per field, for the field after the one in progress.
After a core reset alone, software pulses ``ring_update`` again with the configuration still in
the chain, shifted in again if a status read has moved it, and the DMA starts over with the table
for the next field. It may start over at any time. Fields that start before its first beat run no
table. Its first table is used for the field it was sent for, or, when it completes after that
field has started, it is discarded as late and the next table is used for the next field. After a
ring reset during an update, the update is repeated.

Configuration ring
------------------

The ring is a 731-bit chain on ``ring_clk``, written and read by the chip's ring master. The
protocol is given in the DCU interface note, Configuration ring. In short:

- A configuration is written with 731 shifts, bit 0 first, and applied with a pulse of
  ``ring_update``.
- ``ring_shift`` stays low for the four ``ring_clk`` cycles after ``ring_update``. An update
  completes only while ``clk`` runs.
- The status is read by pulsing ``ring_capture`` and reading ``ring_out`` before each of the next
  eight shifts. A status read moves the chain, so the configuration is shifted in again before the
  next update.
- A refused command sets ``ring_busy`` (status bit 5), which the master checks after each
  sequence.

Scan
----

In the ``shift`` mode ``scan_en`` is 1 and both clocks run at 10 ns (100 MHz). Every flip-flop but
the synchronisers and reset synchronisers is on a chain, and every clock gate is open. ``scan_en``
must be 0 in functional operation.

.. list-table:: Scan chains (run 21, scan shift check)
   :header-rows: 1

   * - chains
     - clock
     - flops per chain
     - shifts for one load at 100 MHz
   * - 0 to 29
     - ``clk``
     - 215 or 216
     - 216 (2.16 us)
   * - 30, 31
     - ``ring_clk``
     - 367, 366
     - 367 (3.67 us)

Chain i runs from ``scan_in[i]`` to ``scan_out[i]``, 7,199 flops in all, and a load of every chain
at once takes 367 shifts. ASAP7's scan flops have only an inverting output, so the data inverts at
every stage, and the scan chain table gives each stage's polarity. The registers of each gated
clock net follow each other in a chain. Shift timing holds with +682 ps of setup at SS and
+0.07 ps of hold at FF, the latter from ``scan_en`` to an SE pin of the ring's chains (run 21,
sign-off). The ``scan_en`` tree reaches 7,341 SE and clock-gate test enable pins, 6,603 on
``clk`` and 738 on ``ring_clk``. The 80 spare flops are scan flops off the chains, with SI and
SE tied low. No test patterns or fault coverage figures have been made.

Power by mode
-------------

The figures come from the power reports of run 21, which take the released netlist with its
extracted parasitics and the activity of the testbench run for each load. Standard cells use the
Liberty view of their corner. The SRAMs have only a typical view, which is also used at SS, so
their figures are estimates.

.. list-table:: Power at SS (run 21)
   :header-rows: 1

   * - load
     - testbench activity
     - standard cells (mW)
     - SRAMs, estimate (mW)
     - total (mW)
     - standard cells, share of full load
   * - full load
     - 8x at the maximum input rate
     - 21.11
     - 10.80
     - 31.91
     - 100%
   * - half load
     - 16x at the maximum input rate
     - 12.37
     - 6.48
     - 18.85
     - 58.6% (limit 60%)
   * - idle
     - stream stopped, slice enabled, clock running
     - 0.74
     - 1.03
     - 1.77
     - 3.5% (limit 12%)

.. list-table:: Power at TT (run 21)
   :header-rows: 1

   * - load
     - standard cells (mW)
     - SRAMs, estimate (mW)
     - total (mW)
     - standard cells, share of full load
   * - full load
     - 26.45
     - 10.80
     - 37.25
     - 100%
   * - half load
     - 15.37
     - 6.48
     - 21.86
     - 58.1% (limit 60%)
   * - idle
     - 0.56
     - 1.03
     - 1.59
     - 2.1% (limit 12%)

At full load the clock tree takes 3.2 mW at SS (15% of the standard cells), and the standard cells
leak 0.23 mW at SS and 0.02 mW at TT. The 840 spare cells and ties draw about 1 uW at SS (run 21,
power reports).

In the ``shift`` mode both clocks run at 100 MHz with every clock gate open. The figures below come
from 512 shifts of random data through all chains after they have filled, in a simulation of the
released netlist (``scripts/shift_power.py``), with the ``shift`` SDC and the extracted parasitics.
The static drop at that power is 0.13% on ``VDD`` and 0.17% on ``VSS`` at SS (0.63 V).

.. list-table:: Power in the shift mode at 100 MHz (run 21, shift power check)
   :header-rows: 1

   * - group
     - SS (mW)
     - TT (mW)
   * - standard cells
     - 3.96
     - 4.76
   * - of it clock tree
     - 0.59
     - 0.72
   * - of it registers
     - 1.33
     - 1.58
   * - SRAMs, estimate
     - 3.19
     - 3.19
   * - total
     - 7.15
     - 7.95

SRAM power
~~~~~~~~~~

In the full-load run four of the eight SRAMs are read in 16 of every 20 cycles, so each SRAM
reads in about 40% of the cycles, and the loader writes set A in about 11%. The SRAM figures
differ by tool and by what they count:

.. list-table:: SRAM row at full load, TT (run 14)
   :header-rows: 1

   * - figure
     - tool
     - what it holds
     - mW
   * - budget
     - the requirements, 4 mW for each SRAM at full read rate
     - 8 x 4 mW
     - 32.0
   * - power reports
     - OpenROAD on the bench activity (``make handoff``)
     - Liberty internal power and leakage of the typical view
     - 10.8
   * - sign-off, instance table
     - sign-off's power run on the bench activity
     - the same, with the switching of the read data nets (0.18 mW)
     - 11.0
   * - sign-off, macro power
     - sign-off's power run
     - the instance table plus the 4 mW for each SRAM that sign-off adds to every instance of
       the macro
     - 43.0

Both Liberty figures are dominated by the clock pin's energy (1.35 pJ an edge), which each SRAM's
own clock gate pulses only in enabled cycles. Neither tool applies the view's energy on the
address and write data pins, about 2.9 mW more at this activity. At a read in every cycle the view
gives about 2.8 mW for each SRAM (3.2 mW with the data pins), within the 4 mW of the
requirements. The chip should budget 32 mW for the SRAM row, which covers every reading of the
typical view, until the SRAMs have a characterised view. The 43.0 mW of sign-off counts the budget
and the Liberty estimate together and is not a figure to add to the chip's budget.

Spare cells and metal-only fixes
--------------------------------

The base layers hold 40 clusters of spare cells, so that a fix found after the base masks are
made needs new masks for the metal and via layers only. A cluster has 19 spares and two ties
(DCU plan, Spare cells). Every spare input is tied low by the cluster's TIELO and every output is
open. The spare flops are scan flops with their clock, D, SI and SE pins on the tie, so they are
outside the clock tree and the scan chains. No row site lies more than 21.6 um from a
cluster (run 21, design figures check).

A metal-only fix is applied by ``make eco-metal METAL_ECO=edits`` from an edit list in ``eco/``. The stage takes
the nearest free spare of the named kind for each edit, moves the spare's inputs from the tie to
the new nets, and routes only the nets that changed. It adds, moves, resizes and removes no cell,
and leaves the fill and ties in place. A fix is meant to change M1 to M4 and V1 to V3 only, so
that it costs four metal and three cut masks. A net that ran above M4 in the base cannot be
edited, the changed nets' guides are lowered to M4, and the cut layers V4 to V6 are blocked
during the routing except at the base's own cuts, so no new shape reaches V4 or above. The router
may still take a base via off V4 when it routes a held net again beside the edits, which the fix
of release 1.2.1 did three times, so a fix can need the V4 and M5 masks as well. The result's
sign-off run holds V5 to M9 unchanged in its ``[frozen]`` table, with the base layers, pins,
outline and logic. The fix of release 1.2 changed M1 to M5 and one via to M6.

An edit list is tied to one base: it carries the SHA-256 checksum of the base's ``8_final.def``,
and the stage stops on any other base. A new base, even from a flow change that moves one cell,
needs a new list from ``make eco-candidates``. The list in ``eco/`` is release 1.2.1's, chosen on
the base that the flow builds at 634bb4a (checksum c69d9cb9...2537, runs record 17), so it stops
on release 1.4's base, which has no fix.

For a metal fix the chip team sends:

- the failing path or the function to change, with the pin names of the released netlist
  (``dcu.v``)
- the corner and mode in which it fails, and the chip-level constraint or load that makes it fail
- for a change of function, the changed RTL or a description that a testbench run can check

The block team then writes the edit list, runs ``make signoff METAL_ECO=edits`` on it, which rebuilds the base
from the released commit before the edits, and returns new GDS, netlist, SPEF and Liberty views. The LEF
abstract does not change. A fix that uses a spare flop also changes the clock tree under that
flop's leaf, and one that splices it into a chain changes the scan chain table.

.. include:: integration_spares.rst

Known weaknesses
----------------

.. list-table:: Known weaknesses (run 21 unless noted)
   :header-rows: 1

   * - item
     - figure
     - what it means for the chip
   * - hold at FF
     - +8.4 ps in ``func``, from ``u_packer.assembly[121]`` to the SI pin of
       ``u_packer.assembly[137]``, inside the block, and +9.0 ps from ``m_ready`` to
       ``u_packer.m_data[250]``; +0.07 ps in ``shift``, from ``scan_en`` to an SE pin of the
       ring's chains; the port paths have 0 ps of minimum input delay
     - more hold uncertainty on the block would break it, and any delay outside the block on
       ``scan_en`` and ``m_ready`` adds to the margin
   * - setup at SS
     - +16.5 ps, from ``gen_lane[4].u_lane.slope_fy[5]`` to
       ``gen_lane[4].u_lane.coefficient[13]``, inside the block
     - none at the ports
   * - port registers off the mean ``clk`` arrival
     - 31.9 ps against the limit of 50 ps in ``func``
     - a chip clock that arrives later at the ``clk`` pin moves every port budget with it
   * - ``t_ready`` output setup at SS
     - +52.5 ps against its 550 ps budget and 10 fF (sign-off's output setup)
     - the DMA's path from the pin must stay within the budget
   * - ``scan_en`` constraints
     - sign-off's constraint check takes the two references of ``scan_en`` in ``shift`` as
       unbounded crossings (its item stays open); every one of the 7,341 endpoints is timed
       against its own clock, and the project's check confirms that
     - the tester must hold ``scan_en`` within 4 ns of both clocks' edges in ``shift``
   * - SRAM timing and power
     - typical-only view, 10% timing derate; at full load 10.8 mW from the view (power
       reports), 32 mW budgeted at 4 mW for each SRAM, 43.0 mW in sign-off, which adds the budget
       to the view
     - budget 32 mW for the SRAM row, and every SRAM figure is an estimate
   * - hold buffers on the ``s_`` ports
     - 1,230 buffers, 0.19 mW at SS at full load (run 14, power check, per instance); 1,952 hold
       buffers in all in run 21
     - none at the ports, the power figures above include them
   * - ``shift`` mode power
     - 3.96 mW of standard cells at SS from zero-delay simulation, glitches not counted
     - budget some margin over the figure for the test mode
   * - cell count
     - 69,538 placed cells without taps and fill (760 spares and 80 ties among them), 65,391
       after synthesis, within the planned size
       of about 76,000 (DCU plan, Planned size), against the first estimate of about 50,000
     - none at the fixed outline
   * - surviving mutants
     - one in the sign-off of run 21: ``gen_lane[7].u_lane.align_valid`` held at 1, whose proof
       in sign-off ends undecided on a loaded machine (decided in runs 14, 18 and 20); the reset
       value of the registered ``s_valid`` survived the control mutants of runs 16 to 18. ``make formal-mutant`` proves both
       equivalent (``MUTANT=input_reset`` and ``MUTANT=align_valid``)
     - none at the ports, as far as is known
   * - layout checks
     - the sign-off DRC deck ran on 83 of the die's 414 windows (run 14), the SRAMs are black
       boxes, and ASAP7 has no device-level LVS deck
     - the chip's own DRC and LVS runs cover the block again
