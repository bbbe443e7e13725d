--- a/rtl/lrx_top.sv
+++ b/rtl/lrx_top.sv
@@ -434,6 +434,7 @@
       .ctrl_train    (ctrl_train),
       .ctrl_stop     (ctrl_stop),
       .ctrl_auto     (ctrl_auto),
+      .clear         (cfg_clear[n]),
       .lnk_locked    (lnk_locked[n]),
       .lnk_phase     (lnk_phase[n]),
       .lnk_train_ok  (lnk_train_ok[n]),
--- a/rtl/top_seq.sv
+++ b/rtl/top_seq.sv
@@ -9,6 +9,7 @@
   input  logic                   ctrl_train,
   input  logic                   ctrl_stop,
   input  logic                   ctrl_auto,
+  input  logic                   clear,
 
   input  logic [LOG_LANES-1:0]   lnk_locked,
   input  logic [LOG_LANES*4-1:0] lnk_phase,
@@ -254,11 +255,27 @@
     end
   end
 
+  // Link drop flag
+  // A drop on the edge that takes CLEAR sets the flag, so that no drop is
+  // lost.
+  logic link_down;
+
+  always_ff @(posedge lclk_d4) begin
+    if (!rst_n) begin
+      link_down <= 1'b0;
+    end else if (state == RUN && !lnk_run) begin
+      link_down <= 1'b1;
+    end else if (clear) begin
+      link_down <= 1'b0;
+    end
+  end
+
   // Status, bits 9:8 are filled in by the configuration registers
   always_comb begin
     seq_status        = '0;
     seq_status[3:0]   = state;
     seq_status[7:4]   = errors;
+    seq_status[10]    = link_down;
     seq_status[13:12] = attempts;
   end
 
