// Grid cell and fraction of a scan position.
module dcu_position (
  input  logic [23:0] position,
  output logic [2:0]  cell_x,
  output logic [2:0]  cell_y,
  output logic [5:0]  fraction_x,
  output logic [5:0]  fraction_y
);

  logic [11:0] position_x;
  logic [11:0] position_y;
  logic [14:0] scaled_x;
  logic [14:0] scaled_y;

  assign position_x = position[11:0];
  assign position_y = position[23:12];

  // SCALE BY SEVEN
  assign scaled_x = {position_x, 3'b000} - {3'b000, position_x};
  assign scaled_y = {position_y, 3'b000} - {3'b000, position_y};

  // CELL AND FRACTION
  assign cell_x = scaled_x[14:12];
  assign cell_y = scaled_y[14:12];
  assign fraction_x = scaled_x[11:6];
  assign fraction_y = scaled_y[11:6];

endmodule
