--- a/rtl/hsb_core_regs.v
+++ b/rtl/hsb_core_regs.v
@@ -18,6 +18,7 @@
   output             cfg_geneve_enable,
   output             cfg_srv6_enable,
   output     [15:0]  cfg_vxlan_port,
+  output     [15:0]  cfg_vxlan_port2,
   output     [15:0]  cfg_geneve_port,
   output     [15:0]  cfg_tpid2,
 
@@ -39,6 +40,7 @@
   localparam [31:0] BLOCK_ID       = 32'h4853_4201;
   localparam [3:0]  CTRL_RESET     = 4'hF;
   localparam [15:0] VXLAN_RESET    = 16'h12B5;
+  localparam [15:0] VXLAN2_RESET   = 16'h2118;
   localparam [15:0] GENEVE_RESET   = 16'h17C1;
   localparam [9:0]  ENGINE_RESET   = 10'h3D0;
   localparam [15:0] TPID2_RESET    = 16'h88A8;
@@ -110,6 +112,7 @@
   wire       hit_id;
   wire       hit_ctrl;
   wire       hit_vxlan;
+  wire       hit_vxlan2;
   wire       hit_geneve;
   wire       hit_engine;
   wire       hit_counter;
@@ -123,21 +126,23 @@
   assign hit_vxlan = aligned & (access_addr[11:2] == 10'h002);
   assign hit_geneve = aligned & (access_addr[11:2] == 10'h003);
   assign hit_engine = aligned & (access_addr[11:2] == 10'h004);
+  assign hit_vxlan2 = aligned & (access_addr[11:2] == 10'h005);
   assign counter_index = access_addr[5:2];
   assign hit_counter = aligned & (access_addr[11:6] == 6'h04) & (counter_index < COUNTERS);
-  assign hit = hit_id | hit_ctrl | hit_vxlan | hit_geneve | hit_engine | hit_counter;
+  assign hit = hit_id | hit_ctrl | hit_vxlan | hit_geneve | hit_engine | hit_vxlan2 | hit_counter;
   assign write_strobe = busy & access_write;
 
   // SETTINGS
   reg  [3:0]  ctrl;
   reg  [15:0] vxlan_port;
+  reg  [15:0] vxlan_port2;
   reg  [15:0] geneve_port;
   reg  [9:0]  engine;
   reg  [15:0] tpid2;
   wire        settings_write;
   wire        settings_clk;
 
-  assign settings_write = write_strobe & (hit_ctrl | hit_vxlan | hit_geneve | hit_engine);
+  assign settings_write = write_strobe & (hit_ctrl | hit_vxlan | hit_geneve | hit_engine | hit_vxlan2);
 
   hsb_clock_gate u_settings_gate (
     .clk     (clk),
@@ -150,6 +155,7 @@
     if (!rst_n) begin
       ctrl <= CTRL_RESET;
       vxlan_port <= VXLAN_RESET;
+      vxlan_port2 <= VXLAN2_RESET;
       geneve_port <= GENEVE_RESET;
       engine <= ENGINE_RESET;
       tpid2 <= TPID2_RESET;
@@ -167,6 +173,9 @@
         engine <= access_wdata[9:0];
         tpid2 <= access_wdata[31:16];
       end
+      if (hit_vxlan2) begin
+        vxlan_port2 <= access_wdata[15:0];
+      end
     end
   end
 
@@ -175,6 +184,7 @@
   assign cfg_geneve_enable = ctrl[2];
   assign cfg_srv6_enable = ctrl[3];
   assign cfg_vxlan_port = vxlan_port;
+  assign cfg_vxlan_port2 = vxlan_port2;
   assign cfg_geneve_port = geneve_port;
   assign cfg_tpid2 = tpid2;
 
@@ -346,6 +356,9 @@
       if (hit_engine) begin
         read_value = {tpid2, 6'd0, engine};
       end
+      if (hit_vxlan2) begin
+        read_value = {16'd0, vxlan_port2};
+      end
       if (hit_counter) begin
         read_value = counter_read;
       end
--- a/rtl/hsb_outer_parser.v
+++ b/rtl/hsb_outer_parser.v
@@ -8,6 +8,7 @@
   input              cfg_geneve_enable,
   input              cfg_srv6_enable,
   input      [15:0]  cfg_vxlan_port,
+  input      [15:0]  cfg_vxlan_port2,
   input      [15:0]  cfg_geneve_port,
   input      [15:0]  cfg_tpid2,
 
@@ -220,7 +221,7 @@
   assign udp = select_protocol == 8'd17;
   assign routing = select_ipv6 & (select_protocol == 8'd43);
   assign short_next = (udp | routing) & (packet_stored < next_end);
-  assign vxlan = udp & cfg_vxlan_enable & (select_word == cfg_vxlan_port);
+  assign vxlan = udp & cfg_vxlan_enable & ((select_word == cfg_vxlan_port) | (select_word == cfg_vxlan_port2));
   assign geneve = udp & cfg_geneve_enable & (select_word == cfg_geneve_port);
   assign srv6 = routing & cfg_srv6_enable & (select_word[15:8] == 8'd4);
   assign l4_known = (select_protocol == 8'd6) | udp;
--- a/rtl/hsb_top.v
+++ b/rtl/hsb_top.v
@@ -66,6 +66,7 @@
   wire        cfg_geneve_enable;
   wire        cfg_srv6_enable;
   wire [15:0] cfg_vxlan_port;
+  wire [15:0] cfg_vxlan_port2;
   wire [15:0] cfg_geneve_port;
   wire [15:0] cfg_tpid2;
   wire [19:0] slice_step_limit;
@@ -157,6 +158,7 @@
     .cfg_geneve_enable (cfg_geneve_enable),
     .cfg_srv6_enable   (cfg_srv6_enable),
     .cfg_vxlan_port    (cfg_vxlan_port),
+    .cfg_vxlan_port2   (cfg_vxlan_port2),
     .cfg_geneve_port   (cfg_geneve_port),
     .cfg_tpid2         (cfg_tpid2),
     .beat_valid        (beat_valid),
@@ -323,6 +325,7 @@
     .cfg_geneve_enable   (cfg_geneve_enable),
     .cfg_srv6_enable     (cfg_srv6_enable),
     .cfg_vxlan_port      (cfg_vxlan_port),
+    .cfg_vxlan_port2     (cfg_vxlan_port2),
     .cfg_geneve_port     (cfg_geneve_port),
     .cfg_tpid2           (cfg_tpid2),
     .slice_step_limit    (slice_step_limit),
