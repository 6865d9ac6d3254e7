// Beam sum of the lane products, rounded half to even and limited to 16 bits unsigned.
module dcu_beam_sum #(parameter int LANES = 9) (
  input  logic               clk,
  input  logic               reset,
  input  logic               product_valid,
  input  logic [3:0]         product_beam,
  input  logic [LANES*30-1:0] product,
  output logic               result_valid,
  output logic [3:0]         result_beam,
  output logic [15:0]        result
);

  localparam int GROUPS = (LANES + 2) / 3;

  // FIRST STAGE, GROUPS OF THREE
  logic signed [31:0] group_sum [GROUPS];
  logic               first_valid;
  logic [3:0]         first_beam;
  logic signed [31:0] first_sum [GROUPS];

  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      group_sum[group] = '0;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      group_sum[lane / 3] += 32'(signed'(product[30*lane +: 30]));
    end
  end

  always_ff @(posedge clk) begin
    first_valid <= reset ? 1'b0 : product_valid;
  end

  always_ff @(posedge clk) begin
    if (product_valid) begin
      first_beam <= product_beam;
      for (int group = 0; group < GROUPS; group++) begin
        first_sum[group] <= group_sum[group];
      end
    end
  end

  // SECOND STAGE
  logic signed [33:0] total_sum;
  logic               second_valid;
  logic [3:0]         second_beam;
  logic signed [33:0] second_sum;

  always_comb begin
    total_sum = '0;
    for (int group = 0; group < GROUPS; group++) begin
      total_sum += 34'(first_sum[group]);
    end
  end

  always_ff @(posedge clk) begin
    second_valid <= reset ? 1'b0 : first_valid;
  end

  always_ff @(posedge clk) begin
    if (first_valid) begin
      second_beam <= first_beam;
      second_sum <= total_sum;
    end
  end

  // ROUND HALF TO EVEN AND SATURATE
  logic [21:0] quotient;
  logic        round_up;
  logic [16:0] rounded;
  logic        negative;
  logic        above_range;

  assign quotient = second_sum[33:12];
  assign round_up = second_sum[11] && (second_sum[12] || (second_sum[10:0] != '0));
  assign rounded = {1'b0, quotient[15:0]} + 17'(round_up);
  assign negative = quotient[21];
  assign above_range = rounded[16] || (quotient[20:16] != '0);

  assign result_valid = second_valid;
  assign result_beam = second_beam;
  assign result = negative ? 16'd0 : (above_range ? 16'hffff : rounded[15:0]);

endmodule
