`timescale 1ns/1ps

// The transmit gate must pass the clock whenever scan_en is high, so that
// scan shift reaches every flop below it, and stop it in idle otherwise.
module tx_gate_scan_tb;

  `include "auklet_tbtx_dut.vh"

  always #0.4464 clk = ~clk;

  initial begin
    #1.37;
    forever #5.0 pclk = ~pclk;
  end

  // the IFFT's flush handshake after the reset
  always @(posedge clk)
    ifft_flush_ack <= ifft_flush;

  // edges of the transmit clock
  integer tx_edges = 0;
  integer errors = 0;

  always @(posedge dut.gclk_tx)
    tx_edges = tx_edges + 1;

  // transmit clock edges over a number of clk cycles, against the expected count
  task expect_edges;
    input integer cycles;
    input integer expected;
    input [8*24-1:0] label;
    integer first;
    begin
      #0.1;
      first = tx_edges;
      repeat (cycles) @(posedge clk);
      #0.1;
      $display("%0s: %0d transmit clock edges in %0d cycles", label, tx_edges - first, cycles);
      if (tx_edges - first != expected) begin
        $display("TXSCAN FAIL: %0s, %0d edges expected", label, expected);
        errors = errors + 1;
      end
    end
  endtask

  initial begin
    repeat (20) @(posedge clk);
    rst_n = 1'b1;
    presetn = 1'b1;

    // idle after the reset and its drain
    repeat (60) @(posedge clk);
    expect_edges(20, 0, "idle");

    // shift
    @(negedge clk);
    scan_en = 1'b1;
    @(posedge clk);
    expect_edges(20, 20, "scan_en high");

    // idle again
    @(negedge clk);
    scan_en = 1'b0;
    @(posedge clk);
    expect_edges(20, 0, "scan_en low again");

    if (errors == 0)
      $display("TXSCAN PASS");
    $finish;
  end

endmodule
