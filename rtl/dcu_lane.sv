// Datapath lane of one tap: pixel gather, bilinear coefficient interpolation and multiply.
module dcu_lane (
  input  logic         clk,
  input  logic         product_clk,
  input  logic         reset,
  input  logic         issue_valid,
  input  logic [3:0]   issue_beam,
  input  logic         issue_tag,
  input  logic [4:0]   issue_tap_select,
  input  logic [399:0] pixel,
  input  logic [11:0]  context_fx,
  input  logic [11:0]  context_fy,
  input  logic [11:0]  corner_c00,
  input  logic [11:0]  corner_c10,
  input  logic [11:0]  corner_c01,
  input  logic [11:0]  corner_c11,
  output logic         product_valid,
  output logic [3:0]   product_beam,
  output logic [29:0]  product
);

  // GATHER
  logic [511:0] channels;
  logic         gather_valid;
  logic [3:0]   gather_beam;
  logic         gather_tag;
  logic [15:0]  gather_pixel;

  // Selects 25 to 31 land in the zero padding.
  assign channels = {112'd0, pixel};

  always_ff @(posedge clk) begin
    gather_valid <= reset ? 1'b0 : issue_valid;
  end

  always_ff @(posedge clk) begin
    if (issue_valid) begin
      gather_beam <= issue_beam;
      gather_tag <= issue_tag;
      gather_pixel <= channels[16*issue_tap_select +: 16];
    end
  end

  // ALIGN WITH COEFFICIENT READ
  logic        align_valid;
  logic [3:0]  align_beam;
  logic        align_tag;
  logic [15:0] align_pixel;

  always_ff @(posedge clk) begin
    align_valid <= reset ? 1'b0 : gather_valid;
  end

  always_ff @(posedge clk) begin
    if (gather_valid) begin
      align_beam <= gather_beam;
      align_tag <= gather_tag;
      align_pixel <= gather_pixel;
    end
  end

  // TRANSPORT
  // The corner differences and the fractions of the beam's context slot are registered here, so
  // that the interpolation stages start from flops. A slot holds for 32 cycles after its load.
  logic signed [12:0] difference_row_0;
  logic signed [12:0] difference_row_1;
  logic               transport_valid;
  logic [3:0]         transport_beam;
  logic [15:0]        transport_pixel;
  logic [5:0]         transport_fx;
  logic [5:0]         transport_fy;
  logic signed [11:0] transport_c00;
  logic signed [11:0] transport_c01;
  logic signed [12:0] transport_difference_0;  // c10 - c00
  logic signed [12:0] transport_difference_1;  // c11 - c01

  assign difference_row_0 = 13'(signed'(corner_c10)) - 13'(signed'(corner_c00));
  assign difference_row_1 = 13'(signed'(corner_c11)) - 13'(signed'(corner_c01));

  always_ff @(posedge clk) begin
    transport_valid <= reset ? 1'b0 : align_valid;
  end

  always_ff @(posedge clk) begin
    if (align_valid) begin
      transport_beam <= align_beam;
      transport_pixel <= align_pixel;
      transport_fx <= align_tag ? context_fx[11:6] : context_fx[5:0];
      transport_fy <= align_tag ? context_fy[11:6] : context_fy[5:0];
      transport_c00 <= corner_c00;
      transport_c01 <= corner_c01;
      transport_difference_0 <= difference_row_0;
      transport_difference_1 <= difference_row_1;
    end
  end

  // X INTERPOLATION
  logic signed [6:0]  weight_x;
  logic signed [17:0] sum_a;
  logic signed [17:0] sum_b;
  logic               x_valid;
  logic [3:0]         x_beam;
  logic [15:0]        x_pixel;
  logic [5:0]         x_fy;
  logic signed [17:0] x_a;
  logic signed [17:0] x_b;

  assign weight_x = signed'({1'b0, transport_fx});
  assign sum_a = signed'({transport_c00, 6'd0}) + weight_x * transport_difference_0;
  assign sum_b = signed'({transport_c01, 6'd0}) + weight_x * transport_difference_1;

  always_ff @(posedge clk) begin
    x_valid <= reset ? 1'b0 : transport_valid;
  end

  always_ff @(posedge clk) begin
    if (transport_valid) begin
      x_beam <= transport_beam;
      x_pixel <= transport_pixel;
      x_fy <= transport_fy;
      x_a <= sum_a;
      x_b <= sum_b;
    end
  end

  // Y DIFFERENCE
  logic signed [18:0] difference_y;
  logic               slope_valid;
  logic [3:0]         slope_beam;
  logic [15:0]        slope_pixel;
  logic [5:0]         slope_fy;
  logic signed [17:0] slope_a;
  logic signed [18:0] slope_difference;  // b - a

  assign difference_y = 19'(x_b) - 19'(x_a);

  always_ff @(posedge clk) begin
    slope_valid <= reset ? 1'b0 : x_valid;
  end

  always_ff @(posedge clk) begin
    if (x_valid) begin
      slope_beam <= x_beam;
      slope_pixel <= x_pixel;
      slope_fy <= x_fy;
      slope_a <= x_a;
      slope_difference <= difference_y;
    end
  end

  // Y INTERPOLATION AND ROUND HALF UP
  // The rounding constant 2^9 joins the multiply-add, and the coefficient is bits [23:10].
  logic signed [6:0]  weight_y;
  logic [23:0]        rounded;
  logic               round_valid;
  logic [3:0]         round_beam;
  logic [15:0]        round_pixel;
  logic signed [13:0] coefficient;

  assign weight_y = signed'({1'b0, slope_fy});
  assign rounded = signed'({slope_a, 6'd0}) + weight_y * slope_difference + 24'sd512;

  always_ff @(posedge product_clk) begin
    round_valid <= reset ? 1'b0 : slope_valid;
  end

  always_ff @(posedge product_clk) begin
    if (slope_valid) begin
      round_beam <= slope_beam;
      round_pixel <= slope_pixel;
      coefficient <= rounded[23:10];
    end
  end

  // MULTIPLY, PARTIAL PRODUCTS
  logic signed [8:0]  pixel_low;
  logic signed [8:0]  pixel_high;
  logic               partial_valid;
  logic [3:0]         partial_beam;
  logic signed [21:0] partial_low;
  logic signed [21:0] partial_high;

  assign pixel_low = signed'({1'b0, round_pixel[7:0]});
  assign pixel_high = signed'({1'b0, round_pixel[15:8]});

  always_ff @(posedge product_clk) begin
    partial_valid <= reset ? 1'b0 : round_valid;
  end

  always_ff @(posedge product_clk) begin
    if (round_valid) begin
      partial_beam <= round_beam;
      partial_low <= coefficient * pixel_low;
      partial_high <= coefficient * pixel_high;
    end
  end

  // MULTIPLY, FINAL SUM
  logic signed [29:0] sum_product;

  assign sum_product = signed'({partial_high, 8'd0}) + 30'(partial_low);

  always_ff @(posedge product_clk) begin
    product_valid <= reset ? 1'b0 : partial_valid;
  end

  always_ff @(posedge product_clk) begin
    if (partial_valid) begin
      product_beam <= partial_beam;
      product <= sum_product;
    end
  end

endmodule
