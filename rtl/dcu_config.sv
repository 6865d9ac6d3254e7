// Core copy of the ring configuration and the sticky status flags.
module dcu_config (
  input  logic         clk,
  input  logic         config_clk,
  input  logic         reset,
  input  logic         request_toggle,
  input  logic         ring_reset,
  input  logic [722:0] chain_configuration,
  input  logic         overrun_event,
  input  logic         table_late_event,
  input  logic         table_error_event,
  input  logic         short_period_event,
  input  logic         overflow_event,
  output logic         acknowledge_toggle,
  output logic         enable,
  output logic         mode16,
  output logic [719:0] tap_select,
  output logic [4:0]   flags,
  output logic         gate_enable
);

  // REQUEST CROSSING
  logic request_synchronized;
  logic ring_in_reset;
  logic request_open;
  logic copy;

  dcu_synchronizer u_request_sync (
    .clk      (clk),
    .data_in  (request_toggle),
    .data_out (request_synchronized)
  );

  dcu_synchronizer u_ring_state_sync (
    .clk      (clk),
    .data_in  (ring_reset),
    .data_out (ring_in_reset)
  );

  assign request_open = request_synchronized != acknowledge_toggle;
  assign copy = request_open & ~ring_in_reset;

  // ACKNOWLEDGE
  // A core in reset still acknowledges, without copying. While the ring is in reset the
  // acknowledge is held at 0 to match the ring's request, and any toggle seen then is dropped.
  always_ff @(posedge clk) begin
    acknowledge_toggle <= ring_in_reset ? 1'b0 : request_synchronized;
  end

  // CONFIGURATION
  // The chain is quiet while a request is open, so it is copied in one edge.
  always_ff @(posedge config_clk) begin
    if (reset || copy) begin
      enable <= reset ? 1'b0 : chain_configuration[0];
      mode16 <= reset ? 1'b0 : chain_configuration[1];
      tap_select <= reset ? '0 : chain_configuration[722:3];
    end
  end

  // STICKY FLAGS
  logic       clear;
  logic [4:0] events;

  assign clear = copy & chain_configuration[2];
  assign events = {overflow_event, short_period_event, table_error_event, table_late_event, overrun_event};

  always_ff @(posedge config_clk) begin
    if (reset || clear || (|events)) begin
      flags <= reset ? '0 : events | (flags & ~{5{clear}});
    end
  end

  assign gate_enable = request_open | (|events);

endmodule
