DCU plan
========

The DCU is one deconvolution slice of the inspection processor, hardened flat as the level
``dcu`` on ASAP7 at 1.0 GHz. It holds about 76,000 placed standard cells and eight
fakeram_256x128 SRAMs. The ports and the behaviour seen at them are in the DCU interface note. This plan gives
the implementation, its floorplan and its clocking.

Samples enter on the west edge and are summed into 25 pixels per period. When a period closes,
the sequencer issues its 16 beams, one per cycle. For each beam the four coefficient banks read
the corners of the beam's grid cell, nine lanes interpolate the nine taps and multiply them by
their pixels, and the beam sum adds the nine products. The packer collects the 16 results into
one beat on the east edge. Tables load from the north edge into the shadow set of the banks
while the active set is read.

Lanes and throughput
--------------------

We build nine lanes (``LANES = 9``) with lane t fixed to tap t, so one beam completes every
cycle and a period needs 144 / LANES = 16 cycles of issue. An 8x period lasts at least 20 cycles
at the maximum input rate, which leaves 4 cycles of margin. A 16x period lasts 40.

Eight lanes would be a different machine. Tap 8 has no lane of its own, so the taps run in one
flat order across beams, each lane rotates through the nine taps (9:1), every bank word is held
for a second cycle and the beam sum joins partial sums from two cycles. A period then takes 18
cycles. We take eight lanes only if nine overshoot the planned size by more than half a lane's
cells, and the eight-lane machine would then be reviewed before any design work.

Lane decision
~~~~~~~~~~~~~

The cell count of the first synthesis at nine lanes decides the lane count. That synthesis gave
65,374 cells and the first placement 66,230, about 16,000 over the estimate, against half a lane
of about 2,570 cells. We keep nine lanes. Eight lanes would drop one lane but add a 9:1 rotation
of corner words, fractions and pixel in every lane, a held bank word and a two-cycle beam sum,
so they would not come materially nearer the estimate. The overshoot is in the lane arithmetic
(about 44,000 of the cells). The runs record of the trial placement has the figures.

Planned size
~~~~~~~~~~~~

The requirements' estimate of about 50,000 placed cells was low on the lane arithmetic, and the
lane decision stands. The planned size is therefore corrected to about 66,000 cells after
synthesis and about 76,000 placed, without taps and fill. The placed figure adds the scan flops,
the clock tree and the hold, drive and timing buffers of placement, tree and routing to the
synthesised netlist, as measured on the routed layout of run 11 (65,377 synthesised, 75,727
placed). Run 13 places 74,486, and run 14, with the tree built from the gates and about 4,500
fewer hold buffers, 69,329. The placed-cell figure of every layout run is held against this
planned size.

Units and internal interfaces
-----------------------------

Every unit is clocked by ``clk`` through its first-level clock gate, except the ring, and takes
``reset``, the retimed core reset (active high, synchronous). Registers with a reset are written
with the reset inside the enable (``if (reset || enable)``), so that Yosys ``clockgate`` keeps
the reset working behind a gate. Data registers without a reset are written only under their
enable. Cycle I below is the rising edge at which the issue registers of a beam are loaded.

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - role
   * - top
     - ``dcu``
     - ports, first-level clock gates, reset synchronisers, flag collection
   * - input stage
     - ``dcu_input``
     - input register, period and field control, first-beat position, mode and set
   * - integrator
     - ``dcu_integrator``
     - 25 accumulators, pixel buffer
   * - position
     - ``dcu_position``
     - cell and fraction of the first beat's position
   * - sequencer
     - ``dcu_sequencer``
     - two period contexts, issue of beams 0 to 15, tap-select mux, overrun check
   * - coefficient bank
     - ``dcu_coefficient_bank`` x4
     - SRAM pair (set A and B), read address, write port, set mux, corner swap, capture register
   * - table loader
     - ``dcu_table_loader``
     - ``t_`` stream, beat count, errors, pending and valid bits, active set, late count
   * - lane
     - ``dcu_lane`` x ``LANES``
     - gather, interpolation, rounding, multiply
   * - beam sum
     - ``dcu_beam_sum``
     - nine-input sum, round half to even, saturation
   * - packer
     - ``dcu_packer``
     - assembly and output registers, output handshake, overflow drop
   * - ring
     - ``dcu_ring``
     - shift chain on ``ring_clk``, request, status capture, ``ring_busy``
   * - configuration
     - ``dcu_config``
     - core copy of the configuration, sticky flags
   * - wrappers
     - ``dcu_sram``, ``dcu_clock_gate``, ``dcu_synchronizer``, ``dcu_reset_synchronizer``
     - the only modules that instantiate kit cells and macros

