01 Trial placement
==================

The first full-size netlist, nine lanes, taken through synthesis, floorplan, power grid, scan
stitch and placement at 1.0 GHz (``make place`` on commit 96b94c3, 8 threads).

.. image:: ../doc/dcu_placed.png
   :width: 400

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - synthesised cells (all, without buffers and ties)
     - 65,374, 61,829
   * - flip-flops, clock gates
     - 7,225, 140
   * - placed cells, cell area
     - 66,230, 8,751 um2
   * - core, start utilisation
     - 220.75 x 170.64 um, 52.55%
   * - SLVT share
     - 0.1% (34 cells, all from repair)
   * - scan chains
     - 32, 215 to 367 flops (chains 30 and 31 hold the 733 ``ring_clk`` flops)
   * - setup WNS, TNS at SS
     - +21.0 ps, 0
   * - hold WNS at FF, at SS
     - +5.0 ps, +19.5 ps
   * - static IR drop (flow estimate, 10% activity, SRAMs at their Liberty power)
     - 1.44% VDD, 1.49% VSS (estimate)

The binding paths are the lanes' first multiply stage::

    gen_lane[1].u_lane.partial_low[21]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  947.13  926.11   21.01 (MET)
    gen_lane[5].u_lane.coefficient[13]$_DFF_P_/D (SDFHx2_ASAP7_75t_R)  931.94  906.18   25.76 (MET)

About 216 ps of the 926 ps arrival sits in the coefficient flop and its buffer to 22 loads.

What decided something
----------------------

- **Lane stages.** Written as the plan first staged them, the x and y interpolation stages of one
  lane came to 1,100 to 1,160 ps. The corner differences moved ahead of the transport register,
  the fractions are picked there by the beam's tag, and b - a got its own stage, with the
  latency unchanged at 28 cycles.
- **ABC script.** A delay script on LVT and RVT only took the worst lane stage from 1,072 to
  740 ps at lower area. Given SLVT as well, ABC used 32% SLVT and came out slower, so SLVT comes
  only from repair.
- **Fraction fan-out.** With the first ABC script the context fractions fanned out from the
  sequencer to nine lanes for about 450 ps and WNS was -351 ps. Picking the fraction once in each
  lane's transport stage removed that path.

Lane decision
-------------

Nine lanes overshoot the estimate of about 50,000 placed cells by 16,230, against half a lane
of about 2,570 (one lane is 5,140 synthesised cells). The plan allows eight lanes only past that
point, and we keep nine. Eight lanes save one lane but add a 9:1 rotation of the corner words,
fractions and pixel in every lane, a held bank word and a two-cycle beam sum, so they would not
come materially nearer the estimate. The overshoot sits in the lane arithmetic: a synthesis
that stops before flattening gives 4,935 cells a lane, 44,415 for nine, of 65,885. The
placed-cell figure stays an open item against the estimate.

Not checked in this run
-----------------------

- Clock tree, routing and extracted timing (ideal clocks only).
- Shift-mode timing (OpenSTA passes no edge through a clock gate with SE held at 1, so only the
  sign-off run times it).
- The power ratios and the SRAM read path on real SRAM corners.
