diff -ruN a/model/README.rst b/model/README.rst
--- a/model/README.rst	2026-12-22 02:41:32.656465164 +0000
+++ b/model/README.rst	2026-12-22 07:36:57.169368904 +0000
@@ -4,8 +4,9 @@
 ``tbtx_model.py`` is the bit-exact model of the block. It follows the
 specification's arithmetic step by step: the tone plan of every RU, QAM
 mapping, pilots, training tones with their P-matrix phases, the ramp and
-CORDIC of the pre-corrector, the sequencer's output order and the CFO
-rotation. Every integer operation is done on Python or numpy 64-bit integers,
+CORDIC of the pre-corrector, the sequencer's output order, the CFO
+rotation, and the pacer slots that pass without a sample when the IFFT
+withholds one. Every integer operation is done on Python or numpy 64-bit integers,
 so the results do not depend on the platform.
 
 ``cases.py`` writes the stimulus and expected outputs of every testbench run
diff -ruN a/model/cases.py b/model/cases.py
--- a/model/cases.py	2026-12-22 02:41:32.656523854 +0000
+++ b/model/cases.py	2026-12-22 07:36:57.168982289 +0000
@@ -48,6 +48,39 @@
         self.hot = hot
         self.upper_bits = upper_bits
         self.aborted = aborted
