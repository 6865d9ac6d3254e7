17 The metal-only ECO on its own base, held to M4
=================================================

Release 1.2 shipped a metal-only ECO whose edit list had been read on another base, whose router
was free to use M2 to M7, and whose port registers had moved 10 ps further from the mean clock
arrival than in release 1.1. This record covers the experiments that found the causes, the
changes that followed, and run 17, which builds and records release 1.2.1.

Port registers off the mean arrival
-----------------------------------

Two builds on 8 threads were made from the same global placement: exp17a, the flow of 466b127
(release 1.2, spares in), and exp17n, the same flow with ``SPARES=none`` (release 1.1's flow).
exp17a gave run 16's final figures (setup +20.1 ps, hold at FF +7.6 ps, port registers 40.3
ps off the mean) and exp17n gave run 14's (+19.9 ps, +8.9 ps, 30.8 ps), so each stands for its
run. Sign-off's ``clocks`` check on exp17a named the register:

::

   port_skew/func/SS/clk  0.040313 ns (at most 0.05), u_loader.write_set$_DFF_P_/CLK at 0.3842,
                          mean 0.3439; 0 of 773 port registers over

``u_loader.write_set`` is a port register only because it is the last flop of scan chain 19 and
drives ``scan_out[19]``. The chains are stitched at global placement, before the spares, so it is
the last flop in both builds, and a session that lists the 773 port registers as sign-off does
found it the worst in both: 30.8 ps late in exp17n (run 14's figure) and 40.3 ps in exp17a. Every
other port register lay within 20.1 ps, the ``s_`` inputs on the early side by design.

.. list-table:: Clock path to ``u_loader.write_set`` at SS (ps)
   :header-rows: 1

   * - point
     - exp17n, tree stage estimate
     - exp17a, tree stage estimate
     - exp17a, final SPEF
   * - ``u_gate_loader`` output
     - 243.1
     - 243.2
     - 166.0
   * - ``u_loader.clock_gate_2`` output
     - 335.6
     - 335.6
     - 262.6
   * - delay buffer
     - below ``clock_mid_177``, ahead of the leaf
     - above ``clock_mid_177`` (``clock_delay_1002``)
     - 48.0 ps for that buffer
   * - register clock pin
     - 473.0
     - 473.7
     - 413.0
   * - off the mean (sign-off's method)
     - 26.6 (placement estimate), 30.8 routed
     - 27.0 (placement estimate), 40.3 routed
     -

The spares moved a few cells, and the balancing put the one delay buffer of this branch a level
higher, ahead of a BUFx12 that drives five leaves. At the tree stage the two placements read the
same arrival. Routed, the higher buffer drives a longer wire, and the register ends 9.5 ps later.
The cause underneath is that the tree is balanced on placement estimates with the clock wires on
M5, and the balancing knows only the ``s_`` and ``t_`` inputs as port registers, so a chain end
lands wherever its branch ends: here 13 ps later than the estimate said. A trim at the tree
stage was tried on exp17a's placement and moved nothing, because with the estimate the register
lay within 15 ps of the mean.

The repair after routing (``flow/eco.tcl``, which already splits slow clock leaves there) now
lists the port registers as sign-off does and moves any register more than 20 ps late at either
corner onto its leaf buffer's input net. The clock tree and every earlier stage are unchanged.

::

   port register u_loader.write_set$_DFF_P_/CLK: 39.9 ps after the mean, moved ahead of clock_leaf_168
   787 port registers, 1 moved

On the rebuilt base (exp17b, the flow of 2ed4fa0 from exp17a's routed database) the register
lies 14.8 ps after the mean, and the worst port register is an ``s_`` input at 20.1 ps early.

Edit list on its base
---------------------

``make eco-candidates`` lists every hold endpoint within 14 ps at FF, with the highest layer of
the net into it, and the nets of the worst setup path with the slack through each load, headed by
the SHA-256 checksum of ``8_final.def``. On exp17b's base it gave 24 endpoints under +12.0 ps and
47 under +13.0 ps, all on nets that lie on M2 to M4. The list takes all 47, one BUFx2 each.

The stage reads the checksum line of the list and stops on any other base. With the new list,
run on exp17a's base (release 1.2's):

::

   Error: eco_metal.tcl, 22 eco/edits.tsv was chosen on base c69d9cb9...2537, but
   .../8_final.def is 5c4cbf17...ce84: choose the edits again on this base

Layers of the fix
-----------------

The plan asks for a fix on M1 to M4, with V4 and everything above held. Each way of holding the
router to that range was tried on the full design and read at the router's report and, where it
got that far, at sign-off's ``routing`` and ``frozen`` checks.

.. list-table:: Attempts at routing the edits on M1 to M4
   :header-rows: 1

   * - attempt
     - what happened
   * - every other routed net made special (its wires copied to special wires), its base guides
       kept, router on M2 to M4
     - the router stopped on a held net's base guide on M5 (DRT-0155)
   * - the same with all guides cleared (five edits on exp17a)
     - the router crashed writing its access points over the base's, and ran once those were
       cleared: 0 violations in 11 s of routing, and ``frozen`` passed with V4 and up held. But
       sign-off's ``routing`` found six corner-spacing violations between the new wires and held
       nets (``Corner Spacing/M3: _021749_ and eco_metal_net_3``, ...), which the router does not
       check against special wires
   * - incremental route of the changed nets with every other net a signal net, their guides
       lowered to M4 and below, router on M2 to M7 (five edits)
     - 0 violations, but the router left the guides and took ``net12001`` above M4
   * - held nets as signal nets with their guides cleared, router on M2 to M4
     - the router refuses a net that already has wires outside its layers (DRT-0415 on ``clk``),
       and does so on M2 to M5 too (``ring_capture``)
   * - special-wire pass, then a second pass in a session of its own with every net a signal net
       and its base guides, router on M2 to M7 (47 edits on exp17b)
     - the first pass left one short against a held net on M4; the second found and mended it
       and two others, but took ``eco_metal_net_13`` above M4
   * - special-wire pass, then a second pass on M2 to M4 in which the 3,354 nets with wires above
       M4 stay special and every other net is a signal net with its base guides (47 edits,
       exp17c, make eco-metal of da7fd7c on 7 threads)
     - 210 violations read on the second pass's first iteration (mostly end-of-line keep-out on
       M3 against the special wires), 0 after the fourth, every changed net on M2 to M4, and
       ``frozen`` passed with V4 and up held. Sign-off's ``routing`` failed: 143 corner-spacing
       violations on M2 to M4 spread over the die and three end-of-line keep-out violations of
       ``eco_metal_net_13`` on M4, between nets that the second pass rerouted and nets that it
       held special
   * - incremental route as in release 1.2, every other net a signal net with its base guides,
       router on M2 to M7, the changed nets' guides lowered to M4 or M3, and every cut layer
       from V4 to V6 blocked over the die except within 40 nm of the base's own cuts (47 edits,
       exp17e, exp17b's base, 6 threads)
     - 613 violations read on the first iteration, 0 on the ninth; every changed net on M2 to
       M4. Sign-off's ``routing``, ``equiv`` and ``slack`` pass; ``frozen`` with V4 and up held
       finds no new shape above M4, only three VIA45 gone from held nets (``net7509``,
       ``net9493``, ``read_words[182]``, within 0.5 um of each other at 125.0 80.8), which the
       router routed again on M4 and below beside three edits that share the cluster
       ``spare_28``

The router of this OpenROAD checks every rule only between signal nets, and it cannot keep
signal nets that are routed above its top layer, so it cannot be given M2 to M4 as its range on a
routed database. The stage of bfaefa3 went back to release 1.2's incremental route, with every
other net a signal net, and steered the changed nets: their guides above M4 lowered to M4 or M3
(same direction), and the highest layer they use reported.

exp17d is that stage on exp17b's base, on 6 threads. The router read 590 violations on its first iteration and 0 on the fifth, and
reported M6 as the highest layer of the changed nets. Sign-off on the result:

::

   PASS  equiv        6 of 6 items passed
   PASS  slack        42 of 42 items passed
   PASS  routing      6 of 6 items passed
   figures: wire_length_um=3.7821e+05 period_ns=1 setup_slack_ns=0.019339 hold_slack_ns=0.012596
   FAIL  frozen       10 of 14 items passed
           fail layer/V4: 40 changes: _056043_ (VIA45 new at 207.516 63.324), ...
           fail layer/M5: 40 changes: ...
           fail layer/V5: 12 changes: eco_metal_net_11 (VIA56 new at 127.596 79.888), ...
           fail layer/M6: 12 changes: ...

``frozen`` kept the base layers, pins, outline and logic; the lowered guides did not keep the
router off M5 and M6. Setup lost 0.9 ps on lane 5's path (``transport_difference_0[10]`` to
``x_a[17]``, +20.2 to +19.3 ps): its data arrive 1.0 ps later, spread over the cells (0.1 fF
more on the net of ``_086228_``, 0.4 ps more slew at ``_088697_``), from the coupling of new or
rerouted wires beside it, and the capture clock arrives 0.2 ps later. bfaefa3 held V4 to M9 in ``[frozen]`` and listed the four failing items in ``signoff/pending``.

