// DCU deconvolution slice, top level.
module dcu #(
  parameter int LANES = 9
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         s_valid,
  input  logic [299:0] s_data,
  input  logic [23:0]  s_position,
  input  logic         s_start,
  input  logic         t_valid,
  input  logic [127:0] t_data,
  input  logic         t_last,
  output logic         t_ready,
  output logic         m_valid,
  output logic [255:0] m_data,
  input  logic         m_ready,
  input  logic         ring_in,
  input  logic         ring_shift,
  input  logic         ring_update,
  input  logic         ring_capture,
  output logic         ring_out,
  input  logic         scan_en,
  input  logic [31:0]  scan_in,
  output logic [31:0]  scan_out
);

  // RESETS
  logic core_reset;
  logic ring_reset;

  dcu_reset_synchronizer u_core_reset_sync (
    .clk        (clk),
    .reset_n_in (rst_n),
    .reset_out  (core_reset)
  );

  dcu_reset_synchronizer u_ring_reset_sync (
    .clk        (ring_clk),
    .reset_n_in (ring_rst_n),
    .reset_out  (ring_reset)
  );

  // CLOCK GATES
  logic input_clk;
  logic datapath_clk;
  logic product_clk;
  logic packer_clk;
  logic loader_clk;
  logic config_clk;
  logic ring_gated_clk;
  logic input_gate_enable;
  logic datapath_gate_enable;
  logic product_gate_enable;
  logic packer_gate_enable;
  logic loader_gate_enable;
  logic config_gate_enable;
  logic ring_gate_enable;

  dcu_clock_gate u_gate_input (
    .clk         (clk),
    .enable      (core_reset | input_gate_enable),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  dcu_clock_gate u_gate_datapath (
    .clk         (clk),
    .enable      (core_reset | datapath_gate_enable),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  dcu_clock_gate u_gate_product (
    .clk         (clk),
    .enable      (core_reset | product_gate_enable),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  dcu_clock_gate u_gate_packer (
    .clk         (clk),
    .enable      (core_reset | packer_gate_enable),
    .test_enable (scan_en),
    .gated_clk   (packer_clk)
  );

  dcu_clock_gate u_gate_loader (
    .clk         (clk),
    .enable      (core_reset | loader_gate_enable),
    .test_enable (scan_en),
    .gated_clk   (loader_clk)
  );

  dcu_clock_gate u_gate_config (
    .clk         (clk),
    .enable      (core_reset | config_gate_enable),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  dcu_clock_gate u_gate_ring (
    .clk         (ring_clk),
    .enable      (ring_reset | ring_gate_enable),
    .test_enable (scan_en),
    .gated_clk   (ring_gated_clk)
  );

  // INPUT STAGE
  logic         enable;
  logic         mode16;
  logic         active_set;
  logic         active_valid;
  logic         table_pending;
  logic [299:0] sample;
  logic         beat_first;
  logic         beat_middle;
  logic         period_close;
  logic         period_mode16;
  logic         period_open;
  logic         period_set;
  logic [23:0]  period_position;
  logic         field_start;
  logic         short_period_event;

  dcu_input u_input (
    .clk                (clk),
    .input_clk          (input_clk),
    .reset              (core_reset),
    .s_valid            (s_valid),
    .s_start            (s_start),
    .s_data             (s_data),
    .s_position         (s_position),
    .enable             (enable),
    .mode16             (mode16),
    .active_set         (active_set),
    .active_valid       (active_valid),
    .table_pending      (table_pending),
    .sample             (sample),
    .beat_first         (beat_first),
    .beat_middle        (beat_middle),
    .period_close       (period_close),
    .period_mode16      (period_mode16),
    .period_open        (period_open),
    .period_set         (period_set),
    .period_position    (period_position),
    .field_start        (field_start),
    .short_period_event (short_period_event),
    .gate_enable        (input_gate_enable)
  );

  // INTEGRATOR AND POSITION
  logic [399:0] pixel;
  logic         issue_start;
  logic [2:0]   cell_x;
  logic [2:0]   cell_y;
  logic [5:0]   fraction_x;
  logic [5:0]   fraction_y;

  dcu_integrator u_integrator (
    .clk           (input_clk),
    .sample        (sample),
    .beat_first    (beat_first),
    .beat_middle   (beat_middle),
    .pixel_load    (issue_start),
    .period_mode16 (period_mode16),
    .pixel         (pixel)
  );

  dcu_position u_position (
    .position   (period_position),
    .cell_x     (cell_x),
    .cell_y     (cell_y),
    .fraction_x (fraction_x),
    .fraction_y (fraction_y)
  );

  // SEQUENCER
  logic [719:0]       tap_select;
  logic               issue_valid;
  logic [3:0]         issue_beam;
  logic               issue_tag;
  logic               issue_set;
  logic [2:0]         issue_cell_x;
  logic [2:0]         issue_cell_y;
  logic [LANES*5-1:0] issue_tap_select;
  logic [11:0]        context_fx;
  logic [11:0]        context_fy;
  logic               overrun_event;

  dcu_sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk                 (clk),
    .datapath_clk        (datapath_clk),
    .reset               (core_reset),
    .period_close        (period_close),
    .period_set          (period_set),
    .cell_x              (cell_x),
    .cell_y              (cell_y),
    .fraction_x          (fraction_x),
    .fraction_y          (fraction_y),
    .tap_select          (tap_select),
    .issue_start         (issue_start),
    .issue_valid         (issue_valid),
    .issue_beam          (issue_beam),
    .issue_tag           (issue_tag),
    .issue_set           (issue_set),
    .issue_cell_x        (issue_cell_x),
    .issue_cell_y        (issue_cell_y),
    .issue_tap_select    (issue_tap_select),
    .context_fx          (context_fx),
    .context_fy          (context_fy),
    .overrun_event       (overrun_event),
    .gate_enable         (datapath_gate_enable),
    .product_gate_enable (product_gate_enable)
  );

  // TABLE LOADER
  logic         loader_ready;
  logic         write_valid;
  logic [1:0]   write_bank;
  logic         write_set;
  logic [7:0]   write_address;
  logic [127:0] write_data;
  logic         table_late_event;
  logic         table_error_event;

  dcu_table_loader u_loader (
    .clk               (clk),
    .loader_clk        (loader_clk),
    .reset             (core_reset),
    .t_valid           (t_valid),
    .t_data            (t_data),
    .t_last            (t_last),
    .ready             (loader_ready),
    .field_start       (field_start),
    .field_start_next  (s_valid & s_start),
    .period_open       (period_open),
    .period_set        (period_set),
    .issue_valid       (issue_valid),
    .issue_set         (issue_set),
    .active_set        (active_set),
    .active_valid      (active_valid),
    .table_pending     (table_pending),
    .write_valid       (write_valid),
    .write_bank        (write_bank),
    .write_set         (write_set),
    .write_address     (write_address),
    .write_data        (write_data),
    .table_late_event  (table_late_event),
    .table_error_event (table_error_event),
    .gate_enable       (loader_gate_enable)
  );

  assign t_ready = loader_ready & ~core_reset;

  // COEFFICIENT BANKS
  logic [431:0] read_words;
  logic [107:0] corner [4];  // c00, c10, c01, c11

  for (genvar bank = 0; bank < 4; bank++) begin : gen_bank
    dcu_coefficient_bank #(
      .BANK (bank)
    ) u_bank (
      .clk           (clk),
      .datapath_clk  (datapath_clk),
      .reset         (core_reset),
      .scan_en       (scan_en),
      .issue_valid   (issue_valid),
      .issue_beam    (issue_beam),
      .issue_set     (issue_set),
      .issue_cell_x  (issue_cell_x),
      .issue_cell_y  (issue_cell_y),
      .write_valid   (write_valid),
      .write_bank    (write_bank),
      .write_set     (write_set),
      .write_address (write_address),
      .write_data    (write_data),
      .read_word     (read_words[108*bank +: 108]),
      .read_words    (read_words),
      .corner        (corner[bank])
    );
  end

  // LANES
  logic [LANES-1:0]    lane_product_valid;
  logic [3:0]          lane_product_beam [LANES];
  logic [LANES*30-1:0] product;

  for (genvar tap = 0; tap < LANES; tap++) begin : gen_lane
    dcu_lane u_lane (
      .clk              (datapath_clk),
      .product_clk      (product_clk),
      .reset            (core_reset),
      .issue_valid      (issue_valid),
      .issue_beam       (issue_beam),
      .issue_tag        (issue_tag),
      .issue_tap_select (issue_tap_select[5*tap +: 5]),
      .pixel            (pixel),
      .context_fx       (context_fx),
      .context_fy       (context_fy),
      .corner_c00       (corner[0][12*tap +: 12]),
      .corner_c10       (corner[1][12*tap +: 12]),
      .corner_c01       (corner[2][12*tap +: 12]),
      .corner_c11       (corner[3][12*tap +: 12]),
      .product_valid    (lane_product_valid[tap]),
      .product_beam     (lane_product_beam[tap]),
      .product          (product[30*tap +: 30])
    );
  end

  // BEAM SUM AND PACKER
  logic        result_valid;
  logic [3:0]  result_beam;
  logic [15:0] result;
  logic        packer_valid;
  logic        overflow_event;

  // Every lane carries the same valid bit and beam number, lane 0 stands for all.
  dcu_beam_sum #(
    .LANES (LANES)
  ) u_beam_sum (
    .clk           (product_clk),
    .reset         (core_reset),
    .product_valid (lane_product_valid[0]),
    .product_beam  (lane_product_beam[0]),
    .product       (product),
    .result_valid  (result_valid),
    .result_beam   (result_beam),
    .result        (result)
  );

  dcu_packer u_packer (
    .clk            (packer_clk),
    .reset          (core_reset),
    .result_valid   (result_valid),
    .result_beam    (result_beam),
    .result         (result),
    .m_valid        (packer_valid),
    .m_data         (m_data),
    .m_ready        (m_ready),
    .overflow_event (overflow_event),
    .gate_enable    (packer_gate_enable)
  );

  assign m_valid = packer_valid & ~core_reset;

  // CONFIGURATION RING
  logic         request_toggle;
  logic         acknowledge_toggle;
  logic [722:0] chain_configuration;
  logic [4:0]   flags;

  dcu_ring u_ring (
    .ring_clk            (ring_clk),
    .ring_gated_clk      (ring_gated_clk),
    .reset               (ring_reset),
    .ring_in             (ring_in),
    .ring_shift          (ring_shift),
    .ring_update         (ring_update),
    .ring_capture        (ring_capture),
    .ring_out            (ring_out),
    .acknowledge_toggle  (acknowledge_toggle),
    .flags               (flags),
    .active_set          (active_set),
    .active_valid        (active_valid),
    .request_toggle      (request_toggle),
    .chain_configuration (chain_configuration),
    .gate_enable         (ring_gate_enable)
  );

  dcu_config u_config (
    .clk                 (clk),
    .config_clk          (config_clk),
    .reset               (core_reset),
    .request_toggle      (request_toggle),
    .ring_reset          (ring_reset),
    .chain_configuration (chain_configuration),
    .overrun_event       (overrun_event),
    .table_late_event    (table_late_event),
    .table_error_event   (table_error_event),
    .short_period_event  (short_period_event),
    .overflow_event      (overflow_event),
    .acknowledge_toggle  (acknowledge_toggle),
    .enable              (enable),
    .mode16              (mode16),
    .tap_select          (tap_select),
    .flags               (flags),
    .gate_enable         (config_gate_enable)
  );

  // SCAN
  // Chains are stitched after placement, so the ports are placeholders here.
  assign scan_out = '0;

endmodule
