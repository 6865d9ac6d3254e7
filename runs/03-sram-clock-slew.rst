03 Clock tree with the gates as placed
======================================

The clock tree of ``5_place.odb`` with every first-level gate where placement put it, then
global routing. Detailed routing was not reached: fill placement stopped the run.

Cause
-----

Each SRAM gate (ICGx1) drives only its SRAM's clock pin, 25 fF at the top of the pin channel,
over a few microns of wire. The tree builder leaves such a net alone, so the SRAM clock pins
came out far above the Liberty limit and the 60 ps sign-off bar at typical::

    gen_bank[2].u_bank.u_gate_b.u_icg/GCLK  320.00  626.48 -306.48 (VIOLATED)
    gen_bank[1].u_bank.u_gate_a.u_icg/GCLK  320.00  621.77 -301.77 (VIOLATED)

Fill placement then failed because only the RVT fill cells were offered, while the rows also
hold LVT and SLVT cells::

    [ERROR DPL-0050] No fillers found for LVTN.

Global routing itself was clean (no overflow, 14.3% of the M2 to M7 resources used), with a
setup WNS of -24.6 ps and TNS of -485 ps at SS before any repair at that stage. Hold repair after
the tree inserted 6,348 buffers, most of them on scan paths between gate groups.

Fix
---

- Before the tree is built, the SRAM gates are sized to ICGx5 and moved beside their SRAM's
  clock pin.
- Global routing is followed by setup and hold repair under incremental global routing.
- Fill cells of all three Vt flavours are offered.

.. list-table::
   :header-rows: 1

   * - figure
     - gates as placed
     - SRAM gates at ICGx5, beside the pin (run 04)
   * - worst SRAM clock pin slew, SS
     - 626 ps
     - 66 ps
   * - worst SRAM clock pin slew, TT
     - 338 ps
     - 42 ps
   * - setup WNS after the tree (SS)
     - -1.9 ps
     - -4.7 ps
   * - hold WNS after the tree (FF)
     - +14.8 ps
     - +14.8 ps
