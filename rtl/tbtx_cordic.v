module tbtx_cordic (
  input  wire               clk,
  input  wire               rst,
  input  wire               scan_en,
  input  wire [15:0]        load,
  input  wire signed [19:0] x_in,
  input  wire signed [19:0] y_in,
  input  wire signed [17:0] z_in,
  input  wire               forward_in,
  output wire signed [19:0] x_out,
  output wire signed [19:0] y_out
);

  // z narrows with the remaining angle. The widths cover every z_in that
  // the coarse stage can give.
  wire signed [19:0] x_1;
  wire signed [19:0] y_1;
  wire signed [17:0] z_1;
  wire signed [19:0] x_2;
  wire signed [19:0] y_2;
  wire signed [17:0] z_2;
  wire signed [19:0] x_3;
  wire signed [19:0] y_3;
  wire signed [16:0] z_3;
  wire signed [19:0] x_4;
  wire signed [19:0] y_4;
  wire signed [15:0] z_4;
  wire signed [19:0] x_5;
  wire signed [19:0] y_5;
  wire signed [14:0] z_5;
  wire signed [19:0] x_6;
  wire signed [19:0] y_6;
  wire signed [13:0] z_6;
  wire signed [19:0] x_7;
  wire signed [19:0] y_7;
  wire signed [12:0] z_7;
  wire signed [19:0] x_8;
  wire signed [19:0] y_8;
  wire signed [11:0] z_8;
  wire signed [19:0] x_9;
  wire signed [19:0] y_9;
  wire signed [10:0] z_9;
  wire signed [19:0] x_10;
  wire signed [19:0] y_10;
  wire signed [9:0] z_10;
  wire signed [19:0] x_11;
  wire signed [19:0] y_11;
  wire signed [8:0] z_11;
  wire signed [19:0] x_12;
  wire signed [19:0] y_12;
  wire signed [7:0] z_12;
  wire signed [19:0] x_13;
  wire signed [19:0] y_13;
  wire signed [6:0] z_13;
  wire signed [19:0] x_14;
  wire signed [19:0] y_14;
  wire signed [5:0] z_14;
  wire signed [19:0] x_15;
  wire signed [19:0] y_15;
  wire signed [4:0] z_15;
  wire signed [19:0] x_16;
  wire signed [19:0] y_16;
  wire signed [3:0] z_16;
  wire forward_1;
  wire forward_2;
  wire forward_3;
  wire forward_4;
  wire forward_5;
  wire forward_6;
  wire forward_7;
  wire forward_8;
  wire forward_9;
  wire forward_10;
  wire forward_11;
  wire forward_12;
  wire forward_13;
  wire forward_14;
  wire forward_15;
  wire forward_16;

  tbtx_cordic_step #(
    .SHIFT       (0),
    .ANGLE       (131072),
    .ZIN         (18),
    .ZOUT        (18)
  ) u_step_0 (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .load        (load[0]),
    .x_in        (x_in),
    .y_in        (y_in),
    .z_in        (z_in),
    .forward_in  (forward_in),
    .x_out       (x_1),
    .y_out       (y_1),
    .z_out       (z_1),
    .forward_out (forward_1)
  );

  tbtx_cordic_step #(
    .SHIFT       (1),
    .ANGLE       (77376),
    .ZIN         (18),
    .ZOUT        (18)
  ) u_step_1 (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .load        (load[1]),
    .x_in        (x_1),
    .y_in        (y_1),
    .z_in        (z_1),
    .forward_in  (forward_1),
    .x_out       (x_2),
    .y_out       (y_2),
    .z_out       (z_2),
    .forward_out (forward_2)
  );

  tbtx_cordic_step #(
    .SHIFT       (2),
    .ANGLE       (40884),
    .ZIN         (18),
    .ZOUT        (17)
  ) u_step_2 (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .load        (load[2]),
    .x_in        (x_2),
    .y_in        (y_2),
    .z_in        (z_2),
    .forward_in  (forward_2),
    .x_out       (x_3),
    .y_out       (y_3),
    .z_out       (z_3),
    .forward_out (forward_3)
  );

  tbtx_cordic_step #(
    .SHIFT       (3),
    .ANGLE       (20753),
    .ZIN         (17),
    .ZOUT        (16)
  ) u_step_3 (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .load        (load[3]),
    .x_in        (x_3),
    .y_in        (y_3),
    .z_in        (z_3),
    .forward_in  (forward_3),
    .x_out       (x_4),
    .y_out       (y_4),
    .z_out       (z_4),
    .forward_out (forward_4)
  );

  tbtx_cordic_step #(
    .SHIFT       (4),
    .ANGLE       (10417),
    .ZIN         (16),
    .ZOUT        (15)
  ) u_step_4 (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .load        (load[4]),
    .x_in        (x_4),
    .y_in        (y_4),
    .z_in        (z_4),
    .forward_in  (forward_4),
    .x_out       (x_5),
    .y_out       (y_5),
    .z_out       (z_5),
    .forward_out (forward_5)
  );

  tbtx_cordic_step #(
    .SHIFT       (5),
    .ANGLE       (5213),
    .ZIN         (15),
    .ZOUT        (14)
  ) u_step_5 (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .load        (load[5]),
    .x_in        (x_5),
    .y_in        (y_5),
    .z_in        (z_5),
    .forward_in  (forward_5),
    .x_out       (x_6),
    .y_out       (y_6),
    .z_out       (z_6),
    .forward_out (forward_6)
  );

  tbtx_cordic_step #(
    .SHIFT       (6),
    .ANGLE       (2607),
    .ZIN         (14),
    .ZOUT        (13)
  ) u_step_6 (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .load        (load[6]),
    .x_in        (x_6),
    .y_in        (y_6),
    .z_in        (z_6),
    .forward_in  (forward_6),
    .x_out       (x_7),
    .y_out       (y_7),
    .z_out       (z_7),
    .forward_out (forward_7)
  );

  tbtx_cordic_step #(
    .SHIFT       (7),
    .ANGLE       (1304),
    .ZIN         (13),
    .ZOUT        (12)
  ) u_step_7 (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .load        (load[7]),
    .x_in        (x_7),
    .y_in        (y_7),
    .z_in        (z_7),
    .forward_in  (forward_7),
    .x_out       (x_8),
    .y_out       (y_8),
    .z_out       (z_8),
    .forward_out (forward_8)
  );

  tbtx_cordic_step #(
    .SHIFT       (8),
    .ANGLE       (652),
    .ZIN         (12),
    .ZOUT        (11)
  ) u_step_8 (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .load        (load[8]),
    .x_in        (x_8),
    .y_in        (y_8),
    .z_in        (z_8),
    .forward_in  (forward_8),
    .x_out       (x_9),
    .y_out       (y_9),
    .z_out       (z_9),
    .forward_out (forward_9)
  );

  tbtx_cordic_step #(
    .SHIFT       (9),
    .ANGLE       (326),
    .ZIN         (11),
    .ZOUT        (10)
  ) u_step_9 (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .load        (load[9]),
    .x_in        (x_9),
    .y_in        (y_9),
    .z_in        (z_9),
    .forward_in  (forward_9),
    .x_out       (x_10),
    .y_out       (y_10),
    .z_out       (z_10),
    .forward_out (forward_10)
  );

  tbtx_cordic_step #(
    .SHIFT       (10),
    .ANGLE       (163),
    .ZIN         (10),
    .ZOUT        (9)
  ) u_step_10 (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .load        (load[10]),
    .x_in        (x_10),
    .y_in        (y_10),
    .z_in        (z_10),
    .forward_in  (forward_10),
    .x_out       (x_11),
    .y_out       (y_11),
    .z_out       (z_11),
    .forward_out (forward_11)
  );

  tbtx_cordic_step #(
    .SHIFT       (11),
    .ANGLE       (81),
    .ZIN         (9),
    .ZOUT        (8)
  ) u_step_11 (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .load        (load[11]),
    .x_in        (x_11),
    .y_in        (y_11),
    .z_in        (z_11),
    .forward_in  (forward_11),
    .x_out       (x_12),
    .y_out       (y_12),
    .z_out       (z_12),
    .forward_out (forward_12)
  );

  tbtx_cordic_step #(
    .SHIFT       (12),
    .ANGLE       (41),
    .ZIN         (8),
    .ZOUT        (7)
  ) u_step_12 (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .load        (load[12]),
    .x_in        (x_12),
    .y_in        (y_12),
    .z_in        (z_12),
    .forward_in  (forward_12),
    .x_out       (x_13),
    .y_out       (y_13),
    .z_out       (z_13),
    .forward_out (forward_13)
  );

  tbtx_cordic_step #(
    .SHIFT       (13),
    .ANGLE       (20),
    .ZIN         (7),
    .ZOUT        (6)
  ) u_step_13 (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .load        (load[13]),
    .x_in        (x_13),
    .y_in        (y_13),
    .z_in        (z_13),
    .forward_in  (forward_13),
    .x_out       (x_14),
    .y_out       (y_14),
    .z_out       (z_14),
    .forward_out (forward_14)
  );

  tbtx_cordic_step #(
    .SHIFT       (14),
    .ANGLE       (10),
    .ZIN         (6),
    .ZOUT        (5)
  ) u_step_14 (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .load        (load[14]),
    .x_in        (x_14),
    .y_in        (y_14),
    .z_in        (z_14),
    .forward_in  (forward_14),
    .x_out       (x_15),
    .y_out       (y_15),
    .z_out       (z_15),
    .forward_out (forward_15)
  );

  tbtx_cordic_step #(
    .SHIFT       (15),
    .ANGLE       (5),
    .ZIN         (5),
    .ZOUT        (4)
  ) u_step_15 (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .load        (load[15]),
    .x_in        (x_15),
    .y_in        (y_15),
    .z_in        (z_15),
    .forward_in  (forward_15),
    .x_out       (x_16),
    .y_out       (y_16),
    .z_out       (z_16),
    .forward_out (forward_16)
  );

  assign x_out = x_16;
  assign y_out = y_16;

endmodule