Issue stream, sequencer to banks and lanes
   Registered at cycle I: ``issue_valid``, ``issue_beam[3:0]``, ``issue_tag`` (context slot),
   ``issue_set`` (0 for A), ``issue_cell_x[2:0]``, ``issue_cell_y[2:0]`` and
   ``issue_tap_select[LANES][4:0]`` (the issued beam's tap selects). Beams 0 to 15 of a period
   issue in 16 consecutive cycles. The context slots ``context_fx[2][5:0]`` and
   ``context_fy[2][5:0]`` are loaded with the pixel buffer, at the cycle I of beam 0, and hold
   until the same slot is loaded again at least 32 cycles later.

Pixel buffer, integrator to lanes
   ``pixel[25][15:0]``, loaded at cycle I of beam 0. A lane gathers its pixel at I+1. The next
   load can come at the I+1 of beam 15, the same edge as the last gather, which still reads the
   old value.

Coefficients, banks to lanes
   The capture registers ``corner_c00``, ``corner_c10``, ``corner_c01``, ``corner_c11``
   (108 bits each, tap t in bits [12t+11:12t]) hold the beam issued at I from edge I+2. Bank k
   drives its SRAMs' address combinationally from the issue registers, so the SRAM samples it at
   I+1.

Table writes, loader to banks
   Registered: ``write_valid``, ``write_bank[1:0]``, ``write_set``, ``write_address[7:0]``,
   ``write_data[127:0]``. The loader never writes a set that a period in flight reads.

Lane pipeline
   Gather at I+1, pixel carried to the transport register at I+3 with the capture data, the
   corner differences and the beam's fractions, x interpolation at I+4, the difference b - a at
   I+5, y interpolation with the rounding constant at I+6, multiply at I+7 and I+8.
   Outputs ``product_valid``, ``product_beam[3:0]`` and ``product[29:0]`` at I+8. Every stage
   register is enabled by its own stage's valid bit.

Beam sum to packer
   Sum in two stages (I+9, I+10). Round and saturate feed the packer directly, which fills its
   slot at I+11: ``result_valid``, ``result_beam[3:0]``, ``result[15:0]``. For beam 15 of a
   period closing at edge 0 (I = 16) the output beat is taken at edge 28.

Flags
   One-cycle event pulses, to ``dcu_config``: ``overrun_event`` and ``short_period_event``
   (input stage and sequencer), ``table_late_event`` and ``table_error_event`` (loader),
   ``overflow_event`` (packer).

Pipeline and latency
--------------------

Edge 0 is the rising ``clk`` edge at which the input register samples a period's last beat.
Beam b is issued at I = b + 1.

.. list-table::
   :header-rows: 1

   * - edge
     - stage
   * - 0
     - input register samples the last beat
   * - 1
     - final accumulate, pixel buffer and context slot loaded, beam 0 issued (I = 1)
   * - 1 to 16
     - beams 0 to 15 issued, one per cycle
   * - I+1
     - SRAM read (address sampled), pixel gathered by the lanes
   * - I+2
     - set mux and corner swap into the bank capture registers
   * - I+3
     - transport register at the lanes, with c10 - c00, c11 - c01 and the fractions of the
       beam's context slot
   * - I+4
     - x interpolation (13 x 6 multiply and add)
   * - I+5
     - difference b - a
   * - I+6
     - y interpolation with the rounding constant folded in, giving the 14-bit coefficient
   * - I+7, I+8
     - multiply
   * - I+9, I+10
     - beam sum
   * - I+11
     - round and saturate into the packer slot
   * - 27
     - beam 15 (I = 16) completes the beat, which is offered on ``m_valid``
   * - 28
     - beat taken with ``m_ready`` at 1

This gives 28 cycles against the limit of 36. The spare 8 cycles are kept for stages that
placement may ask for. A stage added later shifts the indices behind it and must keep beam 15's
beat at or before edge 36.

The lane group is busy for the 16 issue cycles and the 10 stages behind them, so about 26
cycles per period. The next period's pixel buffer load (edge 21 at the maximum 8x rate) comes
after beam 15 has gathered at edge 17, and its fractions come from the other context slot.

Clocks, modes and constraints
-----------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period in ``func``
     - period in ``shift``
   * - ``clk``
     - 1.0 ns
     - 10 ns
   * - ``ring_clk``
     - 10 ns, asynchronous to ``clk``
     - 10 ns

The modes are ``func`` (``scan_en`` at 0) and ``shift`` (``scan_en`` at 1 while the chains
shift). Each mode has an SDC file. The ``func`` file holds ``scan_en`` at 0 by case analysis.
The ``shift`` file leaves it free, so that its paths to every SE pin and clock-gate test enable
are timed at 10 ns against its 4 ns budget, from a ``clk`` reference for the core's chains and a
``ring_clk`` reference for the ring's. Setup is closed at SS (0.63 V, 100 C), and hold
at SS and FF. Uncertainty is 30 ps for setup and 8 ps for hold on both clocks. Cells and nets
are derated by 5% early and late. The SRAMs have only a typical view (0.7 V, 25 C), so they are
derated by 10% and SRAM path figures at SS or FF are estimates.

Port delays count from the mean clock arrival at the port registers. The SDC takes as reference
the register nearest that mean, and every stage after the clock tree reads it once the stage's
wires are in (estimated, global-route or extracted), so that it picks the register that
sign-off picks. Inputs are driven by BUFx2_ASAP7_75t_R. Outputs carry 4 fF, and ``t_ready`` carries 10 fF because the DMA sits across
the die.

.. list-table:: Port budgets (delay outside the block)
   :header-rows: 1

   * - ports
     - mode
     - budget
   * - ``s_``
     - ``func``
     - 450 ps
   * - ``t_``
     - ``func``
     - 550 ps
   * - ``m_``
     - ``func``
     - 400 ps
   * - ``ring_``
     - ``func``, ``shift``
     - 4 ns
   * - ``scan_`` and the other ports
     - ``shift``
     - 4 ns (40% of the period)
   * - other ports
     - ``func``
     - 50% of the period

Guard bands
~~~~~~~~~~~

Repair closes to a guard band above the limits in the flow's own view, sized from what the
later steps take back. The limits themselves stay at zero slack.

.. list-table:: Guard bands in the flow (ps)
   :header-rows: 1

   * - stage
     - setup
     - hold
     - what takes it back
   * - placement
     - 20
     - 5
     - the clock tree's skew, ideal clocks before it
   * - clock tree
     - 10
     - 5 (15 with release 1.0's tree)
     - global-route wires against placement estimates, repaired at global route
   * - global route
     - 5
     - 10
     - detailed routing (run 13: setup +1.5 to +19.6, hold +10.4 to -26.8)
   * - ECO, each pass
     - 10
     - 6
     - the pass's own re-route of changed nets (run 11: up to 18 ps of setup and 15 ps of
       hold, run 13: hold -1.3 ps after the first pass)
   * - Vt swap
     - 20 on swapped paths
     - 3
     - nothing, since no wire changes

The Vt swap stage is the last to change timing, and it reads the same extraction and SDC as
sign-off. On run 11's final database the flow and sign-off then read the worst setup path
within 0.4 ps (+4.4 ps against +4.8 ps) and the worst hold path within 0.1 ps, against 10.4 ps
on setup when the SDC was read before the wires. The hold margin of 3 ps that the swaps close to,
and the setup slack that the ECO passes leave, are therefore what sign-off sees to within that
difference. On run 13's final database the flow reads setup +18.2 ps and hold +6.4 ps at FF,
and sign-off +18.2 ps and +5.7 ps (runs record 12).

.. list-table:: Clock domain crossings
   :header-rows: 1

   * - from
     - to
     - signals
     - scheme
   * - ``ring_clk``
     - ``clk``
     - update request
     - two-flop synchroniser
   * - ``ring_clk``
     - ``clk``
     - configuration, chain bits [730:8]
     - held by the ring, copied under the synchronised request
   * - ``clk``
     - ``ring_clk``
     - acknowledge, flags [4:0], active set and its valid bit
     - one synchroniser per bit (slow levels)
   * - ``rst_n``, ``ring_rst_n``
     - ``clk``, ``ring_clk``
     - resets
     - reset synchroniser and two retiming flops

Every crossing and both reset inputs are bounded by ``set_max_delay -ignore_clock_latency`` of
at most 1 ns, with ``set_false_path -hold``. We use no clock groups because they would remove
the bound along with the check. The bound matters most for the configuration, whose 723 bits
must settle at the copy registers before the request has passed its two synchroniser flops,
which takes more than one ``clk`` period. Hold is false on these paths because the clocks have
no phase relation and the data is either synchronised or held still while it is read.

Resets
~~~~~~

Each reset port drives a reset synchroniser (DFFASRHQNx1, off the scan chains) that asserts as
soon as the port falls and releases on the second edge of its clock after the port rises.
Its output is retimed by two plain flops on the same clock, and only the retimed signal drives
the synchronous resets, the first-level gate enables, ``t_ready`` and ``m_valid``. The ports and
the logic therefore enter and leave reset together on a clock edge. The core is in reset from
the second ``clk`` edge after ``rst_n`` falls.

An earlier scheme gated ``t_ready`` and ``m_valid`` directly by the synchroniser's asynchronous
output. It was dropped because the handshake outputs then changed between clock edges and a
gate enable could glitch (finding S1 of the DCU design review).

Clock gating
------------

The first level has one gate for each unit group:

- input stage and integrator, enabled straight from ``s_valid`` and the beat pipeline
- sequencer datapath, bank capture registers and the lane stages up to the y difference,
  enabled by the issue pipeline's valid bits for 22 edges from issue start
- the lanes' coefficient and multiply stages and the beam sum, enabled by the same pipeline for
  the 21 edges from the sixth edge after issue start
- packer
- table loader
- configuration
- each SRAM (eight gates)
- the ring chain, on ``ring_clk``

Every enable includes its domain's reset, so a synchronous reset acts while a group is idle. The
second level comes from Yosys ``clockgate`` on register enables, 126 gates in all. Each lane and
beam-sum stage register is enabled by the valid bit of its stage, so at 16x each stage is clocked
for 16 of 40 cycles. The multipliers and interpolators take their operands from gated registers
and see no toggles while idle.

The only ungated flops are the synchronisers, the reset synchronisers with their retiming flops
and the valid bits that drive gate enables. They are under 5% of all flops, and at least 95% of
flops sit behind a gate.

Clock tree
~~~~~~~~~~

The tree is built by ``flow/clock_tree.tcl`` from the gate structure, which it finds from the
clock ports. It has the same shape under every gate:

- ``clk`` enters on the south edge. A BUFx16f at the pin keeps the port's own wire short.
- One BUFx24 trunk buffer sits at the centroid of the six logic first-level gates and the
  ungated registers' buffers. It also feeds two BUFx16f buffers over the SRAM gates, one for each
  half of the row. No trunk wire runs more than 80 um without a repeater.
- A first-level gate stays next to its enable logic and moves at most 50 um towards its loads.
  It is an ICGx2 that drives a single buffer, so its output stays fast.
- Under that buffer, levels of BUFx16f (at most eight loads within 120 um) and BUFx12 (at most
  eight loads within 60 um) reach the second-level gates and the leaf buffers of the registers
  that have no second-level gate.
- A second-level gate is an ICGx2 that also drives one buffer, with BUFx12 levels under it down to
  its leaves.
- A leaf is a BUFx6f for at most 20 registers within 25 um.
- Each SRAM gate is an ICGx5 beside its SRAM's clock pin, which sits at the top of the pin channel.

The branches are then balanced from the root down. Each tree cell's lateness is the latest mean
arrival at SS of the registers under any leaf of its subtree. A subtree that is early gets BUFx2
delay buffers, placed after its gate so that they are switched off with it. The target is the
arrival that 97% of the registers reach, so a few late leaves do not delay the rest. Port
registers of ``s_`` and ``t_`` count 25 ps late and SRAM clock pins 40 ps late, so they end that
much early. Both take inputs that need hold delay (the ports have a minimum input delay of 0, and
the SRAMs need 50 ps of hold on every input), and an early capture clock gives that delay back.

The balancing reads placement estimates and knows no other port register, although the first
and last flop of every scan chain are port registers too (``scan_in`` and ``scan_out``). Once
routed, such a register can end far from the mean: chain 19's last flop was 40.3 ps late in
release 1.2 where the estimate put it within 15 ps. The repair after routing therefore lists the
port registers as sign-off does, from the paths to and from the data ports, and moves every one
that is more than 20 ps late at SS or FF onto its leaf buffer's input net, one stage earlier.

Insertion delay of a register near the mean, behind both gate levels, at SS, from the
placement-based estimate of the clock tree stage (exp14, runs record 14):

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - delay (ps)
   * - port and pin buffer
     - BUFx16f
     - 33
   * - trunk wire and trunk buffer, nine loads
     - BUFx24
     - 67
   * - first-level gate
     - ICGx2
     - 52
   * - levels to the second-level gate, one of them a delay buffer
     - BUFx16f, BUFx2, BUFx16f, BUFx12
     - 126
   * - second-level gate
     - ICGx2
     - 27
   * - BUFx12 level and leaf
     - BUFx12, BUFx6f
     - 62
   * - total
     -
     - 367

The mean arrival at the registers is held to at most 380 ps at SS by the design figures check.
The stages take 25 to 67 ps each, so the tree allows about ten stages between the pin and a
register. The estimate at the clock tree stage was 373 ps, and the routed layout gives 344 ps
(run 14, sign-off). Release 1.0's tree fell the same way from its estimate (495 ps to 463 ps).

Enable timing
~~~~~~~~~~~~~

A gate's enable is launched by registers at the mean arrival and must reach the gate before the
gate sees the next clock edge. The budget is therefore the period plus the gate's own clock
arrival, less the mean arrival, the gate's setup time and the 30 ps setup uncertainty. With the
first-level gates at the root (run 02), the gates saw the clock within a few tens of picoseconds
while the registers were at 517 ps, and the enables also crossed the die, which gave -868 ps. In
this tree the first-level gates see the clock at 93 to 115 ps at SS and the registers at 344 ps
(run 14), so an enable has about 700 ps less the gate's setup time. The tightest is the input
group's gate, whose enable comes from ``s_valid`` with 450 ps already spent outside (+36.9 ps in
run 14, against +22.8 ps in release 1.0). Its gate therefore stays near the west edge, next to the
``s_`` pins. The SRAM gates see the clock at 255 to 273 ps, because their trunk carries the SRAMs'
lead and its delay buffers, and their enables keep at least +158 ps.

