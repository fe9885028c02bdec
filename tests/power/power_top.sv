`timescale 1ns/1ps

module power_top;

  tb_auklet_tbtx tb ();

  real   from_ns;
  real   to_ns;
  string saif_file;

  // activity of the netlist over the window that an earlier run of the same test printed
  initial begin
    if ($value$plusargs("power_from_ns=%f", from_ns) && $value$plusargs("power_to_ns=%f", to_ns)
        && $value$plusargs("saif=%s", saif_file)) begin
      #(from_ns);
      $dumpfile(saif_file);
      $dumpvars(0, power_top.tb.dut);
      #(to_ns - from_ns);
      $dumpflush;
      $display("activity written from %0.3f to %0.3f ns", from_ns, to_ns);
      $finish;
    end
  end

endmodule
