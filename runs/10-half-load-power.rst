10 Half-load power and SRAM control placement
==============================================

Run 09's final netlist took 60.1% of full-load standard-cell power at half load at SS (59.3% at
TT) against the 60% limit. Run 08 also left the address logic of bank 2's set-B SRAM 77 um from
its pins, repaired by ECO buffers. This run rebuilt the design from synthesis with the changes below
and compared the power-ratio check on the clock-tree database (``6_cts.odb``, placement
parasitics) before and after each of them.

Half-load power
---------------

The plan's budget put the excess of half load over 50% in the lane group's first-level tree, open
for 26 of 40 cycles at 16x. Splitting that gate in two at the multiply (each half open for 21 or
22 of 40 cycles) was tried first. It moved the lane group's clock buffers from 0.22 to 0.09
points of excess, but half load read 60.2% at SS against 60.0% for the single gate, because the
rest of the build moved by more than that.

The check's per-instance figures, sorted by cell kind and group, then showed where the excess
over half of full load really lies (SS, points of full load, split gate, before the fix below)::

    kind and group        full    half    idle   excess
    clock buffers, rest   11.32    7.44    3.15    1.77
    comb, input            2.78    2.91    0.09    1.52
    buffers, rest          4.77    3.81    0.22    1.42
    flops, input           2.62    2.60    0.13    1.29
    flops, rest            5.73    3.71    0.99    0.84
    clock buffers, input   1.47    1.46    0.06    0.73

The tree builder's delay buffers, 140 BUFx12 in 34 chains, took 649 uW at full load, 549 uW at
half load and 403 uW idle (27% of idle power), because the chains ahead of the SRAM gates and the
ungated registers toggle on every edge. ``flow/cts.tcl`` now swaps every buffer of a chain but
its last to BUFx4, which gives about the same stage delay, and removes buffers from a chain while
its sinks arrive more than half a stage later than before. On the tree of the split-gate build
that swapped 101 buffers in 19 chains and removed 11, and every chain's sinks stayed within 11 ps
of their arrival before the swap.

A second cause was tried and dropped. The table loader's 128-bit port register is enabled by
``ready``, which is high whenever no table is pending, so its second-level gate clocks it on
almost every cycle at every load (the loader's flops took 145 uW idle). Enabling it by
``t_valid`` as well put the port into that gate's enable. The gate's clock arrives 271 ps after
the source at SS, 230 ps before the mean register arrival, against which the port's 550 ps are
counted, and the path failed by 155 ps before repair and 95 ps after it::

    546.2  546.2   clock network delay (propagated)
    550.0 1096.2 ^ input external delay
     92.7 1188.9 ^ t_valid (in)
     44.5 1233.4 ^ input495/Y (BUFx2_ASAP7_75t_L)
     60.1 1293.4 ^ _114049_/Y (AND2x2_ASAP7_75t_L)
     21.5 1314.9 ^ u_loader.clock_gate_5/ENA (ICGx1_ASAP7_75t_R)
    270.8 1270.8   clock network delay (propagated)
    -81.3 1159.4   library setup time
                   -155.5 slack (VIOLATED)

The change was reverted before routing.

.. list-table:: Power-ratio check on ``6_cts.odb`` (placement parasitics)
   :header-rows: 1

   * - build
     - half load, SS
     - half load, TT
     - idle, SS
   * - run 09's scripts and RTL
     - 60.0%
     - 59.2%
     - 5.6%
   * - lane gate split, SRAM control placement
     - 60.2%
     - 59.4%
     - 6.2%
   * - and the delay-buffer swap
     - 59.8%
     - 59.0%
     - 5.3%

The final figures, on the routed netlist with its SPEF, are in the results below.

SRAM control placement
----------------------

The address, enable and clock-gate logic of every bank, not only bank 2, was placed at the top of
the strips beside the SRAM row, level with its pins, because the soft blockage kept global
placement out of the whole pin channel. On run 09's flow the driver of an SRAM address pin was up
to 90 um from it. The channel's soft blockage now stops 1 um above the write data pins, and the
strips beside the SRAM row have no rows. A hard blockage on the strips alone was tried first.
Global placement still left 15 to 33 cells in it, and detailed placement failed on them
(DPL-0036), partly input buffers of ``t_`` pins that stood above the strips. The ``t_`` and
``ring_`` pins are therefore held above the SRAM row, where the plan has them.

After detailed placement every address, enable and clock-gate driver stands within 9.4 um of its
SRAM pin, against 20 to 90 um before. The floorplan check now fails on any row or legalised cell
beside the SRAM row and on a north pin outside the row's span, and it failed on the placed
database that run 09's scripts give (624 rows, 3,042 cells, 24 pins).

The north pins cost power: their nets now run down the channels, and the buffers that repair put
on them (``wire``, ``input`` and ``load_slew`` cells) took about 250 uW more than before at full
and half load alike, about 0.4 points of half load.

Results
-------

Run 10 was built stage by stage on the scripts above, not by one ``make signoff``. Its ECO stage
ran twice: the first pass read ``7_route.odb``, and its router violations (259 in the ECO session
itself) went to 0 in a session of its own that routed 5,716 nets again. It left hold at FF 8.7 ps
short on 13 endpoints and setup 2.6 ps short (``t_data[6]`` to ``u_loader.beat_data[6]``) in a
sign-off run. A second pass of the same script on the first pass's database added 54 hold
buffers, changed 61 cells and routed 119 nets again, with no router violation. The ECO stage has
run both passes since.

.. list-table:: Final database of run 10
   :header-rows: 1

   * - figure
     - value
   * - setup WNS at SS (flow report, extracted)
     - +11.1 ps
   * - hold WNS at FF, at SS (flow report)
     - -5.0 ps (TNS -7.1 ps), +9.0 ps
   * - half load, idle at SS (``make -f checks.mk check-power``)
     - 60.01% (14.998 of 24.993 mW), 6.0%
   * - half load, idle at TT
     - 59.2%, 3.6%
   * - scan shift, four-state reset, design figures
     - pass

The whole sign-off run (``--record``) passed every item it reached but ``slack``, which failed
hold at FF in both modes by 4.98 ps on 4 endpoints (7.07 ps in all). The worst path runs from
``gen_lane[6].u_lane.align_tag`` to the SI pin of ``gen_lane[6].u_lane.gather_valid``. The second
pass repaired hold against the first pass's extraction, and its own clock-leaf split and route
then moved these paths. The machine stopped before ``drc``, ``goals``, ``record`` and ``levels``
had reported, so the run left no record and none of these items was seen on run 10.
