--- a/model/hsb_model_pkg.sv
+++ b/model/hsb_model_pkg.sv
@@ -40,13 +40,15 @@
     logic [31:0] vxlan_port;
     logic [31:0] geneve_port;
     logic [31:0] engine;
+    logic [31:0] vxlan_port2;
   } config_t;
 
   localparam config_t RESET_CONFIG = '{
     ctrl:        32'h0000_000F,
     vxlan_port:  32'h0000_12B5,
     geneve_port: 32'h0000_17C1,
-    engine:      32'h88A8_03D0
+    engine:      32'h88A8_03D0,
+    vxlan_port2: 32'h0000_2118
   };
 
   // RECORD FIELDS (lsb, width)
@@ -293,7 +295,7 @@
           return result;
         end
         dport = word_at(head, stored, udp + 2);
-        if (settings.ctrl[1] && dport == settings.vxlan_port[15:0]) begin
+        if (settings.ctrl[1] && (dport == settings.vxlan_port[15:0] || dport == settings.vxlan_port2[15:0])) begin
           result.start = HEADER_VXLAN;
           result.toff = 8'(udp + 8);
           result.tunnel = TUNNEL_VXLAN;
--- a/tb/hsb_tb.sv
+++ b/tb/hsb_tb.sv
@@ -11,6 +11,7 @@
   localparam logic [11:0] ADDR_VXLAN_PORT       = 12'h008;
   localparam logic [11:0] ADDR_GENEVE_PORT      = 12'h00C;
   localparam logic [11:0] ADDR_ENGINE           = 12'h010;
+  localparam logic [11:0] ADDR_VXLAN_PORT2      = 12'h014;
   localparam logic [11:0] ADDR_RX_PACKETS       = 12'h100;
   localparam logic [11:0] ADDR_RX_DROP_NOSLOT   = 12'h104;
   localparam logic [11:0] ADDR_RX_DROP_DISABLED = 12'h108;
