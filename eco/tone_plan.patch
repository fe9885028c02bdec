diff --git a/rtl/tbtx_tone_plan.v b/rtl/tbtx_tone_plan.v
index a2ed548..dbc0f32 100644
--- a/rtl/tbtx_tone_plan.v
+++ b/rtl/tbtx_tone_plan.v
@@ -23,44 +23,57 @@ module tbtx_tone_plan (
     wire in_second = (m >= $signed(lo2)) & (m <= $signed(hi2));
     wire in_ru = blocks[block] & (in_first | in_second);
 
-    // pilots of the large RUs at m and -m
+    // pilot positions at m and -m
     // m is compared with both signs of each position, which keeps a negation
     // off the path from the tone counter.
     wire [9:0] m_bits = m;
 
     reg pilot_996;
     reg pilot_242_extra;
+    reg pilot_small_extra;
 
     always @(*) begin
         case (m_bits)
-            10'd24, -10'd24, 10'd92, -10'd92, 10'd158, -10'd158, 10'd226, -10'd226, 10'd266, -10'd266, 10'd334, -10'd334, 10'd400, -10'd400, 10'd468, -10'd468: pilot_996 = 1'b1;
+            10'd18, -10'd18, 10'd86, -10'd86, 10'd152, -10'd152, 10'd220, -10'd220,
+            10'd266, -10'd266, 10'd334, -10'd334, 10'd400, -10'd400, 10'd468, -10'd468:
+                pilot_996 = 1'b1;
             default: pilot_996 = 1'b0;
         endcase
     end
 
     always @(*) begin
         case (m_bits)
-            10'd50, -10'd50, 10'd118, -10'd118, 10'd184, -10'd184, 10'd252, -10'd252, 10'd292, -10'd292, 10'd360, -10'd360, 10'd426, -10'd426, 10'd494, -10'd494: pilot_242_extra = 1'b1;
+            10'd44, -10'd44, 10'd112, -10'd112, 10'd178, -10'd178, 10'd246, -10'd246,
+            10'd292, -10'd292, 10'd360, -10'd360, 10'd426, -10'd426, 10'd494, -10'd494:
+                pilot_242_extra = 1'b1;
             default: pilot_242_extra = 1'b0;
         endcase
     end
 
-    // pilots of the small RUs by offset from the RU's first tone
-    wire [9:0] offset = m - $signed(lo1);
+    always @(*) begin
+        case (m_bits)
+            10'd32, -10'd32, 10'd58, -10'd58, 10'd72, -10'd72, 10'd98, -10'd98,
+            10'd126, -10'd126, 10'd140, -10'd140, 10'd166, -10'd166, 10'd192, -10'd192,
+            10'd206, -10'd206, 10'd232, -10'd232, 10'd280, -10'd280, 10'd306, -10'd306,
+            10'd320, -10'd320, 10'd346, -10'd346, 10'd372, -10'd372, 10'd386, -10'd386,
+            10'd414, -10'd414, 10'd440, -10'd440, 10'd454, -10'd454, 10'd480, -10'd480:
+                pilot_small_extra = 1'b1;
+            default: pilot_small_extra = 1'b0;
+        endcase
+    end
 
-    reg pilot_small;
+    // nested pilot sets
+    reg pilot;
 
     always @(*) begin
         case (pilots)
-            PILOTS_26: pilot_small = (offset == 10'd6) | (offset == 10'd19);
-            PILOTS_52: pilot_small = (offset == 10'd6) | (offset == 10'd19) | (offset == 10'd32) | (offset == 10'd45);
-            PILOTS_106: pilot_small = (offset == 10'd6) | (offset == 10'd32) | (offset == 10'd73) | (offset == 10'd99);
-            default: pilot_small = 1'b0;
+            PILOTS_996: pilot = pilot_996;
+            PILOTS_242, PILOTS_106: pilot = pilot_996 | pilot_242_extra;
+            PILOTS_26, PILOTS_52: pilot = pilot_996 | pilot_242_extra | pilot_small_extra;
+            default: pilot = 1'b0;
         endcase
     end
 
-    wire pilot = (pilots == PILOTS_996) ? pilot_996 : (pilots == PILOTS_242) ? (pilot_996 | pilot_242_extra) : pilot_small;
-
     assign tone_class = in_ru ? (pilot ? 2'd2 : 2'd1) : 2'd0;
 
 endmodule
diff --git a/rtl/tbtx_tone_ru.v b/rtl/tbtx_tone_ru.v
index 8ea8461..b3d7b88 100644
--- a/rtl/tbtx_tone_ru.v
+++ b/rtl/tbtx_tone_ru.v
@@ -19,82 +19,6 @@ module tbtx_tone_ru (
     localparam PILOTS_242 = 3'd1;
     localparam PILOTS_26 = 3'd2;
 
-    // edges of the four 242-tone quarters of a subblock
-    function [9:0] quarter_lo;
-        input [1:0] quarter;
-        begin
-            case (quarter)
-                2'd0: quarter_lo = -10'sd500;
-                2'd1: quarter_lo = -10'sd253;
-                2'd2: quarter_lo = 10'sd12;
-                default: quarter_lo = 10'sd259;
-            endcase
-        end
-    endfunction
-
-    function [9:0] quarter_hi;
-        input [1:0] quarter;
-        begin
-            case (quarter)
-                2'd0: quarter_hi = -10'sd259;
-                2'd1: quarter_hi = -10'sd12;
-                2'd2: quarter_hi = 10'sd253;
-                default: quarter_hi = 10'sd500;
-            endcase
-        end
-    endfunction
-
-    // first and last offset of a small RU from the quarter's lowest tone
-    function [7:0] small_first;
-        input [2:0] size;
-        input [3:0] position;
-        begin
-            case ({size[1:0], position})
-                6'h00: small_first = 8'd1;
-                6'h01: small_first = 8'd27;
-                6'h02: small_first = 8'd55;
-                6'h03: small_first = 8'd81;
-                6'h04: small_first = 8'd108;
-                6'h05: small_first = 8'd134;
-                6'h06: small_first = 8'd162;
-                6'h07: small_first = 8'd188;
-                6'h08: small_first = 8'd216;
-                6'h10: small_first = 8'd1;
-                6'h11: small_first = 8'd55;
-                6'h12: small_first = 8'd108;
-                6'h13: small_first = 8'd162;
-                6'h20: small_first = 8'd1;
-                6'h21: small_first = 8'd108;
-                default: small_first = 8'd1;
-            endcase
-        end
-    endfunction
-
-    function [7:0] small_last;
-        input [2:0] size;
-        input [3:0] position;
-        begin
-            case ({size[1:0], position})
-                6'h00: small_last = 8'd26;
-                6'h01: small_last = 8'd52;
-                6'h02: small_last = 8'd80;
-                6'h03: small_last = 8'd106;
-                6'h04: small_last = 8'd133;
-                6'h05: small_last = 8'd159;
-                6'h06: small_last = 8'd187;
-                6'h07: small_last = 8'd213;
-                6'h08: small_last = 8'd241;
-                6'h10: small_last = 8'd52;
-                6'h11: small_last = 8'd106;
-                6'h12: small_last = 8'd159;
-                6'h13: small_last = 8'd213;
-                6'h20: small_last = 8'd106;
-                6'h21: small_last = 8'd213;
-                default: small_last = 8'd26;
-            endcase
-        end
-    endfunction
-
     reg [2:0] size_a;
     reg [7:0] index_a;
     reg [3:0] ninth_a;
@@ -176,13 +100,117 @@ module tbtx_tone_ru (
         position_b <= position_a;
     end
 
+    // edges of the addressed quarter and of the one above it
+    reg [9:0] base_lo;
+    reg [9:0] base_hi;
+    reg [9:0] upper_lo;
+    reg [9:0] upper_hi;
+
+    always @(*) begin
+        case (quarter_b[1:0])
+            2'd0: begin
+                base_lo = -10'sd500;
+                base_hi = -10'sd259;
+                upper_lo = -10'sd253;
+                upper_hi = -10'sd12;
+            end
+            2'd1: begin
+                base_lo = -10'sd253;
+                base_hi = -10'sd12;
+                upper_lo = 10'sd12;
+                upper_hi = 10'sd253;
+            end
+            2'd2: begin
+                base_lo = 10'sd12;
+                base_hi = 10'sd253;
+                upper_lo = 10'sd259;
+                upper_hi = 10'sd500;
+            end
+            default: begin
+                base_lo = 10'sd259;
+                base_hi = 10'sd500;
+                upper_lo = -10'sd500;
+                upper_hi = -10'sd259;
+            end
+        endcase
+    end
+
+    // small RU offsets from the quarter's lowest tone
+    reg [7:0] small_first;
+    reg [7:0] small_last;
+
+    always @(*) begin
+        case ({size_b[1:0], position_b})
+            6'h00: begin
+                small_first = 8'd1;
+                small_last = 8'd26;
+            end
+            6'h01: begin
+                small_first = 8'd27;
+                small_last = 8'd52;
+            end
+            6'h02: begin
+                small_first = 8'd55;
+                small_last = 8'd80;
+            end
+            6'h03: begin
+                small_first = 8'd81;
+                small_last = 8'd106;
+            end
+            6'h04: begin
+                small_first = 8'd108;
+                small_last = 8'd133;
+            end
+            6'h05: begin
+                small_first = 8'd135;
+                small_last = 8'd160;
+            end
+            6'h06: begin
+                small_first = 8'd161;
+                small_last = 8'd186;
+            end
+            6'h07: begin
+                small_first = 8'd189;
+                small_last = 8'd214;
+            end
+            6'h08: begin
+                small_first = 8'd215;
+                small_last = 8'd240;
+            end
+            6'h10: begin
+                small_first = 8'd1;
+                small_last = 8'd52;
+            end
+            6'h11: begin
+                small_first = 8'd55;
+                small_last = 8'd106;
+            end
+            6'h12: begin
+                small_first = 8'd135;
+                small_last = 8'd186;
+            end
+            6'h13: begin
+                small_first = 8'd189;
+                small_last = 8'd240;
+            end
+            6'h20: begin
+                small_first = 8'd1;
+                small_last = 8'd106;
+            end
+            6'h21: begin
+                small_first = 8'd135;
+                small_last = 8'd240;
+            end
+            default: begin
+                small_first = 8'd1;
+                small_last = 8'd26;
+            end
+        endcase
+    end
+
     // tone ranges and pilot set
-    wire [9:0] base_lo = quarter_lo(quarter_b[1:0]);
-    wire [9:0] base_hi = quarter_hi(quarter_b[1:0]);
-    wire [9:0] upper_lo = quarter_lo(quarter_b[1:0] + 2'd1);
-    wire [9:0] upper_hi = quarter_hi(quarter_b[1:0] + 2'd1);
-    wire [9:0] small_lo = base_lo + {2'd0, small_first(size_b, position_b)};
-    wire [9:0] small_hi = base_lo + {2'd0, small_last(size_b, position_b)};
+    wire [9:0] small_lo = base_lo + {2'd0, small_first};
+    wire [9:0] small_hi = base_lo + {2'd0, small_last};
     wire [3:0] quarter_block = 4'd1 << quarter_b[3:2];
 
     always @(posedge gclk_c) begin
diff --git a/model/README.rst b/model/README.rst
index 156db81..6e0f931 100644
--- a/model/README.rst
+++ b/model/README.rst
@@ -23,8 +23,9 @@ without it and exits non-zero on any failure:
      - checks
    * - tone plan
      - data and pilot counts of every RU size and index, no overlap within a
-       size, nesting of each size in the next, pilot symmetry in every
-       subblock, index taken modulo the count
+       size, nesting of each size in the next, pilot symmetry of every size
+       up to 996 tones in every subblock, every pilot among the pilot tones
+       of the 26-tone RUs, index taken modulo the count
    * - tone order
      - bit groups land on the data tones in increasing k for 484-, 996- and
        4x996-tone RUs
diff --git a/model/cases.py b/model/cases.py
index e635a9f..0cb966c 100644
--- a/model/cases.py
+++ b/model/cases.py
@@ -20,6 +20,7 @@ ABORT_SAMPLES = 2560
 WORKLOAD_CFO = 0xFFF5C28F
 WORKLOAD_TOFFSET = 37
 UNIT_POWER = 9949
+RU_NAMES = ("26", "52", "106", "242", "484", "996", "2x996", "4x996")
 
 
 class Stimulus:
@@ -191,6 +192,31 @@ def ltf_stall_cases(stimulus):
     return [Case(ppdu, "eight 2x LTFs, IFFT serves one stream's block at a time")]
 
 
+def tone_plan_cases(stimulus):
+    # the sixteen PPDUs of 242 tones or less take every 242-tone RU of the
+    # grid once, and each size is spread over all four subblocks. BPSK is
+    # left out because a BPSK point equals a pilot value.
+    places = [(n % 4, (n // 4 + n) % 4) for n in range(16)]
+    sizes = [(0, p) for p in range(9)] + [(1, p) for p in range(4)] + [(2, p) for p in range(2)] + [(3, 0)]
+    plan = []
+    for (code, position), (subblock, quarter) in zip(sizes, places):
+        per_242 = model.RU_COUNT[code] // 16
+        index = (4 * subblock + quarter) * per_242 + position
+        where = f"quarter {quarter} of subblock {subblock}"
+        if code < 3:
+            where = f"position {position} in " + where
+        plan.append((code, index, where))
+    plan += [(4, 5, "upper half of subblock 2"), (5, 3, "subblock 3"),
+             (6, 0, "subblocks 0 and 1"), (7, 0, "all subblocks")]
+
+    cases = []
+    for code, index, where in plan:
+        ppdu = short_ppdu(stimulus, ru_code=code, ru_index=index, two_streams=1,
+                          constellation_code=1 + stimulus.below(6))
+        cases.append(Case(ppdu, f"{RU_NAMES[code]}-tone RU, {where}"))
+    return cases
+
+
 RUNS = (
     ("workload", 1001, workload_cases),
     ("idle", 1002, lambda stimulus: []),
@@ -203,6 +229,7 @@ RUNS = (
     ("training", 1009, training_cases),
     ("constellations", 1010, constellations_cases),
     ("ltf_stall", 1011, ltf_stall_cases),
+    ("tone_plan", 1012, tone_plan_cases),
 )
 
 
diff --git a/model/check_model.py b/model/check_model.py
index 2c428c7..839a03d 100644
--- a/model/check_model.py
+++ b/model/check_model.py
@@ -63,9 +63,10 @@ for code, (parent_code, per_parent) in PARENT.items():
 # pilot symmetry about each subblock center
 
 for b, center in enumerate(model.SUBBLOCK_CENTER):
-    for code, members in ((5, [b]), (4, [2 * b, 2 * b + 1]), (3, [4 * b + r for r in range(4)])):
+    for code in range(6):
+        per_subblock = INDEX_COUNTS[code] // 4
         local = set()
-        for q in members:
+        for q in range(per_subblock * b, per_subblock * (b + 1)):
             local |= {k - center for k in model.ru_layout(code, q)[1]}
         check(local == {-m for m in local}, f"subblock {b}: pilots of RU code {code} not symmetric")
     pilots_996 = {k - center for k in model.ru_layout(5, b)[1]}
@@ -74,6 +75,12 @@ for b, center in enumerate(model.SUBBLOCK_CENTER):
         pilots_484 |= {k - center for k in model.ru_layout(4, q)[1]}
     check(pilots_996 <= pilots_484, f"subblock {b}: 996-tone pilots not among the 484-tone pilots")
 
+small_pilots = set().union(*(model.ru_layout(0, q)[1] for q in range(INDEX_COUNTS[0])))
+for code in range(1, 8):
+    for q in range(INDEX_COUNTS[code]):
+        check(set(model.ru_layout(code, q)[1]) <= small_pilots,
+              f"RU code {code} index {q}: pilot off the 26-tone pilot tones")
+
 full_pilots = set(model.ru_layout(7, 0)[1])
 check(full_pilots == set().union(*(model.ru_layout(5, b)[1] for b in range(4))),
       "4x996 pilots differ from those of its 996-tone parts")
diff --git a/model/tbtx_model.py b/model/tbtx_model.py
index 0256f07..dfe6316 100644
--- a/model/tbtx_model.py
+++ b/model/tbtx_model.py
@@ -26,17 +26,21 @@ RU_COUNT = (144, 64, 32, 16, 8, 4, 2, 1)
 SUBBLOCK_CENTER = (-1536, -512, 512, 1536)
 QUARTERS = ((-500, -259), (-253, -12), (12, 253), (259, 500))
 HALVES = (((-500, -259), (-253, -12)), ((12, 253), (259, 500)))
-PILOTS_996 = (24, 92, 158, 226, 266, 334, 400, 468)
-PILOTS_242 = (24, 50, 92, 118, 158, 184, 226, 252,
+PILOTS_996 = (18, 86, 152, 220, 266, 334, 400, 468)
+PILOTS_242 = (18, 44, 86, 112, 152, 178, 220, 246,
               266, 292, 334, 360, 400, 426, 468, 494)
+PILOTS_26 = (18, 32, 44, 58, 72, 86, 98, 112, 126, 140, 152, 166,
+             178, 192, 206, 220, 232, 246, 266, 280, 292, 306, 320, 334,
+             346, 360, 372, 386, 400, 414, 426, 440, 454, 468, 480, 494)
 
-# tones and pilots of RUs below 242 tones, as offsets inside their 242-tone RU
+# tones of RUs below 242 tones, as offsets inside their 242-tone RU
 SMALL_RU = {
-    2: (((1, 106), (108, 213)), (6, 32, 73, 99)),
-    1: (((1, 52), (55, 106), (108, 159), (162, 213)), (6, 19, 32, 45)),
-    0: (((1, 26), (27, 52), (55, 80), (81, 106), (108, 133), (134, 159),
-         (162, 187), (188, 213), (216, 241)), (6, 19)),
+    2: ((1, 106), (135, 240)),
+    1: ((1, 52), (55, 106), (135, 186), (189, 240)),
+    0: ((1, 26), (27, 52), (55, 80), (81, 106), (108, 133), (135, 160),
+        (161, 186), (189, 214), (215, 240)),
 }
+RU_PILOTS = {0: PILOTS_26, 1: PILOTS_26, 2: PILOTS_242, 3: PILOTS_242, 4: PILOTS_242}
 
 PSI = (1, 1, 1, -1, -1, 1, 1, 1)
 
@@ -136,18 +140,19 @@ def ru_layout(code, index):
             ranges = (QUARTERS[q & 3],)
         for low, high in ranges:
             tones += [center + m for m in range(low, high + 1)]
-        local_pilots = set(PILOTS_242) | {-m for m in PILOTS_242}
-        pilots = [k for k in tones if k - center in local_pilots]
 
     else:
-        spans, offsets = SMALL_RU[code]
+        spans = SMALL_RU[code]
         parent = q // len(spans)
         position = q % len(spans)
         center = SUBBLOCK_CENTER[parent >> 2]
         base = center + QUARTERS[parent & 3][0]
         low, high = spans[position]
         tones = [base + offset for offset in range(low, high + 1)]
-        pilots = [base + low + offset for offset in offsets]
+
+    if code <= 4:
+        local_pilots = set(RU_PILOTS[code]) | {-m for m in RU_PILOTS[code]}
+        pilots = [k for k in tones if k - center in local_pilots]
 
     return tuple(sorted(tones)), tuple(sorted(pilots))
 
diff --git a/tb/tb_auklet_tbtx.sv b/tb/tb_auklet_tbtx.sv
--- a/tb/tb_auklet_tbtx.sv
+++ b/tb/tb_auklet_tbtx.sv
@@ -250,13 +250,16 @@
 
   task automatic load_case();
     string dir;
+    string cases_dir;
     int total [0:1];
     int sum_enc [0:1];
     int sum_tone [0:1];
     int sum_fe [0:1];
     longint estimate;
 
-    dir = {"tests/cases/", test_name, "/"};
+    if (!$value$plusargs("cases=%s", cases_dir))
+      cases_dir = "tests/cases";
+    dir = {cases_dir, "/", test_name, "/"};
     foreach (setup_mem[i]) setup_mem[i] = '1;
     foreach (training_mem[i]) training_mem[i] = '1;
     foreach (sine_mem[i]) sine_mem[i] = '1;
@@ -701,6 +704,68 @@
     end
   endtask
 
+  // tone plan seen at the tone link
+  // Every tone outside the RU must leave as (0, 0) and every LTF and data
+  // tone inside it as a nonzero value. STF tones inside the RU are not
+  // checked, since an STF entry of 0 or 1 is a zero tone, nor is a stream
+  // whose power scale is below 64, since it can round a small tone to zero.
+  bit plan_check = 0;
+  int plan_null_count = 0;
+  int plan_inside_count = 0;
+
+  function automatic int ltf_symbols(input logic [3:0] field);
+    if (field <= 1)
+      return 1;
+    if (field == 2)
+      return 2;
+    if (field <= 4)
+      return 4;
+    if (field <= 6)
+      return 6;
+    return 8;
+  endfunction
+
+  task automatic check_plan_tones();
+    logic [31:0] ltf_word;
+    logic [31:0] ru_word;
+    logic [31:0] power_word;
+    logic [31:0] data;
+    int size;
+    int count;
+    int n;
+    int k;
+    if (!plan_check || !checks_on || !rst_n || ppdu_state == IDLE)
+      return;
+    ru_word = set_word(cur_ppdu, 0);
+    ltf_word = set_word(cur_ppdu, 2);
+    size = ltf_word[0] ? 4096 : 2048;
+    count = ltf_symbols(ltf_word[7:4]);
+    for (int s = 0; s < 2; s++) begin
+      if (!ifft_tone_valid[s] || !ifft_tone_ready[s] || (s == 1 && !cur_two) || tone_ptr[s] >= tone_end[s])
+        continue;
+      data = ifft_tone_data[32 * s +: 32];
+      power_word = set_word(cur_ppdu, 7 + s);
+      n = tone_ptr[s] - tone_off[cur_ppdu][s];
+      if (n < 512)
+        k = 8 * (n - 256);
+      else if (n < 512 + count * size)
+        k = (4096 / size) * ((n - 512) % size - size / 2);
+      else
+        k = (n - 512 - count * size) % 4096 - 2048;
+      if (!ru_tone(ru_word, k)) begin
+        plan_null_count++;
+        if (data != 0)
+          fail($sformatf("tone %0d of stream %0d in PPDU %0d is at k = %0d outside RU %0d/%0d, but leaves as %h",
+                         n, s, cur_ppdu, k, ru_word[2:0], ru_word[15:8], data));
+      end else if (n >= 512 && power_word[15:0] >= 64) begin
+        plan_inside_count++;
+        if (data == 0)
+          fail($sformatf("tone %0d of stream %0d in PPDU %0d is at k = %0d inside RU %0d/%0d, but leaves as (0, 0)",
+                         n, s, cur_ppdu, k, ru_word[2:0], ru_word[15:8]));
+      end
+    end
+  endtask
+
   // IFFT tone side
   task automatic check_tones();
     logic [31:0] data;
@@ -922,6 +987,7 @@
     check_start();
     check_busy();
     drive_encoder();
+    check_plan_tones();
     check_tones();
     drive_samples();
     check_front_end();
@@ -1266,9 +1332,9 @@
     int counts [0:7] = '{144, 64, 32, 16, 8, 4, 2, 1};
     int quarter_low [0:3] = '{-500, -253, 12, 259};
     int quarter_high [0:3] = '{-259, -12, 253, 500};
-    int spans_106 [0:3] = '{1, 106, 108, 213};
-    int spans_52 [0:7] = '{1, 52, 55, 106, 108, 159, 162, 213};
-    int spans_26 [0:17] = '{1, 26, 27, 52, 55, 80, 81, 106, 108, 133, 134, 159, 162, 187, 188, 213, 216, 241};
+    int spans_106 [0:3] = '{1, 106, 135, 240};
+    int spans_52 [0:7] = '{1, 52, 55, 106, 135, 186, 189, 240};
+    int spans_26 [0:17] = '{1, 26, 27, 52, 55, 80, 81, 106, 108, 133, 135, 160, 161, 186, 189, 214, 215, 240};
     int code;
     int q;
     int b;
@@ -1890,6 +1956,72 @@
     check_final_status(1);
   endtask
 
+  // reset after the transmit drain
+  // rst_n falls a set number of cycles after ppdu_busy falls at the end of
+  // the last PPDU. A reset whose first edge is one of the nine edges after the
+  // fall finds the transmit clock running and clears ifft_tone_last there. A
+  // later one finds it stopped, so no transmit output changes at its first edge.
+  int drain_reset_cycles = -1;
+  bit drain_reset_done = 0;
+
+  initial begin
+    logic [1:0] last_before;
+    logic [63:0] tone_before;
+    logic [63:0] fe_before;
+    wait (checks_on);
+    case (test_name)
+      "constellations": drain_reset_cycles = 4;
+      "training": drain_reset_cycles = 8;
+      "reset_clk": drain_reset_cycles = 9;
+      "stalls": drain_reset_cycles = 12;
+      "ltf_stall": drain_reset_cycles = 13;
+      default: drain_reset_cycles = -1;
+    endcase
+    if (drain_reset_cycles >= 0) begin
+      do
+        @(done_count);
+      while (cur_ppdu != ppdu_count - 1);
+      @(negedge clk);
+      while (ppdu_busy)
+        @(negedge clk);
+      repeat (drain_reset_cycles) @(negedge clk);
+      last_before = ifft_tone_last;
+      tone_before = ifft_tone_data;
+      fe_before = fe_data;
+      if (last_before == 2'b00)
+        fail("ifft_tone_last low after the last PPDU, so the reset after the drain shows nothing");
+      #(0.1 * period_ns);
+      rst_n = 1'b0;
+      @(posedge clk);
+      #(0.25 * period_ns);
+      if (drain_reset_cycles < 9) begin
+        if (ifft_tone_last !== 2'b00)
+          fail($sformatf("ifft_tone_last reads %b after the first edge of a reset %0d cycles after ppdu_busy fell, with the transmit clock running",
+                         ifft_tone_last, drain_reset_cycles));
+      end else begin
+        if (ifft_tone_last !== last_before)
+          fail($sformatf("ifft_tone_last changed from %b to %b at the first edge of a reset %0d cycles after ppdu_busy fell, with the transmit clock stopped",
+                         last_before, ifft_tone_last, drain_reset_cycles));
+        if (ifft_tone_data !== tone_before || fe_data !== fe_before)
+          fail($sformatf("ifft_tone_data or fe_data changed at the first edge of a reset %0d cycles after ppdu_busy fell, with the transmit clock stopped",
+                         drain_reset_cycles));
+        @(posedge clk);
+        #(0.25 * period_ns);
+        if (ifft_tone_last !== 2'b00)
+          fail($sformatf("ifft_tone_last reads %b after the second edge of a reset", ifft_tone_last));
+      end
+      wait_cycles(3);
+      #(0.2 * period_ns);
+      rst_n = 1'b1;
+      wait_recovered();
+      drain_reset_done = 1;
+    end
+  end
+
+  final
+    if (drain_reset_cycles >= 0 && !drain_reset_done)
+      $error("the reset after the drain did not run");
+
   // main
   initial begin
     logic [31:0] seed;
@@ -1937,6 +2069,16 @@
         check_final_status(1);
       end
       "ltf_stall": run_ltf_stall();
+      "tone_plan": begin
+        rx_pattern = RX_RANDOM;
+        plan_check = 1;
+        run_sequence();
+        note($sformatf("tone plan: %0d tones outside the RU and %0d inside it checked", plan_null_count,
+                       plan_inside_count));
+        if (plan_null_count == 0 || plan_inside_count == 0)
+          fail("the tone plan check saw no tone outside or no tone inside the RU");
+        check_final_status(1);
+      end
       "reset_clk": run_reset_clk();
       "reset_apb": run_reset_apb();
       "reset_ready": run_reset_ready();
