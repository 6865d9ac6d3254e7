// Configuration ring on ring_clk.
module dcu_ring (
  input  logic         ring_clk,
  input  logic         ring_gated_clk,
  input  logic         reset,
  input  logic         ring_in,
  input  logic         ring_shift,
  input  logic         ring_update,
  input  logic         ring_capture,
  output logic         ring_out,
  input  logic         acknowledge_toggle,
  input  logic [4:0]   flags,
  input  logic         active_set,
  input  logic         active_valid,
  output logic         request_toggle,
  output logic [722:0] chain_configuration,
  output logic         gate_enable
);

  // CORE STATUS CROSSING
  logic       acknowledge_synchronized;
  logic [7:0] core_status;
  logic [7:0] status_synchronized;
  logic       ring_busy;

  assign core_status = {active_valid, active_set, ring_busy, flags};

  dcu_synchronizer u_acknowledge_sync (
    .clk      (ring_clk),
    .data_in  (acknowledge_toggle),
    .data_out (acknowledge_synchronized)
  );

  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : gen_status
    if (bit_index == 5) begin : gen_busy
      assign status_synchronized[bit_index] = core_status[bit_index];
    end
    else begin : gen_sync
      dcu_synchronizer u_status_sync (
        .clk      (ring_clk),
        .data_in  (core_status[bit_index]),
        .data_out (status_synchronized[bit_index])
      );
    end
  end

  // COMMANDS
  logic request_open;
  logic update_accepted;
  logic shift_accepted;
  logic capture_accepted;
  logic command_ignored;

  assign request_open = request_toggle != acknowledge_synchronized;
  assign update_accepted = ~reset & ring_update & ~request_open;
  assign shift_accepted = ~reset & ring_shift & ~request_open & ~ring_update & ~ring_capture;
  assign capture_accepted = ~reset & ring_capture;
  assign command_ignored = ~reset & ((ring_update & request_open) | (ring_shift & (request_open | ring_update | ring_capture)));
  assign gate_enable = ring_shift | ring_update | ring_capture;

  // REQUEST AND BUSY
  // Reset forces the request to 0. Following the acknowledge instead would pass a toggle round
  // the loop for as long as the reset lasts. The core drops requests while the ring is in reset
  // and returns its acknowledge to 0, so the pair settles at 0/0 and no copy starts.
  always_ff @(posedge ring_gated_clk) begin
    if (reset || update_accepted) begin
      request_toggle <= reset ? 1'b0 : ~request_toggle;
    end
  end

  always_ff @(posedge ring_gated_clk) begin
    if (reset || command_ignored || capture_accepted) begin
      ring_busy <= reset ? 1'b0 : command_ignored;
    end
  end

  // CHAIN
  logic [722:0] configuration_field;  // chain bits [730:8]
  logic [7:0]   status_field;         // chain bits [7:0]

  always_ff @(posedge ring_gated_clk) begin
    if (shift_accepted) begin
      configuration_field <= {ring_in, configuration_field[722:1]};
    end
  end

  always_ff @(posedge ring_gated_clk) begin
    if (capture_accepted) begin
      status_field <= status_synchronized;
    end
    else if (shift_accepted) begin
      status_field <= {configuration_field[0], status_field[7:1]};
    end
  end

  assign chain_configuration = configuration_field;
  assign ring_out = status_field[0];

endmodule