The router keeps out of blockages, and a blockage needs no layer range. The stage of 613f632
keeps the steering and blocks every cut layer from V4 to V6 (the cuts within the router's range
above M4) over the whole die, except within 40 nm of each of the base's own cuts (111,475 on V4,
17,139 on V5, 19,472 on V6, power grid included). The cut spacing there is 34 nm, so no base cut
meets a blockage and no new cut fits beside one, and no new wire can reach M5. The blockages are
removed after routing. exp17e, the last attempt in the table above, is that stage with the hold
edits alone: every changed net stayed on M2 to M4, and the only changes above M4 were three base
vias taken off held nets. So the M1 to M4 target is missed by those three vias, and the layer
plan's fall-back stands: ``[frozen]`` holds V5 to M9, and ``signoff/pending`` is empty.

The setup edit
--------------

The worst setup path of the base runs from ``gen_lane[3].u_lane.transport_difference_1[2]``
(+20.1 ps), whose QN drives seven loads with 92.9 ps of slew. Four of them have 177 ps or more,
and the trial moved them behind the nearest spare BUFx2. The path became +15.0 ps, since the
spare's input and wire load the QN more than the four pins did, so the list leaves the setup path
alone.

With the hold edits alone, the ECO result's worst setup path is lane 5's
(``gen_lane[5].u_lane.transport_difference_0[10]`` to ``x_a[17]``): +20.2 ps in the base,
+19.3 ps in exp17d and +19.4 ps in exp17e (sign-off +19.44 ps), against +20.1 ps for the base's
worst. The flow's extraction of exp17e against the base puts the loss on small increases spread
along the path (0.05 fF more on the net of ``_086228_``, 0.03 fF on ``_088697_``'s, 0.05 fF on the
capture leaf) from the coupling of the new wires around the cluster ``spare_26``, which two hold
edits use. Three trials, each the stage of 613f632 on exp17b's base on 6 threads:

