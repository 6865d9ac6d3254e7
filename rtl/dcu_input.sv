// Sample input register and pixel-period control.
module dcu_input (
  input  logic         clk,
  input  logic         input_clk,
  input  logic         reset,
  input  logic         s_valid,
  input  logic         s_start,
  input  logic [299:0] s_data,
  input  logic [23:0]  s_position,
  input  logic         enable,
  input  logic         mode16,
  input  logic         active_set,
  input  logic         active_valid,
  input  logic         table_pending,
  output logic [299:0] sample,
  output logic         beat_first,
  output logic         beat_middle,
  output logic         period_close,
  output logic         period_mode16,
  output logic         period_open,
  output logic         period_set,
  output logic [23:0]  period_position,
  output logic         field_start,
  output logic         short_period_event,
  output logic         gate_enable
);

  // INPUT REGISTER
  logic        beat_valid;  // ungated, drives the input gate
  logic        beat_start;
  logic [23:0] beat_position;

  always_ff @(posedge clk) begin
    beat_valid <= reset ? 1'b0 : s_valid;
  end

  always_ff @(posedge input_clk) begin
    if (s_valid) begin
      beat_start <= s_start;
      sample <= s_data;
      beat_position <= s_position;
    end
  end

  assign gate_enable = s_valid | beat_valid;

  // FIELD START
  logic swap;
  logic set_after_swap;
  logic valid_after_swap;

  // The loader swaps at this same edge, so the set is taken as it stands after the swap.
  assign field_start = beat_valid & beat_start;
  assign swap = field_start & table_pending;
  assign set_after_swap = active_set ^ swap;
  assign valid_after_swap = active_valid | swap;
  assign short_period_event = field_start & period_open;

  // PERIOD START AND END
  logic       running;
  logic       period_free;
  logic       running_next;
  logic [3:0] period_count;  // beats taken so far
  logic       period_final;

  assign period_free = ~period_open | field_start;
  assign running_next = enable & valid_after_swap & (field_start | running);
  assign period_final = period_count == (period_mode16 ? 4'd15 : 4'd7);

  assign beat_first = beat_valid & period_free & running_next;
  assign beat_middle = beat_valid & period_open & ~field_start & ~period_final;
  assign period_close = beat_valid & period_open & ~field_start & period_final;

  always_ff @(posedge input_clk) begin
    if (reset || (beat_valid && period_free)) begin
      running <= reset ? 1'b0 : running_next;
    end
  end

  always_ff @(posedge input_clk) begin
    if (reset || beat_valid) begin
      period_open <= reset ? 1'b0 : beat_first | beat_middle;
    end
  end

  always_ff @(posedge input_clk) begin
    if (beat_first) begin
      period_count <= 4'd1;
    end
    else if (beat_middle) begin
      period_count <= period_count + 4'd1;
    end
  end

  // PERIOD FIELDS
  always_ff @(posedge input_clk) begin
    if (beat_first) begin
      period_mode16 <= mode16;
      period_set <= set_after_swap;
      period_position <= beat_position;
    end
  end

endmodule
