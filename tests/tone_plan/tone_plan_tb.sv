`timescale 1ns/1ps

module tone_plan_tb;

  localparam int GRID = 4096;
  localparam int RU_TOTAL = 271;
  localparam int MAX_REPORTS = 20;

  logic clk = 1'b0;
  logic rst = 1'b0;
  logic scan_en = 1'b0;
  logic go = 1'b0;
  logic go_d1 = 1'b0;
  logic go_d2 = 1'b0;
  logic [2:0] ru_size = '0;
  logic [7:0] ru_index = '0;
  logic [11:0] k = '0;

  wire [3:0] blocks;
  wire [9:0] lo1;
  wire [9:0] hi1;
  wire [9:0] lo2;
  wire [9:0] hi2;
  wire [2:0] pilots;
  wire [1:0] tone_class;

  tbtx_tone_ru u_ru (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .go       (go),
    .go_d1    (go_d1),
    .go_d2    (go_d2),
    .ru_size  (ru_size),
    .ru_index (ru_index),
    .blocks   (blocks),
    .lo1      (lo1),
    .hi1      (hi1),
    .lo2      (lo2),
    .hi2      (hi2),
    .pilots   (pilots)
  );

  tbtx_tone_plan u_plan (
    .k          (k),
    .blocks     (blocks),
    .lo1        (lo1),
    .hi1        (hi1),
    .lo2        (lo2),
    .hi2        (hi2),
    .pilots     (pilots),
    .tone_class (tone_class)
  );

  // go_d1 and go_d2 follow go as in the tone mapper
  always @(posedge clk) begin
    go_d1 <= go;
    go_d2 <= go_d1;
  end

  task automatic tick();
    #5 clk = 1'b1;
    #5 clk = 1'b0;
    #1;
  endtask

  function automatic string class_name(input logic [1:0] value);
    case (value)
      2'd0: return "null";
      2'd1: return "data";
      2'd2: return "pilot";
      default: return $sformatf("%b", value);
    endcase
  endfunction

  // one row per RU in size and index order, two bits per tone
  logic [2 * GRID - 1:0] expected [0:RU_TOTAL - 1];
  int counts [0:7] = '{144, 64, 32, 16, 8, 4, 2, 1};

  initial begin
    string table_file;
    int row;
    int tone_errors;
    int ru_errors;
    int errors_here;
    logic [1:0] want;

    if (!$value$plusargs("expected=%s", table_file)) begin
      $display("TONE PLAN FAIL: no +expected=FILE given");
      $finish;
    end
    foreach (expected[i])
      expected[i] = 'x;
    $readmemh(table_file, expected);
    for (int i = 0; i < RU_TOTAL; i++)
      if (^expected[i] === 1'bx) begin
        $display("TONE PLAN FAIL: %s has no complete row %0d", table_file, i);
        $finish;
      end

    // reset opens the clock gates, as in the block
    rst = 1'b1;
    repeat (3) tick();
    rst = 1'b0;
    tick();

    row = 0;
    tone_errors = 0;
    ru_errors = 0;
    for (int code = 0; code < 8; code++) begin
      for (int index = 0; index < counts[code]; index++) begin
        ru_size = code[2:0];
        ru_index = index[7:0];
        go = 1'b1;
        tick();
        go = 1'b0;
        tick();
        tick();

        // tones are classified from the cycle after go_d2, while the gates stay closed
        errors_here = 0;
        for (int tone = 0; tone < GRID; tone++) begin
          k = 12'(tone - GRID / 2);
          #0.1;
          want = expected[row][2 * tone +: 2];
          if (tone_class !== want) begin
            if (tone_errors < MAX_REPORTS)
              $display("MISMATCH size %0d index %0d k %0d: expected %s, got %s", code, index, tone - GRID / 2,
                       class_name(want), class_name(tone_class));
            tone_errors++;
            errors_here++;
          end
          if (tone % 512 == 511)
            tick();
        end
        if (errors_here > 0)
          ru_errors++;
        row++;
      end
    end

    if (tone_errors > 0)
      $display("TONE PLAN FAIL: %0d tones of %0d RUs differ from %s (%0d RUs, %0d tones compared)", tone_errors,
               ru_errors, table_file, row, row * GRID);
    else
      $display("TONE PLAN PASS: %0d RUs, %0d tones compared with %s", row, row * GRID, table_file);
    $finish;
  end

endmodule
