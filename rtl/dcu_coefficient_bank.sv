// Coefficient bank of one grid-point parity: set-A and set-B SRAM, set mux and corner capture.
module dcu_coefficient_bank #(parameter int BANK = 0) (
  input  logic           clk,
  input  logic           datapath_clk,
  input  logic           reset,
  input  logic           scan_en,
  input  logic           issue_valid,
  input  logic [3:0]     issue_beam,
  input  logic           issue_set,
  input  logic [2:0]     issue_cell_x,
  input  logic [2:0]     issue_cell_y,
  input  logic           write_valid,
  input  logic [1:0]     write_bank,
  input  logic           write_set,
  input  logic [7:0]     write_address,
  input  logic [127:0]   write_data,
  output logic [107:0]   read_word,
  input  logic [431:0]   read_words,
  output logic [107:0]   corner
);

  localparam logic [1:0] PARITY = 2'(BANK);  // {gy[0], gx[0]}

  // READ ADDRESS
  logic [2:0] grid_x;
  logic [2:0] grid_y;
  logic [7:0] read_address;

  assign grid_x = (issue_cell_x[0] == PARITY[0]) ? issue_cell_x : issue_cell_x + 3'd1;
  assign grid_y = (issue_cell_y[0] == PARITY[1]) ? issue_cell_y : issue_cell_y + 3'd1;
  assign read_address = {issue_beam, grid_y[2:1], grid_x[2:1]};

  // PORT REQUESTS
  logic write_hit;
  logic set_a_read;
  logic set_b_read;
  logic set_a_write;
  logic set_b_write;

  assign write_hit = write_valid && (write_bank == PARITY);
  assign set_a_read = issue_valid && !issue_set;
  assign set_b_read = issue_valid && issue_set;
  assign set_a_write = write_hit && !write_set;
  assign set_b_write = write_hit && write_set;

  // SET A
  logic         set_a_enable;
  logic         set_a_gate_enable;
  logic         set_a_clock;
  logic [7:0]   set_a_address;
  logic [127:0] set_a_data;

  // A read takes the port from a write to the same SRAM; the loader never lets that happen.
  assign set_a_enable = !reset && (set_a_read || set_a_write);
  assign set_a_gate_enable = set_a_enable || reset;
  assign set_a_address = set_a_read ? read_address : write_address;

  dcu_clock_gate u_gate_a (
    .clk         (clk),
    .enable      (set_a_gate_enable),
    .test_enable (scan_en),
    .gated_clk   (set_a_clock)
  );

  dcu_sram u_sram_a (
    .clk          (set_a_clock),
    .chip_enable  (set_a_enable),
    .write_enable (set_a_write && !set_a_read),
    .address      (set_a_address),
    .write_data   (write_data),
    .read_data    (set_a_data)
  );

  // SET B
  logic         set_b_enable;
  logic         set_b_gate_enable;
  logic         set_b_clock;
  logic [7:0]   set_b_address;
  logic [127:0] set_b_data;

  assign set_b_enable = !reset && (set_b_read || set_b_write);
  assign set_b_gate_enable = set_b_enable || reset;
  assign set_b_address = set_b_read ? read_address : write_address;

  dcu_clock_gate u_gate_b (
    .clk         (clk),
    .enable      (set_b_gate_enable),
    .test_enable (scan_en),
    .gated_clk   (set_b_clock)
  );

  dcu_sram u_sram_b (
    .clk          (set_b_clock),
    .chip_enable  (set_b_enable),
    .write_enable (set_b_write && !set_b_read),
    .address      (set_b_address),
    .write_data   (write_data),
    .read_data    (set_b_data)
  );

  // READ PIPELINE
  logic       read_valid;
  logic       read_set;
  logic [1:0] read_parity;  // {cy[0], cx[0]}

  always_ff @(posedge datapath_clk) begin
    read_valid <= reset ? 1'b0 : issue_valid;
  end

  always_ff @(posedge datapath_clk) begin
    if (issue_valid) begin
      read_set <= issue_set;
      read_parity <= {issue_cell_y[0], issue_cell_x[0]};
    end
  end

  // SET MUX
  assign read_word = read_set ? set_b_data[107:0] : set_a_data[107:0];

  // CORNER SWAP AND CAPTURE
  logic [1:0] source_bank;

  assign source_bank = PARITY ^ read_parity;

  always_ff @(posedge datapath_clk) begin
    if (read_valid) begin
      corner <= read_words[108*source_bank +: 108];
    end
  end

  // CHECKS
  always @(posedge clk) begin
    if (!reset) begin
      assert (!(set_a_read && set_a_write) && !(set_b_read && set_b_write));
    end
  end

endmodule
