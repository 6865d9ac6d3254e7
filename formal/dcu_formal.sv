// Formal top of the DCU, with the core clock driven from the solver step.
module dcu_formal #(
  parameter bit LANE_WATCH = 1'b0,
  parameter bit REFERENCE = 1'b0  // set in the gold copy
) (
  input          rst_n,
  input          ring_clk,
  input          ring_rst_n,
  input          s_valid,
  input  [299:0] s_data,
  input  [23:0]  s_position,
  input          s_start,
  input          t_valid,
  input  [127:0] t_data,
  input          t_last,
  output         t_ready,
  output         m_valid,
  output [255:0] m_data,
  input          m_ready,
  input          ring_in,
  input          ring_shift,
  input          ring_update,
  input          ring_capture,
  output         ring_out,
  input          scan_en,
  input  [31:0]  scan_in,
  output [31:0]  scan_out
);

  // The core clock toggles at every solver step, so that k-induction cannot stall it.
  // Inputs may still change at every step, between edges as well.
  reg clk = 1'b0;

  always @($global_clock) clk <= !clk;

  dcu dut (.*);

  // LANE WATCH
  // For a mutant in a lane's valid chain. miter.tcl drives these wires after flattening, from the
  // sequencer's drain, from lane 0 and from the watched lane. The watched lane's registers are
  // compared only while the drain holds a beam in their stage, since no output reads them otherwise.
  if (LANE_WATCH) begin : gen_watch
    logic [7:0]  stage_busy;        // drain bits, gather to product
    logic [7:0]  lane_valid;
    logic        first_lane_valid;  // product_valid of the cut lane 0
    logic [57:0] x_data;            // pixel, fy, a, b
    logic [58:0] slope_data;        // pixel, fy, a, difference
    logic [29:0] round_data;        // pixel, coefficient
    logic [43:0] partial_data;      // low, high
    logic [29:0] product_data;
    logic [57:0] x_seen;
    logic [58:0] slope_seen;
    logic [29:0] round_seen;
    logic [43:0] partial_seen;
    logic [29:0] product_seen;

    assign x_seen = stage_busy[3] ? x_data : '0;
    assign slope_seen = stage_busy[4] ? slope_data : '0;
    assign round_seen = stage_busy[5] ? round_data : '0;
    assign partial_seen = stage_busy[6] ? partial_data : '0;
    assign product_seen = stage_busy[7] ? product_data : '0;

    always @* assert (&(lane_valid | ~stage_busy));

    // Lane 0 is cut, but its product_valid decides when the beam sum takes every lane's product.
    // That bit equals drain[7] from reset on, so the gold copy holds the cut output to it.
    if (REFERENCE) begin : gen_reference
      always @* assume (first_lane_valid == stage_busy[7]);
    end
  end

endmodule
