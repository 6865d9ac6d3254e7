14 Clock tree designed from the gates
=====================================

Release 1.0 signed off with the stock tree builder and its patches. Its registers saw ``clk`` at
a mean of 463 ps at SS, 7,103 hold buffers were placed, and the tree drew 5.6 of the 24.15 mW
of standard-cell power at full load (run 13). This record reads the cause in release 1.0, the
tree that replaces it (``flow/clock_tree.tcl``, ``CLOCK_TREE=designed``), the experiments that
shaped it at the clock tree stage and global route, and the run that signs it off.

Release 1.0's tree
------------------

Read on run 13's final database with its SPEF, at SS in ``func`` (``scripts/clock_report.tcl``),
and with the power check's full-load activity for the power of each group's clock cells.

.. list-table:: Release 1.0, by first-level group
   :header-rows: 1

   * - group
     - registers
     - arrival at SS (ps)
     - tree buffers, delay buffers, dummy loads
     - clock power at full load, SS (mW)
     - of it delay buffers (mW)
   * - root (ungated)
     - 24
     - 458 to 468
     - 13, 31, 2
     - 0.229
     - 0.105
   * - ``u_gate_datapath``
     - 2,655
     - 419 to 487
     - 429, 25, 212
     - 3.170
     - 0.148
   * - ``u_gate_product``
     - 1,107
     - 452 to 497
     - 163, 12, 91
     - 1.189
     - 0.068
   * - ``u_gate_input``
     - 1,157
     - 453 to 507
     - 144, 10, 108
     - 0.366
     - 0.022
   * - ``u_gate_loader``
     - 286
     - 452 to 474
     - 66, 9, 15
     - 0.353
     - 0.033
   * - ``u_gate_packer``
     - 516
     - 467 to 501
     - 76, 7, 33
     - 0.100
     - 0.033
   * - ``u_gate_config``
     - 727
     - 461 to 495
     - 80, 4, 59
     - 0.007
     - 0.000
   * - SRAM gates (eight)
     - 8 SRAMs
     - 539 to 556 at the SRAM pins
     - 0, 0, 0
     - 0.045
     - 0.000

A register behind both gate levels passed 13 stages from the pin (at FF): two repair buffers on
the port net, three stock buffer levels to the first-level gate, two levels and up to two delay
buffers to the second-level gate, and two more levels to the register. The stock builder gives
every gated net its own buffered tree, even for ten registers, and then delays short branches to
the deepest one.

.. list-table:: Release 1.0, hold buffers by the path they sit on (run 13, final netlist)
   :header-rows: 1

   * - class
     - buffers
     - main pairs (launch group to capture group)
   * - scan, ``QN`` to ``SI``
     - 4,009
     - datapath to datapath 1,447, packer to packer 487, input to input 348, datapath to config
       281, ring to ring 254
   * - ``s_`` ports
     - 1,416
     - all into the input group
   * - internal
     - 1,214
     - loader to SRAM inputs 353, datapath to SRAM inputs 307
   * - ``t_`` ports
     - 262
     - into the loader's beat registers
   * - ``scan_in`` ports
     - 199
     - into the first flop of each chain
   * - other ports
     - 3
     -

Most scan hold buffers sat between two registers of one first-level group behind different
second-level gates. The chains were ordered by location, so neighbours in a chain belonged to
different gated nets, whose branches part at the first-level gate. On such a path the 5% derate
acts on the whole of both branches (about 150 ps each at FF), and the second-level branches were
up to 47 ps apart. The read paths also showed that the clock tree stage's hold margin of 15 ps was
kept to the end: paths of the final netlist held by 30 to 45 ps with four to six buffers.

At FF the ``s_`` registers were clocked 35 ps after the port reference register, although at SS
they lay within 10 ps of the mean, so every ``s_`` input needed about five buffers. The SRAM pins
were clocked 75 to 93 ps after the mean at SS, so their write data and addresses needed the
SRAM's 50 ps of hold on top of that.

Tree experiments
----------------

The first versions were built on run 13's placement and judged before balancing, by the spread
of the register arrivals at SS with placement parasitics. Each read the path to the latest
register and changed what it showed.