Scan chains and hold
~~~~~~~~~~~~~~~~~~~~

Registers on one gated clock net follow each other in a scan chain (``flow/scan_stitch.tcl``), so
a shift path shares the tree down to that net's gate. With the chains ordered by location, about
4,000 of 7,103 hold buffers of release 1.0 sat on scan paths between registers of different
gates, because on-chip variation acts on the whole of two branches that part at the root. The
clock tree stage repairs hold to a margin of 5 ps, since the branches are balanced before
repair.

Power budget
------------

.. list-table::
   :header-rows: 1

   * - load
     - stimulus
     - limit (share of full-load standard-cell power)
   * - full load
     - 8x at the maximum input rate
     - 100%
   * - half load
     - 16x at the maximum input rate
     - at most 60%
   * - idle
     - stream stopped, slice enabled, clock running
     - at most 12%

We split full-load power (100) into shares:

- idle power, paid at all three loads (leakage, the root of the tree, synchronisers, ungated
  valid bits)
- input register and integrator active power, the same at both loads because the sample rate is
  the same
- T, the lane group's first-level tree, which is open for the whole period at 8x and for about
  26 of 40 cycles (65%) at 16x with a single gate
- the rest, which runs once per period and halves at 16x

Half load is then::

   idle + input + (100 - idle - input - T) / 2 + 0.65 T  =  50 + (idle + input) / 2 + 0.15 T