@@ -49,6 +50,8 @@
   // Packet awaiting its record
   typedef struct {
     expected_t expected;
+    expected_t other;     // also taken while a setting changes
+    bit        either;
     int        serial;
     bit        may_lose;
     longint    first_cycle;
@@ -116,6 +119,10 @@
   int           errors = 0;
   longint       cycle = 0;
   config_t      settings = RESET_CONFIG;
+  config_t      settings_next = RESET_CONFIG;  // value being written while settings_open is set
+  bit           settings_open = 1'b0;
+  int           window_packets = 0;
+  int           taken_next = 0;
   hsb_packet    tx_queue[$];
   bit           direct_mode = 1'b0;
   bit           hold_queue = 1'b0;
@@ -231,7 +238,8 @@
     found = -1;
     limit = pending.size();
     for (int i = 0; i < pending.size(); i++) begin
-      if (hsb_model::record_matches(pending[i].expected, record)) begin
+      if (hsb_model::record_matches(pending[i].expected, record) ||
+          (pending[i].either && hsb_model::record_matches(pending[i].other, record))) begin
         found = i;
         break;
       end
@@ -257,6 +265,9 @@
       void'(pending.pop_front());
       lost++;
     end
+    if (!hsb_model::record_matches(pending[0].expected, record)) begin
+      taken_next++;
+    end
     void'(pending.pop_front());
     received++;
     status_count[record[3:0]]++;
@@ -323,12 +334,23 @@
     end
   endtask
 
-  function automatic void register_packet(input hsb_packet packet);
-    entry_t entry;
-    entry.expected = hsb_model::expected_record(packet.head(), packet.size(), packet.mac_error, settings);
+  function automatic expected_t expect_packet(input hsb_packet packet, input config_t packet_settings);
+    expected_t expected;
+    expected = hsb_model::expected_record(packet.head(), packet.size(), packet.mac_error, packet_settings);
     if (packet.size() > 65535) begin
       // LENGTH has no specified value past its 16 bits
-      entry.expected.care &= ~hsb_model::field_mask(LENGTH_LSB, LENGTH_WIDTH);
+      expected.care &= ~hsb_model::field_mask(LENGTH_LSB, LENGTH_WIDTH);
+    end
+    return expected;
+  endfunction
+
+  function automatic void register_packet(input hsb_packet packet);
+    entry_t entry;
+    entry.expected = expect_packet(packet, settings);
+    entry.either = settings_open;
+    if (settings_open) begin
+      entry.other = expect_packet(packet, settings_next);
+      window_packets++;
     end
     entry.serial = packet.serial;
     entry.may_lose = packet.may_lose || ingress_lossy;
@@ -568,6 +590,7 @@
       ADDR_VXLAN_PORT:  settings.vxlan_port = value & 32'h0000_FFFF;
       ADDR_GENEVE_PORT: settings.geneve_port = value & 32'h0000_FFFF;
       ADDR_ENGINE:      settings.engine = value & ENGINE_WRITABLE;
+      ADDR_VXLAN_PORT2: settings.vxlan_port2 = value & 32'h0000_FFFF;
       default: ;
     endcase
   endfunction
@@ -1853,7 +1876,6 @@
     expect_register(ADDR_ID, BLOCK_ID, "ID after a write");
 
     // Unmapped addresses, two of them not aligned
-    unmapped.push_back(12'h014);
     unmapped.push_back(12'h018);
     unmapped.push_back(12'h0FC);
     unmapped.push_back(12'h138);
@@ -2021,6 +2043,249 @@
     end
   endtask
 
+  // SECOND VXLAN PORT
+  // VXLAN or Geneve headers behind UDP to any port, so the record shows how the port was taken
+  function automatic hsb_packet to_port(input shape_t shape, input logic [15:0] port, input string kind);
+    config_t header_settings;
+    header_settings = settings;
+    header_settings.vxlan_port = {16'd0, port};
+    header_settings.geneve_port = {16'd0, port};
+    return hsb_factory::build(shape, $sformatf("%s, port %0d", kind, port), header_settings);
+  endfunction
+
+  function automatic void expect_tunnel(input hsb_packet packet, input config_t model_settings, input logic [1:0] tunnel,
+                                        input string name);
+    outer_t outer;
+    outer = hsb_model::outer_pass(packet.head(), packet.size(), model_settings);
+    if (outer.tunnel != tunnel || outer.toff != ((tunnel == TUNNEL_NONE) ? 8'd14 : 8'd42)) begin
+      fail($sformatf("model: %s gives tunnel %0d at offset %0d", name, outer.tunnel, outer.toff));
+    end
+  endfunction
+
+  // Hand-worked outer decode, so a fault in the model shows up against fixed outcomes
+  task automatic check_port2_model();
+    shape_t    shape;
+    hsb_packet packet;
+    config_t   model_settings;
+    shape = plain_shape();
+    packet = to_port(shape, 16'd8472, "model");
+    expect_tunnel(packet, RESET_CONFIG, TUNNEL_VXLAN, "8472 at reset");
+    model_settings = RESET_CONFIG;
+    model_settings.ctrl = 32'h0000_000D;
+    expect_tunnel(packet, model_settings, TUNNEL_NONE, "8472 with VXLAN_EN clear");
+    model_settings = RESET_CONFIG;
+    model_settings.geneve_port = 32'd8472;
+    expect_tunnel(packet, model_settings, TUNNEL_VXLAN, "8472 shared with Geneve");
+    model_settings = RESET_CONFIG;
+    model_settings.vxlan_port2 = 32'd4789;
+    expect_tunnel(packet, model_settings, TUNNEL_NONE, "8472 with both ports 4789");
+    packet = to_port(shape, 16'd8473, "model");
+    expect_tunnel(packet, RESET_CONFIG, TUNNEL_NONE, "8473 at reset");
+    shape.tunnel = TUNNEL_GENEVE;
+    packet = to_port(shape, 16'd6081, "model");
+    expect_tunnel(packet, RESET_CONFIG, TUNNEL_GENEVE, "Geneve at reset");
+    model_settings = RESET_CONFIG;
+    model_settings.vxlan_port2 = 32'd6081;
+    expect_tunnel(packet, model_settings, TUNNEL_VXLAN, "6081 as VXLAN_PORT2");
+  endtask
+
+  // Both VXLAN ports, Geneve's, DNS, VXLAN_PORT2 and its one-bit neighbours, behind IPv4 and IPv6 with zero
+  // to two tags
+  task automatic queue_port_mix(input string kind, input int max_gap);
+    logic [15:0] ports[$];
+    shape_t      shape;
+    ports = '{16'd4789, 16'd8472, 16'd6081, 16'd53, settings.vxlan_port2[15:0]};
+    for (int i = 0; i < 16; i++) begin
+      ports.push_back(settings.vxlan_port2[15:0] ^ (16'd1 << i));
+    end
+    foreach (ports[i]) begin
+      for (int variant = 0; variant < 4; variant++) begin
+        shape = plain_shape();
+        shape.tunnel = (variant == 3) ? TUNNEL_GENEVE : TUNNEL_VXLAN;
+        shape.outer_v6 = (variant == 1);
+        shape.outer_vlans = variant % 3;
+        send(to_port(shape, ports[i], kind), $urandom_range(0, max_gap));
+      end
+    end
+  endtask
+
+  // Rewrites VXLAN_PORT2 under steady traffic to the old port, the new one and the other tunnel ports.
+  // Packets from the setup phase until 8 cycles after the core-side write may take either value, and all
+  // others only the value of their time. The answer crosses three pclk flops before apb_pready is sampled
+  // high in the fifth cycle of the access phase, so the core-side write is done one pclk cycle into it.
+  task automatic change_port2_in_traffic(input logic [31:0] value, input string kind);
+    logic [15:0] ports[6];
+    shape_t      shape;
+    logic [31:0] data;
+    bit          slverr;
+    bit          aborted;
+    int          waits;
+    ports = '{settings.vxlan_port2[15:0], value[15:0], settings.vxlan_port2[15:0], value[15:0],
+              settings.vxlan_port[15:0], settings.geneve_port[15:0]};
+    window_packets = 0;
+    taken_next = 0;
+    for (int i = 0; i < 240; i++) begin
+      shape = plain_shape();
+      shape.tunnel = (i % 6 == 5) ? TUNNEL_GENEVE : TUNNEL_VXLAN;
+      shape.outer_v6 = (i % 6 == 4);
+      send(to_port(shape, ports[i % 6], kind), ($urandom_range(0, 3) == 0) ? 1 : 0);
+    end
+    repeat (300) @(negedge clk);
+
+    // Write, and the end of the window
+    settings_next = settings;
+    settings_next.vxlan_port2 = value & 32'h0000_FFFF;
+    settings_open = 1'b1;
+    fork
+      apb_transfer(1'b1, ADDR_VXLAN_PORT2, value, data, slverr, waits, aborted);
+      begin
+        do begin
+          @(posedge pclk);
+        end while (!(apb_psel && apb_penable));
+        if (period_ns == 1.0) begin
+          #(pclk_period_ns);
+          repeat (8) @(negedge clk);
+          settings = settings_next;
+          settings_open = 1'b0;
+        end
+      end
+    join
+    if (settings_open) begin
+      // At other clock ratios only the answer bounds the write
+      repeat (8) @(negedge clk);
+      settings_open = 1'b0;
+    end
+    if (slverr || aborted || (period_ns == 1.0 && waits != APB_WAITS)) begin
+      fail($sformatf("%s: write answered after %0d wait states, pslverr %0d", kind, waits, slverr));
+    end
+    if (tx_queue.size() == 0) begin
+      fail($sformatf("%s: traffic ended before the new value applied", kind));
+    end
+
+    wait_records();
+    $display("[%0t] %s: %0d packets in the window, %0d records with the new outcome", $time, kind, window_packets,
+             taken_next);
+    check_accounting(kind);
+  endtask
+
+  task automatic test_vxlan_port2();
+    logic [31:0] data;
+    bit          slverr;
+    bit          aborted;
+    int          waits;
+    logic [31:0] values[4];
+    logic [11:0] refused[4];
+    check_port2_model();
+    clear_counters();
+
+    // Reset value, then written and read back without pslverr
+    apb_transfer(1'b0, ADDR_VXLAN_PORT2, 32'd0, data, slverr, waits, aborted);
+    if (slverr || data != 32'h0000_2118) begin
+      fail($sformatf("VXLAN_PORT2 after reset: pslverr %0d prdata %08h, expected 0 and 00002118", slverr, data));
+    end
+    values = '{32'hFFFF_BEEF, 32'h0000_0000, 32'hFFFF_FFFF, 32'h5A5A_A5A5};
+    foreach (values[i]) begin
+      apb_transfer(1'b1, ADDR_VXLAN_PORT2, values[i], data, slverr, waits, aborted);
+      if (slverr) begin
+        fail($sformatf("write of %08h to VXLAN_PORT2 answered with pslverr", values[i]));
+      end
+      expect_register(ADDR_VXLAN_PORT2, values[i] & 32'h0000_FFFF, "VXLAN_PORT2");
+    end
+
+    // Other registers kept apart from it
+    expect_register(ADDR_CTRL, 32'h0000_000F, "CTRL after VXLAN_PORT2 writes");
+    expect_register(ADDR_VXLAN_PORT, 32'h0000_12B5, "VXLAN_PORT after VXLAN_PORT2 writes");
+    expect_register(ADDR_GENEVE_PORT, 32'h0000_17C1, "GENEVE_PORT after VXLAN_PORT2 writes");
+    expect_register(ADDR_ENGINE, 32'h88A8_03D0, "ENGINE after VXLAN_PORT2 writes");
+    apb_write(ADDR_VXLAN_PORT, 32'h0000_1234);
+    expect_register(ADDR_VXLAN_PORT2, 32'h0000_A5A5, "VXLAN_PORT2 after a VXLAN_PORT write");
+
+    // Its other byte addresses and the next offset still refused
+    refused = '{12'h015, 12'h016, 12'h017, 12'h018};
+    foreach (refused[i]) begin
+      apb_transfer(1'b0, refused[i], 32'd0, data, slverr, waits, aborted);
+      if (!slverr) begin
+        fail($sformatf("read of %03h answered without pslverr", refused[i]));
+      end
+      apb_transfer(1'b1, refused[i], 32'hFFFF_FFFF, data, slverr, waits, aborted);
+      if (!slverr) begin
+        fail($sformatf("write of %03h answered without pslverr", refused[i]));
+      end
+    end
+    expect_register(ADDR_VXLAN_PORT2, 32'h0000_A5A5, "VXLAN_PORT2 after refused writes");
+    set_register(ADDR_VXLAN_PORT, RESET_CONFIG.vxlan_port);
+    set_register(ADDR_VXLAN_PORT2, 32'd8472);
+
+    // Traffic at the reset ports, then with VXLAN_EN clear
+    queue_port_mix("reset ports", 3);
+    wait_records();
+    set_register(ADDR_CTRL, 32'h0000_000D);
+    queue_port_mix("vxlan disabled", 3);
+    wait_records();
+    set_register(ADDR_CTRL, RESET_CONFIG.ctrl);
+
+    // A written port, then each VXLAN port shared with Geneve
+    set_register(ADDR_VXLAN_PORT2, 32'd14940);
+    queue_port_mix("port2 14940", 3);
+    wait_records();
+    set_register(ADDR_GENEVE_PORT, 32'd14940);
+    queue_port_mix("geneve on port2", 3);
+    wait_records();
+    set_register(ADDR_GENEVE_PORT, RESET_CONFIG.vxlan_port);
+    queue_port_mix("geneve on vxlan port", 3);
+    wait_records();
+    set_register(ADDR_GENEVE_PORT, RESET_CONFIG.geneve_port);
+    set_register(ADDR_VXLAN_PORT2, RESET_CONFIG.geneve_port);
+    queue_port_mix("port2 on geneve port", 3);
+    wait_records();
+
+    // Both VXLAN ports equal, as in release 1.0
+    set_register(ADDR_VXLAN_PORT2, RESET_CONFIG.vxlan_port);
+    queue_port_mix("both ports 4789", 3);
+    wait_records();
+    set_register(ADDR_VXLAN_PORT, 32'd8472);
+    set_register(ADDR_VXLAN_PORT2, 32'd8472);
+    queue_port_mix("both ports 8472", 3);
+    wait_records();
+    set_register(ADDR_VXLAN_PORT, RESET_CONFIG.vxlan_port);
+    check_accounting("vxlan port2 settings");
+
+    // Changes in mid-traffic
+    change_port2_in_traffic(32'd14940, "port2 8472 to 14940");
+    change_port2_in_traffic(32'd4789, "port2 14940 to 4789");
+    change_port2_in_traffic(32'd8472, "port2 4789 to 8472");
+  endtask
+
+  // Core resets in mid-traffic with VXLAN_PORT2 rewritten before each, then an APB reset that must leave it
+  task automatic test_vxlan_port2_reset();
+    check_port2_model();
+    clear_counters();
+    for (int round = 0; round < 4; round++) begin
+      set_register(ADDR_VXLAN_PORT2, 32'd14940 + round);
+      ready_percent = (round % 2 == 0) ? 0 : 100;
+      queue_port_mix("before the core reset", 2);
+      repeat ($urandom_range(50, 250)) @(negedge clk);
+      pulse_core_reset();
+      ready_percent = 100;
+      settle_after_reset();
+      check_after_core_reset();
+      expect_register(ADDR_VXLAN_PORT2, 32'h0000_2118, "VXLAN_PORT2 after core reset");
+      resume_traffic();
+      queue_port_mix("after the core reset", 2);
+      wait_records();
+      check_accounting("after core reset");
+    end
+
+    // An APB reset alone
+    set_register(ADDR_VXLAN_PORT2, 32'd14940);
+    pulse_apb_reset();
+    repeat (12) @(posedge pclk);
+    expect_register(ADDR_VXLAN_PORT2, 32'd14940, "VXLAN_PORT2 after APB reset");
+    queue_port_mix("after the APB reset", 2);
+    wait_records();
+    check_accounting("after APB reset");
+  endtask
+
   // MAIN
   initial begin : main
     longint limit_ns;
@@ -2122,6 +2387,7 @@
     wait (test_started);
     if (test_name == "reset_core") begin
       test_reset_core();
+      test_vxlan_port2_reset();
       finish_bench();
     end
   end
@@ -2146,6 +2412,23 @@
     wait (test_started);
     if (test_name == "regs") begin
       test_regs();
+      test_vxlan_port2();
+      finish_bench();
+    end
+  end
+
+  initial begin : run_vxlan_port2
+    wait (test_started);
+    if (test_name == "vxlan_port2") begin
+      test_vxlan_port2();
+      finish_bench();
+    end
+  end
+
+  initial begin : run_vxlan_port2_reset
+    wait (test_started);
+    if (test_name == "vxlan_port2_reset") begin
+      test_vxlan_port2_reset();
       finish_bench();
     end
   end
@@ -2153,7 +2436,8 @@
   initial begin : run_unknown
     wait (test_started);
     if (!(test_name inside {"smoke", "throughput", "workload", "tcp", "malformed", "shortframe", "credits", "drops",
-                            "reset_core", "reset_apb", "reset_both", "regs"})) begin
+                            "reset_core", "reset_apb", "reset_both", "regs", "vxlan_port2",
+                            "vxlan_port2_reset"})) begin
       fail($sformatf("unknown test %s", test_name));
       finish_bench();
     end