.. list-table:: Tree versions on run 13's placement, before balancing
   :header-rows: 1

   * - version
     - register arrival at SS (ps)
     - what the latest path showed
   * - gates drive up to six mid buffers, trunk buffer straight from the pin
     - latest 543
     - the first-level ICGx5 drove 16 loads (56 fF, 185 ps slew), and the trunk buffer took
       122 ps for its wire from the pin
   * - levels of buffers, trunk repeaters by ``repair_clock_nets``
     - latest 556
     - the repair put BUFx2 and BUFx6f SLVT buffers on the trunk, 220 ps to the gate
   * - own repeaters every 80 um, BUFx24 trunk buffer
     - median 370, latest 469
     - a gate with four loads over 30 fF took 88 ps, and its slew slowed the next stage
   * - every gate drives one buffer, ungated leaves under their own buffer
     - median 350, 90% by 385, latest 411
     - the trunk buffer's nine loads and the widest second-level nets

Then the scan chains were ordered by clock net (``flow/scan_stitch.tcl``) and the design placed
again with the designed flow (exp14, 4 threads). The clock tree stage was run on that placement
in each variant, then global route on two of them.

.. list-table:: Clock tree stage and global route on the exp14 placement
   :header-rows: 1

   * - variant
     - mean arrival at SS, CTS (ps)
     - setup / hold at CTS (ps)
     - hold buffers at CTS (scan, ``s_``, ``t_``, internal)
     - global route
   * - balanced to the 97% arrival, hold margin 15 ps at CTS
     - 375.8
     - +4.9 / +14.8
     - 3,848 (1,085, 1,289, 434, 937)
     - +2.8 / +8.0, 3,871 buffers, no overflow
   * - hold margin 5 ps at CTS
     - 375.7
     - +6.0 / +5.0
     - 1,611 (46, 1,008, 311, 174)
     - +3.1 / +5.7, 2,243 buffers, no overflow
   * - ``t_`` registers lead by 25 ps, balancing in two passes
     - 374.2
     - +9.1 / +4.9
     - 1,398 (43, 941, 0, 348)
     - not run
   * - delay buffers after the gates (the committed tree)
     - 373.3
     - +8.4 / +5.0
     - 1,685 (55, 1,133, 0, 423)
     - not run

Ordering the chains by clock net took the scan hold buffers from about 4,000 to about 1,000 at
the clock tree stage, and the lower margin to about 50. With the chains in clock-net order and a
tree that parts late, a shift path has a few picoseconds of skew, and the flop's own
clock-to-output covers hold. The ``t_`` registers lost their hold buffers once they led the mean
by 25 ps. The ``s_`` registers still take about three buffers each. Their capture and the port
reference register see the tree through different branches, so the derate acts on both (about
22 ps at FF) beside the 8 ps of uncertainty, and a lead larger than 25 ps at SS would come close
to the 50 ps port skew limit at some corner.

The power check on the global-route database of the second variant, with placement parasitics,
gave 21.22 mW at full load at SS, half load 59.2% and idle 4.4%. Moving the delay buffers after
the gates (last variant) takes them out of the idle and half-load power of the gated groups.

Before placement and routing of the whole design, the floorplan check passed on exp14's global
placement (32 chains, 215 to 367 flops).

SRAM power
----------

The integration notes gave the SRAM row 10.8 or 43.0 mW at full load without settling the cause.
Both tools were read per instance on run 13's final database, at TT with the workload's activity
(7,562 to 9,742 ns). They see the same activity on every SRAM pin and compute the same internal
power and leakage from the typical view:

.. list-table:: One SRAM at full load, TT (run 13)
   :header-rows: 1

   * - SRAMs
     - clock toggles per ns
     - ``ce_in`` high
     - ``we_in`` high
     - power check (mW)
     - sign-off instance table (mW)
   * - set A, four
     - 1.038
     - 0.519
     - 0.108
     - 1.532
     - 1.552 to 1.556
   * - set B, four
     - 0.772
     - 0.386
     - 0
     - 1.169
     - 1.189 to 1.196

