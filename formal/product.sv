// Multiplier of the watched lane, as an unknown function that the two copies share.
module formal_product #(
  parameter int A_SIGNED = 0,
  parameter int B_SIGNED = 0,
  parameter int A_WIDTH = 1,
  parameter int B_WIDTH = 1,
  parameter int Y_WIDTH = 1,
  parameter bit REFERENCE = 1'b0  // set in the gold copy
) (
  input  logic [A_WIDTH-1:0] A,
  input  logic [B_WIDTH-1:0] B,
  output logic [Y_WIDTH-1:0] Y
);

  // The shared wires become inputs of the miter. A copy whose operands differ from the gold
  // copy's gets an unrelated product, so every pair of real products is still covered.
  logic [A_WIDTH-1:0] shared_a;
  logic [B_WIDTH-1:0] shared_b;
  logic [Y_WIDTH-1:0] shared_y;
  (* anyseq *) logic [Y_WIDTH-1:0] other_y;

  assign Y = (A == shared_a && B == shared_b) ? shared_y : other_y;

  if (REFERENCE) begin : gen_reference
    always @* assume (A == shared_a && B == shared_b);
  end

endmodule
