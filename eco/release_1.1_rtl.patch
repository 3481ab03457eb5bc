diff --git a/rtl/srq_ahb_slave.sv b/rtl/srq_ahb_slave.sv
index 4960d15..3110b5f 100644
--- a/rtl/srq_ahb_slave.sv
+++ b/rtl/srq_ahb_slave.sv
@@ -54,6 +54,17 @@ module srq_ahb_slave
   logic [KEY_BITS-1:0] transfer_key;
   logic                transfer_okay;
 
+  // release number, one tie cell a bit
+  logic [15:0] revision;
+
+  for (genvar bit_index = 0; bit_index < 16; bit_index++) begin : g_revision
+    srq_tie_cell #(
+      .VALUE (REVISION_VALUE[bit_index])
+    ) tie (
+      .tie (revision[bit_index])
+    );
+  end
+
   // other side of the crossing
   logic ack_seen;
   logic core_seen_n;
@@ -78,6 +89,7 @@ module srq_ahb_slave
   logic                        well_formed;
   logic                        is_register;
   logic                        is_id;
+  logic                        is_revision;
   logic                        is_read_only;
   logic                        is_param;
   logic                        is_stats;
@@ -88,6 +100,7 @@ module srq_ahb_slave
   logic                        kept_hit;
   logic                        bad;
   logic                        serve_id;
+  logic                        serve_revision;
   logic                        serve_stage;
   logic                        serve_kept;
   logic                        crossing;
@@ -101,6 +114,7 @@ module srq_ahb_slave
 
   assign is_register = word[11:3] == 9'd0;
   assign is_id = is_register & (word[2:0] == REG_ID);
+  assign is_revision = word == REG_REVISION;
   assign is_read_only = is_register & ((word[2:0] == REG_ID) | (word[2:0] == REG_STATUS) | (word[2:0] == REG_REFRESHES));
   assign is_param = (word[11:10] == 2'b01) & (word[9:8] != 2'b11);
   assign is_stats = word[11] & ~(word[10] & word[9]);
@@ -113,13 +127,14 @@ module srq_ahb_slave
   assign param_write = well_formed & is_param & ahb_hwrite;
 
   assign bad = ~well_formed
-             | ~(is_register | is_param | is_stats | is_scale)
-             | (ahb_hwrite & (is_read_only | is_stats))
+             | ~(is_register | is_revision | is_param | is_stats | is_scale)
+             | (ahb_hwrite & (is_read_only | is_revision | is_stats))
              | (param_write & is_high & ~stage_hit);
   assign serve_id = ~ahb_hwrite & is_id;
+  assign serve_revision = ~ahb_hwrite & is_revision;
   assign serve_stage = ahb_hwrite & is_param & ~is_high;
   assign serve_kept = ~ahb_hwrite & is_wide & is_high & kept_hit;
-  assign crossing = ~bad & ~serve_id & ~serve_stage & ~serve_kept;
+  assign crossing = ~bad & ~serve_id & ~serve_revision & ~serve_stage & ~serve_kept;
 
   // transfer sequence and response
   always_ff @(posedge fabric_clk) begin
@@ -145,6 +160,8 @@ module srq_ahb_slave
               ahb_hreadyout <= 1'b0;
             end else if (serve_id) begin
               ahb_hrdata <= ID_VALUE;
+            end else if (serve_revision) begin
+              ahb_hrdata <= {16'h0000, revision};
             end else if (serve_kept) begin
               ahb_hrdata <= kept_data;
             end
diff --git a/rtl/srq_quantizer.sv b/rtl/srq_quantizer.sv
index 5bbba75..6e6d9c8 100644
--- a/rtl/srq_quantizer.sv
+++ b/rtl/srq_quantizer.sv
@@ -4,6 +4,8 @@ module srq_quantizer
   input  logic                               core_clk,
   input  logic                               scan_en,
   input  logic [12:10]                       stage_valid,
+  input  logic                               output_enable,
+  input  logic                               output_load,
   input  logic signed [RATIO_BITS-1:0]       ratio_excited,
   input  logic signed [RATIO_BITS-1:0]       ratio_leakage,
   input  logic [SCALE_BITS-1:0]              scale,
@@ -20,9 +22,17 @@ module srq_quantizer
   logic [12:10] stage_clk;
 
   for (genvar stage = 10; stage <= 12; stage++) begin : g_gate
+    logic enable;
+
+    if (stage == 12) begin : g_output
+      assign enable = output_enable;
+    end else begin : g_inner
+      assign enable = stage_valid[stage];
+    end
+
     srq_clock_gate gate (
       .clk       (core_clk),
-      .enable    (stage_valid[stage]),
+      .enable    (enable),
       .scan_en   (scan_en),
       .gated_clk (stage_clk[stage])
     );
@@ -62,10 +72,10 @@ module srq_quantizer
     leakage_r12 <= LLR_LEAKAGE_BITS'(quantize(scaled_leakage_r11, LEVEL_BITS'(LEAKAGE_LIMIT)));
   end
 