.. list-table:: Setup edits on lane 5's path
   :header-rows: 1

   * - trial
     - edit
     - result
   * - exp17f
     - the eight loads with 198 ps or more of the start flop's QN net (13 loads, 12.1 fF,
       193.6 ps of slew) behind the nearest free BUFx2
     - refused by the stage: the net runs on M5 in the base, so its new wiring would change a
       held layer
   * - exp17g
     - three loads with +83.0, +142.7 and +160.0 ps (``_088692_/B``, ``_087347_/B``,
       ``_086530_/B``) off the net of ``_086296_`` (M3, four loads, 4.2 fF), behind the nearest
       free BUFx2
     - lane 5's path +20.4 ps, the moved loads +27.3, +85.4 and +103.9 ps; worst setup +20.1
       ps (lane 3's path, as in the base); 0 router violations, changed nets on M2 to M4
   * - exp17h
     - exp17g's edit and a second one taking two loads (+91.2 and +66.8 ps) off the net of
       ``_086228_``
     - lane 5's path +21.7 ps, but one moved load at +25.8 ps; worst setup +20.1 ps

Both reach the base's worst setup, so the list takes exp17g's one edit as edit 48: one spare less,
and no moved load under +27 ps.

With edit 48 in, sign-off reads the ECO result's worst setup on lane 0's path
(``gen_lane[0].u_lane.slope_difference[2]`` to ``coefficient[13]``) at +20.113 ps against the
base's +20.127 ps on lane 3's (exp17i). The flow's extraction puts that path at +20.19 ps in the
base and +20.11 ps after the ECO: 0.01 fF more on the nets of ``_064616_`` and ``_064683_``, and
0.03 fF more on the clock trunk's net, which moves launch and capture by 0.02 and 0.03 ps. The
target of no setup loss is missed by 0.014 ps; a fourth edit was not tried, since the record
run and the clean call had started.

exp17i's result with V4 and M5 held as well (``--only frozen`` on a copy of the configuration)
finds the same three VIA45 gone as exp17e, and nothing else on V4 or M5.

Figures
-------

.. list-table:: Release 1.2 against the 1.2.1 base and ECO results
   :header-rows: 1

   * - figure
     - 1.2 (run 16)
     - 1.2.1 base (exp17b, sign-off)
     - exp17d (stage of bfaefa3)
     - 1.2.1 ECO result (run 17)
   * - port registers off the mean ``clk`` arrival, worst corner
     - 40.3 ps, ``u_loader.write_set`` (chain 19's end)
     - 20.1 ps, ``u_input.beat_position[1]`` (an ``s_`` input, early by design)
     - not measured
     - 20.2 ps, ``u_input.beat_position[1]``
   * - hold at FF
     - +10.0 ps (ECO result), +7.6 ps (base)
     - +7.65 ps
     - +12.6 ps
     - +12.68 ps
   * - setup at SS
     - +20.1 ps
     - +20.13 ps (lane 3)
     - +19.34 ps (lane 5)
     - +20.11 ps (lane 0)
   * - edits, spares taken, nets routed again
     - 8, 8, 22
     -
     - 47, 47 BUFx2, 115
     - 48, 48 BUFx2, 133
   * - layers changed by the ECO
     - M1 to M5, one via to M6
     -
     - M1 to M6 (``frozen`` on V4 up fails on V4 to M6)
     - new shapes on M1 to M4; three base VIA45 removed (V4, M5); V5 to M9 unchanged
   * - design figures (own check): spares, farthest site, mean ``clk`` arrival, hold buffers
     - 1.08%, 21.6 um, 343.9 ps, 2,534
     -
     -
     - 1.08%, 21.6 um, 344.0 ps, 2,535
   * - power check at SS: full load, half load, idle; gating
     - 21.03 mW, 58.8%, 3.5%; 99.4%
     -
     -
     - 21.04 mW, 58.8%, 3.5%; 99.4%

exp17b's whole sign-off run (``signoff/dcu.toml --record``, 3 threads) ended SIGNOFF PASS with
29 checks passed. Its recorded figures differ from run 16's base by 0.07 um2 of cell area,
0.001 mW of power and less than 0.1% of wire length. exp17c's own checks (design figures,
reset, scan shift, power ratios, shift power) all passed; its sign-off run was stopped once
``routing`` had failed.

Run 17
------

The first try of run 17, a clean clone of da7fd7c, was stopped in its ECO stage, which still ran
the two-pass special-wire routing that exp17c had shown to fail sign-off's ``routing``. Its base
had the checksum that the edit list names (c69d9cb9...2537), so the base that the committed flow
builds is exp17b's, bit for bit.

exp17i is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` of 613f632 on exp17b's build folder,
where only the ECO stage, the views, the picture and the sign-off runs were made again. Its ECO
result is byte for byte exp17g's (same DEF), so the stage gives the same result on 6 and 8
threads. Both sign-off runs failed only ``rebuilt``, on release 1.2's views; ``frozen`` (V5 up
held) passed, and so did the own checks. Its views, ``runs/signoff.csv`` and picture are
committed in 634bb4a, so that the clean call could start before run 17 ended.

Run 17 is one ``make signoff SIGNOFF_FLAGS=--record`` call on 8 threads from a clean clone of
613f632 with an empty build folder and an empty ``HOME``.

It ran from 06:31 to 08:56 while other runs shared the machine; the stage times were 85 s for
synthesis, 2,051 s for routing, 877 s for the metal-only ECO and 5,921 s for the base up to its GDS.

- ``8_final.def`` has the checksum that the edit list names (c69d9cb9...2537).
- ``9_eco_metal.def`` equals exp17i's byte for byte, and so do the three views, the picture and
  the ``runs/signoff.csv`` that the run wrote: the files that 634bb4a commits.
- ``signoff/dcu.toml``: SIGNOFF FAIL, 28 checks passed and ``rebuilt`` failed on release 1.2's
  views (61 and 57 Liberty entries differ), as a record run on the commit before its views must.
  Setup +20.127 ps, hold at FF +7.65 ps, port registers 20.1 ps off the mean, 30 of 30 mutants.
- ``signoff/dcu_eco.toml``: SIGNOFF FAIL, 29 checks passed and ``rebuilt`` failed the same way;
  ``frozen`` with V5 to M9 held passed. Setup +20.113 ps, hold at FF +12.683 ps, port registers
  20.2 ps off the mean, 29 of 30 mutants (the ``align_valid`` proof, see the README).
- Own checks: design figures, four-state reset, scan shift, power ratios and shift-mode power
  passed.