+        self.offers = ({}, {})
+
+    def withhold(self, stream, sample, lost, late=0):
+        """Offer an IFFT sample so late that `lost` slots of its stream pass without it.
+
+        The offer comes `late` cycles after the last of those slots (-1 for
+        the last cycle that is still in time for the next one). With no lost
+        slot it comes in the last cycle before the sample's own slot.
+        """
+        blocks = self.ppdu.blocks()
+        offers = self.offers[stream]
+        before, departures = model.pace(blocks, stream, offers)
+        due = departures[sample]
+        index = next(i for i in range(4 * due) if model.slot_cycle(stream, i) == due)
+        if lost == 0:
+            offer = due - 1
+        else:
+            last = model.slot_cycle(stream, index + lost - 1)
+            following = model.slot_cycle(stream, index + lost)
+            offer = last + (following - last - 1 if late < 0 else late)
+            if offer >= following:
+                raise SystemExit("cases: a withheld sample is offered after the slot it should meet")
+        offers[sample] = offer
+        after, _ = model.pace(blocks, stream, offers)
+        if len(after) - len(before) != lost:
+            raise SystemExit(f"cases: withholding sample {sample} of stream {stream} empties "
+                             f"{len(after) - len(before)} slots, planned {lost}")
+        return self
+
+    def empty_slots(self):
+        blocks = self.ppdu.blocks()
+        return [model.pace(blocks, s, self.offers[s])[0] if self.offers[s] else []
+                for s in range(self.ppdu.streams)]
 
 
 def make_ppdu(stimulus, ru_code=0, ru_index=0, two_streams=1, first_stream=0,
@@ -136,12 +169,45 @@
 
 
 def stalls_cases(stimulus):
-    orders = ("IFFT order stream 0 then 1", "IFFT order stream 1 then 0", "IFFT order alternating")
     cases = []
+    orders = ("IFFT order stream 0 then 1", "IFFT order stream 1 then 0", "IFFT order alternating")
     for number, order in enumerate(orders):
         ppdu = make_ppdu(stimulus, ru_code=7, constellation_code=2 + 2 * number,
                          symbol_field=1 + (number == 2))
         cases.append(Case(ppdu, order + ", encoder stalls"))
+
+    # samples withheld past their slots, in the STF, an LTF, a data symbol
+    # and the last slot that takes an IFFT sample, with a sample that comes
+    # in the last cycle in time
+    full = cases[0]
+    last = full.ppdu.tone_count() - 1
+    full.purpose += ", samples withheld in every field and the last slot"
+    full.withhold(0, 400, 1)
+    full.withhold(1, 512 + 700, 2, 1)
+    full.withhold(0, 2560 + 1000, 1, -1)
+    full.withhold(1, 2560 + 2000, 0)
+    full.withhold(0, last, 1)
+    full.withhold(1, last, 1, 2)
+
+    # stream 1 starts a slot late, and both streams replay with an empty
+    # skid buffer, none of which is lost
+    quiet = cases[2]
+    quiet.purpose += ", stream 1 a slot late, replays with empty skid buffers"
+    quiet.withhold(1, 0, 1)
+    quiet.withhold(0, 512, 0)
+    quiet.withhold(1, 512 + 2048, 0)
+    quiet.withhold(0, 512 + 2048 + 4096, 0)
+
+    # rst_n after a lost slot: the event is in flight, then not yet sent
+    flight = Case(short_ppdu(stimulus), "rst_n after a lost slot, event in flight", aborted=True)
+    cases.append(flight.withhold(1, 100, 1))
+    held = Case(short_ppdu(stimulus), "rst_n after a lost slot behind a refusal, event not yet sent",
+                aborted=True)
+    cases.append(held.withhold(0, 60, 1))
+
+    final = Case(short_ppdu(stimulus), "three lost slots in a data symbol behind a refusal, then rst_n after the drain")
+    symbol = 512 + final.ppdu.n_ltf * 2048 + 1500
+    cases.append(final.withhold(1, symbol, 3, 2))
     return cases
 
 
@@ -262,8 +328,10 @@
 
     streams = {s: {"enc": [], "tone": [], "smp": [], "fe": []} for s in (0, 1)}
     setup = [len(cases), window]
+    holds = []
+    gaps = []
 
-    for case in cases:
+    for number, case in enumerate(cases):
         ppdu = case.ppdu
         counts = {"enc": [0, 0], "tone": [0, 0], "fe": [0, 0]}
         for s in range(ppdu.streams):
@@ -285,13 +353,24 @@
             if (counts["tone"][s], counts["fe"][s]) != (ppdu.tone_count(), ppdu.front_end_count()):
                 raise SystemExit(f"cases: counts of stream {s} do not match the PPDU's blocks")
 
+        # withheld samples and the slots that they leave empty
+        lost = [0, 0]
+        for s, empty in enumerate(case.empty_slots()):
+            for sample, offer in sorted(case.offers[s].items()):
+                holds.append((number << 48) | (s << 44) | (sample << 24) | offer)
+            for cycle, counted in empty:
+                gaps.append((number << 48) | (s << 44) | (int(counted) << 40) | cycle)
+                lost[s] += counted
+
         setup += ppdu.registers()
-        setup += counts["enc"] + counts["tone"] + counts["fe"] + [0]
+        setup += counts["enc"] + counts["tone"] + counts["fe"] + [lost[0] | (lost[1] << 16)]
 
     os.makedirs(folder, exist_ok=True)
     write_hex(os.path.join(folder, "setup.hex"), setup, 8)
     write_hex(os.path.join(folder, "training.hex"), training_words, 8)
     write_hex(os.path.join(folder, "sine.hex"), sine_words, 16)
+    write_hex(os.path.join(folder, "hold.hex"), holds, 16)
+    write_hex(os.path.join(folder, "gap.hex"), gaps, 16)
     digits = {"enc": 3, "tone": 9, "smp": 8, "fe": 8}
     for s in (0, 1):
         for kind, width in digits.items():
@@ -350,6 +429,16 @@
         "hot in the tables below uses a quarter of that divisor, so that some of its",
         "samples saturate and the CFO rotation reaches its own saturation.",
         "",
+        "Withheld samples",
+        "----------------",
+        "",
+        "``hold.hex`` lists the samples that the testbench's IFFT withholds, each",
+        "with the cycle from which it is offered, counted from the cycle in which",
+        "the PPDU's first stream-0 sample is taken. ``gap.hex`` lists the pacer",
+        "slots that then pass without a sample, marked lost unless they come",
+        "before the stream's first sample, and word 15 of each PPDU in",
+        "``setup.hex`` counts the lost ones of each stream.",
+        "",
         "Power window and cycle estimate",
         "-------------------------------",
         "",
diff -ruN a/model/tbtx_model.py b/model/tbtx_model.py
--- a/model/tbtx_model.py	2026-12-22 02:41:32.657115434 +0000
+++ b/model/tbtx_model.py	2026-12-22 07:36:57.169280819 +0000
@@ -517,6 +517,49 @@
     return np.concatenate(parts_i), np.concatenate(parts_q)
 
 
+# pacer
+
+def slot_cycle(stream, index):
+    """Cycle of a stream's pacer slot, counted from the cycle in which the PPDU's first stream-0 sample is taken."""
+    return 1 + stream + 7 * (index // 2) + 4 * (index % 2)
+
+
+def front_end_sources(blocks):
+    """IFFT sample number behind each front-end sample of a stream, None for a replayed one."""
+    sources = []
+    first = 0
+    for kind, _, size, _, guard in blocks:
+        sources += range(first, first + size)
+        sources += [None] * ((STF_REPEATS - 1) * size if kind == STF else guard)
+        first += size
+    return sources
+
+
+def pace(blocks, stream, offers):
+    """Empty slots and departures of one stream.
+
+    offers maps an IFFT sample number to the cycle in which the IFFT first
+    offers it; every other sample is there before its slot. A sample taken in
+    cycle c can leave from the slot after c. An empty slot is lost once the
+    stream has forwarded its first sample, and replayed samples never wait.
+    Returns the empty slots as (cycle, lost) and the slot cycle of each
+    forwarded sample.
+    """
+    gaps = []
+    departures = {}
+    index = 0
+    for source in front_end_sources(blocks):
+        cycle = slot_cycle(stream, index)
+        while source is not None and offers.get(source, -1) >= cycle:
+            gaps.append((cycle, bool(departures)))
+            index += 1
+            cycle = slot_cycle(stream, index)
+        if source is not None:
+            departures[source] = cycle
+        index += 1
+    return gaps, departures
+
+
 # whole PPDU
 
 class PpduSet:
diff -ruN a/rtl/auklet_tbtx.v b/rtl/auklet_tbtx.v
--- a/rtl/auklet_tbtx.v	2026-12-22 02:41:32.657182920 +0000
+++ b/rtl/auklet_tbtx.v	2026-12-22 07:36:57.164765348 +0000
@@ -99,6 +99,7 @@
   wire        cnt_req;
   wire        cnt_ack;
   wire [15:0] cnt_data;
+  wire        cnt_lost;
 
   // active set
   wire        go;
@@ -125,6 +126,7 @@
   wire        link_hold;
   wire        fe_last;
   wire        tx_clock_on;
+  wire        slot_lost;
 
   tbtx_apb #(
     .LANES (LANES)
@@ -164,7 +166,8 @@
     .tbl_data    (tbl_data),
     .cnt_req     (cnt_req),
     .cnt_ack     (cnt_ack),
-    .cnt_data    (cnt_data)
+    .cnt_data    (cnt_data),
+    .cnt_lost    (cnt_lost)
   );
 
   tbtx_ctrl u_ctrl (
@@ -200,6 +203,7 @@
     .cnt_req        (cnt_req),
     .cnt_ack        (cnt_ack),
     .cnt_data       (cnt_data),
+    .cnt_lost       (cnt_lost),
     .go             (go),
     .act_ru_size    (act_ru_size),
     .act_ru_index   (act_ru_index),
@@ -220,7 +224,8 @@
     .tbl_wrow       (tbl_wrow),
     .tbl_wdata      (tbl_wdata),
     .tx_clock_on    (tx_clock_on),
-    .fe_last        (fe_last)
+    .fe_last        (fe_last),
+    .slot_lost      (slot_lost)
   );
 
   // transmit clock
@@ -366,7 +371,8 @@
     .sq_stream      (sq_stream),
     .sq_first       (sq_first),
     .sq_last        (sq_last),
-    .sq_data        (sq_data)
+    .sq_data        (sq_data),
+    .slot_lost      (slot_lost)
   );
 
   tbtx_rotator #(