so the 60% limit holds only if idle + input is at most 20 - 0.3 T. With idle at 12% and the
input stage and integrator at 15%, half load is 12 + 15 + 73 / 2 = 63.5% (before T), which
misses. With idle at its limit, the input stage and integrator may take at most 8% of full load,
less 0.3 T.

The final netlist of the single-gate build gave half load 60.1% of full load at SS, so the lane
group's gate was split at the multiply into two gates, each open for 21 or 22 of 40 cycles at
16x. That brings the excess of T over half from 0.15 T to about 0.04 T.

Leakage is part of the idle share, and at SS it is large enough to matter. The standard cells
leak about 0.38 mW at SS (1.5% of full load), most of it in LVT cells, which leak ten times as
much as RVT cells. After the ECO, a Vt swap stage therefore moves every LVT cell off the clock
tree whose worst path keeps at least 20 ps of setup slack to RVT. The swap keeps the footprint,
so the routing stays as it is (run 11).

The check is made on the synthesised netlist and then on the final one, each load with the
activity of its testbench run.

Floorplan
---------

Outline
~~~~~~~

The fakeram_256x128 macro is 16.72 x 84.0 um (1,404.5 um2) with all its pins on one edge on M4.
The core area is::

   (A_cells + 8 x 1,404.5 um2) / 0.53  =  (5,000 + 11,236) / 0.53  =  30,634 um2

