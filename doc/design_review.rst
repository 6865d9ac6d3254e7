DCU design review
=================

The plan was reviewed before any RTL was written, against the requirements and the plan alone.
Each finding was shown by a concrete case worked through the plan, and the plan and the DCU
interface note were then fixed. Findings R1 to R9 come from the first review and S1 to S4 from a
second review of the fixed plan. Run names refer to the testbench runs of the DCU plan
(Verification).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 14 34 8 30 14

   * - finding
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - R1. Pixel buffer and period context reused while a period's last beams are in the lanes
     - At 8x and the maximum rate, period P closes at edge 0 and P+1 at edge 20. P+1 reloads the
       pixel buffer and context at edge 21, while P's beam 15, issued at 16, multiplies at 23
       and 24. A gather at the multiply, or an added stage before y interpolation, gives beam
       15 the data of P+1. Above the legal rate the reload comes during P's issue and P leaves
       as a mixed beat.
     - high
     - Each lane gathers its pixel at I+1 and carries it. The context is kept twice and each
       beam carries a one-bit slot tag. A period that closes during the previous one's issue is
       dropped before its sums leave the integrator, and ``overrun`` is set.
     - ``workload`` (periods closing exactly 20 cycles apart, every beat against the model),
       ``overrate`` (earlier beat exact, later period dropped and flagged)
   * - R2. Synchronous resets do not act behind activity-enabled clock gates
     - ``rst_n`` is held low with ``s_valid``, ``t_valid`` and ``m_ready`` at 0, so the unit
       gates stay closed. Yosys ``clockgate`` gates ``if (rst) q <= 0; else if (en) q <= d`` by
       ``en`` alone, so table valid bits, sticky flags, the configuration and a waiting
       ``m_valid`` survive the reset. Gate-level runs from random states then swap in random
       coefficients, and the RTL-to-netlist proof fails.
     - high
     - Every first-level gate enable includes its domain's reset. Registers with a reset are
       written with the reset inside the enable.
     - ``core_reset`` with every input idle during reset, on RTL and both netlists, and the
       four-state Icarus run
   * - R3. The latency goal fails in back-pressure runs
     - ``bench_max_latency_cycles`` is the maximum over all runs. With ``m_ready`` low for 30
       cycles from the offer of the previous beat, a run reports 58 while the pipeline gives 28.
     - medium
     - Latency is defined with ``m_ready`` held at 1, and only such runs print
       ``FIGURE latency_cycles``. Back-pressure runs check order, drops and ``overflow``.
     - ``workload`` and ``halfload`` print latency, ``backpressure`` checks overflow and order
   * - R4. Half load misses 60% with the lanes gated only at the first level
     - The lane group's gate is open about 26 of 40 cycles at 16x (65%). With the input stage
       and integrator at 10% of full load, half load comes to about 62%.
     - medium
     - Every lane and beam-sum stage register is enabled by the valid bit of its stage. The
       input stage and integrator are budgeted below 20% of full load (tightened by S4). After
       run 09 missed by 0.1 points, the lane group's gate was split in two at the multiply, and
       a Vt swap stage after the ECO moves slack-rich LVT cells to RVT to cut leakage.
     - ``halfload`` and the power-ratio script on the final netlist (run 13: 58.8% at SS,
       58.4% at TT)
   * - R5. Eight lanes do not fit the nine-lane structure
     - With lane t fixed to tap t and one beam per cycle, eight lanes leave tap 8 without a
       lane. 18 cycles per period need a flat tap order, a 9:1 rotation in each lane, a held
       bank word and a beam sum across two cycles.
     - medium
     - Nine lanes are built. Eight are taken only if nine overshoot the planned size by more
       than half a lane's cells, and then go through a new plan review.
     - the first synthesis's cell count and the decision, in the DCU plan (Lane decision) and
       the runs table
   * - R6. The power grid skips M7 although M6 and M8 are both horizontal
     - M8 straps reach M6 only where a V7 and V6 stack lands on an M6 strap. Where the pitches
       miss, the M9 pins feed nothing below M8 and the grid falls apart. Where they meet, the
       SRAM row's 50.8 mA per rail crosses a few via stacks against an 18.9 mV budget.
     - medium
     - Coarse vertical M7 straps join M6 to M8, with the kit's cut pitches.
     - ``signoff`` grid and ir checks on the first full pass
   * - R7. The ring refuses shifts after every update, and indefinitely while the core is in
       reset
     - The acknowledge returns about three ring cycles after ``ring_update``. Shifts in that
       window are lost in this slice only, which misaligns all slices downstream. With
       ``rst_n`` low no acknowledge comes at all.
     - medium
     - The ring master must keep ``ring_shift`` low for four ``ring_clk`` cycles after
       ``ring_update``. A core in reset acknowledges at once without copying. A shift during an
       open request sets the sticky ``ring_busy`` flag.
     - ``ring`` (a shift exactly four cycles after an update, one too early, an update during a
       core reset)
   * - R8. Ports complete transfers for up to three cycles after ``rst_n`` falls
     - With a two-stage synchronous reset synchroniser, ``t_ready`` and a waiting ``m_valid``
       stay at 1 for the edges before the internal reset asserts, so transfers are accepted
       while ``rst_n`` is low.
     - medium
     - The reset synchronisers assert asynchronously (DFFASRHQNx1, off the scan chains). The
       first fix, gating ``t_ready`` and ``m_valid`` directly by their output, was replaced by
       S1.
     - ``core_reset`` in mid-traffic with ``t_valid`` and ``m_ready`` at 1: no handshake
       completes while the core is in reset, outputs change only after clock edges, and an
       access in the first cycle after release
   * - R9. The cell limit is looser than the planned size
     - ``cells = 100000`` lets the synthesised netlist hold 150,000 cells before the size check
       fails, against about 50,000 placed cells planned.
     - raised as high
     - No change. The 50,000 cells are an estimate, and synthesis settings alone move the count
       by half, so the locked value is a ceiling at twice the estimate. The estimate is held by
       the project's placed-cell figure and by choosing the lane count nearest to it, both
       reported in the README. After the lane decision the planned size was corrected to
       about 76,000 placed cells (DCU plan, Planned size).
     - the placed-cell figure in the runs table and the README at every layout run

