`timescale 1ns/1ps

module scan_shift_tb;

  localparam CHAINS = 8;
  localparam MAX_CYCLES = 65536;
  localparam MIN_OBSERVED = 64;

  reg          clk = 1'b0;
  reg          pclk = 1'b0;
  // unknown until the pattern starts, so that nothing known enters a chain early
  reg  [7:0]   scan_in = 8'bx;
  wire [7:0]   scan_out;

  auklet_tbtx dut (
    .clk             (clk),
    .pclk            (pclk),
    .rst_n           (1'b1),
    .presetn         (1'b1),
    .enc_valid       (2'b00),
    .enc_ready       (),
    .enc_data        (24'd0),
    .ppdu_start      (1'b0),
    .ppdu_busy       (),
    .apb_psel        (1'b0),
    .apb_penable     (1'b0),
    .apb_pwrite      (1'b0),
    .apb_paddr       (12'd0),
    .apb_pwdata      (32'd0),
    .apb_prdata      (),
    .apb_pready      (),
    .apb_pslverr     (),
    .ifft_tone_valid (),
    .ifft_tone_ready (2'b00),
    .ifft_tone_last  (),
    .ifft_tone_data  (),
    .ifft_smp_valid  (2'b00),
    .ifft_smp_ready  (),
    .ifft_smp_data   (64'd0),
    .ifft_flush      (),
    .ifft_flush_ack  (1'b0),
    .fe_valid        (),
    .fe_first        (),
    .fe_data         (),
    .rx_in_valid     (1'b0),
    .rx_in_data      (128'd0),
    .rx_out_valid    (),
    .rx_out_data     (),
    .scan_en         (1'b1),
    .scan_mode       (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // both clocks at the 100 MHz shift rate, in phase
  always #5 clk = ~clk;
  always #5 pclk = ~pclk;

  reg [CHAINS-1:0] shifted [0:MAX_CYCLES-1];
  reg [CHAINS-1:0] seen [0:MAX_CYCLES-1];
  integer cycles;
  integer flops;
  integer t;
  integer chain;
  integer length;
  integer total;
  integer mismatches;
  integer errors;
  reg     polarity;

  // walking one, then random bits
  initial begin
    if (!$value$plusargs("flops=%d", flops)) begin
      $display("ERROR no +flops=N given");
      $display("SCAN FAIL");
      $finish;
    end
    cycles = flops + 2 * MIN_OBSERVED;
    if (cycles > MAX_CYCLES) begin
      $display("ERROR %0d flops need more than %0d shift cycles", flops, MAX_CYCLES);
      $display("SCAN FAIL");
      $finish;
    end
    for (t = 0; t < cycles; t = t + 1) begin
      if (t < 8)
        shifted[t] = t == 0 ? {CHAINS{1'b1}} : {CHAINS{1'b0}};
      else
        shifted[t] = $random;
    end

    // sample each output before the edge that moves it, then drive the next bit
    for (t = 0; t < cycles; t = t + 1) begin
      @(negedge clk);
      seen[t] = scan_out;
      scan_in = shifted[t];
    end

    // the chain length is the first cycle with a known output, since every flop powers up unknown
    errors = 0;
    total = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      length = -1;
      for (t = 0; t < cycles && length < 0; t = t + 1)
        if (seen[t][chain] !== 1'bx && seen[t][chain] !== 1'bz)
          length = t;
      if (length <= 0 || length > cycles - MIN_OBSERVED) begin
        $display("chain %0d: no pattern seen at scan_out (first known output at cycle %0d)", chain, length);
        errors = errors + 1;
      end else begin
        polarity = seen[length][chain] ^ shifted[0][chain];
        mismatches = 0;
        for (t = length; t < cycles; t = t + 1)
          if (seen[t][chain] !== (shifted[t - length][chain] ^ polarity))
            mismatches = mismatches + 1;
        $display("chain %0d: %0d flops, %0s, %0d of %0d bits wrong", chain, length,
                 polarity ? "inverting" : "not inverting", mismatches, cycles - length);
        if (mismatches != 0)
          errors = errors + 1;
        total = total + length;
      end
    end

    if (total != flops) begin
      $display("ERROR the chains hold %0d flops, the netlist has %0d scan flops", total, flops);
      errors = errors + 1;
    end
    $display("FIGURE scan_chain_flops %0d", total);
    if (errors == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL");
    $finish;
  end

endmodule
