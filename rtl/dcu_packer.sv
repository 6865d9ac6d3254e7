// Output packer: collects the 16 beam results of a period into one beat behind the output handshake.
module dcu_packer (
  input  logic         clk,
  input  logic         reset,
  input  logic         result_valid,
  input  logic [3:0]   result_beam,
  input  logic [15:0]  result,
  output logic         m_valid,
  output logic [255:0] m_data,
  input  logic         m_ready,
  output logic         overflow_event,
  output logic         gate_enable
);

  logic [255:0] assembly;
  logic         assembly_full;  // a complete beat waits for the output register
  logic         dropping;       // beams 1 to 15 of a dropped period

  // HANDSHAKE DECISIONS
  logic first_beam;
  logic last_beam;
  logic output_free;
  logic taken;
  logic drop;
  logic accept;
  logic drop_end;
  logic move;
  logic direct;
  logic hold;
  logic load;

  assign first_beam = result_beam == 4'd0;
  assign last_beam = result_beam == 4'd15;
  assign taken = m_valid && m_ready;
  assign output_free = !m_valid || m_ready;
  assign drop = result_valid && first_beam && assembly_full && !output_free;
  assign accept = result_valid && !dropping && !drop;
  assign drop_end = result_valid && dropping && last_beam;
  assign move = assembly_full && output_free;
  assign direct = accept && last_beam && output_free;
  assign hold = accept && last_beam && !output_free;
  assign load = move || direct;

  assign gate_enable = result_valid || taken || move || overflow_event;

  // ASSEMBLY REGISTER
  for (genvar slot = 0; slot < 15; slot++) begin : gen_slot
    always_ff @(posedge clk) begin
      if (accept && (result_beam == 4'(slot))) begin
        assembly[16*slot +: 16] <= result;
      end
    end
  end

  // Beam 15 is written here only when its beat has to wait; otherwise it goes straight out.
  always_ff @(posedge clk) begin
    if (hold) begin
      assembly[255:240] <= result;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || hold || move) begin
      assembly_full <= reset ? 1'b0 : hold;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || drop || drop_end) begin
      dropping <= reset ? 1'b0 : drop;
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (reset || load || taken) begin
      m_valid <= reset ? 1'b0 : load;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      m_data[239:0] <= assembly[239:0];
      m_data[255:240] <= direct ? result : assembly[255:240];
    end
  end

  // OVERFLOW
  always_ff @(posedge clk) begin
    if (reset || drop || overflow_event) begin
      overflow_event <= reset ? 1'b0 : drop;
    end
  end

  // CHECKS
  always @(posedge clk) begin
    if (!reset) begin
      assert (!(move && direct));
    end
  end

endmodule
