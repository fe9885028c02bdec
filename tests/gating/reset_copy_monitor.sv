// Release 1.3: the clocked copies of the two resets run below clock gates,
// u_ctrl.rst_q below the transmit drain gate and u_apb.prst_last below the
// written flags' gate. Each must equal a copy of its reset on the
// free-running clock, which this monitor keeps beside it and compares after
// every edge. Judging starts after the first edge with the reset high, from
// which the specification states the equality. Bound into the release 1.3
// RTL by scripts/tx_gate.sh (MONITORS).
module reset_copy_monitor #(
  parameter string NAME = ""
) (
  input wire clk,
  input wire rst,
  input wire copy
);

  bit reference;
  bit judging = 0;
  longint checked = 0;
  longint mismatches = 0;

  always @(posedge clk) begin
    reference <= rst;
    if (rst)
      judging <= 1;
  end

  // the copy and the reference have both settled half a cycle later
  always @(negedge clk) begin
    if (judging) begin
      checked++;
      if (copy !== reference) begin
        mismatches++;
        if (mismatches <= 5)
          $display("RESET COPY MISMATCH at %0.3f ns: %s reads %b, its free-running copy %b",
                   $realtime, NAME, copy, reference);
      end
    end
  end

  final
    $display("RESET COPY %s edges %0d mismatches %0d", NAME, checked, mismatches);

endmodule

bind tbtx_ctrl reset_copy_monitor #(.NAME("u_ctrl.rst_q")) u_reset_copy_monitor (
  .clk  (clk),
  .rst  (rst),
  .copy (rst_q)
);

bind tbtx_apb reset_copy_monitor #(.NAME("u_apb.prst_last")) u_reset_copy_monitor (
  .clk  (pclk),
  .rst  (prst),
  .copy (prst_last)
);