for about 5,000 um2 of cells. At a width to height ratio of 1.3 the height is
sqrt(30,634 / 1.3) = 153.5 um and the width 199.6 um. Cells then fill 26% of the 19,398 um2
left beside the SRAMs. The outline was recomputed from the synthesised cell area, with the
scan flops in, up to RTL freeze.

The first synthesis gave 8,035 um2 of cells and 8,560 um2 with the scan flops, so the flow
computes::

   (8,560 + 11,236) / 0.53  =  37,350 um2,  sqrt(37,350 / 1.3) = 169.5 um

which snaps to a core of 220.75 x 170.64 um (37,669 um2, start utilisation 52.55%). The SRAM row
then leaves 39 um of the width, about 19.5 um at each end, and the logic band is 86.6 um high.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit b125810, the last commit that changed ``rtl/``. The outline derived
above from that synthesis is fixed from then on. The floorplan script takes it as given and no
longer sizes the core from the cell area of each synthesis, and the floorplan check fails on any
other die or core:

.. list-table::
   :header-rows: 1

   * - item
     - width (um)
     - height (um)
     - area (um2)
   * - die
     - 225.072
     - 174.960
     - 39,378.6
   * - core, 2.16 um inside the die
     - 220.752
     - 170.640
     - 37,669.1

