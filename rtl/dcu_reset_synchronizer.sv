// Reset synchroniser with asynchronous assertion and a retimed active-high output.
module dcu_reset_synchronizer (
  input  logic clk,
  input  logic reset_n_in,
  output logic reset_out
);

  logic stage_first_n;
  logic reset_n_synchronized;
  logic retime_first;
  logic retime_second;

  // ASYNCHRONOUS STAGES
  // The second stage is set rather than cleared, so its QN is already the active-low reset
  // and no inverter sits between the stages.
  DFFASRHQNx1_ASAP7_75t_R u_stage_first (
    .QN     (stage_first_n),
    .D      (1'b1),
    .RESETN (reset_n_in),
    .SETN   (1'b1),
    .CLK    (clk)
  );

  DFFASRHQNx1_ASAP7_75t_R u_stage_second (
    .QN     (reset_n_synchronized),
    .D      (stage_first_n),
    .RESETN (1'b1),
    .SETN   (reset_n_in),
    .CLK    (clk)
  );

  // RETIME
  always_ff @(posedge clk) begin
    retime_first <= ~reset_n_synchronized;
    retime_second <= retime_first;
  end

  assign reset_out = retime_second;

endmodule
