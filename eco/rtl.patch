Halted-series ECO revision: RTL

Written by scripts/eco_patches.sh (make eco-patches) from an edited copy in build/eco/src.
Edit that copy and rerun it rather than editing this file.

diff -ruN a/rtl/margilan_sxe.sv b/rtl/margilan_sxe.sv
--- a/rtl/margilan_sxe.sv
+++ b/rtl/margilan_sxe.sv
@@ -54,6 +54,7 @@
   logic [3:0] mult_code;
   logic [15:0] mult_wdata;
   logic [2:0] stat_sel;
+  logic [LANES-1:0] halt_clear;
   logic [LANES*32-1:0] stat_rdata;
   logic [LANES*32-1:0] dispatched;
   logic [31:0] malformed;
@@ -157,6 +158,7 @@
       .ev_dest    (ev_dest[lane*3 +: 3]),
       .ev_data    (ev_data[lane*EVENT_W +: EVENT_W]),
       .ev_credit  (ev_credit[lane]),
+      .halt_clear (halt_clear[lane]),
       .stat_sel   (stat_sel),
       .stat_rdata (stat_rdata[lane*32 +: 32])
     );
@@ -270,6 +272,7 @@
     .mult_wdata     (mult_wdata),
     .ingress_enable (ingress_enable),
     .stat_sel       (stat_sel),
+    .halt_clear     (halt_clear),
     .stat_rdata     (stat_rdata),
     .dispatched     (dispatched),
     .malformed      (malformed),