The aspect ratio is 1.29:1 and the start utilisation 52.55%. Any later change to the RTL needs a
reason from a report, a review finding or a failing test, and is recorded with it in ``runs/``.

One change followed the freeze, for the half-load miss of the power-ratio check on run 09's
final netlist (run 10). The lane group's first-level gate is split in two at the multiply. It
does not change what is seen at the ports.

A second change brings the loader and the ring to the rules of the interface note (runs 19 and
21). A field start without a pending set counts as late whether or not a set is valid, once a
table beat has been taken since the core reset. A table discarded for an error while no late
table is owed stands for the next field's table, and a shift at the edge of an update is
ignored. The block was laid out again from synthesis each time.

SRAM row
~~~~~~~~

The eight SRAMs form one row along the north edge, flush with the core, in four pairs. Pair k is
bank k. Its set-A SRAM is mirrored (MY, pins east) and its set-B SRAM is unmirrored (R0, pins
west), so both face one shared channel of about 12 um. The pairs stand back to back::

   4 x (2 x 16.72 + 12)  =  181.8 um

This leaves 17.8 um of the 199.6 um width, 8.9 um at each end. Below the row the logic band is
153.5 - 84.0 = 69.5 um high.

The read data pins lie on the lower 37 um of the pin edge, the write data from 39 to 76 um and
the address and controls above them. The set mux and capture register of bank k are placed at
the foot of channel k, next to the read data. Note that the SRAM ``clk`` pin is at the top of the
edge, so each SRAM's gated clock runs the length of its channel.

A soft blockage keeps global placement out of each channel up to 1 um above the write data pins.
The top 7 um of the channel stays open, and the address, enable and clock gate logic of both
SRAMs is placed there, next to its pins. The strips beside the SRAM row have no rows. With rows
there, global placement put the address logic of every bank at the top of the strips, level with
its pins and up to 90 um from its SRAM, and the ECO stage had to buffer those nets (run 10).

.. list-table:: Nets in one channel
   :header-rows: 1

   * - nets
     - count
   * - read data, the 108 used bits of each SRAM
     - 216
   * - write data, one net to both SRAMs
     - 128
   * - address, one bus for each SRAM
     - 16
   * - write and chip enables
     - 4
   * - gated clocks
     - 2
   * - total
     - 366

A 12 um channel holds 333 vertical tracks on M3 and 250 on M5. The M5 straps (a VDD and VSS pair
every 2.16 um) take about 42, which leaves about 540 for 366 nets (68%).

Logic band
~~~~~~~~~~

The band runs west to east with the data:

- input stage, integrator and position at the west edge, with the sequencer next to them
- the nine lanes under the SRAM row in lane order, about 20 um of width each
- beam sum and packer at the east edge
- table loader and ring at the top of the band, below the ``t_`` and ``ring_`` pins

.. list-table:: Pins
   :header-rows: 1

   * - edge
     - ports
     - pins
     - layers
   * - west
     - ``s_``
     - 326
     - M4, M6
   * - east
     - ``m_``
     - 258
     - M4, M6
   * - north
     - ``t_``, ``ring_``
     - 138
     - M5, M7, over the SRAMs
   * - south
     - ``clk``, ``rst_n``, ``scan_``
     - 67
     - M5, M7

The SRAMs block only M1 to M4, so the north pins route down over them on M5 and M7.

Routing layers and power grid
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Signals use M2 to M7. The grid is built from:

- M1 and M2 rails along the rows
- M5 (vertical) and M6 (horizontal) straps, which also reach the SRAMs' M4 power pins
- coarse M7 (vertical) straps that join M6 to M8, because M6 and M8 are both horizontal
- M8 and M9 straps, with the block's power pins on M9

The via arrays from M6 upwards use the kit's cut pitches.

Static IR drop must stay within 3% of the supply on each rail, with 4 mW taken for each SRAM. At
0.63 V the SRAM row draws 8 x 4 mW / 0.63 V = 50.8 mA per rail (6.35 mA per SRAM), against 0.03
x 630 mV = 18.9 mV. That is an effective resistance of at most 0.37 ohm from the M9 pins to the
SRAM pins, before any standard-cell current. The drop check of sign-off runs at the typical
supply (0.7 V), where the same power is 45.7 mA against 21.0 mV, so we size the grid for 0.63 V.

Spare cells
~~~~~~~~~~~

