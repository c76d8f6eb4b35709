// Core-domain registers, counters and the core side of the APB handshake.
module hsb_core_regs (
  input              clk,
  input              rst_n,
  input              scan_en,

  input              apb_request,      // pclk domain, held until acknowledged
  input      [11:0]  apb_addr,         // pclk domain, stable while apb_request is high
  input              apb_write,
  input      [31:0]  apb_wdata,
  input              apb_reset_n,      // pclk domain reset, synchronized here
  output reg         core_ack,
  output reg [31:0]  core_rdata,       // written as core_ack rises, then held; not reset
  output reg         core_error,

  output             cfg_rx_enable,
  output             cfg_vxlan_enable,
  output             cfg_geneve_enable,
  output             cfg_srv6_enable,
  output     [15:0]  cfg_vxlan_port,
  output     [15:0]  cfg_vxlan_port2,
  output     [15:0]  cfg_geneve_port,
  output     [15:0]  cfg_tpid2,

  output     [19:0]  slice_step_limit,
  output     [15:0]  slice_ipv6_ext,
  output     [3:0]   slice_inner_vlan,
  output     [63:0]  slice_tpid2,

  input              event_accept,
  input              event_drop_noslot,
  input              event_drop_disabled,
  input              event_cut,
  input              event_mac_error,
  input              event_record,
  input              event_stall,
  input      [31:0]  stat_event
);

  localparam [31:0] BLOCK_ID       = 32'h4853_4201;
  localparam [3:0]  CTRL_RESET     = 4'hF;
  localparam [15:0] VXLAN_RESET    = 16'h12B5;
  localparam [15:0] VXLAN2_RESET   = 16'h2118;
  localparam [15:0] GENEVE_RESET   = 16'h17C1;
  localparam [9:0]  ENGINE_RESET   = 10'h3D0;
  localparam [15:0] TPID2_RESET    = 16'h88A8;
  localparam        COUNTERS       = 14;

  // HANDSHAKE SYNCHRONIZERS
  wire request_seen;
  wire apb_reset_seen_n;
  wire apb_in_reset;

  hsb_sync u_request_sync (
    .clk (clk),
    .d   (apb_request),
    .q   (request_seen)
  );

  hsb_sync u_apb_reset_sync (
    .clk (clk),
    .d   (apb_reset_n),
    .q   (apb_reset_seen_n)
  );

  assign apb_in_reset = ~apb_reset_seen_n;

  // ACCESS CONTROL
  // An access is captured once its request is seen and performed in the next cycle. While the
  // APB side is in reset no access is taken and the acknowledge stays low; an access already
  // captured still completes here and its answer is dropped.
  reg         busy;
  reg  [11:0] access_addr;
  reg         access_write;
  reg  [31:0] access_wdata;
  wire        capture;
  wire        capture_clk;

  assign capture = request_seen & ~core_ack & ~busy & ~apb_in_reset;

  always @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      core_ack <= 1'b0;
    end else begin
      busy <= capture;
      if (apb_in_reset) begin
        core_ack <= 1'b0;
      end else if (busy) begin
        core_ack <= 1'b1;
      end else if (~request_seen) begin
        core_ack <= 1'b0;
      end
    end
  end

  hsb_clock_gate u_capture_gate (
    .clk     (clk),
    .en      (capture),
    .scan_en (scan_en),
    .gclk    (capture_clk)
  );

  always @(posedge capture_clk) begin
    access_addr <= apb_addr;
    access_write <= apb_write;
    access_wdata <= apb_wdata;
  end

  // DECODE
  wire       aligned;
  wire       hit_id;
  wire       hit_ctrl;
  wire       hit_vxlan;
  wire       hit_vxlan2;
  wire       hit_geneve;
  wire       hit_engine;
  wire       hit_counter;
  wire [3:0] counter_index;
  wire       hit;
  wire       write_strobe;

  assign aligned = access_addr[1:0] == 2'd0;
  assign hit_id = aligned & (access_addr[11:2] == 10'h000);
  assign hit_ctrl = aligned & (access_addr[11:2] == 10'h001);
  assign hit_vxlan = aligned & (access_addr[11:2] == 10'h002);
  assign hit_geneve = aligned & (access_addr[11:2] == 10'h003);
  assign hit_engine = aligned & (access_addr[11:2] == 10'h004);
  assign hit_vxlan2 = aligned & (access_addr[11:2] == 10'h005);
  assign counter_index = access_addr[5:2];
  assign hit_counter = aligned & (access_addr[11:6] == 6'h04) & (counter_index < COUNTERS);
  assign hit = hit_id | hit_ctrl | hit_vxlan | hit_geneve | hit_engine | hit_vxlan2 | hit_counter;
  assign write_strobe = busy & access_write;

  // SETTINGS
  reg  [3:0]  ctrl;
  reg  [15:0] vxlan_port;
  reg  [15:0] vxlan_port2;
  reg  [15:0] geneve_port;
  reg  [9:0]  engine;
  reg  [15:0] tpid2;
  wire        settings_write;
  wire        settings_clk;

  assign settings_write = write_strobe & (hit_ctrl | hit_vxlan | hit_geneve | hit_engine | hit_vxlan2);

  hsb_clock_gate u_settings_gate (
    .clk     (clk),
    .en      (settings_write | ~rst_n),
    .scan_en (scan_en),
    .gclk    (settings_clk)
  );

  always @(posedge settings_clk) begin
    if (!rst_n) begin
      ctrl <= CTRL_RESET;
      vxlan_port <= VXLAN_RESET;
      vxlan_port2 <= VXLAN2_RESET;
      geneve_port <= GENEVE_RESET;
      engine <= ENGINE_RESET;
      tpid2 <= TPID2_RESET;
    end else begin
      if (hit_ctrl) begin
        ctrl <= access_wdata[3:0];
      end
      if (hit_vxlan) begin
        vxlan_port <= access_wdata[15:0];
      end
      if (hit_geneve) begin
        geneve_port <= access_wdata[15:0];
      end
      if (hit_engine) begin
        engine <= access_wdata[9:0];
        tpid2 <= access_wdata[31:16];
      end
      if (hit_vxlan2) begin
        vxlan_port2 <= access_wdata[15:0];
      end
    end
  end

  assign cfg_rx_enable = ctrl[0];
  assign cfg_vxlan_enable = ctrl[1];
  assign cfg_geneve_enable = ctrl[2];
  assign cfg_srv6_enable = ctrl[3];
  assign cfg_vxlan_port = vxlan_port;
  assign cfg_vxlan_port2 = vxlan_port2;
  assign cfg_geneve_port = geneve_port;
  assign cfg_tpid2 = tpid2;

  // SLICE SETTING REGISTERS
  // One copy per slice at the boundary, reloaded in the cycle after an ENGINE write.
  reg  engine_written;
  wire slice_clk;

  always @(posedge clk) begin
    if (!rst_n) begin
      engine_written <= 1'b0;
    end else begin
      engine_written <= write_strobe & hit_engine;
    end
  end

  hsb_clock_gate u_slice_gate (
    .clk     (clk),
    .en      (engine_written | ~rst_n),
    .scan_en (scan_en),
    .gclk    (slice_clk)
  );

  genvar slice;
  generate
    for (slice = 0; slice < 4; slice = slice + 1) begin : g_slice
      reg [4:0]  step_limit;
      reg [3:0]  ipv6_ext;
      reg        inner_vlan;
      reg [15:0] slice_tpid;

      always @(posedge slice_clk) begin
        if (!rst_n) begin
          step_limit <= ENGINE_RESET[4:0];
          ipv6_ext <= ENGINE_RESET[8:5];
          inner_vlan <= ENGINE_RESET[9];
          slice_tpid <= TPID2_RESET;
        end else begin
          step_limit <= engine[4:0];
          ipv6_ext <= engine[8:5];
          inner_vlan <= engine[9];
          slice_tpid <= tpid2;
        end
      end

      assign slice_step_limit[5*slice +: 5] = step_limit;
      assign slice_ipv6_ext[4*slice +: 4] = ipv6_ext;
      assign slice_inner_vlan[slice] = inner_vlan;
      assign slice_tpid2[16*slice +: 16] = slice_tpid;
    end
  endgenerate

  // EVENT SUMS
  // Slice event pulses are registered at the boundary and summed over the four slices
  // before they reach the counters.
  // Event 7 of each slice, a record sent, has no counter of its own and is not registered.
  reg  [27:0] stat_in;      // events 0 to 6 of each slice
  reg  [20:0] stat_sum;     // 3 bits for each event
  wire [27:0] stat_next = {stat_event[30:24], stat_event[22:16], stat_event[14:8], stat_event[6:0]};
  wire        stat_clk;
  integer     event_bit;

  // With no event arriving or in flight, both stages already hold zero.
  hsb_clock_gate u_stat_gate (
    .clk     (clk),
    .en      ((|stat_next) | (|stat_in) | (|stat_sum) | ~rst_n),
    .scan_en (scan_en),
    .gclk    (stat_clk)
  );

  always @(posedge stat_clk) begin
    if (!rst_n) begin
      stat_in <= 28'd0;
      stat_sum <= 21'd0;
    end else begin
      stat_in <= stat_next;
      for (event_bit = 0; event_bit < 7; event_bit = event_bit + 1) begin
        stat_sum[3*event_bit +: 3] <= {2'd0, stat_in[event_bit]} +
                                      {2'd0, stat_in[7 + event_bit]} +
                                      {2'd0, stat_in[14 + event_bit]} +
                                      {2'd0, stat_in[21 + event_bit]};
      end
    end
  end

  // COUNTERS
  // A write clears a counter, and events of that cycle are not counted. The add is split into the
  // low three bits and a carry into the rest, which a prefix AND spreads in log depth.
  function [31:0] count_up;
    input [31:0] count;
    input [2:0]  add;
    reg   [3:0]  low;
    reg   [28:0] ones;
    integer      span;
    begin
      low = {1'b0, count[2:0]} + {1'b0, add};
      ones = count[31:3];
      for (span = 1; span < 29; span = span * 2) begin
        ones = ones & ((ones << span) | ((29'd1 << span) - 29'd1));
      end
      count_up = {count[31:3] ^ ({ones[27:0], 1'b1} & {29{low[3]}}), low[2:0]};
    end
  endfunction

  wire [3*COUNTERS-1:0] increment;
  wire [32*COUNTERS-1:0] counter_value;

  assign increment = {{2'd0, event_stall},
                      stat_sum[20:0],
                      {2'd0, event_record},
                      {2'd0, event_mac_error},
                      {2'd0, event_cut},
                      {2'd0, event_drop_disabled},
                      {2'd0, event_drop_noslot},
                      {2'd0, event_accept}};

  // The counters' own gates hang below one gate for the group, open only in cycles that count or clear.
  wire counters_clk;

  hsb_clock_gate u_counters_gate (
    .clk     (clk),
    .en      ((|increment) | (write_strobe & hit_counter) | ~rst_n),
    .scan_en (scan_en),
    .gclk    (counters_clk)
  );

  genvar index;
  generate
    for (index = 0; index < COUNTERS; index = index + 1) begin : g_counter
      reg  [31:0] count;
      wire [2:0]  add;
      wire        clear;
      wire        count_clk;

      assign add = increment[3*index +: 3];
      assign clear = write_strobe & hit_counter & (counter_index == index);

      hsb_clock_gate u_count_gate (
        .clk     (counters_clk),
        .en      ((|add) | clear | ~rst_n),
        .scan_en (scan_en),
        .gclk    (count_clk)
      );

      always @(posedge count_clk) begin
        if (!rst_n) begin
          count <= 32'd0;
        end else if (clear) begin
          count <= 32'd0;
        end else begin
          count <= count_up(count, add);
        end
      end

      assign counter_value[32*index +: 32] = count;
    end
  endgenerate

  // READ DATA
  reg  [31:0] read_value;
  reg  [31:0] counter_read;
  wire        answer_clk;
  integer     entry;

  always @(*) begin
    counter_read = 32'd0;
    for (entry = 0; entry < COUNTERS; entry = entry + 1) begin
      if (counter_index == entry[3:0]) begin
        counter_read = counter_value[32*entry +: 32];
      end
    end
  end

  always @(*) begin
    read_value = 32'd0;
    if (~access_write) begin
      if (hit_id) begin
        read_value = BLOCK_ID;
      end
      if (hit_ctrl) begin
        read_value = {28'd0, ctrl};
      end
      if (hit_vxlan) begin
        read_value = {16'd0, vxlan_port};
      end
      if (hit_geneve) begin
        read_value = {16'd0, geneve_port};
      end
      if (hit_engine) begin
        read_value = {tpid2, 6'd0, engine};
      end
      if (hit_vxlan2) begin
        read_value = {16'd0, vxlan_port2};
      end
      if (hit_counter) begin
        read_value = counter_read;
      end
    end
  end

  // The answer is written in the cycle that raises the acknowledge and is not reset, so it
  // holds for as long as the APB side can still see that acknowledge, across a core reset.
  hsb_clock_gate u_answer_gate (
    .clk     (clk),
    .en      (busy),
    .scan_en (scan_en),
    .gclk    (answer_clk)
  );

  always @(posedge answer_clk) begin
    core_rdata <= read_value;
    core_error <= ~hit;
  end

endmodule
