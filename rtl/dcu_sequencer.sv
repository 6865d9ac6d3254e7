// Beam issue, period contexts and the overrun check.
module dcu_sequencer #(
  parameter int LANES = 9
) (
  input  logic               clk,
  input  logic               datapath_clk,
  input  logic               reset,
  input  logic               period_close,
  input  logic               period_set,
  input  logic [2:0]         cell_x,
  input  logic [2:0]         cell_y,
  input  logic [5:0]         fraction_x,
  input  logic [5:0]         fraction_y,
  input  logic [719:0]       tap_select,
  output logic               issue_start,
  output logic               issue_valid,
  output logic [3:0]         issue_beam,
  output logic               issue_tag,
  output logic               issue_set,
  output logic [2:0]         issue_cell_x,
  output logic [2:0]         issue_cell_y,
  output logic [LANES*5-1:0] issue_tap_select,
  output logic [11:0]        context_fx,
  output logic [11:0]        context_fy,
  output logic               overrun_event,
  output logic               gate_enable,
  output logic               product_gate_enable
);

  // A stage's gate stays open until the edge after its last stage takes beam 15, so that the
  // stage's valid bit returns to 0. The datapath gate serves stages up to the y difference,
  // five edges behind issue, and the product gate serves the coefficient register to the
  // second beam-sum stage, six to ten edges behind issue.
  localparam int DRAIN = 10;
  localparam int DATAPATH_STAGES = 5;

  // OVERRUN CHECK
  logic issue_busy;

  assign issue_busy = issue_valid & (issue_beam != 4'd15);
  assign issue_start = period_close & ~issue_busy;
  assign overrun_event = period_close & issue_busy;

  // ISSUE VALID AND DRAIN
  logic [DRAIN-1:0] drain;  // ungated with issue_valid, drives both datapath gates

  always_ff @(posedge clk) begin
    issue_valid <= reset ? 1'b0 : issue_start | issue_busy;
    drain <= reset ? '0 : {drain[DRAIN-2:0], issue_valid};
  end

  assign gate_enable = issue_start | issue_valid | (|drain[DATAPATH_STAGES-1:0]);
  assign product_gate_enable = |drain[DRAIN-1:DATAPATH_STAGES-1];

  // TAP SELECT MUX
  logic [3:0]         next_beam;
  logic [LANES*5-1:0] beam_tap_select [16];

  assign next_beam = issue_start ? 4'd0 : issue_beam + 4'd1;

  for (genvar beam = 0; beam < 16; beam++) begin : gen_beam
    assign beam_tap_select[beam] = tap_select[45*beam +: LANES*5];
  end

  // ISSUE REGISTERS
  always_ff @(posedge datapath_clk) begin
    if (issue_start || issue_busy) begin
      issue_beam <= next_beam;
      issue_tap_select <= beam_tap_select[next_beam];
    end
  end

  always_ff @(posedge datapath_clk) begin
    if (reset || issue_start) begin
      issue_tag <= reset ? 1'b0 : ~issue_tag;
    end
  end

  always_ff @(posedge datapath_clk) begin
    if (issue_start) begin
      issue_set <= period_set;
      issue_cell_x <= cell_x;
      issue_cell_y <= cell_y;
    end
  end

  // CONTEXT SLOTS
  // A period takes the slot that the previous period did not use.
  logic [5:0] slot_fx [2];
  logic [5:0] slot_fy [2];

  for (genvar slot = 0; slot < 2; slot++) begin : gen_slot
    always_ff @(posedge datapath_clk) begin
      if (issue_start && (issue_tag != 1'(slot))) begin
        slot_fx[slot] <= fraction_x;
        slot_fy[slot] <= fraction_y;
      end
    end
  end

  assign context_fx = {slot_fx[1], slot_fx[0]};
  assign context_fy = {slot_fy[1], slot_fy[0]};

endmodule
