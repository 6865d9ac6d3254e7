16 Spare cells and a metal-only ECO
===================================

Release 1.1 had no spare cells, and its only ECO stage (``flow/eco.tcl``) adds, moves and resizes
cells, so any fix after the base masks would have needed every mask again. This record covers the
spare clusters (``flow/spares.tcl``, ``SPARES=clusters``), the metal-only ECO stage
(``flow/eco_metal.tcl``, ``eco/edits.tsv``), the experiment that judged both on the full design
(exp16), and run 16, which builds and signs off release 1.2.

Spares at placement and global route (exp16)
--------------------------------------------

exp16 started from run 14's global placement (the same inputs, so the same database) and ran
the flow with the spares on 8 threads. Placement put the 40 clusters within 1.8 um of their
centres. The spares changed nothing that matters at the clock tree stage or at global route:

.. list-table:: exp16 against run 14 (flow reports)
   :header-rows: 1

   * - figure
     - run 14
     - exp16
   * - placement: setup, hold at FF (ps)
     - +20.8, +5.1
     - +20.8, +5.1
   * - clock tree: setup, hold at FF (ps)
     - +8.4, +5.0
     - +8.3, +5.0
   * - clock tree: mean ``clk`` arrival, SS (ps)
     - 373.3
     - 373.6
   * - global route: setup, hold at FF (ps)
     - +5.0, +9.8
     - +5.0, +9.1
   * - global route: overflow, wire length
     - 0, 472,600 um
     - 0, 473,349 um
   * - final: setup, hold at FF (ps)
     - +19.9, +8.9
     - +20.0, +8.2

Sign-off of the base with spares
--------------------------------

The first whole sign-off run of exp16's base failed three checks on the spares:

::

   FAIL  grid         6 of 7 items passed
           fail pins: 1520 supply pins are on no net of their kind (global_connect ties cells that were added late)
   ERROR ir           0 of 1 items passed
   FAIL  constrained  16 of 19 items passed
           fail clock/func: 80 register clock pins have no clock: spare_00_SDFHx1_0/CLK, ...

Two causes. ``global_connect`` skips dont_touch cells, so the 760 cells that were set dont_touch
as they were made had no supply. And the flops' CLK is a clock pin, not a signal pin, so the
script left it open, and the timer saw an unclocked register. The script now ties every input
pin, clock pins too, and joins the supplies before it sets dont_touch. On exp16's base patched the
same way, structure, grid, constrained, power and IR drop passed (``--only``). The other failure,
``rebuilt``, was expected, because the committed views were release 1.1's.

Metal-only ECO on exp16's base
------------------------------

The edit list takes the seven weakest hold endpoints at FF and the worst setup path of exp16's
base. The hold edits put one spare BUFx2 ahead of the endpoint. The setup edit moves the four
other loads of ``gen_lane[2].u_lane.slope_a[8]`` behind a spare BUFx2, so its QN drives the
critical NOR2 and one short wire. The stage took 698 s on 8 threads, and 21 nets were routed
again with no router violation.