Spare cells in the base layers let a fix after the base masks are made change metal and vias
only. They are placed in clusters of one mix by ``flow/spares.tcl`` after global placement, and
then legalized, repaired around and routed with the rest of the logic. A cluster serves the usual
classes of metal fix:

.. list-table:: Cluster mix (RVT)
   :header-rows: 1

   * - cells
     - for
   * - 4 BUFx2
     - hold delay, one or two in series (about 12 ps each at FF)
   * - 1 BUFx6f
     - setup, to drive a long wire or to take loads off a critical net
   * - 2 INVx1, 1 INVx2
     - polarity fixes, and a buffer as an inverter pair
   * - 2 NAND2x1, 2 NOR2x1, 1 AOI21x1, 1 OAI21x1, 1 AND2x2, 1 OR2x2, 1 XOR2x2
     - one- and two-level logic fixes, such as a missing qualifier or an inverted compare
   * - 2 SDFHx1
     - a flop fix, such as a retimed or added register
   * - 1 TIEHIx1, 1 TIELOx1
     - a constant for a fix, and the tie of every spare input

A cluster holds 19 spares and two ties, 8.6 um of row (2.32 um2). We take the spares as cells
without the ties, so 40 clusters give 760 spares, about 1.1% of the placed cells.

Every row site must lie within 30 um of a cluster, so that a spare is never far from the logic it
fixes. The clusters sit on a grid of 8 by 4 over the logic band (27.6 x 21.5 um), whose farthest
site is at half the diagonal, 17.5 um. Each pin channel (12 x 84 um) gets two clusters, at a
quarter and three quarters of its height, which leaves at most 21 um up the channel plus 6 um
across. The 30 um target then leaves about 8 um for legalization and for the cluster's own
extent. The design figures check measures the largest distance from every row site outside the
SRAMs to the nearest cluster centroid, and fails above 30 um or below 1% of the placed cells.

Every input of a cluster is tied low by its own TIELO, and the outputs stay open. The spares, the
ties and the tie nets are set dont_touch, so that repair neither sizes nor removes them, except
the flops, because a dont_touch flop stops the tree builder. A spare flop keeps its clock pin on
the tie, so it is not a sink of the tree and costs no clock power until it is used. Sign-off
lists these clock pins as undriven with a reason. A fix that uses a spare flop moves its clock pin
from the tie to the leaf net of the register group that it joins, and the clock checks are then
run again on the result. The spare flops are scan flops with SI and SE tied low, off the chains.
A used spare flop either stays off the chains, so its faults are not tested, or is spliced into
a chain in the same fix, which changes the chain table.

The spares and ties add 93 um2 of cells (1.0% of the cell area) and leak 1.5 uW at SS (run 16,
power check), under 1% of the 0.22 mW that the standard cells leak at SS (run 14).

Metal-only ECO
~~~~~~~~~~~~~~

``flow/eco_metal.tcl`` (``make eco-metal METAL_ECO=edits``) applies the edit list
``eco/edits.tsv`` to the finished base database (``8_final.odb``) and writes ``9_eco_metal``,
which is then the released database. Without a fix the routed base is released. For each edit it takes the nearest free spare of the named kind, moves the spare's
inputs from its tie to the new nets, and reconnects the loads. No cell is added, moved, resized
or removed, and the fill and tie cells stay.

Every metal and cut layer that a fix touches is a mask to make again, so the layers of a fix are
fixed before any edit is chosen. A fix should change M1 to M4 and the cuts V1 to V3 only, which
is four metal and three cut masks. M1 to M4 carry the cell pins and the short local wiring that
a spare in a nearby cluster needs, so a buffer or gate within about 30 um of its loads can be
wired there.

The router of this OpenROAD cannot be given M2 to M4 as its range on a routed database. It stops
on other nets' guides above its top layer (DRT-0155) and on nets already routed above it
(DRT-0415), and when those nets are made special it no longer checks corner spacing and
end-of-line keep-out against them, which sign-off then finds (runs record 17). The stage
therefore routes the changed nets incrementally with every other net a signal net, on the base's
range, and keeps the router off the held layers by blockages:

- a net whose wiring changes must lie on M4 or below in the base, or the stage stops
- the changed nets' global-route guides above M4 are lowered to M4 or M3, whichever runs the
  same way
