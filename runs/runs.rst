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
   * - 02 gates at the root
     - RTL b125810, stage scripts before 9f44eb6
     - clock tree, stopped in setup repair
     - -868 (before repair)
     - -4,792
     - not reached
     - not routed
     - not routed
     - not measured
     - 02-gates-at-root.rst
   * - 03 gates as placed
     - RTL b125810, stage scripts before 9f44eb6
     - global route, stopped at fill
     - -24.6 (global route, before repair)
     - -485
     - +14.8 (tree)
     - 0
     - not routed
     - not measured
     - 03-sram-clock-slew.rst
   * - 04 SRAM gates at ICGx5
     - RTL b125810, stage scripts before 9f44eb6
     - global route, stopped at detailed route
     - +5.1 (global route)
     - 0
     - +10.0
     - 0
     - not routed
     - not measured
     - 04-ungated-registers.rst
   * - 05 route
     - 9f44eb6 (RTL b125810)
     - GDS
     - -18.0 (extracted)
     - -37.4
     - -4.4
     - 0
     - 0
     - 21,048 with the SRAMs
     - 05-route.rst
   * - 06 repair after route
     - RTL b125810, stage scripts before 9f44eb6
     - detailed route, stopped
     - +13.1 (placement only)
     - 0
     - +5.2
     - not measured
     - over 1,000,000 in the first iteration
     - not measured
     - 06-repair-after-route.rst
   * - 07 bus ports kept
     - d6c7710
     - detailed placement
     - +21.0
     - 0
     - +5.0
     - not routed
     - not routed
     - 8,751
     - 07-bus-ports.rst
   * - 08 ECO after routing
     - 6957a7a
     - GDS
     - +16.9 (sign-off, SS)
     - 0
     - +4.5
     - 0
     - 0
     - 9,650 cells, 21,052 with the SRAMs
     - 08-eco.rst
   * - 09 make signoff from a clean checkout
     - 6957a7a (pending and checks fix after it)
     - GDS, whole sign-off run
     - +16.9
     - 0
     - +4.5
     - 0
     - 0
     - 9,650 cells, 75,869 placed cells
     - 08-eco.rst; runs/signoff.csv
   * - 10 half-load power and SRAM control placement
     - 05eb180 and the ECO second pass of 1de7442
     - GDS, whole sign-off run stopped by the machine before drc
     - +11.1 (flow report)
     - 0
     - -5.0
     - 0
     - 0
     - 9,662 cells
     - 10-half-load-power.rst
   * - 11 Vt swap after the ECO, rebuilt from an empty build folder
     - bfbf255
     - GDS, whole sign-off run
     - +4.8 (sign-off, SS)
     - 0
     - +1.1
     - 0
     - 0
     - 9,662 cells, 75,727 placed cells
     - 11-vt-swap.rst; runs/signoff.csv
   * - 12 port reference, table port registers under their pins, scan order
     - 98fc0cb, continued from the Vt stage on a16073d
     - GDS, whole sign-off run
     - +18.2 (sign-off, SS)
     - 0
     - +5.7
     - 0
     - 0
     - 9,546 cells, 74,486 placed cells
     - 12-closure.rst
   * - 13 one ``make signoff`` call from a clean clone, then the release run
     - a16073d; release run on 5e2267b
     - GDS, whole sign-off run, release run
     - +18.2 (sign-off, SS)
     - 0
     - +5.7
     - 0
     - 0
     - 9,546 cells, 74,486 placed cells
     - 12-closure.rst; runs/signoff.csv
   * - exp14 tree versions and variants, clock tree stage and global route only
     - 52a6d74 and the uncommitted edits before it
     - global route
     - +3.1 (global route)
     - 0
     - +5.7 (global route)
     - 0
     - not routed
     - not measured
     - 14-designed-tree.rst
   * - 14 clock tree designed from the gates, one ``make signoff`` call from a clean clone, then
       the release run
     - dbbcf0d; release run on fccd470
     - GDS, whole sign-off run (``rebuilt`` failed on release 1.0's views), release run
     - +19.4 (sign-off, SS)
     - 0
     - +8.9
     - 0
     - 0
     - 9,055 cells, 69,329 placed cells
     - 14-designed-tree.rst; runs/signoff.csv
   * - 15 the same call from a clean clone of fccd470, with run 14's views committed
     - fccd470
     - GDS, whole sign-off run
     - +19.4 (sign-off, SS)
     - 0
     - +8.9
     - 0
     - 0
     - 9,055 cells, 69,329 placed cells, final database identical to run 14's
     - 14-designed-tree.rst
   * - exp16 spares from run 14's global placement, the metal-only ECO and its sign-off checks
     - e585e15 and the uncommitted edits before ede5c26
     - GDS, whole sign-off run of the base, ECO result with ``--only`` checks
     - +20.0 (flow, SS); +20.2 after the ECO
     - 0
     - +8.2; +10.1 after the ECO
     - 0
     - 0 (router)
     - 9,145 cells
     - 16-spares-metal-eco.rst
   * - 16 spares and the metal-only ECO, one ``make signoff`` call from a clean clone, then the
       release runs of the base and the ECO result
     - f85ea87; release runs on 37ce9d7
     - GDS of base and ECO result, two whole sign-off runs (``rebuilt`` failed on release 1.1's
       views, ``frozen`` on one via to M6), release runs
     - +20.1 (sign-off, SS)
     - 0
     - +7.6 base, +10.0 ECO result
     - 0
     - 0
     - 9,145 cells, 70,142 placed cells, 760 spares
     - 16-spares-metal-eco.rst; runs/signoff.csv
   * - exp17a and exp17n, release 1.2's flow with and without spares from one global
       placement, and the clock check of exp17a
     - 466b127 (exp17n with ``SPARES=none``)
     - GDS; ``--only clocks`` on exp17a
     - +20.1 and +19.9 (flow, SS)
     - 0
     - +7.6 and +8.9
     - 0
     - 0 (router)
     - run 16's and run 14's figures; port registers 40.3 and 30.8 ps off the mean
     - 17-eco-on-its-base.rst
   * - exp17b, the base with late port registers moved after routing, and its whole sign-off
     - 2ed4fa0, from exp17a's routed database
     - GDS, whole sign-off run with ``--record`` (SIGNOFF PASS)
     - +20.1 (sign-off, SS)
     - 0
     - +7.65
     - 0
     - 0
     - 9,145 cells; port registers 20.1 ps off the mean
     - 17-eco-on-its-base.rst
   * - exp17c and exp17d, the 47-edit metal-only ECO on exp17b's base, special-wire routing in two
       passes and then steered incremental routing
     - da7fd7c (exp17c); bfaefa3 (exp17d)
     - ECO result; exp17c's sign-off failed ``routing`` (146); exp17d passed ``routing``,
       ``equiv``, ``slack``, failed ``frozen`` on V4 to M6
     - +19.3 (flow and sign-off, SS)
     - 0
     - +12.8 and +12.6 (sign-off)
     - 0
     - 0 (router)
     - 47 spares taken, no cell added
     - 17-eco-on-its-base.rst
   * - exp17e, the hold edits with cuts V4 to V6 blocked but at the base's vias
     - 613f632's stage without edit 48
     - ECO result; ``--only frozen,equiv,routing,slack``: ``frozen`` (V4 up held) failed on
       three VIA45 gone from held nets, the rest passed
     - +19.44 (sign-off, SS)
     - 0
     - +12.58 (sign-off)
     - 0
     - 0 (router)
     - 47 spares taken; changed nets on M2 to M4
     - 17-eco-on-its-base.rst
   * - exp17f to exp17h, setup edits on lane 5's path
     - 613f632's stage with trial lists
     - ECO result (exp17f refused by the stage: net on M5)
     - +20.1 (flow, SS) in exp17g and exp17h
     - 0
     - +12.7 (flow)
     - 0
     - 0 (router)
     - 48 and 49 spares taken
     - 17-eco-on-its-base.rst
   * - 17 (first try) record run, one ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone, stopped
     - da7fd7c
     - base GDS (checksum equal to exp17b's), stopped in the ECO stage
     - not judged
     -
     -
     -
     -
     -
     - 17-eco-on-its-base.rst
   * - exp17i, 613f632's ECO, views and both sign-off runs with ``--record`` on exp17b's build
     - 613f632
     - ECO result, views, two whole sign-off runs (``rebuilt`` failed on release 1.2's views)
     - +20.113 (sign-off, SS)
     - 0
     - +12.683 (sign-off)
     - 0
     - 0
     - 48 spares taken; views, csv and picture committed in 634bb4a
     - 17-eco-on-its-base.rst
   * - 17 record run, one ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone
     - 613f632
     - GDS of base and ECO result, two whole sign-off runs (``rebuilt`` failed on release 1.2's
       views), own checks
     - +20.127 base, +20.113 ECO result (sign-off, SS)
     - 0
     - +7.65 base, +12.683 ECO result
     - 0
     - 0
     - 70,143 placed cells; outputs byte-equal to exp17i's
     - 17-eco-on-its-base.rst; runs/signoff.csv
   * - 18 clean call of 634bb4a from a clean clone, two ``make signoff`` calls (the first
       stopped for memory), then the release runs and the hand-off on its build
     - 634bb4a
     - GDS of base and ECO result, two whole sign-off runs (SIGNOFF PASS both), own checks,
       release runs, hand-off read-back
     - +20.127 base, +20.113 ECO result (sign-off, SS)
     - 0
     - +7.65 base, +12.683 ECO result
     - 0
     - 0
     - outputs byte-equal to run 17's
     - 18-clean-call.rst
   * - 19 new layout from synthesis with the repaired loader and ring, record run
     - 6d3f376 (flow), 7834962 (its views)
     - GDS, whole sign-off run (OPEN on ``constrained``, ``rebuilt`` failed on release 1.2.1's
       views), own checks, hand-off read-back
     - +12.5 (sign-off, SS)
     - 0
     - +8.6 (``func``), +1.4 (``shift``)
     - 0
     - 0
     - 9,140 (70,055 placed cells)
     - 19-repaired-rules.rst; runs/signoff.csv
   * - 20 clean call of 7834962, one ``make signoff`` from a clean clone
     - 7834962
     - GDS, whole sign-off run (OPEN on ``constrained``; ``rebuilt`` and ``record`` pass), own
       checks
     - +12.5 (sign-off, SS)
     - 0
     - +8.6 (``func``), +1.4 (``shift``)
     - 0
     - 0
     - outputs byte-equal to run 19's
     - 19-repaired-rules.rst
   * - 21 new layout from synthesis with the loader's late count held until the first table
       beat after a core reset, record run from an empty build folder and ``HOME``
     - 789769e (flow and RTL), 18db567 (bench), 91cf3de (its views)
     - GDS, whole sign-off run (OPEN on ``constrained``, ``rebuilt`` failed on release 1.3's
       views), own checks, hand-off read-back
     - +16.5 (sign-off, SS)
     - 0
     - +8.4 (``func``), +0.07 (``shift``)
     - 0
     - 0
     - 9,108 (69,538 placed cells)
     - 21-restart-after-reset.rst; runs/signoff.csv
