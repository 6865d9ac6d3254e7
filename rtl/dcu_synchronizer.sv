// Two-flop synchroniser for a single-bit level.
module dcu_synchronizer (
  input  logic clk,
  input  logic data_in,
  output logic data_out
);

  logic stage_first_n;

  DFFHQNx1_ASAP7_75t_R u_stage_first (
    .QN  (stage_first_n),
    .D   (data_in),
    .CLK (clk)
  );

  DFFHQNx1_ASAP7_75t_R u_stage_second (
    .QN  (data_out),
    .D   (stage_first_n),
    .CLK (clk)
  );

endmodule
