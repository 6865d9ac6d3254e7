// Channel accumulators and the pixel buffer.
module dcu_integrator (
  input  logic         clk,
  input  logic [299:0] sample,
  input  logic         beat_first,
  input  logic         beat_middle,
  input  logic         pixel_load,
  input  logic         period_mode16,
  output logic [399:0] pixel
);

  for (genvar channel = 0; channel < 25; channel++) begin : gen_channel
    logic [15:0] channel_sample;
    logic [15:0] accumulator;
    logic [15:0] sum;
    logic [15:0] channel_pixel;

    assign channel_sample = {4'd0, sample[12*channel +: 12]};
    assign sum = accumulator + channel_sample;

    // ACCUMULATE
    always_ff @(posedge clk) begin
      if (beat_first) begin
        accumulator <= channel_sample;
      end
      else if (beat_middle) begin
        accumulator <= sum;
      end
    end

    // PIXEL BUFFER
    always_ff @(posedge clk) begin
      if (pixel_load) begin
        channel_pixel <= period_mode16 ? sum : {sum[14:0], 1'b0};
      end
    end

    assign pixel[16*channel +: 16] = channel_pixel;
  end

endmodule
