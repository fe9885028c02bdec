`timescale 1ns/1ps

module fourstate_tb;

  localparam MAX_REPORTS = 20;

  `include "auklet_tbtx_dut.vh"

  // clocks, with pclk edges drifting across the clk cycle
  always #0.4464 clk = ~clk;

  initial begin
    #1.37;
    forever #5.0 pclk = ~pclk;
  end

  // result counters
  integer errors = 0;
  integer clk_checks = 0;
  integer pclk_checks = 0;
  reg     clk_checking = 1'b0;
  reg     pclk_checking = 1'b0;

  task report_unknown;
    input [8*16-1:0] name;
    input [63:0] value;
    begin
      errors = errors + 1;
      if (errors <= MAX_REPORTS)
        $display("UNKNOWN %0s = %b at %0.3f ns", name, value, $realtime);
    end
  endtask

  // clk outputs, sampled mid-cycle
  always @(negedge clk) begin
    if (clk_checking) begin
      clk_checks = clk_checks + 1;
      if (^enc_ready === 1'bx)
        report_unknown("enc_ready", enc_ready);
      if (^ppdu_busy === 1'bx)
        report_unknown("ppdu_busy", ppdu_busy);
      if (^ifft_tone_valid === 1'bx)
        report_unknown("ifft_tone_valid", ifft_tone_valid);
      if (^ifft_tone_last === 1'bx)
        report_unknown("ifft_tone_last", ifft_tone_last);
      if (^ifft_smp_ready === 1'bx)
        report_unknown("ifft_smp_ready", ifft_smp_ready);
      if (^ifft_flush === 1'bx)
        report_unknown("ifft_flush", ifft_flush);
      if (^fe_valid === 1'bx)
        report_unknown("fe_valid", fe_valid);
      if (^fe_first === 1'bx)
        report_unknown("fe_first", fe_first);
      if (^rx_out_valid === 1'bx)
        report_unknown("rx_out_valid", rx_out_valid);
      if (^scan_out[6:0] === 1'bx)
        report_unknown("scan_out[6:0]", scan_out[6:0]);
    end
  end

  // pclk outputs
  always @(negedge pclk) begin
    if (pclk_checking) begin
      pclk_checks = pclk_checks + 1;
      if (^apb_pready === 1'bx)
        report_unknown("apb_pready", apb_pready);
      if (^apb_pslverr === 1'bx)
        report_unknown("apb_pslverr", apb_pslverr);
      if (^scan_out[7] === 1'bx)
        report_unknown("scan_out[7]", scan_out[7]);
    end
  end

  // receive bus at full rate and busy link partners, from time zero
  integer rx_phase = 0;

  always @(posedge clk) begin
    rx_phase <= (rx_phase + 1) % 7;
    rx_in_valid <= #0.1 rx_phase == 0;
    rx_in_data <= #0.1 {$random, $random, $random, $random};
    enc_valid <= #0.1 2'b11;
    enc_data <= #0.1 $random;
    ifft_tone_ready <= #0.1 $random;
    ifft_smp_valid <= #0.1 $random;
    ifft_smp_data <= #0.1 {$random, $random};
  end

  // traffic seen, so a quiet run is not taken for a clean one
  integer tones = 0;
  integer samples = 0;
  integer fe_samples = 0;

  always @(posedge clk) begin
    if (clk_checking) begin
      tones = tones + (ifft_tone_valid[0] & ifft_tone_ready[0]) + (ifft_tone_valid[1] & ifft_tone_ready[1]);
      samples = samples + (ifft_smp_valid[0] & ifft_smp_ready[0]) + (ifft_smp_valid[1] & ifft_smp_ready[1]);
      fe_samples = fe_samples + fe_valid[0] + fe_valid[1];
    end
  end

  // flush acknowledge, four cycles after the request changes
  reg [3:0] flush_delay = 4'd0;

  always @(posedge clk) begin
    flush_delay <= {flush_delay[2:0], ifft_flush === 1'b1};
    ifft_flush_ack <= #0.1 flush_delay[3];
  end

  // apb access with a bounded wait
  reg apb_error;
  reg [31:0] apb_read_data;

  task apb_access;
    input write;
    input [11:0] address;
    input [31:0] data;
    integer wait_cycles;
    begin
      @(posedge pclk);
      #1;
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = write;
      apb_paddr = address;
      apb_pwdata = data;
      @(posedge pclk);
      #1;
      apb_penable = 1'b1;
      wait_cycles = 0;
      @(posedge pclk);
      while (apb_pready !== 1'b1 && wait_cycles < 16) begin
        wait_cycles = wait_cycles + 1;
        @(posedge pclk);
      end
      if (apb_pready !== 1'b1) begin
        $display("ERROR apb access to %h never ended", address);
        errors = errors + 1;
      end
      apb_error = apb_pslverr;
      apb_read_data = apb_prdata;
      #1;
      apb_psel = 1'b0;
      apb_penable = 1'b0;
    end
  endtask

  task apb_write_retry;
    input [11:0] address;
    input [31:0] data;
    integer attempt;
    begin
      apb_error = 1'b1;
      attempt = 0;
      while (apb_error === 1'b1 && attempt < 20) begin
        apb_access(1'b1, address, data);
        attempt = attempt + 1;
      end
      if (apb_error !== 1'b0) begin
        $display("ERROR apb write to %h refused %0d times", address, attempt);
        errors = errors + 1;
      end
    end
  endtask

  task wait_not_busy;
    integer cycles;
    begin
      cycles = 0;
      while (ppdu_busy !== 1'b0 && cycles < 2000) begin
        @(posedge clk);
        cycles = cycles + 1;
      end
      if (ppdu_busy !== 1'b0) begin
        $display("ERROR ppdu_busy still %b after %0d cycles", ppdu_busy, cycles);
        errors = errors + 1;
      end
    end
  endtask

  integer attempt;

  initial begin
    // both resets from time zero, released apart
    repeat (4) @(posedge pclk);
    #2.3;
    presetn = 1'b1;
    @(posedge pclk);
    pclk_checking = 1'b1;
    repeat (12) @(posedge clk);
    #0.31;
    rst_n = 1'b1;
    @(posedge clk);
    clk_checking = 1'b1;
    wait_not_busy;

    // one row of the training table
    apb_write_retry(12'h040, 32'h0000_0005);
    apb_write_retry(12'h044, 32'h1234_5678);
    apb_write_retry(12'h048, 32'h9abc_def0);
    apb_write_retry(12'h04C, 32'h0);
    apb_access(1'b0, 12'h004, 32'h0);

    // a short two-stream set, then a start
    apb_write_retry(12'h010, 32'h0000_0000);
    apb_write_retry(12'h014, 32'h0000_0001);
    apb_write_retry(12'h018, 32'h0000_0020);
    apb_write_retry(12'h01C, 32'h0000_0000);
    apb_write_retry(12'h020, 32'h0000_0101);
    apb_write_retry(12'h024, 32'h0123_4567);
    apb_write_retry(12'h028, 32'h0000_0010);
    apb_write_retry(12'h02C, 32'h0000_26dd);
    apb_write_retry(12'h030, 32'h0000_26dd);
    apb_write_retry(12'h000, 32'h0000_0001);
    repeat (4) @(posedge pclk);

    attempt = 0;
    while (ppdu_busy !== 1'b1 && attempt < 40) begin
      wait_not_busy;
      @(posedge clk);
      #0.1;
      ppdu_start = 1'b1;
      @(posedge clk);
      #0.1;
      ppdu_start = 1'b0;
      repeat (3) @(posedge clk);
      attempt = attempt + 1;
    end
    if (ppdu_busy !== 1'b1) begin
      $display("ERROR no start was taken");
      errors = errors + 1;
    end
    repeat (600) @(posedge clk);
    apb_access(1'b0, 12'h004, 32'h0);

    @(negedge clk);
    $display("checked %0d clk cycles and %0d pclk cycles, %0d errors", clk_checks, pclk_checks, errors);
    $display("%0d tones, %0d samples and %0d front-end samples passed", tones, samples, fe_samples);
    if (fe_samples == 0) begin
      $display("ERROR the start reached no front-end sample");
      errors = errors + 1;
    end
    if (errors == 0 && clk_checks > 0 && pclk_checks > 0)
      $display("FOURSTATE PASS");
    else
      $display("FOURSTATE FAIL");
    $finish;
  end

  // watchdog
  initial begin
    #50000;
    $display("ERROR watchdog at %0.3f ns", $realtime);
    $display("FOURSTATE FAIL");
    $finish;
  end

endmodule
