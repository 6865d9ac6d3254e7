`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 32;
  localparam int MAX_SHIFTS = 1024;
  localparam real PERIOD_NS = 10.0;

  // DESIGN
  logic clk = 1'b0;
  logic [31:0] scan_in = '0;
  wire [31:0] scan_out;

  dcu dut (
    .clk          (clk),
    .rst_n        (1'b1),
    .ring_clk     (clk),
    .ring_rst_n   (1'b1),
    .s_valid      (1'b0),
    .s_data       ('0),
    .s_position   ('0),
    .s_start      (1'b0),
    .t_valid      (1'b0),
    .t_data       ('0),
    .t_last       (1'b0),
    .t_ready      (),
    .m_valid      (),
    .m_data       (),
    .m_ready      (1'b0),
    .ring_in      (1'b0),
    .ring_shift   (1'b0),
    .ring_update  (1'b0),
    .ring_capture (1'b0),
    .ring_out     (),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Both clocks run from one source at the shift period.
  always #(PERIOD_NS / 2) clk = ~clk;

  // STIMULUS AND EXPECTED WORDS
  logic [31:0] drive [MAX_SHIFTS];
  logic [31:0] expected [MAX_SHIFTS];
  logic [31:0] compared [MAX_SHIFTS];
  int shifts;
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  string folder;

  initial begin
    if (!$value$plusargs("shifts=%d", shifts) || !$value$plusargs("folder=%s", folder) || shifts > MAX_SHIFTS) begin
      $display("SCAN ERROR: +shifts up to %0d and +folder are required", MAX_SHIFTS);
      $finish;
    end
    $readmemh({folder, "/drive.hex"}, drive, 0, shifts - 1);
    $readmemh({folder, "/expected.hex"}, expected, 0, shifts - 1);
    $readmemh({folder, "/compared.hex"}, compared, 0, shifts - 1);
    for (int chain = 0; chain < CHAINS; chain++) first_mismatch[chain] = -1;

    // Each word is compared after the edges before it and then replaced at scan_in.
    #(PERIOD_NS / 10);
    for (int shift = 0; shift < shifts; shift++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (compared[shift][chain] && scan_out[chain] !== expected[shift][chain]) begin
          mismatches[chain]++;
          if (first_mismatch[chain] < 0) first_mismatch[chain] = shift;
        end
      end
      scan_in = drive[shift];
      @(posedge clk);
      #(PERIOD_NS / 4);
    end

    for (int chain = 0; chain < CHAINS; chain++)
      $display("SCAN chain %0d mismatches %0d first %0d", chain, mismatches[chain], first_mismatch[chain]);
    $display("SCAN shifts %0d", shifts);
    $finish;
  end

endmodule
