// Coefficient table loader and table-set control.
module dcu_table_loader (
  input  logic         clk,
  input  logic         loader_clk,
  input  logic         reset,
  input  logic         t_valid,
  input  logic [127:0] t_data,
  input  logic         t_last,
  output logic         ready,
  input  logic         field_start,
  input  logic         field_start_next,  // s_valid and s_start at the ports
  input  logic         period_open,
  input  logic         period_set,
  input  logic         issue_valid,
  input  logic         issue_set,
  output logic         active_set,
  output logic         active_valid,
  output logic         table_pending,
  output logic         write_valid,
  output logic [1:0]   write_bank,
  output logic         write_set,
  output logic [7:0]   write_address,
  output logic [127:0] write_data,
  output logic         table_late_event,
  output logic         table_error_event,
  output logic         gate_enable
);

  // PORT REGISTER
  logic         beat_valid;  // ungated, drives the loader gate
  logic [127:0] beat_data;
  logic         beat_last;

  always_ff @(posedge clk) begin
    beat_valid <= reset ? 1'b0 : t_valid & ready;
  end

  always_ff @(posedge loader_clk) begin
    if (ready) begin
      beat_data <= t_data;
      beat_last <= t_last;
    end
  end

  // BEAT COUNT AND ERRORS
  logic [9:0] beat_count;  // table index of the beat in the port register
  logic       discarding;
  logic       count_end;
  logic       table_done;
  logic       table_broken;

  assign count_end = &beat_count;
  assign table_done = beat_valid & ~discarding & count_end & beat_last;
  assign table_broken = beat_valid & ~discarding & (count_end ^ beat_last);
  assign table_error_event = table_broken;

  always_ff @(posedge loader_clk) begin
    if (reset || beat_valid) begin
      beat_count <= reset ? '0 : (discarding || beat_last) ? '0 : beat_count + 10'd1;
      discarding <= reset ? 1'b0 : discarding ? ~beat_last : count_end & ~beat_last;
    end
  end

  // LATE COUNT
  // A field start without a pending set and a finished table at the same edge cancel out,
  // so the table is discarded as late and the count is unchanged. A table discarded for an
  // error while no late table is owed was the next field's table, so the next field start
  // without a pending set keeps the count instead of raising it. After a core reset the DMA
  // starts over with the next field's table, so field starts before its first beat owe none.
  logic [3:0] late_count;
  logic       early_discard;    // next field's table already discarded
  logic       loading_started;  // a beat taken since the core reset
  logic       late_field;
  logic       late_rise;
  logic       late_fall;

  assign late_field = field_start & ~table_pending;
  assign late_rise = late_field & ~early_discard & loading_started;
  assign late_fall = (table_done | table_broken) & ((late_count != 4'd0) | late_rise);
  assign table_late_event = late_field;

  always_ff @(posedge loader_clk) begin
    if (reset || (late_rise != late_fall)) begin
      late_count <= reset ? 4'd0 : late_fall ? late_count - 4'd1 : late_count + 4'(late_count != 4'd15);
    end
  end

  always_ff @(posedge loader_clk) begin
    if (reset || beat_valid) begin
      loading_started <= ~reset;
    end
  end

  // A field start uses the discard, and a table broken at that edge is the following field's.
  always_ff @(posedge loader_clk) begin
    if (reset || field_start || table_broken) begin
      early_discard <= reset ? 1'b0 : table_broken & ~late_fall;
    end
  end

  // TABLE SETS
  logic swap;

  assign swap = field_start & table_pending;

  always_ff @(posedge loader_clk) begin
    if (reset || swap || table_done) begin
      table_pending <= reset ? 1'b0 : table_done & ~late_fall;
    end
  end

  always_ff @(posedge loader_clk) begin
    if (reset || swap) begin
      active_set <= reset ? 1'b0 : ~active_set;
      active_valid <= reset ? 1'b0 : 1'b1;
    end
  end

  // SHADOW WRITE
  logic write_next;

  assign write_next = beat_valid & ~discarding;

  always_ff @(posedge clk) begin
    write_valid <= reset ? 1'b0 : write_next;
  end

  always_ff @(posedge loader_clk) begin
    if (write_next) begin
      write_bank <= {beat_count[3], beat_count[0]};
      write_set <= ~active_set;
      write_address <= {beat_count[9:6], beat_count[5:4], beat_count[2:1]};
      write_data <= beat_data;
    end
  end

  // READY
  // The beat taken at an edge is judged only at the next one, so ready falls at once when a
  // beat 1,023 is taken that will make the set pending. A late count, a field start in the
  // input register or at the ports now that will raise it, or a missing t_last mean a
  // discard, and ready stays 1.
  logic shadow_in_use;
  logic final_next;
  logic final_pending;
  logic done_pending;

  assign shadow_in_use = (period_open & (period_set != active_set)) | (issue_valid & (issue_set != active_set));
  assign final_next = ~discarding & (beat_valid ? ~beat_last & (beat_count == 10'd1022) : count_end);
  assign final_pending = t_valid & ready & final_next & t_last & (late_count == 4'd0) & ~late_rise & ~(field_start_next & ~(early_discard & ~field_start));
  assign done_pending = table_done & ~late_fall;

  always_ff @(posedge clk) begin
    ready <= reset ? 1'b1 : ~(table_pending | shadow_in_use | final_pending | done_pending);
  end

  assign gate_enable = ready | beat_valid | write_valid | field_start;

  // CHECKS
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(beat_valid && table_pending));
    end
  end

endmodule