The eight sum to 10.80 mW in the power check and 10.99 mW in sign-off's instance table. The
0.18 mW between them is the switching of the read data nets, which the power check leaves out.
Sign-off's macro power of 42.99 mW is that 10.99 mW plus the 4 mW for each SRAM that the limits
add to every instance of the macro (``[power] macro_mw``), so it counts the requirements' budget
and the view together. Most of the view's power is the clock pin's 1.35 pJ an edge, and each
SRAM's own gate pulses its clock only in enabled cycles. Neither tool applies the view's energy on
the address and write data pins (about 2.9 mW more for the row at this activity, read from a
one-macro OpenSTA case). At a read in every cycle the view gives about 2.8 mW for each SRAM, under
the 4 mW of the requirements. The chip should therefore budget 32 mW for the row, and the
integration notes now give each figure with its tool and load. Run 14 gives the same SRAM figures
(10.80 and 42.99 mW), since the RTL and the bench are unchanged.

Run 14
------

One ``make signoff SIGNOFF_FLAGS=--record`` call on dbbcf0d, 8 threads, from a clean clone with
an empty build folder. The clock tree stage repeated exp14's last variant to the picosecond,
because the placement at 8 threads equalled the one at 4. Stage times: placement 7 minutes, clock
tree 8, route 20, the two ECO passes 22 and 7, the Vt stage 14.

Sign-off passed every check except ``rebuilt``, which compares the committed views with the
rebuilt ones, and the committed views were still release 1.0's::

    FAIL  rebuilt      0 of 3 items passed, 0 s
            fail views/dcu_ss.lib: 3467 entries differ from build/dcu/views/dcu_ss.lib: dcu/clk/capacitance (2.7601 against 2.5047), ...
    SIGNOFF FAIL dcu (not signed off): 28 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults, record

The project's own checks passed in the same call: design figures (344.2 ps, 2,559 hold
buffers), the four-state reset run, scan shift through all 32 chains and the power ratios. Its
views, recorded figures and picture were committed (fccd470), and ``signoff run signoff/dcu.toml
--release`` on run 14's build from a clean clone of fccd470 then passed, with ``rebuilt`` 3 of 3.
``make handoff`` on the same build passed its read-back.

.. list-table:: Release 1.0 (run 13) against run 14, final database, SS in ``func``
   :header-rows: 1

   * - figure
     - run 13
     - run 14
     - target of 1.1
   * - mean ``clk`` arrival at the registers (sign-off)
     - 463.2 ps
     - 344.2 ps
     - at most 380 ps
   * - ``clk`` arrival, earliest to latest register (clock report)
     - 418.5 to 507.3 ps
     - 323.5 to 383.4 ps
     -
   * - clock skew (sign-off)
     - 88.8 ps
     - 59.9 ps
     -
   * - port registers off the mean (sign-off, worst corner)
     - 44.1 ps
     - 30.8 ps
     - at most 50 ps
   * - hold buffers in the final netlist
     - 7,103
     - 2,559
     - at most 3,500
   * - standard-cell power at full load, SS (power check)
     - 24.146 mW
     - 21.036 mW
     - at most 22.9 mW
   * - half load and idle, share of full load at SS
     - 58.8%, 4.3%
     - 58.8%, 3.5%
     - at most 60% and 12%
   * - flops behind clock gates
     - 99.4%
     - 99.4%
     - at least 95%
   * - worst setup, SS
     - +18.2 ps, ``gen_lane[3].u_lane.transport_fx[3]`` to ``x_b[17]``
     - +19.4 ps, ``t_valid`` to ``u_loader.ready``
     - at least 0
   * - worst hold, FF
     - +5.7 ps, ``scan_in[12]`` to ``gen_lane[4].u_lane.slope_valid``
     - +8.9 ps, ``u_packer.assembly[10]`` to ``u_packer.assembly[79]``
     - at least 0
   * - worst hold, SS
     - +25.1 ps
     - +20.5 ps
     - at least 0
   * - clock-pin slew at TT (sign-off)
     - 51.6 ps
     - 37.4 ps
     - at most 60 ps
   * - static IR drop, worst rail
     - 1.44%
     - 1.40%
     - at most 3%
   * - placed cells, cell area
     - 74,486, 9,546 um2
     - 69,329, 9,055 um2
     -

.. list-table:: Hold buffers by the path they sit on, final netlist
   :header-rows: 1

   * - class
     - run 13
     - run 14
   * - scan, ``QN`` to ``SI``
     - 4,009
     - 212
   * - ``s_`` ports
     - 1,416
     - 1,230
   * - internal
     - 1,214
     - 737 (loader to SRAM write data 267, packer registers to ``m_`` outputs 251)
   * - ``t_`` ports
     - 262
     - 285
   * - ``scan_in`` ports
     - 199
     - 94
   * - other ports
     - 3
     - 1

