diff -ruN a/rtl/top/bif_top.v b/rtl/top/bif_top.v
--- a/rtl/top/bif_top.v
+++ b/rtl/top/bif_top.v
@@ -102,6 +102,7 @@
     wire [3:0]  cfg_read;
     wire [63:0] cfg_rdata;
 
+    wire [31:0] full_scale;
     wire        land_valid;
     wire        land_underrun;
 
@@ -158,6 +159,7 @@
         .start_accepted      (start_accepted),
         .start_ignored       (start_ignored),
         .underrun            (land_underrun),
+        .full_scale          (full_scale),
         .facet_select        (facet_select),
         .facet_gain          (facet_gain),
         .cfg_addr            (cfg_addr),
@@ -405,7 +407,8 @@
         .code_data   (code_data),
         .code_strobe (code_strobe),
         .mod_code    (mod_code),
-        .mod_strobe  (mod_strobe)
+        .mod_strobe  (mod_strobe),
+        .full_scale  (full_scale)
     );
 
 endmodule
diff -ruN a/rtl/top/egress.v b/rtl/top/egress.v
--- a/rtl/top/egress.v
+++ b/rtl/top/egress.v
@@ -9,7 +9,8 @@
     input  wire [319:0] code_data,
     input  wire [3:0]   code_strobe,
     output wire [319:0] mod_code,
-    output reg          mod_strobe
+    output reg          mod_strobe,
+    output wire [31:0]  full_scale
 );
 
     // ========================================================================
@@ -51,4 +52,16 @@
         end
     endgenerate
 
+    // ========================================================================
+    // Full-scale detectors
+    // ========================================================================
+
+    genvar beam;
+
+    generate
+        for (beam = 0; beam < 32; beam = beam + 1) begin : gen_full_scale
+            assign full_scale[beam] = mod_strobe & (&mod_code[10*beam +: 10]);
+        end
+    endgenerate
+
 endmodule
diff -ruN a/rtl/top/reg_block.v b/rtl/top/reg_block.v
--- a/rtl/top/reg_block.v
+++ b/rtl/top/reg_block.v
@@ -39,6 +39,7 @@
     input  wire        start_accepted,
     input  wire        start_ignored,
     input  wire        underrun,
+    input  wire [31:0] full_scale,
 
     // Facet gain lookup
     input  wire [4:0]  facet_select,
@@ -67,6 +68,8 @@
     localparam [9:0] ADDR_START_IGNORED = 10'h008;
     localparam [9:0] ADDR_UNDERRUN      = 10'h009;
     localparam [9:0] ADDR_SWEEP_COUNT   = 10'h00A;
+    localparam [9:0] ADDR_FULL_LOW      = 10'h00B;
+    localparam [9:0] ADDR_FULL_HIGH     = 10'h00C;
 
     wire       facet_space    = (access_address[9:5] == 5'b00010);
     wire       group_space    = (access_address[9:8] == 2'b01);
@@ -78,6 +81,8 @@
     wire       ignored_clear  = write_strobe & (access_address == ADDR_START_IGNORED);
     wire       underrun_clear = write_strobe & (access_address == ADDR_UNDERRUN);
     wire       count_clear    = write_strobe & (access_address == ADDR_SWEEP_COUNT);
+    wire       full_low_clear  = write_strobe & (access_address == ADDR_FULL_LOW);
+    wire       full_high_clear = write_strobe & (access_address == ADDR_FULL_HIGH);
     wire       facet_write    = write_strobe & facet_space;
 
     // ========================================================================
@@ -222,6 +227,26 @@
     end
 
     // ========================================================================
+    // Full-scale flags
+    // ========================================================================
+
+    // A flag set in the cycle of its clearing write stays set
+    reg [15:0] full_scale_low;
+    reg [15:0] full_scale_high;
+
+    always @(posedge clk) begin
+        if (!rst_n) begin
+            full_scale_low  <= 16'd0;
+            full_scale_high <= 16'd0;
+        end else begin
+            full_scale_low  <= (full_scale_low & ~({16{full_low_clear}} & access_wdata[15:0]))
+                               | full_scale[15:0];
+            full_scale_high <= (full_scale_high & ~({16{full_high_clear}} & access_wdata[15:0]))
+                               | full_scale[31:16];
+        end
+    end
+
+    // ========================================================================
     // Facet gain table
     // ========================================================================
 
@@ -280,6 +305,8 @@
             ADDR_START_IGNORED: local_data = {12'd0, ignored_count};
             ADDR_UNDERRUN:      local_data = {12'd0, underrun_count};
             ADDR_SWEEP_COUNT:   local_data = {12'd0, sweep_count};
+            ADDR_FULL_LOW:      local_data = {12'd0, full_scale_low};
+            ADDR_FULL_HIGH:     local_data = {12'd0, full_scale_high};
             default:            local_data = facet_space ? {16'd0, facet_table[12*access_address[4:0] +: 12]} : 28'd0;
         endcase
     end