.. list-table:: exp16, slack through each edited pin before and after (ps, flow's extraction)
   :header-rows: 1

   * - edit
     - pin
     - hold FF before
     - after
     - setup SS before
     - after
   * - 1
     - ``gen_lane[8].u_lane.slope_a[0]/D``
     - +8.2
     - +32.8
     - +838.1
     - +780.8
   * - 2
     - ``u_packer.assembly[79]/SI``
     - +9.0
     - +25.3
     - +872.5
     - +835.7
   * - 3
     - ``u_packer.assembly[3]/SI``
     - +10.0
     - +23.7
     - +852.4
     - +821.8
   * - 4
     - ``u_loader.beat_data[19]/D``
     - +10.0
     - +31.8
     - +188.3
     - +137.6
   * - 5
     - ``u_packer.assembly[232]/SI``
     - +10.5
     - +36.2
     - +870.4
     - +813.3
   * - 6
     - ``u_packer.assembly[177]/SI``
     - +10.6
     - +30.7
     - +871.9
     - +826.7
   * - 7
     - ``gen_lane[4].u_lane.slope_fy[2]/SI``
     - +10.6
     - +26.4
     - +259.3
     - +227.4

Over the design, setup went from +20.0 to +20.2 ps, where other lane paths now bound it, and
hold at FF from +8.2 to +10.1 ps.

Sign-off's ``[frozen]`` check on this result kept the base layers, pins, outline and logic, and
read the changes layer by layer:

::

   FAIL  frozen       12 of 15 items passed
           fail layer/M1: 18 changes: _013870_ (VIA12 new at 196.479 58.707), ...
           fail layer/V4: 4 changes: eco_metal_net_1 (VIA45 new at 89.196 54.3), ...
           fail layer/M5: 4 changes: eco_metal_net_1 (VIA45 new at 89.196 54.3), ...

``layers`` names the layers that must stay as they were, and the first configuration had listed
the ones that the edits use. The new wires touch M1 to M5 and nothing above, and the router moved
no neighbour, so the configuration now holds V5 to M9. Equivalence, LVS and slack passed on the
same result.

Run 16
------

Run 16 is one ``make signoff SIGNOFF_FLAGS=--record`` call on 8 threads from a clean clone of
f85ea87 with an empty build folder. The flow took 5,851 s to the views, of which the metal-only
ECO stage took 774 s and its GDS 10 s. The base and the ECO result were then judged side by side
with the project's own checks.

::

   SIGNOFF FAIL dcu (not signed off): 28 passed; failed: rebuilt
   SIGNOFF FAIL dcu-eco (not signed off): 28 passed; failed: frozen, rebuilt
           fail layer/V5: 1 changes: net11057 (VIA56 new at 120.588 22.16)
           fail layer/M6: 1 changes: net11057 (VIA56 new at 120.588 22.16)
   PASS design_figures / reset_xcheck / scan_shift_check / power_ratio / shift_power

``rebuilt`` failed as in run 14, because the committed views were release 1.1's. ``frozen`` kept
the base layers, pins, outline and logic (0 cells added, removed, resized or moved, 22 nets
routed again), but this time the router took the net between ``hold11089`` and its new spare,
which edit 7 cut, up to M6 for one via. The configuration now holds V6 to M9. With run 16's views,
figures and that configuration committed (37ce9d7), the release runs of both configurations on
run 16's build, from a clean clone of that commit, end SIGNOFF PASS: 30 checks for the base and
31 for the ECO result, ``frozen`` and ``rebuilt`` among them. ``make handoff`` on the same build
wrote the hand-off set of the ECO result and read it back (789 ports in every view, every data
port timed in both models).

The first edit list was read on exp16's base, whose weakest paths moved a little once the spare
flops' clock pins were tied and routed. In run 16's base the three weakest hold endpoints are
edits 2, 1 and 3 (+7.6, +9.5 and +9.9 ps). The next two, ``t_data[25]`` and ``t_data[29]`` into
``u_loader.beat_data`` (+10.1 and +10.3 ps), are not in the list and now bound hold. The worst
setup path of run 16's base is inside lane 3 (+20.1 ps), so the isolate edit only widened its own
path, from +77.8 to +83.6 ps through ``_073348_/A``.

.. list-table:: Run 16, slack through each edited pin before and after (ps, flow's extraction)
   :header-rows: 1

   * - edit
     - pin
     - hold FF before
     - after
     - setup SS before
     - after
   * - 1
     - ``gen_lane[8].u_lane.slope_a[0]/D``
     - +9.5
     - +33.8
     - +837.4
     - +780.9
   * - 2
     - ``u_packer.assembly[79]/SI``
     - +7.6
     - +23.1
     - +864.8
     - +830.6
   * - 3
     - ``u_packer.assembly[3]/SI``
     - +9.9
     - +23.1
     - +852.2
     - +822.7
   * - 4
     - ``u_loader.beat_data[19]/D``
     - +11.6
     - +32.6
     - +189.9
     - +140.6
   * - 5
     - ``u_packer.assembly[232]/SI``
     - +10.5
     - +36.5
     - +870.6
     - +812.3
   * - 6
     - ``u_packer.assembly[177]/SI``
     - +10.8
     - +29.5
     - +871.8
     - +830.0
   * - 7
     - ``gen_lane[4].u_lane.slope_fy[2]/SI``
     - +10.6
     - +30.1
     - +260.3
     - +219.7
   * - 8
     - ``_073348_/A``, the load left on ``slope_a[8]``
     - +112.8
     - +109.7
     - +77.8
     - +83.6

The spares used were ``spare_19_BUFx2_2``, ``spare_31_BUFx2_0`` to ``_3``, ``spare_30_BUFx2_2``,
``spare_11_BUFx2_0`` and ``spare_23_BUFx2_1``.

.. list-table:: Release 1.1, the 1.2 base and the 1.2 ECO result
   :header-rows: 1

   * - figure
     - 1.1 (run 14)
     - 1.2 base (run 16)
     - 1.2 ECO result (run 16)
   * - placed cells, taps and fill aside
     - 69,329
     - 70,142
     - 70,142
   * - spares, ties aside (share of cells)
     - 0
     - 760 (1.08%)
     - 760, 8 of them used
   * - spare and tie area, leakage at SS
     - none
     - 93 um2
     - 93 um2, 1.5 uW
   * - cell area (um2)
     - 9,054.6
     - 9,145.3
     - 9,145.3
   * - largest site to a cluster (um)
     - none
     - 21.6
     - 21.6
   * - mean ``clk`` arrival at SS (ps, sign-off)
     - 344.2
     - 343.9
     - 343.9
   * - hold buffers
     - 2,559
     - 2,534
     - 2,534
   * - setup at SS (ps, sign-off)
     - +19.4
     - +20.1
     - +20.1
   * - hold at FF, SS (ps, sign-off)
     - +8.9, +20.5
     - +7.6, +20.7
     - +10.0, +26.5
   * - clock skew, port skew, clock slew at TT (ps)
     - 59.9, 30.8, 37.4
     - 66.7, 40.3, 33.6
     - 66.7, 40.3, 33.6
   * - static IR drop (sign-off)
     - 1.40%
     - 1.40%
     - 1.40%
   * - standard cells at full load, SS (mW): clock tree, registers, combinational, spares
     - 3.126, 6.263, 11.549, none
     - 3.127, 6.263, 11.544, 0.001
     - 3.127, 6.263, 11.545, 0.003
   * - standard cells at full, half load, idle, SS (mW)
     - 21.036, 12.362, 0.734
     - 21.033, 12.357, 0.735
     - 21.034, 12.358, 0.735
   * - half load, idle, share of full load at SS
     - 58.8%, 3.5%
     - 58.8%, 3.5%
     - 58.8%, 3.5%
   * - half load at SS (mW): clock tree, registers, combinational
     - 1.886, 3.683, 6.711
     - 1.886, 3.682, 6.705
     - 1.886, 3.682, 6.705
   * - idle at SS (mW): clock tree, registers, combinational
     - 0.315, 0.225, 0.192
     - 0.314, 0.225, 0.193
     - 0.314, 0.225, 0.193
   * - hold buffers at full load, SS (mW)
     - 0.365
     - 0.358
     - 0.358
   * - SRAMs at full, half load, idle (mW, estimate)
     - 10.80, 6.48, 1.03
     - 10.80, 6.48, 1.03
     - 10.80, 6.48, 1.03

Power comes from the power check on each netlist with its own SPEF (the base's was run on run
16's build after the call, with the same script). The design figures, reset, scan shift and
shift power checks ran on the ECO result only. Shift mode draws 3.94 mW of standard cells at SS
(4.75 at TT) and drops 0.17% at most. The 80 spare flops are off the chains, and the scan shift check lists them apart.
Sign-off's mutant figure was 29 of 30 in both runs. The survivor is the ``align_valid`` mutant,
whose proof in sign-off runs close to its CPU limit, and here three sign-off runs and the checks
shared the machine. ``make formal-mutant MUTANT=align_valid`` proves it equivalent (runs record
14).
