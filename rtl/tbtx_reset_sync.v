module tbtx_reset_sync (
  input  wire clk,
  input  wire rst_n_in,
  input  wire scan_mode,
  output wire rst
);

  reg meta_n;
  reg release_n;

  always @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      meta_n <= 1'b0;
      release_n <= 1'b0;
    end else begin
      meta_n <= 1'b1;
      release_n <= meta_n;
    end
  end

  // scan mode hands the reset port straight through, so the tester controls it
  assign rst = scan_mode ? ~rst_n_in : ~release_n;

endmodule