-  // R13 output register
+  // R13 output register, cleared without a valid point
   always_ff @(posedge stage_clk[12]) begin
-    llr_excited <= excited_r12;
-    llr_leakage <= leakage_r12;
+    llr_excited <= output_load ? excited_r12 : '0;
+    llr_leakage <= output_load ? leakage_r12 : '0;
   end
 
 endmodule
diff --git a/rtl/srq_tie_cell.sv b/rtl/srq_tie_cell.sv
new file mode 100644
index 0000000..99573dc
--- /dev/null
+++ b/rtl/srq_tie_cell.sv
@@ -0,0 +1,18 @@
+module srq_tie_cell #(
+  parameter logic VALUE = 1'b0
+) (
+  output logic tie
+);
+
+  // a kit tie cell, kept through synthesis so that a metal fix can change it
+  if (VALUE) begin : g_high
+    (* keep *) TIEHIx1_ASAP7_75t_R tie_high (
+      .H (tie)
+    );
+  end else begin : g_low
+    (* keep *) TIELOx1_ASAP7_75t_R tie_low (
+      .L (tie)
+    );
+  end
+
+endmodule
diff --git a/rtl/srq_tile.sv b/rtl/srq_tile.sv
index 09863c7..313da92 100644
--- a/rtl/srq_tile.sv
+++ b/rtl/srq_tile.sv
@@ -113,6 +113,15 @@ module srq_tile
     .read_scale (read_scale)
   );
 
+  // The R13 registers load zero unless R12 holds a valid point, and their
+  // gates also open in the cycle after a valid point and in reset, so that
+  // the LLR slices are zero whenever llr_valid is.
+  logic llr_enable;
+  logic llr_load;
+
+  assign llr_enable = stage_valid[12] | stage_valid[13] | ~core_rst_n;
+  assign llr_load = stage_valid[12] & core_rst_n;
+
   // fields carried beside the point
   logic [QUBIT_BITS-1:0]  qubit_carry [1:13];
   logic [SAMPLE_BITS-1:0] sample_i_carry [1:10];
@@ -125,20 +134,31 @@ module srq_tile
   assign scale_carry[1] = read_scale;
 
   for (genvar stage = 2; stage <= 13; stage++) begin : g_carry
+    logic                  carry_enable;
     logic                  carry_clk;
     logic [QUBIT_BITS-1:0] qubit;
 
+    if (stage == 13) begin : g_output
+      assign carry_enable = llr_enable;
+
+      always_ff @(posedge carry_clk) begin
+        qubit <= llr_load ? qubit_carry[stage-1] : '0;
+      end
+    end else begin : g_inner
+      assign carry_enable = stage_valid[stage-1];
+
+      always_ff @(posedge carry_clk) begin
+        qubit <= qubit_carry[stage-1];
+      end
+    end
+
     srq_clock_gate gate (
       .clk       (core_clk),
-      .enable    (stage_valid[stage-1]),
+      .enable    (carry_enable),
       .scan_en   (scan_en),
       .gated_clk (carry_clk)
     );
 
-    always_ff @(posedge carry_clk) begin
-      qubit <= qubit_carry[stage-1];
-    end
-
     assign qubit_carry[stage] = qubit;
 
     if (stage <= 10) begin : g_sample
@@ -199,6 +219,8 @@ module srq_tile
     .core_clk      (core_clk),
     .scan_en       (scan_en),
     .stage_valid   (stage_valid[12:10]),
+    .output_enable (llr_enable),
+    .output_load   (llr_load),
     .ratio_excited (ratio_excited),
     .ratio_leakage (ratio_leakage),
     .scale         (scale_carry[10]),
diff --git a/rtl/srq_top_pkg.sv b/rtl/srq_top_pkg.sv
index 7764ccb..67d9d59 100644
--- a/rtl/srq_top_pkg.sv
+++ b/rtl/srq_top_pkg.sv
@@ -16,6 +16,10 @@ package srq_top_pkg;
   localparam logic [2:0] REG_REFRESHES = 3'd5;
   localparam logic [2:0] REG_WFLOOR = 3'd6;
   localparam logic [2:0] REG_VFLOOR = 3'd7;
+  localparam logic [MAP_ADDRESS_BITS-1:0] REG_REVISION = 12'h008;
+
+  // release number read at REVISION, major then minor
+  localparam logic [15:0] REVISION_VALUE = 16'h0101;
 
   // register reset values
   localparam logic       SUSPEND_RESET = 1'b1;
