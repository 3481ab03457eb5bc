diff --git a/model/srq_model.py b/model/srq_model.py
index b0f443c..5d98c2a 100644
--- a/model/srq_model.py
+++ b/model/srq_model.py
@@ -282,7 +282,8 @@ class TileModel:
             if data is None:
                 shot_mask &= ~((1 << SHOT_DATA_BITS) - 1)
             shot_data = pack_shot(ShotRecord(*(data or (0, 0, 0, 0, 0)), index, seen))
-        return TileOutputs(self.started, out.valid, out.qubit,
+        # release 1.1: the LLR slices are zero in every cycle without llr_valid
+        return TileOutputs(self.started, out.valid, out.qubit if out.valid else 0,
                            out.result.excited if llr_known else 0, out.result.leakage if llr_known else 0,
                            bool(llr_known), shot_valid, shot_data, shot_mask)
 
diff --git a/model/test_model.py b/model/test_model.py
index db79ee6..72a787d 100755
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -418,6 +418,16 @@ def tile_latency_is_thirteen():
     assert valid == [13] and outputs[13].llr_qubit == 3 and outputs[13].llr_excited == 7
 
 
+@test
+def tile_llr_slices_zero_without_valid():
+    tile = loaded_tile([WORDS] * m.QUBITS_PER_TILE)
+    stimulus = [m.TileInputs(iq_valid=int(n % 3 == 0), iq_qubit=5, iq_i=40 + n) for n in range(30)]
+    outputs = [tile.step(inputs) for inputs in stimulus]
+    idle = [out for out in outputs if out.known and not out.llr_valid]
+    assert idle and all((out.llr_qubit, out.llr_excited, out.llr_leakage) == (0, 0, 0) for out in idle)
+    assert any(out.llr_valid and out.llr_qubit == 5 for out in outputs)
+
+
 @test
 def tile_commit_rule():
     tile = loaded_tile([WORDS] * m.QUBITS_PER_TILE)
diff --git a/rtl/srq_spine_stage.sv b/rtl/srq_spine_stage.sv
index 72840ef..ac49111 100644
--- a/rtl/srq_spine_stage.sv
+++ b/rtl/srq_spine_stage.sv
@@ -99,6 +99,13 @@ module srq_spine_stage
     shot_data_out <= shot_data_in | (tile_shot_data & {SHOT_BITS{tile_shot_valid}});
   end
 
+  // A tile's record is zero without its shot_valid, and one that is not seen
+  // carries its qubit index alone. The chain masks the first and the E-step
+  // ignores the second, so no port of the top would show either.
+  tile_record_zero: assert property (@(posedge core_clk) disable iff (!tile_rst_n)
+    tile_shot_valid ? (tile_shot_data[SHOT_SEEN_BIT] || tile_shot_data[SHOT_QUBIT_LSB-1:0] == '0)
+                    : tile_shot_data == '0);
+
   if (REQUEST_DEPTH < 1) begin : g_check_row
     $error("spine stage row outside the column");
   end
diff --git a/tb/srq_tile_tb.sv b/tb/srq_tile_tb.sv
index 7956405..5a8d95d 100644
--- a/tb/srq_tile_tb.sv
+++ b/tb/srq_tile_tb.sv
@@ -87,6 +87,14 @@ module srq_tile_tb;
   int errors = 0;
   int llr_count = 0;
   int shot_count = 0;
+  int clear_count = 0;
+
+  // The slices are defined from the first edge that samples the reset low.
+  bit reset_sampled = 1'b0;
+
+  always @(posedge core_clk)
+    if (core_rst_n === 1'b0)
+      reset_sampled <= 1'b1;
 
   // port figures of the workload
   int point_cycles [$];
@@ -133,6 +141,35 @@ module srq_tile_tb;
       shot_count++;
   endtask
 
+  // LLR slices are zero in every cycle without llr_valid
+  task automatic check_clear(input int cycle);
+    if (!reset_sampled || llr_valid === 1'b1)
+      return;
+    if ({llr_qubit, llr_excited, llr_leakage} !== '0) begin
+      errors++;
+      if (errors <= REPORT_LIMIT)
+        $display("cycle %0d: LLR slices without llr_valid: llr_qubit %0h, llr_excited %0h, llr_leakage %0h", cycle,
+                 llr_qubit, llr_excited, llr_leakage);
+    end
+    clear_count++;
+  endtask
+
+  // The cases are read beside this file's tree rather than from the working folder, so that a patched copy of the
+  // sources reads its own.
+  function automatic string case_folder();
+    string path;
+    int slashes;
+    path = `__FILE__;
+    slashes = 0;
+    for (int n = path.len() - 1; n >= 0; n--)
+      if (path[n] == "/") begin
+        slashes++;
+        if (slashes == 2)
+          return {path.substr(0, n), "tests/cases/"};
+      end
+    return "tests/cases/";
+  endfunction
+
   task automatic drive(input logic [LINE_BITS-1:0] line);
     core_rst_n = line[CORE_RST_N];
     iq_valid = line[IQ_VALID];
@@ -180,7 +217,7 @@ module srq_tile_tb;
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("period_ns=%f", period_ns));
     drive('0);
-    $readmemh({"tests/cases/tile_", test_name, ".hex"}, lines);
+    $readmemh({case_folder(), "tile_", test_name, ".hex"}, lines);
     if ($isunknown(lines[0]) || lines[0][CORE_RST_N] !== 1'b0) begin
       $display("no case file for test %s", test_name);
       $display("BENCH FAIL");
@@ -209,6 +246,7 @@ module srq_tile_tb;
         break;
       end
       check(cycle, line);
+      check_clear(cycle);
       measure(cycle, line);
       drive(line);
       if (line[IQ_VALID] && line[CORE_RST_N])
@@ -222,8 +260,8 @@ module srq_tile_tb;
       $display("%0d points gave no LLR", point_cycles.size());
       errors++;
     end
-    $display("%s: %0d cycles, %0d LLRs and %0d shot records compared, %0d mismatches", test_name, cycle + 1,
-             llr_count, shot_count, errors);
+    $display("%s: %0d cycles, %0d LLRs and %0d shot records compared, %0d cycles of cleared slices, %0d mismatches",
+             test_name, cycle + 1, llr_count, shot_count, clear_count, errors);
     if (test_name == "workload") begin
       $display("FIGURE points_per_cycle %0.3f", real'(window_llrs) / real'(last_llr - first_llr + 1));
       $display("FIGURE latency_cycles %0d", latency_max);
diff --git a/tb/srq_top_tb.sv b/tb/srq_top_tb.sv
index 041e384..8b1a9f4 100644
--- a/tb/srq_top_tb.sv
+++ b/tb/srq_top_tb.sv
@@ -86,10 +86,12 @@ module srq_top_tb;
   localparam logic [15:0] A_REFRESHES = 16'h0014;
   localparam logic [15:0] A_WFLOOR = 16'h0018;
   localparam logic [15:0] A_VFLOOR = 16'h001c;
+  localparam logic [15:0] A_REVISION = 16'h0020;
   localparam logic [15:0] A_PARAMS = 16'h1000;
   localparam logic [15:0] A_STATS = 16'h2000;
   localparam logic [15:0] A_SCALES = 16'h3800;
   localparam logic [31:0] ID_VALUE = {16'h5352, 8'(TILE_COUNT), 8'(QUBITS_PER_TILE)};
+  localparam logic [31:0] REVISION_VALUE = 32'h0000_0101;
 
   localparam int LSE_TABLE [17] = '{20, 17, 14, 11, 9, 7, 6, 5, 4, 3, 2, 2, 1, 1, 1, 1, 0};
   localparam int THETA [15] = '{-109, -74, -57, -47, -39, -32, -27, -22, -18, -15, -11, -9, -6, -3, -1};
@@ -184,6 +186,22 @@ module srq_top_tb;
   int skipped_reads = 0;
   int transfers = 0;
 
+  // The cases are read beside this file's tree rather than from the working folder, so that a patched copy of the
+  // sources reads its own.
+  function automatic string case_folder();
+    string path;
+    int slashes;
+    path = `__FILE__;
+    slashes = 0;
+    for (int n = path.len() - 1; n >= 0; n--)
+      if (path[n] == "/") begin
+        slashes++;
+        if (slashes == 2)
+          return {path.substr(0, n), "tests/cases/"};
+      end
+    return "tests/cases/";
+  endfunction
+
   function automatic int epoch_word(int epoch, int qubit, int word);
     return CENTER_WORDS + (epoch * QUBITS + qubit) * 4 + word;
   endfunction
@@ -211,8 +229,8 @@ module srq_top_tb;
       return;
     finished = 1'b1;
     report_figures();
-    $display("%0d LLRs, %0d AHB transfers, %0d read-backs skipped past their deadline, %0d errors", llr_count,
-             transfers, skipped_reads, errors);
+    $display("%0d LLRs, %0d tile cycles of cleared LLR slices, %0d AHB transfers, %0d read-backs skipped past their deadline, %0d errors",
+             llr_count, slices_checked, transfers, skipped_reads, errors);
     if (errors == 0)
       $display("BENCH PASS");
     else
@@ -441,7 +459,7 @@ module srq_top_tb;
     int count;
     logic [6:0] got;
     count = 0;
-    $readmemh("tests/cases/top_llr_vectors.hex", vector_mem);
+    $readmemh({case_folder(), "top_llr_vectors.hex"}, vector_mem);
     for (int n = 0; n < VECTORS; n++) begin
       if (vector_mem[n][255])
         break;
@@ -544,6 +562,41 @@ module srq_top_tb;
         history[n][t] = '0;
     end
 
+  // A tile takes the port's core reset on the fifth edge that samples it low, four cycles later, and its LLR slices
+  // are zero without llr_valid from then on.
+  localparam int TILE_RESET_EDGES = 5;
+
+  int reset_edges = 0;
+  bit slices_defined = 1'b0;
+  longint slices_checked = 0;
+
+  always @(posedge core_clk)
+    if (core_rst_n) begin
+      reset_edges <= 0;
+    end else begin
+      reset_edges <= reset_edges + 1;
+      if (reset_edges + 1 >= TILE_RESET_EDGES)
+        slices_defined <= 1'b1;
+    end
+
+  task automatic check_slices();
+    if (!slices_defined)
+      return;
+    for (int t = 0; t < TILES; t++)
+      if (llr_valid[t] !== 1'b1) begin
+        logic [QB-1:0] qubit;
+        logic [LLR_EXCITED_BITS-1:0] excited;
+        logic [LLR_LEAKAGE_BITS-1:0] leakage;
+        qubit = llr_qubit[t*QB +: QB];
+        excited = llr_excited[t*LLR_EXCITED_BITS +: LLR_EXCITED_BITS];
+        leakage = llr_leakage[t*LLR_LEAKAGE_BITS +: LLR_LEAKAGE_BITS];
+        if ({qubit, excited, leakage} !== '0)
+          fail($sformatf("tile %0d LLR slices without llr_valid: qubit %h, excited %h, leakage %h", t, qubit, excited,
+                         leakage));
+        slices_checked++;
+      end
+  endtask
+
   function automatic bit reset_free(input int from, input int to);
     for (int c = from; c <= to; c++)
       if (c >= 0 && !reset_history[c % HISTORY])
@@ -571,6 +624,7 @@ module srq_top_tb;
       count_to_ns = $realtime;
     if (cycle >= count_from && cycle < count_to)
       counted += $countones(llr_valid);
+    check_slices();
     if (at < 0)
       return;
     // A tile's reset follows the port by four cycles, and a point needs thirteen reset-free cycles. One cycle of
@@ -1614,6 +1668,7 @@ module srq_top_tb;
 
   task automatic check_reset_values();
     read_expect(A_ID, ID_VALUE, "ID");
+    read_expect(A_REVISION, REVISION_VALUE, "REVISION");
     read_expect(A_CTRL, 32'h31, "CTRL after reset");
     read_expect(A_STATUS, 32'h10, "STATUS after reset");
     read_expect(A_OVERRUN, 32'h0, "OVERRUN after reset");
@@ -1653,6 +1708,10 @@ module srq_top_tb;
     expect_okay(x, "ID in the first cycle after the fabric reset");
     if (!x.resp && x.rdata != ID_VALUE)
       fail($sformatf("ID read %h after the resets", x.rdata));
+    ahb_read(A_REVISION, x);
+    expect_okay(x, "REVISION after the fabric reset");
+    if (!x.resp && x.rdata != REVISION_VALUE)
+      fail($sformatf("REVISION read %h after the resets", x.rdata));
     wait_core_reset_over();
     ahb_read(A_CTRL, x);
     if (!x.resp && x.rdata != 32'h31)
@@ -1717,6 +1776,19 @@ module srq_top_tb;
     expect_error(x, "WFLOOR write while the fabric sees the core in reset");
     ahb_write(addr, 32'h600d_f00d, x);
     expect_okay(x, "staged low half during a core reset");
+
+    // served on the fabric side, so the core reset does not reach it
+    ahb_read(A_REVISION, x);
+    expect_okay(x, "REVISION during a core reset");
+    if (!x.resp && !x.aborted && x.rdata !== REVISION_VALUE)
+      fail($sformatf("REVISION read %h during a core reset, expected %h", x.rdata, REVISION_VALUE));
+    if (x.waits > 1)
+      fail($sformatf("REVISION during a core reset took %0d wait states", x.waits));
+    ahb_write(A_REVISION, 32'hfefe_fefe, x);
+    expect_error(x, "REVISION write during a core reset");
+    read_expect(A_REVISION, REVISION_VALUE, "REVISION after a write during a core reset");
+    if (core_rst_n)
+      fail("the REVISION reads ended after the core reset, too late to show that it is served in reset");
     wait_core_reset_over();
     ahb_write(A_WFLOOR, 32'h0055, x);
     if (x.aborted)
@@ -1818,8 +1890,8 @@ module srq_top_tb;
     string ops_file;
     string data_file;
     #0.05;
-    ops_file = $sformatf("tests/cases/top_%s_ops.hex", test_name);
-    data_file = $sformatf("tests/cases/top_%s_data.hex", test_name);
+    ops_file = {case_folder(), "top_", test_name, "_ops.hex"};
+    data_file = {case_folder(), "top_", test_name, "_data.hex"};
     for (int n = 0; n < MAX_OPS; n++)
       op_mem[n] = '0;
     $readmemh(ops_file, op_mem);
diff --git a/tests/cases/tile_rounds.hex b/tests/cases/tile_rounds.hex
index 6560c05..ec0f0ab 100644
--- a/tests/cases/tile_rounds.hex
+++ b/tests/cases/tile_rounds.hex
@@ -408,7 +408,7 @@
 00ffffffffff0000000000000db0700000000000000000000173dd6003
 00ffffffffff0000000000000d727000000000000000000002a3e49503
 00ffffffffff0000000000000d707000000000000000000001f4db1003
-00ffffffffff0000000000000002100000000000000000000178e47643
+00ffffffffff0000000000000000100000000000000000000178e47643
 00ffffffffff0080f019ade31d97700000000000000000000ec9158303
 00ffffffffff00900feb6fa01d71700000000000000000000169e5a603
 00ffffffffff00a0f0f68ff91d507000000000000000000001d5dab003
@@ -450,7 +450,7 @@
 00ffffffffff0000000000000d757000000000000000000000b4d1e603
 00ffffffffff0000000000000d5670000000000000000000045fa2b103
 00ffffffffff0000000000000d60700000000000000000000ed916b303
-00ffffffffff0000000000000003100000000000000000000f5218e343
+00ffffffffff0000000000000000100000000000000000000f5218e343
 00ffffffffff0080f01a5dd91d91700000000000000000000df5040103
 00ffffffffff009f00cfc07f1d607000000000000000000001c0d95003
 00ffffffffff00a0f1fae0031d9370000000000000000000020fe14003
@@ -487,7 +487,7 @@
 00ffffffffff0000000000000d9770000000000000000000016b0f8703
 00ffffffffff0000000000000d73700000000000000000000472ede603
 00ffffffffff0000000000000d6770000000000000000000021c00d503
-00ffffffffff00000000000000011000000000000000000002d7fb5543
+00ffffffffff00000000000000001000000000000000000002d7fb5543
 00ffffffffff00801e20fe141d9070000000000000000000014f0e8703
 00ffffffffff0090f0e0d07b1d257000000000000000000000e7de6603
 00ffffffffff00a0f0f4fff113767000000000000000000000f8dbb603
@@ -517,7 +517,7 @@
 00ffffffffff0000000000000d70700000000000000000000e87fab103
 00ffffffffff0000000000000d627000000000000000000001f6d71003
 00ffffffffff0000000000000d94700000000000000000000e4307e103
-00ffffffffff0000000000000004100000000000000000000f4700f243
+00ffffffffff0000000000000000100000000000000000000f4700f243
 00ffffffffff0080f0191dc71d927000000000000000000001fad79003
 00ffffffffff0090f0de406e1d277000000000000000000001eb205703
 00ffffffffff00a0f0f45fc51d73700000000000000000000f1d1ab303
diff --git a/tests/cases/top_ahb_ops.hex b/tests/cases/top_ahb_ops.hex
index df83cd4..8427685 100644
--- a/tests/cases/top_ahb_ops.hex
+++ b/tests/cases/top_ahb_ops.hex
@@ -1,5 +1,5 @@
 // generated by tests/gen_top_cases.py, do not edit
-01000000000000060000000300009910
+01000000000000060000000300009c94
 11000000cddcd54d0000000000000000
 030800005352100800000022ffffffff
 030000040000003100020022ffffffff
@@ -83,28 +83,41 @@
 030800005352100800000022ffffffff
 03000000000000000000000200000000
 03000000000000000000001200000000
+030800200000010100000022ffffffff
+03000020000000000000000200000000
+03000020000000000000001200000000
 02000004000000600000006200000000
 02000018000000410002032200000000
 030000180000004100020222ffffffff
 030000040000003100020022ffffffff
 02040018000000520000002200000000
+030400200000010100000022ffffffff
 030400180000005200000022ffffffff
 0204001c000001330000002200000000
 0304001c0000013300000022ffffffff
+030400200000010100000022ffffffff
 030400005352100800000022ffffffff
+030400200000010100000022ffffffff
 02090004000000600000002000000000
 030900000000000000000020ffffffff
+030900200000000000000020ffffffff
 02090004000000600000002100000000
 030900000000000000000021ffffffff
+030900200000000000000021ffffffff
 02090004000000600000002300000000
 030900000000000000000023ffffffff
+030900200000000000000023ffffffff
 02090005000000600000002200000000
 02090006000000600000002200000000
 0309101a0000000000000022ffffffff
+030900220000000000000022ffffffff
 030940000000000000000022ffffffff
 030980000000000000000022ffffffff
 0309c0000000000000000022ffffffff
-030900200000000000000022ffffffff
+030900240000000000000022ffffffff
+030900280000000000000022ffffffff
+030900400000000000000022ffffffff
+030940200000000000000022ffffffff
 03090ffc0000000000000022ffffffff
 03091c000000000000000022ffffffff
 03091ffc0000000000000022ffffffff
@@ -112,6 +125,15 @@
 03093ffc0000000000000022ffffffff
 030978000000000000000022ffffffff
 02090020000000010000002200000000
+030800200000010100000022ffffffff
+02090020000000000000002200000000
+030800200000010100000022ffffffff
+02090020ffffffff0000002200000000
+030800200000010100000022ffffffff
+02090020000001020000002200000000
+030800200000010100000022ffffffff
+030800005352100800000022ffffffff
+02090024000000010000002200000000
 02093a00000000010000002200000000
 020900005a5a5a5a0000002200000000
 0209000c5a5a5a5a0000002200000000
@@ -124,6 +146,9 @@
 030000080000000000020022ffffffff
 030000040000003100020022ffffffff
 0300000c0000001000020022ffffffff
+030000100000000000020022ffffffff
+030000180000005200020022ffffffff
+0300001c0000013300020022ffffffff
 10000002000000020000000000000000
 10000005000000050000000000000000
 02000004ffffffff0002002200000000
diff --git a/tests/cases/top_reset_both_ops.hex b/tests/cases/top_reset_both_ops.hex
index da8fb52..518ec87 100644
--- a/tests/cases/top_reset_both_ops.hex
+++ b/tests/cases/top_reset_both_ops.hex
@@ -1,5 +1,5 @@
 // generated by tests/gen_top_cases.py, do not edit
-0100000000000004000000010001741c
+01000000000000040000000100017440
 11000000250f99010000000000000000
 030800005352100800000022ffffffff
 030000040000003100020022ffffffff
@@ -1766,4 +1766,5 @@
 030000180000001400020022ffffffff
 0300001c0000010000020022ffffffff
 0300000c0000000000020022ffffffff
+030800200000010100000022ffffffff
 00000000000000000000000000000000
diff --git a/tests/cases/top_reset_core_ops.hex b/tests/cases/top_reset_core_ops.hex
index 630f2b9..b60b360 100644
--- a/tests/cases/top_reset_core_ops.hex
+++ b/tests/cases/top_reset_core_ops.hex
@@ -1,5 +1,5 @@
 // generated by tests/gen_top_cases.py, do not edit
-01000000000000030000000200011980
+010000000000000300000002000119a4
 110000000922bb870000000000000000
 030800005352100800000022ffffffff
 030000040000003100020022ffffffff
@@ -960,6 +960,7 @@
 030000180000001000020022ffffffff
 0300001c0000019000020022ffffffff
 0300000c0000001000020022ffffffff
+030800200000010100000022ffffffff
 0e200004000000040000000000000000
 0e200078000000780000000000000000
 10000004000000040000000000000000
diff --git a/tests/cases/top_reset_fabric_ops.hex b/tests/cases/top_reset_fabric_ops.hex
index dcd9717..a4f9331 100644
--- a/tests/cases/top_reset_fabric_ops.hex
+++ b/tests/cases/top_reset_fabric_ops.hex
@@ -1,5 +1,5 @@
 // generated by tests/gen_top_cases.py, do not edit
-0100000000000003000000020000faa8
+0100000000000003000000020000facc
 1100000033a733310000000000000000
 030800005352100800000022ffffffff
 030000040000003100020022ffffffff
@@ -960,6 +960,7 @@
 030000180000002100020022ffffffff
 0300001c0000010000020022ffffffff
 0300000c0000000000020022ffffffff
+030800200000010100000022ffffffff
 0209105c9abcdef00000002200000000
 0300105866eb94ca00020022ffffffff
 0300105c1dc5d07400000022ffffffff
diff --git a/tests/fourstate/srq_tile_fourstate_tb.sv b/tests/fourstate/srq_tile_fourstate_tb.sv
index 60f9450..b296c4f 100644
--- a/tests/fourstate/srq_tile_fourstate_tb.sv
+++ b/tests/fourstate/srq_tile_fourstate_tb.sv
@@ -51,9 +51,12 @@ module srq_tile_fourstate_tb;
     repeat (200) begin
       @(negedge core_clk);
       // a reduction xor is x when any bit is x or z
-      if ((^{llr_valid, shot_valid, shot_data, scan_out}) === 1'bx || (llr_valid !== 1'b0) || (shot_valid !== 1'b0) || (shot_data !== '0)) begin
-        $display("FOURSTATE FAIL srq_tile at %0t: llr_valid %b shot_valid %b shot_data %h scan_out %b",
-                 $time, llr_valid, shot_valid, shot_data, scan_out);
+      // the LLR slices are zero, not unknown, without llr_valid
+      if ((^{llr_valid, llr_qubit, llr_excited, llr_leakage, shot_valid, shot_data, scan_out}) === 1'bx ||
+          (llr_valid !== 1'b0) || ({llr_qubit, llr_excited, llr_leakage} !== '0) || (shot_valid !== 1'b0) ||
+          (shot_data !== '0)) begin
+        $display("FOURSTATE FAIL srq_tile at %0t: llr_valid %b llr_qubit %b llr_excited %b llr_leakage %b shot_valid %b shot_data %h scan_out %b",
+                 $time, llr_valid, llr_qubit, llr_excited, llr_leakage, shot_valid, shot_data, scan_out);
         errors = errors + 1;
       end
     end
diff --git a/tests/fourstate/srq_top_fourstate_tb.sv b/tests/fourstate/srq_top_fourstate_tb.sv
index ce37452..86e23ea 100644
--- a/tests/fourstate/srq_top_fourstate_tb.sv
+++ b/tests/fourstate/srq_top_fourstate_tb.sv
@@ -69,10 +69,12 @@ module srq_top_fourstate_tb;
     repeat (400) begin
       @(negedge core_clk);
       // a reduction xor is x when any bit is x or z
-      if ((^{llr_valid, ahb_hreadyout, ahb_hresp, ahb_hrdata, scan_out}) === 1'bx || (llr_valid !== '0) ||
-          (ahb_hreadyout !== 1'b1) || (ahb_hresp !== 1'b0) || (ahb_hrdata !== '0)) begin
-        $display("FOURSTATE FAIL srq_top at %0t: llr_valid %h hreadyout %b hresp %b hrdata %h scan_out %h",
-                 $time, llr_valid, ahb_hreadyout, ahb_hresp, ahb_hrdata, scan_out);
+      // the LLR slices are zero, not unknown, without llr_valid
+      if ((^{llr_valid, llr_qubit, llr_excited, llr_leakage, ahb_hreadyout, ahb_hresp, ahb_hrdata, scan_out}) === 1'bx ||
+          (llr_valid !== '0) || ({llr_qubit, llr_excited, llr_leakage} !== '0) || (ahb_hreadyout !== 1'b1) ||
+          (ahb_hresp !== 1'b0) || (ahb_hrdata !== '0)) begin
+        $display("FOURSTATE FAIL srq_top at %0t: llr_valid %h llr_qubit %h llr_excited %h llr_leakage %h hreadyout %b hresp %b hrdata %h scan_out %h",
+                 $time, llr_valid, llr_qubit, llr_excited, llr_leakage, ahb_hreadyout, ahb_hresp, ahb_hrdata, scan_out);
         errors = errors + 1;
       end
     end
diff --git a/tests/gen_top_cases.py b/tests/gen_top_cases.py
index 4b3a236..4cf141e 100755
--- a/tests/gen_top_cases.py
+++ b/tests/gen_top_cases.py
@@ -43,7 +43,9 @@ RACE_SPAN = 16
 
 A_ID, A_CTRL, A_CMD, A_STATUS = 0x0000, 0x0004, 0x0008, 0x000C
 A_OVERRUN, A_REFRESHES, A_WFLOOR, A_VFLOOR = 0x0010, 0x0014, 0x0018, 0x001C
+A_REVISION = 0x0020
 ID_VALUE = 0x5352 << 16 | TILES << 8 | QPT
+REVISION_VALUE = 0x0101
 
 CORE_WAITS = 2
 REFRESH_LIMIT = 1000
@@ -281,6 +283,9 @@ class Case:
         if status is not None:
             self.read(A_STATUS, status, waits=CORE_WAITS)
 
+    def check_revision(self):
+        self.read(A_REVISION, REVISION_VALUE, flags=F_FAST)
+
     def core_reset_state(self):
         self.suspend, self.decay, self.wfloor, self.vfloor = 1, 3, 16, 400
         self.overrun = 0
@@ -1042,6 +1047,7 @@ def reset_core():
     case.at(2560)
     case.core_reset_state()
     case.check_regs(status=0x10)
+    case.check_revision()
     case.read_params([4, 120])
     case.read_stats([4, 120])
 
@@ -1111,6 +1117,7 @@ def reset_fabric():
     case.write(param_addr(11, 0), 0x12345678)
     case.op(OP_FABRIC_RESET, x=2, y=4)
     case.check_regs(status=0x00)
+    case.check_revision()
     case.write(param_addr(11, 0) + 4, 0x9ABCDEF0, flags=F_ERROR | F_FAST)
     case.read(param_addr(11, 0), word & MASK32, waits=CORE_WAITS)
     case.read(param_addr(11, 0) + 4, word >> 32)
@@ -1181,6 +1188,7 @@ def reset_both():
     case.read_params(range(64, 80))
     case.read_stats(range(0, 16))
     case.check_regs(status=0x00)
+    case.check_revision()
     case.estimate += 1000 + REFRESH_LIMIT
     return case
 
@@ -1194,13 +1202,19 @@ def ahb():
     case.read(A_ID, ID_VALUE, flags=F_FAST)
     case.read(A_ID, 0, mask=0, trans=0)
     case.read(A_ID, 0, mask=0, trans=1)
+    case.check_revision()
+    case.read(A_REVISION, 0, mask=0, trans=0)
+    case.read(A_REVISION, 0, mask=0, trans=1)
     case.write(A_CTRL, 0x60, deselect=1)
     case.write(A_WFLOOR, 0x41, stall=3, waits=CORE_WAITS)
     case.read(A_WFLOOR, 0x41, stall=2, waits=CORE_WAITS)
     case.read(A_CTRL, 0x31, waits=CORE_WAITS)
-    for addr, data in ((A_WFLOOR, 0x52), (A_WFLOOR, None), (A_VFLOOR, 0x133), (A_VFLOOR, None), (A_ID, None)):
+    pipelined = ((A_WFLOOR, 0x52), (A_REVISION, None), (A_WFLOOR, None), (A_VFLOOR, 0x133), (A_VFLOOR, None),
+                 (A_REVISION, None), (A_ID, None), (A_REVISION, None))
+    for addr, data in pipelined:
         if data is None:
-            case.read(addr, {A_WFLOOR: 0x52, A_VFLOOR: 0x133, A_ID: ID_VALUE}[addr], flags=F_PIPE)
+            case.read(addr, {A_WFLOOR: 0x52, A_VFLOOR: 0x133, A_ID: ID_VALUE, A_REVISION: REVISION_VALUE}[addr],
+                      flags=F_PIPE)
         else:
             case.write(addr, data, flags=F_PIPE)
 
@@ -1208,12 +1222,20 @@ def ahb():
     for size in (0, 1, 3):
         case.write(A_CTRL, 0x60, flags=F_ERROR | F_FAST, size=size)
         case.read(A_ID, flags=F_ERROR | F_FAST, size=size)
+        case.read(A_REVISION, flags=F_ERROR | F_FAST, size=size)
     case.write(A_CTRL + 1, 0x60, flags=F_ERROR | F_FAST)
     case.write(A_CTRL + 2, 0x60, flags=F_ERROR | F_FAST)
     case.read(param_addr(3, 0) + 2, flags=F_ERROR | F_FAST)
-    for addr in (0x4000, 0x8000, 0xC000, 0x0020, 0x0FFC, 0x1C00, 0x1FFC, 0x3A00, 0x3FFC, 0x7800):
+    case.read(A_REVISION + 2, flags=F_ERROR | F_FAST)
+    for addr in (0x4000, 0x8000, 0xC000, 0x0024, 0x0028, 0x0040, 0x4020, 0x0FFC, 0x1C00, 0x1FFC, 0x3A00, 0x3FFC, 0x7800):
         case.read(addr, flags=F_ERROR | F_FAST)
-    case.write(0x0020, 1, flags=F_ERROR | F_FAST)
+
+    # writes to REVISION get ERROR and change nothing
+    for data in (1, 0, MASK32, 0x0102):
+        case.write(A_REVISION, data, flags=F_ERROR | F_FAST)
+        case.check_revision()
+    case.read(A_ID, ID_VALUE, flags=F_FAST)
+    case.write(0x0024, 1, flags=F_ERROR | F_FAST)
     case.write(0x3A00, 1, flags=F_ERROR | F_FAST)
     for addr in (A_ID, A_STATUS, A_REFRESHES, stats_addr(2, 0, 0), stats_addr(2, 0, 0) + 4, stats_addr(5, 2, 1)):
         case.write(addr, 0x5A5A5A5A, flags=F_ERROR | F_FAST)
@@ -1222,6 +1244,9 @@ def ahb():
     case.read(A_CMD, 0, waits=CORE_WAITS)
     case.read(A_CTRL, 0x31, waits=CORE_WAITS)
     case.read(A_STATUS, 0x10, waits=CORE_WAITS)
+    case.read(A_OVERRUN, 0, waits=CORE_WAITS)
+    case.read(A_WFLOOR, 0x52, waits=CORE_WAITS)
+    case.read(A_VFLOOR, 0x133, waits=CORE_WAITS)
     case.read_stats([2, 5])
 
     # register fields
