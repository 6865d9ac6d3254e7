DCU plan
========

The DCU is one deconvolution slice of the inspection processor, hardened flat as the level
``dcu`` on ASAP7 at 1.0 GHz, with eight fakeram_256x128 SRAMs. The ports and the behaviour seen
at them are in the DCU interface note. This plan gives the implementation.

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
   Gather at I+1, pixel carried to the transport register at I+3 with the capture data, x
   interpolation at I+4, y interpolation at I+5, rounding at I+6, multiply at I+7 and I+8.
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