diff -ruN a/rtl/sxe_host_ahb.sv b/rtl/sxe_host_ahb.sv
--- a/rtl/sxe_host_ahb.sv
+++ b/rtl/sxe_host_ahb.sv
@@ -85,6 +85,7 @@
       endcase
     end else if (haddr[15:8] == 8'h31) begin
       readable = LANE_PRESENT[haddr[7:5]] & (haddr[4:2] <= 3'd4);
+      writable = LANE_PRESENT[haddr[7:5]] & (haddr[4:2] == 3'd4);
     end
   end
 
diff -ruN a/rtl/sxe_host_regs.sv b/rtl/sxe_host_regs.sv
--- a/rtl/sxe_host_regs.sv
+++ b/rtl/sxe_host_regs.sv
@@ -34,6 +34,7 @@
   // control and status
   output logic                ingress_enable,
   output logic [2:0]          stat_sel,
+  output logic [LANES-1:0]    halt_clear,
   input  logic [LANES*32-1:0] stat_rdata,
   input  logic [LANES*32-1:0] dispatched,
   input  logic [31:0]         malformed,
@@ -57,6 +58,7 @@
   localparam logic [5:0] REG_SEQ_GAPS = 6'd3;
   localparam logic [5:0] REG_CREDIT_ERR = 6'd4;
   localparam logic [5:0] REG_CONFIG = 6'd5;
+  localparam int CONFIG_HALTED_SERIES = 8;
 
   // The lane status word is registered twice inside the lane after stat_sel
   // settles. Wait three cycles to leave one cycle of margin.
@@ -81,6 +83,7 @@
   logic write_mult;
   logic write_ctrl;
   logic write_node_hi;
+  logic write_flags;
   logic [2:0] write_lane;
   logic [10:0] write_index;
   logic [31:0] write_data;
@@ -107,6 +110,8 @@
     end else if (is_head) begin
       access_lane = req_addr[10:8];
       access_index = {3'd0, req_addr[7:0]};
+    end else if (is_lane_status) begin
+      access_lane = req_addr[5:3];
     end
   end
 
@@ -161,12 +166,14 @@
       write_mult <= 1'b0;
       write_ctrl <= 1'b0;
       write_node_hi <= 1'b0;
+      write_flags <= 1'b0;
     end else if (state == S_IDLE && req && req_write) begin
       write_node <= is_node;
       write_head <= is_head;
       write_mult <= is_mult;
       write_ctrl <= is_control & (req_addr[5:0] == REG_CTRL);
       write_node_hi <= is_control & (req_addr[5:0] == REG_NODE_HI);
+      write_flags <= is_lane_status & (lane_item == STAT_FLAGS);
     end
   end
 
@@ -198,11 +205,13 @@
       head_we <= 1'b0;
       node_we <= '0;
       mult_we <= '0;
+      halt_clear <= '0;
     end else begin
       head_we <= (state == S_STROBE) & write_head;
       for (int lane = 0; lane < LANES; lane++) begin
         node_we[lane] <= (state == S_STROBE) & write_node & (write_lane == 3'(lane));
         mult_we[lane] <= (state == S_STROBE) & write_mult & (write_lane == 3'(lane));
+        halt_clear[lane] <= (state == S_STROBE) & write_flags & (write_lane == 3'(lane)) & write_data[0];
       end
     end
   end
@@ -267,7 +276,7 @@
       REG_MALFORMED: control_word = malformed;
       REG_SEQ_GAPS: control_word = seq_gaps;
       REG_CREDIT_ERR: control_word = {24'd0, credit_error};
-      REG_CONFIG: control_word = 32'(LANES);
+      REG_CONFIG: control_word = 32'(LANES) | (32'd1 << CONFIG_HALTED_SERIES);
       default: control_word = '0;
     endcase
   end
diff -ruN a/rtl/sxe_lane.sv b/rtl/sxe_lane.sv
--- a/rtl/sxe_lane.sv
+++ b/rtl/sxe_lane.sv
@@ -20,6 +20,7 @@
   output logic [2:0]  ev_dest,
   output logic [63:0] ev_data,
   input  logic        ev_credit,
+  input  logic        halt_clear,
   input  logic [2:0]  stat_sel,
   output logic [31:0] stat_rdata
 );
@@ -215,10 +216,7 @@
   logic [NODE_AW-1:0]   walk_address;
   logic [NODE_AW-1:0]   ram_address;
   logic                 ram_enable;
-  // The reserved bit of the node word is left unread in this revision.
-  /* verilator lint_off UNUSEDSIGNAL */
   logic [NODE_W-1:0]    read_word;
-  /* verilator lint_on UNUSEDSIGNAL */
   logic [NODE_AW-1:0]   read_next;
 
   logic [FREE_W-1:0]    credit_free;
@@ -357,6 +355,11 @@
   logic [15:0]          ev_series;
   logic [3:0]           ev_ratio;
   logic [11:0]          ev_tag;
+  logic                 halt_drop;
+
+  // A node whose halted bit is set leaves the node stage empty, which drops
+  // its leg and frees its crossbar slot while the walk goes on.
+  assign halt_drop = read_valid && read_word[NODE_HALT];
 
   // advance the stage valid bits
   always_ff @(posedge clk) begin
@@ -369,7 +372,7 @@
     end
     else begin
       read_valid <= walk_issue;
-      node_valid <= read_valid;
+      node_valid <= read_valid && !read_word[NODE_HALT];
       product_valid <= node_valid;
       sum_valid <= product_valid;
       ev_valid <= sum_valid;
@@ -435,6 +438,8 @@
   logic [31:0]          event_count;
   logic [31:0]          empty_count;
   logic [2:0]           stat_select;
+  logic                 halted_clear;
+  logic                 halted;
 
   // register the count strobes before the adders
   always_ff @(posedge clk) begin
@@ -467,6 +472,22 @@
     end
   end
 
+  // keep the halted flag until the host clears it
+  // A leg dropped in the cycle of the clear keeps the flag set.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      halted_clear <= 1'b0;
+      halted <= 1'b0;
+    end
+    else begin
+      halted_clear <= halt_clear;
+      halted <= halt_drop || (halted && !halted_clear);
+    end
+  end
+
+  // check that a drop meeting a clear keeps the flag, which the ports cannot show
+  halted_set_wins: assert property (@(posedge clk) disable iff (rst) halt_drop |=> halted);
+
   // read one counter
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -479,7 +500,7 @@
         STAT_RETIRED: stat_rdata <= retired_count;
         STAT_EVENTS:  stat_rdata <= event_count;
         STAT_EMPTY:   stat_rdata <= empty_count;
-        STAT_FLAGS:   stat_rdata <= '0;
+        STAT_FLAGS:   stat_rdata <= {31'd0, halted};
         default:      stat_rdata <= '0;
       endcase
     end