diff -ruN a/rtl/tbtx_apb.v b/rtl/tbtx_apb.v
--- a/rtl/tbtx_apb.v	2026-12-22 02:41:32.657248974 +0000
+++ b/rtl/tbtx_apb.v	2026-12-22 07:36:57.164911533 +0000
@@ -41,7 +41,8 @@
 
   input  wire        cnt_req,
   output reg         cnt_ack,
-  input  wire [15:0] cnt_data
+  input  wire [15:0] cnt_data,
+  input  wire        cnt_lost
 );
 
   // register word addresses
@@ -128,6 +129,7 @@
 
   // status
   reg  committed;
+  reg  lost;
   reg  lock_active;
   reg  hold_seen;
   reg  [8:0]  written;
@@ -139,7 +141,7 @@
   wire [1:0] lane_code = (LANES == 2) ? 2'd2 : 2'd1;
   wire table_exists = (tbl_sel == 2'd0) | (tbl_sel == 2'd1) | ((tbl_sel == 2'd2) & (LANES == 2));
 
-  wire [31:0] status_word = {refused, 8'd0, lane_code, arm_req, all_written, load_pending, tbl_open_sync, committed, locked};
+  wire [31:0] status_word = {refused, 7'd0, lost, lane_code, arm_req, all_written, load_pending, tbl_open_sync, committed, locked};
 
   // address decode
   wire hit_ctrl = paddr_q == ADDR_CTRL;
@@ -409,4 +411,14 @@
       refused <= refused_sum[15:0];
   end
 
+  // lost slots
+  // An event taken in the cycle of an ARM write wins, so that a lost slot
+  // is never cleared before it could be read.
+  always @(posedge pclk) begin
+    if (prst)
+      lost <= 1'b0;
+    else
+      lost <= (cnt_take & cnt_lost) | (lost & ~arm_apply);
+  end
+
 endmodule
diff -ruN a/rtl/tbtx_ctrl.v b/rtl/tbtx_ctrl.v
--- a/rtl/tbtx_ctrl.v	2026-12-22 02:41:32.657501608 +0000
+++ b/rtl/tbtx_ctrl.v	2026-12-22 07:36:57.165215633 +0000
@@ -34,6 +34,7 @@
   output reg         cnt_req,
   input  wire        cnt_ack,
   output reg  [15:0] cnt_data,
+  output reg         cnt_lost,
 
   output reg         go,
   output reg  [2:0]  act_ru_size,
@@ -57,7 +58,8 @@
   output reg  [63:0] tbl_wdata,
   output reg         tx_clock_on,
 
-  input  wire        fe_last
+  input  wire        fe_last,
+  input  wire        slot_lost
 );
 
   localparam [1:0] FLUSH_START = 2'd0;
@@ -310,9 +312,22 @@
   always @(posedge gclk_drain)
     tx_clock_on <= tx_work | (tx_drain != 4'd0);
 
+  // lost slots
+  // The flag is cleared only by the acknowledge of a batch that carried it,
+  // and a lost slot in that cycle keeps it set.
+  reg lost_flag;
+
+  always @(posedge clk) begin
+    if (rst)
+      lost_flag <= 1'b0;
+    else
+      lost_flag <= slot_lost | (lost_flag & ~(cnt_req & cnt_ack_seen & cnt_lost));
+  end
+
   // refused starts
+  // A lost slot starts a batch of its own even with no refusal pending.
   reg  [15:0] refused_pending;
-  wire launch = ~cnt_req & ~cnt_ack_seen & (refused_pending != 16'd0) & ~rst;
+  wire launch = ~cnt_req & ~cnt_ack_seen & ((refused_pending != 16'd0) | lost_flag) & ~rst;
   wire [15:0] pending_base = launch ? 16'd0 : refused_pending;
   wire [15:0] pending_next = (refuse & (pending_base != 16'hFFFF)) ? pending_base + 16'd1 : pending_base;
   wire gclk_pending;
@@ -346,7 +361,9 @@
     .gclk    (gclk_batch)
   );
 
-  always @(posedge gclk_batch)
+  always @(posedge gclk_batch) begin
     cnt_data <= refused_pending;
+    cnt_lost <= lost_flag;
+  end
 
 endmodule
diff -ruN a/rtl/tbtx_seq.v b/rtl/tbtx_seq.v
--- a/rtl/tbtx_seq.v	2026-12-22 02:41:32.658233381 +0000
+++ b/rtl/tbtx_seq.v	2026-12-22 07:36:57.165981349 +0000
@@ -16,7 +16,8 @@
   output reg         sq_stream,
   output reg         sq_first,
   output reg         sq_last,
-  output reg  [31:0] sq_data
+  output reg  [31:0] sq_data,
+  output reg         slot_lost
 );
 
   reg       waiting;
@@ -30,6 +31,7 @@
   wire [1:0]  emit_first;
   wire [1:0]  emit_final;
   wire [1:0]  done;
+  wire [1:0]  lost;
 
   // slots at frame cycles 0 and 4 for stream 0, 1 and 5 for stream 1
   // Frame cycle 0 of a PPDU is the cycle in which the first stream-0
@@ -61,6 +63,7 @@
         .emit_data (emit_data[32*stream+31:32*stream]),
         .emit_first(emit_first[stream]),
         .emit_final(emit_final[stream]),
+        .lost      (lost[stream]),
         .done      (done[stream])
       );
     end
@@ -96,11 +99,13 @@
       sq_stream <= 1'b0;
       sq_first <= 1'b0;
       sq_last <= 1'b0;
+      slot_lost <= 1'b0;
     end else begin
       sq_valid <= |emit;
       sq_stream <= emit[1];
       sq_first <= |emit_first;
       sq_last <= last;
+      slot_lost <= |lost;
 
       if (go) begin
         waiting <= 1'b1;
diff -ruN a/rtl/tbtx_seq_stream.v b/rtl/tbtx_seq_stream.v
--- a/rtl/tbtx_seq_stream.v	2026-12-22 02:41:32.658279618 +0000
+++ b/rtl/tbtx_seq_stream.v	2026-12-22 07:36:57.166052964 +0000
@@ -18,6 +18,7 @@
   output wire [31:0] emit_data,
   output wire        emit_first,
   output wire        emit_final,
+  output wire        lost,
   output reg         done
 );
 
@@ -26,6 +27,7 @@
   localparam KIND_DATA = 2'd2;
 
   reg        active;
+  reg        started;
   reg        replay;
   reg [1:0]  kind;
   reg [11:0] block;
@@ -73,6 +75,7 @@
   // slot actions
   wire slot_forward = slot & active & ~replay & buffered;
   wire slot_replay = slot & active & replay;
+  assign lost = slot & active & ~replay & ~buffered & started;
   wire forward_end = slot_forward & (index == forward_last);
   wire replay_end = slot_replay & (repeat_index == replay_last);
   wire [11:0] block_next = block + 12'd1;
@@ -120,6 +123,7 @@
   always @(posedge gclk_control) begin
     if (rst) begin
       active <= 1'b0;
+      started <= 1'b0;
       done <= 1'b0;
       replay <= 1'b0;
       kind <= KIND_STF;
@@ -138,6 +142,7 @@
       read_done[1] <= request_valid & ~request_write & request_bank;
 
       if (go) begin
+        started <= 1'b0;
         done <= ~used;
         kind <= KIND_STF;
         block <= 12'd0;
@@ -148,6 +153,7 @@
           done <= 1'b1;
 
         if (slot_forward) begin
+          started <= 1'b1;
           if (forward_end)
             index <= 12'd0;
           else
diff -ruN a/tb/tb_auklet_tbtx.sv b/tb/tb_auklet_tbtx.sv
--- a/tb/tb_auklet_tbtx.sv	2026-12-22 04:30:04.914250400 +0000
+++ b/tb/tb_auklet_tbtx.sv	2026-12-22 07:36:57.171414341 +0000
@@ -12,6 +12,11 @@
   localparam int FLUSH_ACK_DELAY = 6;
   localparam int FLUSH_ACK_HOLD = 3;
   localparam int MAX_ERRORS = 10;
+  localparam int MAX_HOLDS = 256;
+  localparam int MAX_GAPS = 1024;
+  localparam int PPDU_GAPS = 32;
+  localparam int LOST_BOUND_PCLK = 12;
+  localparam real PCLK_NS = 10.0;
   localparam int LOAD_SLOWDOWN = 4;
 
   localparam logic [11:0] ADDR_CTRL = 12'h000;
@@ -153,6 +158,36 @@
     end
   endtask
 
+  // expected LOST
+  // A lost slot reaches STATUS within LOST_BOUND_PCLK pclk cycles. A read
+  // that may fall inside that window after the latest event, or after an ARM
+  // or presetn that met an event in its window, is not compared.
+  bit lost_expect = 0;
+  bit lost_unknown = 0;
+  bit lost_drop_events = 0;
+  realtime lost_settle_time = 0;
+  int lost_event_count = 0;
+  int lost_reads = 0;
+  int pcyc = 0;
+
+  task automatic lost_event();
+    lost_event_count++;
+    if (lost_drop_events)
+      return;
+    lost_expect = 1;
+    lost_unknown = 0;
+    lost_settle_time = $realtime + LOST_BOUND_PCLK * PCLK_NS;
+  endtask
+
+  task automatic lost_clear();
+    lost_unknown = $realtime < lost_settle_time;
+    lost_expect = 0;
+  endtask
+
+  function automatic bit lost_known();
+    return !lost_unknown && $realtime >= lost_settle_time + PCLK_NS;
+  endfunction
+
   // clocks
   real clk_high_ns;
   real clk_low_ns;
@@ -191,6 +226,10 @@
   logic [63:0] smp1_mem [0:DEPTH-1];
   logic [63:0] fe0_mem [0:DEPTH-1];
   logic [63:0] fe1_mem [0:DEPTH-1];
+  logic [67:0] hold_mem [0:MAX_HOLDS-1];
+  logic [67:0] gap_mem [0:MAX_GAPS-1];
+  int hold_total;
+  int gap_total;
 
   int ppdu_count;
   int window_cycles;
@@ -248,6 +287,36 @@
       fail($sformatf("%s holds more than %0d values", name, count));
   endtask
 
+  // withheld samples and the empty slots that the model gives for them
+  function automatic int plan_ppdu_of(input logic [67:0] word);
+    return int'(word[63:48]);
+  endfunction
+
+  task automatic load_slot_plan();
+    int lost [0:1];
+    logic [31:0] counts;
+    hold_total = 0;
+    while (hold_total < MAX_HOLDS && hold_mem[hold_total][67:64] == 0)
+      hold_total++;
+    gap_total = 0;
+    while (gap_total < MAX_GAPS && gap_mem[gap_total][67:64] == 0)
+      gap_total++;
+    for (int i = 0; i < hold_total; i++)
+      if (plan_ppdu_of(hold_mem[i]) >= ppdu_count || hold_mem[i][47:44] > 1)
+        fail($sformatf("hold.hex line %0d names no stream of a PPDU of the run", i));
+    for (int p = 0; p < ppdu_count; p++) begin
+      lost[0] = 0;
+      lost[1] = 0;
+      for (int i = 0; i < gap_total; i++)
+        if (plan_ppdu_of(gap_mem[i]) == p && gap_mem[i][47:44] <= 1 && gap_mem[i][40])
+          lost[gap_mem[i][44]]++;
+      counts = set_word(p, 15);
+      if (counts[15:0] != lost[0] || counts[31:16] != lost[1])
+        fail($sformatf("gap.hex gives PPDU %0d %0d and %0d lost slots, setup.hex %0d and %0d",
+                       p, lost[0], lost[1], counts[15:0], counts[31:16]));
+    end
+  endtask
+
   task automatic load_case();
     string dir;
     string cases_dir;
@@ -285,6 +354,8 @@
     need_file({dir, "smp1.hex"});
     need_file({dir, "fe0.hex"});
     need_file({dir, "fe1.hex"});
+    need_file({dir, "hold.hex"});
+    need_file({dir, "gap.hex"});
     if (errors > 0)
       return;
     $readmemh({dir, "setup.hex"}, setup_mem);
@@ -298,6 +369,10 @@
     $readmemh({dir, "smp1.hex"}, smp1_mem);
     $readmemh({dir, "fe0.hex"}, fe0_mem);
     $readmemh({dir, "fe1.hex"}, fe1_mem);
+    foreach (hold_mem[i]) hold_mem[i] = '1;
+    foreach (gap_mem[i]) gap_mem[i] = '1;
+    $readmemh({dir, "hold.hex"}, hold_mem);
+    $readmemh({dir, "gap.hex"}, gap_mem);
 
     ppdu_count = setup_mem[0];
     window_cycles = setup_mem[1];
@@ -334,6 +409,8 @@
       end
       estimate += 4 * longint'(set_word(p, 13)) + 4 * longint'(set_word(p, 11)) + 20000;
     end
+    load_slot_plan();
+
     for (int s = 0; s < 2; s++) begin
       sum_enc[s] = enc_off[ppdu_count][s];
       sum_tone[s] = tone_off[ppdu_count][s];
@@ -398,6 +475,16 @@
   bit enc_stall = 0;
   int turn = 0;
 
+  int hold_count [0:1];
+  int hold_ptr [0:1];
+  int hold_sample [0:1][0:PPDU_GAPS-1];
+  int hold_offer [0:1][0:PPDU_GAPS-1];
+  int gap_count [0:1];
+  int gap_ptr [0:1];
+  int event_ptr [0:1];
+  int gap_cycle [0:1][0:PPDU_GAPS-1];
+  bit gap_lost [0:1][0:PPDU_GAPS-1];
+
   int enc_ptr [0:1];
   int enc_end [0:1];
   int enc_offer [0:1] = '{-1, -1};
@@ -471,7 +558,24 @@
       fe_ptr[s] = fe_off[p][s];
       fe_end[s] = fe_off[p + 1][s];
       blk_done[s] = 0;
-    end
+      hold_count[s] = 0;
+      hold_ptr[s] = 0;
+      gap_count[s] = 0;
+      gap_ptr[s] = 0;
+      event_ptr[s] = 0;
+    end
+    for (int i = 0; i < hold_total; i++)
+      if (plan_ppdu_of(hold_mem[i]) == p && hold_count[hold_mem[i][44]] < PPDU_GAPS) begin
+        hold_sample[hold_mem[i][44]][hold_count[hold_mem[i][44]]] = int'(hold_mem[i][43:24]);
+        hold_offer[hold_mem[i][44]][hold_count[hold_mem[i][44]]] = int'(hold_mem[i][23:0]);
+        hold_count[hold_mem[i][44]]++;
+      end
+    for (int i = 0; i < gap_total; i++)
+      if (plan_ppdu_of(gap_mem[i]) == p && gap_count[gap_mem[i][44]] < PPDU_GAPS) begin
+        gap_cycle[gap_mem[i][44]][gap_count[gap_mem[i][44]]] = int'(gap_mem[i][31:0]);
+        gap_lost[gap_mem[i][44]][gap_count[gap_mem[i][44]]] = gap_mem[i][40];
+        gap_count[gap_mem[i][44]]++;
+      end
     blk_rel = 0;
     first_smp_cycle = -1;
     first_fe_cycle = -1;
@@ -835,9 +939,16 @@
     end
   endtask
 
+  // the next sample of stream s is one that the case withholds
+  function automatic bit withheld(input int s);
+    return ppdu_state != IDLE && hold_ptr[s] < hold_count[s] &&
+           smp_ptr[s] - tone_off[cur_ppdu][s] == hold_sample[s][hold_ptr[s]];
+  endfunction
+
   // IFFT sample side: a block's samples return once every stream of the PPDU has delivered that block
   task automatic drive_samples();
     int release_cycle;
+    int offer_cycle;
     bit taken;
 
     if (ppdu_state != IDLE) begin
@@ -864,10 +975,27 @@
         else begin
           if (s == 0 && first_smp_cycle < 0)
             first_smp_cycle = cyc;
+          if (withheld(s)) begin
+            offer_cycle = first_smp_cycle + hold_offer[s][hold_ptr[s]];
+            if (cyc != offer_cycle)
+              fail($sformatf("withheld sample %0d of stream %0d in PPDU %0d taken in cycle %0d, offered from %0d with an empty skid buffer",
+                             hold_sample[s][hold_ptr[s]], s, cur_ppdu, cyc, offer_cycle));
+            hold_ptr[s]++;
+          end
           smp_ptr[s]++;
         end
       end
       smp_valid_next[s] = smp_ptr[s] < smp_lim[s];
+
+      // the offer cycle counts from the PPDU's first stream-0 sample
+      if (withheld(s)) begin
+        offer_cycle = first_smp_cycle + hold_offer[s][hold_ptr[s]];
+        if (first_smp_cycle < 0 || cyc + 1 < offer_cycle)
+          smp_valid_next[s] = 1'b0;
+        else if (cyc + 1 == offer_cycle && !smp_valid_next[s] && checks_on)
+          fail($sformatf("the IFFT has not returned withheld sample %0d of stream %0d by its offer cycle",
+                         hold_sample[s][hold_ptr[s]], s));
+      end
       if (smp_valid_next[s])
         smp_data_next[32 * s +: 32] = smp_word(s, smp_ptr[s]);
     end
@@ -892,7 +1020,13 @@
         if (ppdu_state == RUNNING && first_fe_cycle >= 0 && fe_ptr[s] < fe_end[s]) begin
           phase = (cyc - first_fe_cycle) % 7;
           slot = s == 0 ? (phase == 0 || phase == 4) : (phase == 1 || phase == 5);
-          if (slot && !fe_valid[s])
+          // pacer slot cycles count from the first stream-0 sample, 10 cycles ahead of the front end
+          if (slot && gap_ptr[s] < gap_count[s] && gap_cycle[s][gap_ptr[s]] == cyc - first_fe_cycle + 1) begin
+            if (fe_valid[s])
+              fail($sformatf("front end shows a sample of stream %0d in pacer slot %0d of PPDU %0d, which the model gives as %0s",
+                             s, gap_cycle[s][gap_ptr[s]], cur_ppdu, gap_lost[s][gap_ptr[s]] ? "lost" : "before the first sample"));
+            gap_ptr[s]++;
+          end else if (slot && !fe_valid[s])
             fail($sformatf("front-end slot of stream %0d lost after %0d samples (IFFT had %0d samples ready)",
                            s, fe_ptr[s] - fe_off[cur_ppdu][s], smp_lim[s] - smp_ptr[s]));
           count = fe_ptr[s] - fe_off[cur_ppdu][s] + (fe_valid[s] ? 1 : 0);
@@ -957,6 +1091,9 @@
         fail($sformatf("PPDU %0d ended with %0d bit groups of stream %0d not taken", cur_ppdu, enc_end[s] - enc_ptr[s], s));
       if (smp_ptr[s] != tone_end[s])
         fail($sformatf("PPDU %0d ended with %0d IFFT samples of stream %0d not taken", cur_ppdu, tone_end[s] - smp_ptr[s], s));
+      if (gap_ptr[s] != gap_count[s])
+        fail($sformatf("PPDU %0d ended before empty slot %0d of stream %0d, at pacer cycle %0d", cur_ppdu, gap_ptr[s], s,
+                       gap_cycle[s][gap_ptr[s]]));
     end
     result_first_fe_cycle = first_fe_cycle;
     result_last_fe_cycle = cyc;
@@ -967,7 +1104,25 @@
     done_count++;
   endtask
 
+  // a lost slot of the model happens in its pacer cycle
+  task automatic track_lost();
+    if (ppdu_state != RUNNING || first_smp_cycle < 0 || !rst_n)
+      return;
+    for (int s = 0; s < 2; s++)
+      while (event_ptr[s] < gap_count[s] && first_smp_cycle + gap_cycle[s][event_ptr[s]] <= cyc) begin
+        if (gap_lost[s][event_ptr[s]])
+          lost_event();
+        event_ptr[s]++;
+      end
+  endtask
+
+  bit prev_busy = 1'b1;
+  int busy_fall_pcyc = 0;
+
   task automatic remember();
+    if (prev_busy && !ppdu_busy)
+      busy_fall_pcyc = pcyc;
+    prev_busy = ppdu_busy;
     prev_tone_valid = ifft_tone_valid;
     prev_tone_ready = ifft_tone_ready;
     prev_tone_last = ifft_tone_last;
@@ -990,6 +1145,7 @@
     check_plan_tones();
     check_tones();
     drive_samples();
+    track_lost();
     check_front_end();
     finish_ppdu();
     remember();
@@ -1025,7 +1181,6 @@
   end
 
   // APB monitor
-  int pcyc = 0;
   int apb_access_cycles = 0;
   int preset_edges = 0;
   bit prdata_known = 0;
@@ -1066,6 +1221,7 @@
   end
 
   always @(negedge presetn) begin
+    lost_clear();
     #0.005;
     if (pcyc > 2 && apb_pready !== 1'b0)
       fail("apb_pready still high just after presetn fell");
@@ -1110,6 +1266,8 @@
     apb_psel = 1'b0;
     apb_penable = 1'b0;
     apb_free_time = $realtime;
+    if (ended && !err && write && addr == ADDR_CTRL && wdata[1:0] == 2'b01)
+      lost_clear();
     if (ended && expect_err == 0 && err)
       fail($sformatf("APB %s of %h ended with apb_pslverr", write ? "write" : "read", addr));
     if (ended && expect_err == 1 && !err)
@@ -1143,6 +1301,44 @@
     apb_read(ADDR_STATUS, status);
     if (status[7:6] != lanes[1:0] && lanes != 0)
       fail($sformatf("STATUS LANES reads %0d, earlier %0d", status[7:6], lanes));
+    if (status[15:9] != 0)
+      fail($sformatf("STATUS bits [15:9] read %h", status[15:9]));
+    if (lost_known())
+      lost_reads++;
+    if (lost_known() && status[8] !== lost_expect)
+      fail($sformatf("STATUS LOST reads %b, expected %b after %0d lost slots of the model", status[8], lost_expect,
+                     lost_event_count));
+  endtask
+
+  // a read whose value is taken at least 12 pclk cycles after the latest lost slot, ARM or presetn
+  task automatic check_lost(input bit expected, input string where);
+    logic [31:0] status;
+    while (!lost_known() && lost_unknown == 0)
+      @(posedge pclk);
+    #1;
+    if (lost_unknown)
+      fail($sformatf("the bench cannot tell LOST %s", where));
+    else if (lost_expect != expected)
+      fail($sformatf("the bench plan gives LOST %b %s, the check expects %b", lost_expect, where, expected));
+    read_status(status);
+    if (status[8] !== expected)
+      fail($sformatf("STATUS LOST reads %b %s, expected %b", status[8], where, expected));
+  endtask
+
+  // the read's value is taken in the twelfth pclk cycle after ppdu_busy fell
+  task automatic check_lost_after_ppdu(input int p);
+    logic [31:0] status;
+    logic [31:0] counts;
+    while (pcyc < busy_fall_pcyc + LOST_BOUND_PCLK - 3)
+      @(posedge pclk);
+    #1;
+    read_status(status);
+    counts = set_word(p, 15);
+    if (lost_unknown)
+      fail($sformatf("the bench cannot tell LOST after PPDU %0d", p));
+    else if (status[8] !== lost_expect)
+      fail($sformatf("STATUS LOST reads %b %0d pclk cycles after PPDU %0d, expected %b (the model gives it %0d lost slots)",
+                     status[8], LOST_BOUND_PCLK, p, lost_expect, counts[15:0] + counts[31:16]));
   endtask
 
   task automatic wait_unlocked();
@@ -1452,7 +1648,7 @@
       fail($sformatf("STATUS LANES reads %0d", lanes));
       finish_run();
     end
-    if (status[0] || status[1] || status[3] || status[4] || status[5] || status[31:16] != 0)
+    if (status[0] || status[1] || status[3] || status[4] || status[5] || status[8] || status[31:16] != 0)
       fail($sformatf("STATUS after reset reads %h", status));
     if (!status[2])
       fail("TABLES_OPEN low after reset");
@@ -1489,9 +1685,19 @@
       if (p == 0)
         #40;
       start_when_free(p, 1);
+      if (p > 0)
+        check_lost_after_ppdu(p - 1);
     end
     while (done_count < target)
       wait_done(done_count + 1);
+    wait_busy_low();
+    check_lost_after_ppdu(ppdu_count - 1);
+  endtask
+
+  task automatic wait_busy_low();
+    @(negedge clk);
+    while (ppdu_busy)
+      @(negedge clk);
   endtask
 
   task automatic run_workload();
@@ -1510,6 +1716,7 @@
     run_sequence();
     print_window(result_start_time, result_last_time);
     check_final_status(1);
+    check_lost(0, "after a one-stream PPDU");
   endtask
 
   task automatic run_idle();
@@ -1526,6 +1733,28 @@
     check_final_status(0);
   endtask
 
+  // until the negedge after the cycle `offset` cycles past the first empty slot of stream s
+  task automatic wait_pacer(input int s, input int offset);
+    if (gap_count[s] == 0) begin
+      fail($sformatf("PPDU %0d has no empty slot of stream %0d to wait for", cur_ppdu, s));
+      finish_run();
+    end
+    @(negedge clk);
+    while (ppdu_state != RUNNING || first_smp_cycle < 0 || cyc < first_smp_cycle + gap_cycle[s][0] + offset)
+      @(negedge clk);
+  endtask
+
+  task automatic reset_after_slot(input int s, input int offset);
+    wait_pacer(s, offset);
+    #(0.3 * period_ns);
+    rst_n = 1'b0;
+    wait_cycles(12);
+    @(posedge clk);
+    #(0.5 * period_ns);
+    rst_n = 1'b1;
+    wait_recovered();
+  endtask
+
   task automatic run_stalls();
     for (int p = 0; p < ppdu_count; p++) begin
       case (p % 4)
@@ -1536,8 +1765,78 @@
       endcase
       enc_stall_of[p] = 1;
     end
-    run_sequence();
+
+    // lost slots in every field and the last one, with the next set armed
+    // before the first of them and started at once
+    wait_unlocked();
+    arm_set(0);
+    #40;
+    start_when_free(0, 1);
+    wait_unlocked();
+    arm_set(1);
+    check_lost(0, "after the ARM during PPDU 0, before its first lost slot");
+    start_when_free(1, 1);
+    if (!lost_expect)
+      fail("no lost slot of PPDU 0 came after the ARM of the next set");
+    check_lost_after_ppdu(0);
+    apb_write(ADDR_CTRL, 32'h3, 1);
+    check_lost(1, "after a refused ARM write");
+    wait_unlocked();
+    check_lost(1, "with the next PPDU running");
+    arm_set(2);
+    check_lost(0, "after the next ARM");
+    start_when_free(2, 1);
+    check_lost_after_ppdu(1);
+
+    // nothing lost: stream 1 a slot late, replays with empty skid buffers,
+    // and the next set armed only after the PPDU
+    wait_done(done_count + 1);
+    wait_busy_low();
+    check_lost_after_ppdu(2);
+
+    // rst_n 12 cycles after a lost slot leaves the event in flight
+    wait_unlocked();
+    arm_set(3);
+    #40;
+    start_when_free(3, 1);
+    reset_after_slot(1, 12);
+    check_lost(1, "after rst_n with the lost slot in flight");
+    @(posedge pclk);
+    #3.1;
+    presetn = 1'b0;
+    refused_base = refused_count;
+    repeat (3) @(posedge pclk);
+    #2.7;
+    presetn = 1'b1;
+    check_lost(0, "after presetn");
+
+    // a refusal's batch holds the next lost slot back, and rst_n drops it
+    wait_unlocked();
+    arm_set(4);
+    #40;
+    start_when_free(4, 1);
+    lost_drop_events = 1;
+    wait_pacer(0, -10);
+    pulse_start(4, 0);
+    reset_after_slot(0, 4);
+    lost_drop_events = 0;
+    check_refused();
+    check_lost(0, "after rst_n dropped a lost slot not yet sent");
+
+    // lost slots in a data symbol behind a refusal's batch, then rst_n after the drain
+    wait_unlocked();
+    arm_set(5);
+    #40;
+    start_when_free(5, 1);
+    wait_pacer(1, -10);
+    pulse_start(5, 0);
+    wait_done(done_count + 1);
+    wait_busy_low();
+    check_lost_after_ppdu(5);
     check_final_status(1);
+    check_lost(1, "at the end of the run");
+    if (dropped_count != 2)
+      fail($sformatf("%0d PPDUs dropped by rst_n, expected 2", dropped_count));
   endtask
 
   task automatic run_ltf_stall();
@@ -2091,6 +2390,7 @@
       fail("a PPDU is still active at the end of the run");
     note($sformatf("%0d PPDUs taken, %0d completed, %0d dropped by rst_n, %0d starts refused, %0d clk cycles",
              taken_count, done_count, dropped_count, refused_count, cyc));
+    note($sformatf("%0d lost slots of the model, LOST compared in %0d STATUS reads", lost_event_count, lost_reads));
     finish_run();
   end
 
