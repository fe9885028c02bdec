`timescale 1ns/1ps

module scan_shift_tb;

  localparam CHAINS = 8;
  localparam MAX_FLOPS = 32768;
  localparam GAP = 16;
  localparam MIN_OBSERVED = 64;
  localparam MAX_CYCLES = 2 * MAX_FLOPS + 2 * GAP + MIN_OBSERVED;

  reg          clk = 1'b0;
  reg          pclk = 1'b0;
  reg  [7:0]   scan_in = 8'd0;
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

  reg [CHAINS-1:0] driven [0:MAX_CYCLES-1];
  reg [CHAINS-1:0] seen [0:MAX_CYCLES-1];
  reg [31:0]       random;
  reg              polarity;
  integer          flops;
  integer          flush;
  integer          cycles;
  integer          t;
  integer          chain;
  integer          length;
  integer          total;
  integer          wrong;
  integer          errors;

  // flush, walking one, zeros, then random bits
  // No chain is longer than the netlist's flop count, so a flush of that many
  // cycles leaves every chain in a known state before the one enters.
  task make_pattern;
    begin
      flush = flops + GAP;
      cycles = flush + GAP + flops + MIN_OBSERVED;
      random = 32'h2545f491;
      for (t = 0; t < cycles; t = t + 1) begin
        random = random ^ (random << 13);
        random = random ^ (random >> 17);
        random = random ^ (random << 5);
        if (t < flush)
          driven[t] = {CHAINS{1'b0}};
        else if (t == flush)
          driven[t] = {CHAINS{1'b1}};
        else if (t < flush + GAP)
          driven[t] = {CHAINS{1'b0}};
        else
          driven[t] = random[CHAINS-1:0];
      end
    end
  endtask

  // sample each output before the edge that moves it, then drive the next bit
  task shift;
    begin
      for (t = 0; t < cycles; t = t + 1) begin
        @(negedge clk);
        seen[t] = scan_out;
        scan_in = driven[t];
      end
    end
  endtask

  // length from the walking one, polarity from the flushed output
  task check_chains;
    begin
      errors = 0;
      total = 0;
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        polarity = seen[flush - 1][chain];
        length = -1;
        for (t = flush; t <= flush + flops && length < 0; t = t + 1)
          if (seen[t][chain] !== polarity)
            length = t - flush;
        if (length < 0) begin
          $display("chain %0d: no walking one at scan_out within %0d cycles", chain, flops);
          errors = errors + 1;
        end else if (length == 0) begin
          $display("chain %0d: scan_out not steady after a flush of %0d cycles", chain, flush);
          errors = errors + 1;
        end else begin
          wrong = 0;
          for (t = length; t < cycles; t = t + 1)
            if (seen[t][chain] !== (driven[t - length][chain] ^ polarity))
              wrong = wrong + 1;
          $display("chain %0d: %0d flops, %0s, %0d of %0d bits wrong", chain, length,
                   polarity ? "inverting" : "not inverting", wrong, cycles - length);
          if (wrong != 0)
            errors = errors + 1;
          total = total + length;
        end
      end

      if (total != flops) begin
        $display("ERROR the chains hold %0d flops, the netlist has %0d scan flops", total, flops);
        errors = errors + 1;
      end
      $display("FIGURE scan_chain_flops %0d", total);
    end
  endtask

  initial begin
    if (!$value$plusargs("flops=%d", flops))
      flops = 0;
    if (flops < 1 || flops > MAX_FLOPS) begin
      $display("ERROR +flops=N must give the netlist's scan flops, 1 to %0d", MAX_FLOPS);
      $display("SCAN FAIL");
    end else begin
      make_pattern;
      shift;
      check_chains;
      if (errors == 0)
        $display("SCAN PASS");
      else
        $display("SCAN FAIL");
    end
    $finish;
  end

endmodule
