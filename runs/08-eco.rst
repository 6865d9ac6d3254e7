08 ECO after routing
====================

``flow/eco.tcl`` reads ``7_route.odb`` and writes ``7_eco.odb``, which ``flow/finish.tcl`` turns
into the final database. The stage splits or moves clock leaves that are too slow, runs
``repair_design`` and setup and hold repair on extracted parasitics, legalises only the new,
resized and moved cells, and routes again only the nets whose pins changed or moved. Run 05's
routed database (identical to the one rebuilt from a clean checkout, see run 09) went in.

Cause of run 06
---------------

Run 06's re-route grew to over a million violations in its first iteration. Both of its tries
had ``extract_parasitics`` in the same session before routing. It drops the router's patch wires
from the database in memory, so every untouched net lost the small patches that keep its vias at
minimum area. With nothing changed, the same database then routed with no violation. The stage
therefore extracts in an OpenROAD session of its own and only reads the SPEF::

    76 nets to route again
    Completing 30% with 722465 violations.     (extraction in the same session)
    Completing 30% with 113 violations.        (extraction in its own session)

Clock leaves
------------

Sign-off holds register clock pins to 60 ps at TT, and the stage loads only SS and FF, where SS
reads 5 to 8% above TT. A first version upsized the leaf buffers from BUFx12 to BUFx24, and the
worst pin went from 64.0 to 65.5 ps at TT, because the slew at the far pins comes from the leaf
wire. The stage now takes each leaf with a register clock pin over 58 ps at SS, splits its sinks
in two groups by two-means with one centre held at the buffer, and adds a copy of the buffer,
fed from the same parent net, at the centre of the far group. The first try of this left one
buffer with no load, because that leaf's buffer stood 31.8 um from all nine of its sinks. Such a
buffer is now moved to its sinks instead, and a split leaf's own buffer goes to the centre of
its near group::

    clock leaf clknet_3_3__leaf__013649_ (67.3 ps): clkbuf_3_3__f__013649_ moved 31.8 um to its 9 sinks
    clock leaf clknet_3_2_0__013648_ (63.5 ps): clock_split_1 takes 4 of 5 sinks, 42.2 um away
    clock leaf clknet_1_1__leaf_ring_clk_regs (68.7 ps): clock_split_2 takes 2 of 9 sinks, 45.8 um away

Routing
-------

The repair inserted 21 slew buffers on 14 nets, resized 3 cells for slew, swapped 3 to a faster
Vt for setup and inserted 15 hold buffers, so 89 nets were routed again. The first detailed route
stopped with DRT-1231 on a pin of an untouched flop next to a new hold buffer::

    [ERROR DRT-1231] Pin gen_lane\[1\].u_lane.x_b\[12\]$_DFF_P_/SI does not have access point

The nets of that flop lost their wires and the second route ended with 11 violations that fifty
iterations did not clear: four cut spacing errors on V3 and V5, three shorts and four end-of-line
errors on M2. Routing only the violating nets again gave the same 11 at the same places. Seven
of them were not next to any new or moved cell, so the blockage was in the neighbouring wires.
The stage now removes the wires of every net with a pin on a cell within 2 um across or 1 um up
or down of a violation (168 nets) and routes once more, in an OpenROAD session of its own. In the ECO session itself the same
route twice ended on the same 11 violations, while a fresh session that read the written
database went from 656 to 36, 25 and 0 violations.

Most of the violations sit at the top of the east strip beside the SRAM row, around the address
logic of bank 2's set-B SRAM. That logic is placed at x = 205 to 222 um, y = 167 um, 77 um from
its SRAM's address pins at x = 141 um, and ``repair_design`` buffers these nets with a pair of
buffers at either end. They are the same nets as run 05's setup and slew misses. The placement
itself is unchanged in this run.

Results
-------

The "before" column is run 05's database. The "after" column comes from run 09, the rebuild
from a clean checkout, which ran this stage.

.. list-table::
   :header-rows: 1

   * - figure
     - before (run 05)
     - after ECO
   * - setup WNS, TNS at SS
     - -18.0 ps, -37.4 ps
     - +16.9 ps, 0
   * - hold WNS at FF
     - -4.4 ps
     - +4.5 ps
   * - Liberty slew violations at SS, TT, FF
     - 65, 30, 36 pins
     - 0, 0, 0 (electrical passes)
   * - register clock pins over 60 ps at TT
     - 6 (worst 64.0 ps)
     - 0 (worst 47.9 ps)
   * - router violations
     - 0
     - 0 (sign-off DRC 0)

Open items
----------

- The bank 2 set-B address logic should be placed next to its SRAM. The ECO buffers these nets
  after the fact.
- The ECO session judges clock-pin slew at SS only. TT is judged by the sign-off run.