- every cut layer from V4 to V6 (the cuts within the router's range above M4) is blocked over
  the whole die except around the base's own cuts, which keep 40 nm clear of the blockage. Cut
  spacing there is 34 nm, so the base's cuts meet no blockage and no new cut fits beside them,
  and no new wire can reach M5. The blockages are removed after routing.
- the stage stops on any router violation and reports the highest layer that the changed nets use

The router may still rip up a held net near the edits and route it again below M4, which takes
a base via off V4 without adding one. The 1.2.1 edits did so three times in one congested spot
(runs record 17), so M1 to M4 is the goal and V4 with M5 the fall-back: the result has its own
sign-off configuration, whose ``[frozen]`` table holds the base layers, pins, outline and logic
against the base, and V5 to M9.

An edit list belongs to one base. A comment line of the list names that base by the SHA-256 checksum of
``8_final.def``, and the stage stops when the base that it reads has another checksum, because
an edit chosen on one base mends paths that need not be the weakest on another.
``make eco-candidates`` writes the list's raw material from the base: the checksum, every hold
endpoint within 14 ps at FF with the highest layer of the net into it, and the worst setup paths
at SS.

Two kinds of edit are written:

- ``hold``: a chain of spares in series ahead of one load pin
- ``isolate``: one spare buffer that takes the named loads off their net

Scan
----

- full scan with SDFH flops, which have only a QN output, so the chains invert
- 32 chains of at most 400 flops (room for 12,800), each in one clock domain, so no lockup latch
  is needed
- the ring's flops on separate chains (its 731-bit chain and control need two)
- stitched after global placement, the registers of each gated clock net one after another and
  the nets in order from west to east
- synchronisers and reset synchronisers off the chains
- clock gates are ICG cells with SE from ``scan_en``, so the gates are open in shift
- the scan ports are in the RTL, with ``scan_out`` tied low until stitching

Verification
------------

The reference model in ``model/`` is bit exact to the arithmetic of the DCU interface note. The
self-checking testbench checks every output beat against it.

.. list-table:: Testbench runs
   :header-rows: 1

   * - run
     - stimulus and checks
     - covers
   * - ``workload``
     - 8x at the maximum rate with periods closing exactly 20 cycles apart, every beat against
       the model, ``FIGURE pixel_cycles`` and ``FIGURE latency_cycles``, full-load activity
     - R1, R3
   * - ``halfload``
     - 16x at the maximum rate, latency, half-load activity
     - R3, R4
   * - ``idle``
     - stream stopped with the slice enabled, idle activity
     - idle power limit
   * - ``table_swap``
     - tables loaded during the scan, swap and ``t_ready`` drain, one late table and the late
       count realigning later fields
     - S2
   * - ``backpressure``
     - ``m_ready`` held low until both buffers fill, order, whole-period drop, ``overflow``
     - R3
   * - ``core_reset``
     - core reset alone in mid-traffic with ``t_valid`` and ``m_ready`` at 1, then with all
       inputs idle during reset, an access in the first cycle after release, ``s_start`` while
       disabled after the reset
     - R2, R8, S1, S3
   * - ``ring_reset``
     - ring reset alone during a request and during a shift, chain data kept, an access in the
       first cycle after release
     - reset of the ring alone
   * - ``ring``
     - update with a shift exactly four cycles later, a shift one cycle early (``ring_busy``),
       capture, an update during a core reset, ``ring_shift`` with ``ring_update`` in one cycle
       (the chain kept and copied as it was, ``ring_busy``)
     - R7
   * - ``table_errors``
     - early and missing ``t_last``, a field start inside a period, ``s_start`` while disabled
     - S2, S3
   * - ``overrate``
     - one period above the legal rate, the earlier beat exact, the later period dropped with
       ``overrun``
     - R1
   * - ``table_realign``
     - one table per field: a table with an early ``t_last``, then one without ``t_last`` on
       beat 1,023, each sent on time; a core reset late in a field with the stream running and
       the documented recovery, with fields of 2,400 and of 1,200 cycles, the DMA starting over
       before or after the next field start, and once after the configuration is shifted in
       again; the table that each field runs, against the model
     - S2, reset of the core alone
   * - ``random``
     - random traffic, tables, stalls and ring commands against the model
     - interactions between the above

Only runs that hold ``m_ready`` at 1 print latency. Short scripts in the project cover what
sign-off does not measure:

- a scan shift simulation through all 32 chains, with each stage's polarity from the chain table
- a four-state Icarus run with all inputs idle during reset, in which no control output is
  unknown after reset
- the idle and half-load power ratios
- the share of flops behind clock gates (at least 95%)
- the SLVT share (at most 32% of cells)
- chain lengths and clock domains
- placed cells against the planned size of about 76,000
- utilisation
- the spare cells: at least 1% of the placed cells, one mix with two flops in each cluster, and
  every row site within 30 um of a cluster
- the power and static drop of the ``shift`` mode from a scan shift simulation

Sign-off is the installed ``signoff`` command, run on the configuration for ``dcu`` in
``signoff/``.
