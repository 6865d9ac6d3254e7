18 The clean call of release 1.2.1
==================================

Run 18 judges the commit that carries release 1.2.1's views and recorded figures (634bb4a) from
a clean clone with an empty build folder and an empty ``HOME``, by ``make signoff THREADS=8``.

How it ran
----------

The first ``make signoff`` call built the design from synthesis to the first repair pass
(``7_eco``). In the second repair pass (``7_eco2``) the kernel stopped its router for want of
memory (``Out of memory: Killed process ... openroad.bin``, 14.9 GB resident), because run 17's
ECO router and a release run of exp17i's build were running beside it on the 48 GB machine. A
second ``make signoff THREADS=8`` call on the same clone and build folder went on from
``7_eco2``: every earlier stage was kept, since its stamp (the hash of its inputs) was unchanged.
So run 18 is a clean clone and an empty build folder, but two ``make signoff`` calls, not one.
Run 17 is the one-call build from an empty folder (runs record 17), and its outputs are compared
with run 18's below.

Stage times of the two calls together: 80 s for synthesis, 1,441 s for routing, 742 s for the
second repair pass (the call that finished it), 961 s for the metal-only ECO; the sign-off runs
and own checks started at 09:41 and ended at 10:17.

Result
------

::

   SIGNOFF PASS dcu: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS dcu-eco: 31 passed; not applicable: antenna, levels, faults
   PASS design_figures
   PASS reset_xcheck
   PASS scan_shift_check
   PASS power_ratio
   PASS shift_power
   sign-off 0, ECO sign-off 0, checks 0

``rebuilt`` passed in both (the committed views equal the built ones) and so did ``record``
(every main figure equals its recorded value). ``frozen`` of the ECO result held V5 to M9, the
base layers, pins, outline and logic, with 133 nets routed again and no cell added, moved,
resized or removed.

Against run 17 and exp17i: ``8_final.def`` has the edit list's checksum (c69d9cb9...2537),
``9_eco_metal.def``, the three views and the picture are byte-equal, and every recorded figure is
the same.

The release runs on the build (``signoff run signoff/dcu.toml --release`` and
``signoff/dcu_eco.toml --release``, 3 threads each, own output folders), started while run 18's
own sign-off runs were still going:

::

   SIGNOFF PASS dcu: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS dcu-eco: 31 passed; not applicable: antenna, levels, faults

``make handoff HANDOFF_RUN="run 18"`` on the build: the read-back passed (789 ports in every
view, every data port timed in both models) and so did the spare table (40 clusters, 48 spares
used). The generated tables ``doc/integration_ports.rst`` and ``doc/integration_spares.rst`` that
it wrote are the ones committed with this record.

Release 1.2 against 1.2.1
-------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - 1.2 (run 16)
     - target of 1.2.1
     - 1.2.1 (run 18)
   * - edit list
     - chosen on exp16's base
     - chosen on the base the flow builds, tied to it
     - 48 edits chosen on c69d9cb9...2537; the stage refused release 1.2's base (runs record 17)
   * - worst hold at FF, ECO result
     - +10.0 ps
     - >= +12 ps, every base endpoint under +12 ps mended with spares
     - +12.683 ps; the 47 endpoints under +13.0 ps, 47 spares
   * - worst setup at SS, ECO result
     - +20.1 ps
     - no worse than the base
     - +20.113 ps against the base's +20.127 ps: missed by 0.014 ps
   * - layers that the ECO changes
     - M1 to M6, held layers set after the run
     - M1 to M4, else M5 with V5 and up held
     - new shapes on M1 to M4 only; three base VIA45 removed (V4, M5); V5 to M9 held and
       unchanged
   * - port registers off the mean ``clk`` arrival
     - 40.3 ps
     - <= 35 ps, cause found
     - 20.2 ps (cause: runs record 17)
   * - one clean call
     - none
     - one ``make signoff``, clean clone, empty build, SIGNOFF PASS for both
     - SIGNOFF PASS for both, own checks pass; two ``make signoff`` calls (memory)
   * - spares, distance, mean ``clk`` arrival, hold buffers
     - 1.08%, 21.6 um, 343.9 ps, 2,534
     - >= 1% with two flops a cluster, <= 30 um, <= 380 ps, <= 3,500
     - 1.08%, 21.6 um, 344.0 ps, 2,535
   * - full load at SS, idle, half load, gating
     - 21.03 mW, 3.5%, 58.8%, 99.4%
     - <= 22.9 mW, <= 12%, <= 60%, >= 95%
     - 21.04 mW, 3.5%, 58.8%, 99.4%
