`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam real CLK_NS = 1.0;
  localparam real RING_NS = 10.0;
  localparam real RING_PHASE_NS = 3.37;   // keeps ring edges away from clk edges
  localparam real RELEASE_NS = 60.2;
  localparam int CYCLES = 400;

  // DESIGN
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'bx;
  logic ring_rst_n = 1'bx;
  wire t_ready;
  wire m_valid;
  wire [255:0] m_data;
  wire ring_out;
  wire [31:0] scan_out;

  // Every input but the resets is held at 0 from the start.
  dcu dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .s_valid      (1'b0),
    .s_data       ('0),
    .s_position   ('0),
    .s_start      (1'b0),
    .t_valid      (1'b0),
    .t_data       ('0),
    .t_last       (1'b0),
    .t_ready      (t_ready),
    .m_valid      (m_valid),
    .m_data       (m_data),
    .m_ready      (1'b0),
    .ring_in      (1'b0),
    .ring_shift   (1'b0),
    .ring_update  (1'b0),
    .ring_capture (1'b0),
    .ring_out     (ring_out),
    .scan_en      (1'b0),
    .scan_in      ('0),
    .scan_out     (scan_out)
  );

  // CLOCKS
  always #(CLK_NS / 2) clk = ~clk;

  initial begin
    #(RING_PHASE_NS);
    forever begin
      ring_clk = 1'b1;
      #(RING_NS / 2);
      ring_clk = 1'b0;
      #(RING_NS / 2);
    end
  end

  // RESETS
  // Both resets fall from unknown just after time 0 and rise in the low phase of clk.
  // The handshake outputs are watched from just after the second clk edge, where the
  // core enters reset. scan_out shows flops whose reset acts on a later edge of
  // either clock, so it is watched from the release on.
  int edges = 0;
  logic handshake_armed = 1'b0;
  logic scan_armed = 1'b0;

  always @(posedge clk) edges <= edges + 1;

  initial begin
    #0.1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    wait (edges == 2);
    #0.1;
    handshake_armed = 1'b1;
    #(RELEASE_NS - $realtime);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    scan_armed = 1'b1;
    wait (edges == CYCLES);
    #0.1;
    report();
    $finish;
  end

  // UNKNOWN VALUES
  // A cycle counts as bad for an output that was unknown at any time in it.
  logic [31:0] unknown_now;
  logic [31:0] unknown_in_cycle = '0;
  logic [31:0] unknown_bits = '0;
  int bad [5];
  int checked [5];
  real first [5] = '{-1.0, -1.0, -1.0, -1.0, -1.0};

  always_comb begin
    unknown_now = '0;
    unknown_now[0] = handshake_armed && $isunknown(t_ready);
    unknown_now[1] = handshake_armed && $isunknown(m_valid);
    unknown_now[2] = scan_armed && $isunknown(scan_out);
    unknown_now[3] = handshake_armed && $isunknown(m_data);
    unknown_now[4] = handshake_armed && $isunknown(ring_out);
  end

  always @(unknown_now) begin
    unknown_in_cycle |= unknown_now;
    for (int index = 0; index < 5; index++)
      if (unknown_now[index] && first[index] < 0) first[index] = $realtime;
  end

  // Each cycle is closed at the falling clk edge, which also catches a level that
  // was unknown before the watch began and never changed.
  always @(negedge clk) begin
    unknown_in_cycle |= unknown_now;
    for (int index = 0; index < 5; index++) begin
      if (index == 2 ? scan_armed : handshake_armed) checked[index]++;
      if (unknown_in_cycle[index]) bad[index]++;
    end
    if (scan_armed)
      for (int bit_index = 0; bit_index < 32; bit_index++)
        if ($isunknown(scan_out[bit_index])) unknown_bits[bit_index] = 1'b1;
    unknown_in_cycle = '0;
  end

  task automatic report();
    $display("XCHECK control t_ready %0d %0d %0.1f", bad[0], checked[0], first[0]);
    $display("XCHECK control m_valid %0d %0d %0.1f", bad[1], checked[1], first[1]);
    $display("XCHECK data scan_out %0d %0d %0.1f bits %0d", bad[2], checked[2], first[2], $countones(unknown_bits));
    $display("XCHECK data m_data %0d %0d %0.1f", bad[3], checked[3], first[3]);
    $display("XCHECK data ring_out %0d %0d %0.1f", bad[4], checked[4], first[4]);
  endtask

endmodule