The review also worked through the following and found them sound: the position unit and the
bank parity mapping for even, odd and edge cells, the arithmetic widths and rounding order, the
integrator widths at 8x and 16x, table load order, swap and drain, the whole-period output drop,
ring data at a ring reset, the outline and SRAM row fit (181.8 um in 199.6 um), edge pin counts,
channel routing demand (366 nets against about 540 tracks), the SRAM read path, the ``s_valid``
gate enable path (about 90 ps of slack at SS, an estimate) and the scan chain count.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 14 34 8 30 14

   * - finding
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - S1. The reset synchroniser's asynchronous assertion acted directly on the ports and gates
     - The synchroniser's output gated ``m_valid``, ``t_ready`` and the first-level gate enables
       directly. The handshake outputs then changed between clock edges, inside the setup
       window of the packer and the DMA, and a gate enable could glitch.
     - high
     - Each synchroniser's output passes two plain flops on the same clock, and only their output
       drives resets, gate enables, ``t_ready`` and ``m_valid``. The domain is in reset from the
       second edge after ``rst_n`` falls. Transfers at the first two edges are accepted and lost
       to the reset. This replaces the fix of R8.
     - ``core_reset``
   * - S2. One late table shifts all later fields onto the previous field's coefficients
     - After one late table, all later fields run with the table meant for the field before,
       and no further flag is set.
     - high
     - One table per field. A late count (field starts that found no pending table, with or
       without a valid set, once a table beat has been taken since the core reset) gives the
       number of tables to discard before another can become pending. A table discarded for an
       error counts as one, and when none is owed it stands for the next field's table.
     - ``table_swap``, ``table_realign``
   * - S3. Whether a disabled slice acts on ``s_start`` was left open
     - One reading misaligned all later tables after a core reset.
     - medium
     - ``s_start`` swaps in a pending table even while the slice is disabled. After ``enable`` is
       set, output begins only with the next ``s_start``.
     - ``table_errors`` and ``core_reset``
   * - S4. The half-load power budget left out idle power
     - Idle power is paid at half load too, so an input and integrator budget below 20% can
       still miss 60%. With idle at 12% and the input stage and integrator at 15%, half load is
       12 + 15 + 73 / 2 = 63.5%.
     - medium
     - Idle power plus the input and integrator active power must stay within 20% of full
       load, less the lane group's tree allowance. This is checked on the synthesised netlist
       with testbench activity.
     - the power-ratio script on the final netlist, which reports idle plus input power
       (13.9% at SS in run 09)
