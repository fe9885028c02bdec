`timescale 1ns/1ps

// The transmit gate must pass the clock whenever scan_en is high, so that
// scan shift reaches every flop below it, and stop it in idle otherwise.
module tx_gate_scan_tb;

  reg          clk = 1'b0;
  reg          pclk = 1'b0;
  reg          rst_n = 1'b0;
  reg          presetn = 1'b0;
  reg  [1:0]   enc_valid = 2'b00;
  wire [1:0]   enc_ready;
  reg  [23:0]  enc_data = 24'd0;
  reg          ppdu_start = 1'b0;
  wire         ppdu_busy;
  reg          apb_psel = 1'b0;
  reg          apb_penable = 1'b0;
  reg          apb_pwrite = 1'b0;
  reg  [11:0]  apb_paddr = 12'd0;
  reg  [31:0]  apb_pwdata = 32'd0;
  wire [31:0]  apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire [1:0]   ifft_tone_valid;
  reg  [1:0]   ifft_tone_ready = 2'b00;
  wire [1:0]   ifft_tone_last;
  wire [63:0]  ifft_tone_data;
  reg  [1:0]   ifft_smp_valid = 2'b00;
  wire [1:0]   ifft_smp_ready;
  reg  [63:0]  ifft_smp_data = 64'd0;
  wire         ifft_flush;
  reg          ifft_flush_ack = 1'b0;
  wire [1:0]   fe_valid;
  wire [1:0]   fe_first;
  wire [63:0]  fe_data;
  reg          rx_in_valid = 1'b0;
  reg  [127:0] rx_in_data = 128'd0;
  wire         rx_out_valid;
  wire [127:0] rx_out_data;
  reg          scan_en = 1'b0;
  reg          scan_mode = 1'b0;
  reg  [7:0]   scan_in = 8'd0;
  wire [7:0]   scan_out;

  auklet_tbtx dut (
    .clk             (clk),
    .pclk            (pclk),
    .rst_n           (rst_n),
    .presetn         (presetn),
    .enc_valid       (enc_valid),
    .enc_ready       (enc_ready),
    .enc_data        (enc_data),
    .ppdu_start      (ppdu_start),
    .ppdu_busy       (ppdu_busy),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .ifft_tone_valid (ifft_tone_valid),
    .ifft_tone_ready (ifft_tone_ready),
    .ifft_tone_last  (ifft_tone_last),
    .ifft_tone_data  (ifft_tone_data),
    .ifft_smp_valid  (ifft_smp_valid),
    .ifft_smp_ready  (ifft_smp_ready),
    .ifft_smp_data   (ifft_smp_data),
    .ifft_flush      (ifft_flush),
    .ifft_flush_ack  (ifft_flush_ack),
    .fe_valid        (fe_valid),
    .fe_first        (fe_first),
    .fe_data         (fe_data),
    .rx_in_valid     (rx_in_valid),
    .rx_in_data      (rx_in_data),
    .rx_out_valid    (rx_out_valid),
    .rx_out_data     (rx_out_data),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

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

  task count_edges;
    input integer cycles;
    output integer counted;
    integer first;
    begin
      #0.1;
      first = tx_edges;
      repeat (cycles) @(posedge clk);
      #0.1;
      counted = tx_edges - first;
    end
  endtask

  integer counted;

  initial begin
    repeat (20) @(posedge clk);
    rst_n = 1'b1;
    presetn = 1'b1;

    // idle after the reset and its drain
    repeat (60) @(posedge clk);
    count_edges(20, counted);
    $display("idle: %0d transmit clock edges in 20 cycles", counted);
    if (counted != 0) begin
      $display("TXSCAN FAIL: the transmit clock runs in idle");
      errors = errors + 1;
    end

    // shift
    @(negedge clk);
    scan_en = 1'b1;
    @(posedge clk);
    count_edges(20, counted);
    $display("scan_en high: %0d transmit clock edges in 20 cycles", counted);
    if (counted != 20) begin
      $display("TXSCAN FAIL: the transmit clock does not follow clk with scan_en high");
      errors = errors + 1;
    end

    // idle again
    @(negedge clk);
    scan_en = 1'b0;
    @(posedge clk);
    count_edges(20, counted);
    $display("scan_en low again: %0d transmit clock edges in 20 cycles", counted);
    if (counted != 0) begin
      $display("TXSCAN FAIL: the transmit clock does not stop after scan_en falls");
      errors = errors + 1;
    end

    if (errors == 0)
      $display("TXSCAN PASS");
    $finish;
  end

endmodule