The lead of the ``t_`` registers took their hold buffers out at the clock tree stage, but global
route's repair at a 10 ps margin put most of them back, and the same lead costs hold on the
loader's paths into the SRAM write data. The ``m_`` output registers ended 6 ps early at SS,
which costs hold at the outputs, whose minimum delay outside is 0.

.. list-table:: ``clk`` arrival by first-level group at SS (clock report, final SPEF)
   :header-rows: 1

   * - group
     - registers
     - run 13 (ps)
     - run 14 (ps)
   * - root (ungated)
     - 24
     - 457.7 to 467.6
     - 347.0 to 359.0
   * - ``u_gate_datapath``
     - 2,655
     - 418.5 to 487.0
     - 325.5 to 361.1
   * - ``u_gate_product``
     - 1,107
     - 452.1 to 497.3
     - 325.3 to 356.6
   * - ``u_gate_input``
     - 1,157
     - 453.1 to 507.3
     - 325.2 to 359.9
   * - ``u_gate_loader``
     - 286
     - 451.5 to 474.3
     - 338.0 to 383.4
   * - ``u_gate_packer``
     - 516
     - 466.9 to 501.0
     - 323.5 to 341.8
   * - ``u_gate_config``
     - 727
     - 460.6 to 495.0
     - 333.3 to 360.9
   * - SRAM clock pins
     - 8
     - 538.5 to 555.9
     - 323.8 to 346.3

.. list-table:: Standard-cell power by group at SS (power reports, mW)
   :header-rows: 1

   * - group
     - full load, run 13
     - full load, run 14
     - half load, run 13
     - half load, run 14
     - idle, run 13
     - idle, run 14
   * - clock tree
     - 5.616
     - 3.126
     - 3.356
     - 1.886
     - 0.594
     - 0.315
   * - of it delay buffers
     - 0.410
     - 0.211
     - 0.297
     - 0.137
     - 0.146
     - 0.021
   * - registers
     - 6.198
     - 6.263
     - 3.642
     - 3.683
     - 0.223
     - 0.225
   * - combinational
     - 12.238
     - 11.549
     - 7.131
     - 6.711
     - 0.224
     - 0.192
   * - of it hold buffers
     - 1.064
     - 0.365
     - 0.799
     - 0.338
     - 0.013
     - 0.005
   * - port buffers
     - 0.094
     - 0.097
     - 0.080
     - 0.083
     - 0.002
     - 0.002
   * - standard cells
     - 24.146
     - 21.036
     - 14.209
     - 12.362
     - 1.044
     - 0.734

The clock tree's full-load power fell by 2.5 mW and the hold buffers' by 0.7 mW. Half load held
at 58.8% because the constant part fell too: the idle clock tree draws 0.32 mW against 0.59 mW,
mostly because its delay buffers sit after the gates (0.02 mW against 0.15 mW at idle).

Run 15
------

The same ``make signoff SIGNOFF_FLAGS=--record`` call, 8 threads, from a clean clone of fccd470
(run 14's views committed) with an empty build folder. Its clock tree, final database and views
are byte-identical to run 14's, and its recorded figures equal the committed ones. Sign-off ends
in one call::

    SIGNOFF PASS dcu: 29 passed; not applicable: frozen, antenna, levels, faults, record

with ``rebuilt`` passing against the committed views. All four of the project's checks passed in
the same call (power check 21.036 mW at full load, half load 58.8%, idle 3.5% at SS), and ``make``
exited 0. The stages ran slower than run 14's (route 27
minutes, first ECO pass 29) because CI and run 14's release run shared the machine.

The three new bounds of the project's checks were first run on run 13's final database, where
each fails as it must::

    FAIL design_figures: 7103 hold buffers, above 3500; mean clk arrival 463.2 ps at SS, above 380 ps
    FAIL power_ratio: full load takes 24.146 mW at SS, above 22.9 mW

CI (``.ci/run``, ``make -j2 ci`` from a clean clone with an empty HOME) passed on 9b851c8 in about
13 minutes.

Not checked in this run: the ``shift`` mode power, and the DRC deck beyond the windows that
sign-off runs.
