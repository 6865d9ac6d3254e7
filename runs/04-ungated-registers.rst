04 Port registers after the tree
================================

The clock tree with the SRAM gates at ICGx5 beside their pins (run 03), and global routing with
repair. The detailed router did not start, because this OpenROAD rejects the layer options of
``detailed_route``::

    [ERROR DRT-0509] -bottom_routing_layer is deprecated. Use set_routing_layers command instead.

The layers already come from ``set_routing_layers -signal M2-M7``, so the options were dropped.

Cause
-----

The clock report (``scripts/clock_report.tcl``) showed the registers on port paths up to 68 ps
after the mean ``clk`` arrival at SS, against the sign-off bar of 50 ps (5% of the period). The
late ones are the 24 ungated registers on the root of ``clk`` (synchronisers, reset
synchronisers and the valid bits that drive gate enables). The tree builder balances them
against the gated groups through a chain of 18 delay buffers (``delaybuf_95_clk`` to
``delaybuf_112_clk``, about 23 ps each at SS), which overshoots by three or four of them::

    clk                              6472     502.9     529.8     598.5      95.6
      root                             24     585.9     591.1     598.5      12.6
    ...
    s            clk              327           -6.3           68.3
    t            clk              132           17.3           66.9

A buffer in front of ``u_gate_datapath``, tried first to pull the mean up, only moved it by
14 ps and was dropped.

Fix
---

After the tree, ``flow/cts.tcl`` removes delay buffers from that chain, nearest the registers
first, until ``u_core_reset_sync.u_stage_first`` is within 10 ps of the mean arrival. Four came
out. Global routing at run 03's state gave no overflow and, after repair, a setup WNS of +5.1 ps
and a hold WNS of +10.0 ps at FF.

.. list-table::
   :header-rows: 1

   * - figure (``6_cts.odb``, ``func``)
     - before
     - after
   * - ungated registers, mean arrival at SS
     - 591 ps
     - 502 ps
   * - mean ``clk`` arrival at SS, FF
     - 530 ps, 313 ps
     - 515 ps, 305 ps
   * - worst port register off the mean, SS / TT / FF
     - 68 / 57 / 51 ps
     - 37 / 33 / 30 ps
   * - setup WNS at SS, hold WNS at FF
     - -4.7 ps, +14.8 ps
     - +6.2 ps, +12.2 ps
   * - hold buffers from the tree stage
     - 5,588
     - 6,442

Still open after this run: the worst register clock pin slew at TT is 60.0 ps
(``u_ring_reset_sync.u_stage_first/CLK``, on the unbuffered ``ring_clk`` root net), exactly at
the bar.
