11 Vt swap after the ECO
========================

Run 10 left two misses: hold at FF 5.0 ps short on 4 endpoints after the second ECO pass, and
half load at 60.01% of full load at SS. This run rebuilt the design from an empty build folder
with ``make route``, ``make eco``, ``make vt`` and ``make signoff SIGNOFF_FLAGS=--record`` on
8 threads, all on the committed scripts. Up to the second ECO pass it repeated run 10 (the same
54 hold buffers, 61 changed cells and 119 nets routed again in the second pass, and the same
timing and power figures), so run 10's misses are the starting point below.

Cause
-----

Both misses are small, and both can be met without touching the routing. At SS, leakage is the
same at every load, so it pulls the half-load ratio towards 100%. The standard cells leaked
0.375 mW at SS on the placed database, 0.318 mW of it in 24,277 LVT cells (13 nW each against
1.2 nW for an RVT cell). Half load needs only 67 uW less leakage at SS to reach 59.9%::

    (14.998 - X) / (24.993 - X) <= 0.599   gives   X >= 0.067 mW

The kit's three Vt flavours share one footprint and pin geometry, and the DRC deck checks the Vt
layers only for overlap, which a cell outline never gives. A swap is therefore a change of master
on the routed database, with no new routing. A slower cell on a path only adds to hold slack, so
the same swaps serve the hold misses.

Stage
-----

``flow/eco_vt.tcl`` reads the second ECO pass's database with its extraction and:

1. leaves every cell from the clock ports to the register clock pins alone (1,946 cells)
2. swaps LVT cells to RVT, and SLVT to LVT, where the worst path through the cell has 50 ps or
   more of setup slack at SS (18,247 cells)
3. swaps back the cells on any path that then ends under 20 ps, until none is left (18 rounds,
   3,490 cells back)
4. swaps cells with 30 ps of setup slack on each hold path still under 3 ps, one cell a round
5. swaps back the driver of any net whose slew or capacitance limit the swaps broke

A swap drops the parasitics of the nets on the cell's pins in the OpenROAD session, and the
first version timed the swapped cells without their wires. On the clock-tree database its setup
WNS read -91 ps in the session and -151 ps after a fresh estimate. The stage now reads the SPEF
again after every group of swaps. Step 5 found 4 nets over the slew limit, 347.9 ps against
320 ps at worst (``place9834/A``), and swapped their drivers back. Two of them were the two cells
that step 4 had swapped. After step 2 no hold path was under 0 ps at either corner, and two
were under 3 ps.

Results
-------

.. list-table:: Before and after the Vt swap (flow reports, extracted)
   :header-rows: 1

   * - figure
     - second ECO pass (``7_eco2.odb``)
     - final (``8_final.odb``)
   * - setup WNS at SS
     - +11.1 ps
     - +15.2 ps (+11.2 ps on the ECO extraction)
   * - hold WNS at FF
     - -5.0 ps (TNS -7.1 ps)
     - +1.1 ps
   * - hold WNS at SS
     - +9.0 ps
     - +12.1 ps
   * - LVT, RVT, SLVT cells
     - 21,063, 54,107, 556
     - 6,493, 68,768, 465
   * - half load at SS, TT
     - 60.01%, 59.2%
     - 59.65% (14.453 of 24.231 mW), 59.2%
   * - idle at SS, TT
     - 6.0%, 3.6%
     - 5.1%, 3.6%

The power figures come from ``make -f checks.mk check-power`` on each database with its
extraction.

The whole sign-off run (``--record``) on the final database passed every check but ``slack``,
which failed only because the pending row for hold at FF no longer matched a failure. With the
pending list emptied, the same run on the same database ended::

    PASS  slack        42 of 42 items passed, 164 s
    PASS  power        4 of 4 items passed, 651 s
    PASS  drc          3 of 3 items passed, 960 s
    SIGNOFF PASS dcu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Sign-off read setup at SS as +4.8 ps, on ``t_data[104]`` to ``u_loader.beat_data[104]``, where
the flow's own report gave +15.2 ps. The flow times the ``t_`` ports against its own clock
latency and sign-off against the mean arrival at the port registers, and run 10's first ECO pass
had its sign-off setup miss on the same kind of path. Hold at FF read +1.1 ps in both. The
project's own checks passed on the final database: scan shift through all 32 chains, the
four-state reset run, the design figures (99.4% of flops behind clock gates, 0.6% SLVT) and the
power ratios.

Hold at FF is left with 1.1 ps. The worst path, from ``gen_lane[5].u_lane.coefficient[9]`` to
the SI pin of ``gen_lane[5].u_lane.transport_valid``, runs through a BUFx5 that drives 29
coefficient loads on a setup-critical net, so neither it nor the launching flop could be
swapped.
