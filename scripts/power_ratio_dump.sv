`timescale 1ns/1ps

module power_ratio_dump;

  real from_ns;
  real to_ns;
  string file;

  // The dump covers the power window alone, and the run ends with it.
  initial begin
    if ($value$plusargs("dump_from_ns=%f", from_ns) && $value$plusargs("dump_to_ns=%f", to_ns)
        && $value$plusargs("dump_file=%s", file)) begin
      #(from_ns);
      $dumpfile(file);
      $dumpvars(0, dcu_tb.dut.u_netlist);
      #(to_ns - from_ns);
      $finish;
    end
  end

endmodule

bind dcu_tb power_ratio_dump u_power_dump ();
