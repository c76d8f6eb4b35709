`timescale 1ns / 1ps

module hsb_tb;

  import hsb_model_pkg::*;
  import hsb_packet_pkg::*;

  // REGISTER ADDRESSES
  localparam logic [11:0] ADDR_ID               = 12'h000;
  localparam logic [11:0] ADDR_CTRL             = 12'h004;
  localparam logic [11:0] ADDR_VXLAN_PORT       = 12'h008;
  localparam logic [11:0] ADDR_GENEVE_PORT      = 12'h00C;
  localparam logic [11:0] ADDR_ENGINE           = 12'h010;
  localparam logic [11:0] ADDR_VXLAN_PORT2      = 12'h014;
  localparam logic [11:0] ADDR_RX_PACKETS       = 12'h100;
  localparam logic [11:0] ADDR_RX_DROP_NOSLOT   = 12'h104;
  localparam logic [11:0] ADDR_RX_DROP_DISABLED = 12'h108;
  localparam logic [11:0] ADDR_RX_CUT           = 12'h10C;
  localparam logic [11:0] ADDR_RX_MAC_ERRORS    = 12'h110;
  localparam logic [11:0] ADDR_MD_RECORDS       = 12'h114;
  localparam logic [11:0] ADDR_ST_WINDOW        = 12'h118;
  localparam logic [11:0] ADDR_ST_TRUNCATED     = 12'h11C;
  localparam logic [11:0] ADDR_ST_STEP_LIMIT    = 12'h120;
  localparam logic [11:0] ADDR_ST_MALFORMED     = 12'h124;
  localparam logic [11:0] ADDR_ST_FRAGMENT      = 12'h128;
  localparam logic [11:0] ADDR_ST_OPTIONS       = 12'h12C;
  localparam logic [11:0] ADDR_BANK_WAITS       = 12'h130;
  localparam logic [11:0] ADDR_MD_STALLS        = 12'h134;

  localparam logic [31:0] BLOCK_ID              = 32'h4853_4201;
  localparam logic [31:0] ENGINE_WRITABLE       = 32'hFFFF_03FF;
  localparam logic [31:0] ENGINE_ALL_EXTENSIONS = 32'h88A8_03F0;

  localparam int APB_TIMEOUT        = 60;   // pclk cycles
  localparam int APB_WAITS          = 4;    // at 1 GHz and 100 MHz
  localparam int FIRST_CYCLE_AFTER  = 3;    // rising edges after the first one that samples rst_n high
  localparam int RESET_CLK_CYCLES   = 64;
  localparam int RESET_PCLK_CYCLES  = 4;
  localparam int CORE_QUIET_AFTER   = 6;    // clk edges from rst_n low to md_valid low, with one to spare
  localparam int APB_QUIET_AFTER    = 5;    // pclk edges from presetn low to apb_pready low
  localparam int MAX_ERRORS         = 8;
  localparam int BACKLOG_FILLERS    = 68;   // completion entries and the two output registers, with two to spare
  localparam int BACKLOG_ITEMS      = 32;   // list packets held behind them with their long walks, within the slots
  localparam int BACKLOG_WRITERS    = 60;
  localparam int WALK_BURST         = 48;   // four for each lane
  localparam int SWEEP_PHASES       = 5;    // pclk phases, spread over one clk period
  localparam int CORE_SWEEP_OFFSETS = 45;   // clk periods from the first access edge, past the answer
  localparam int APB_SWEEP_OFFSETS  = 70;   // clk periods from the setup edge
  localparam int REFUSED_READS      = 8;    // tries while the APB side still sees the core reset

  localparam logic [31:0] SWEEP_VALUE   = 32'h0000_BEEF;
  localparam logic [11:0] ADDR_UNMAPPED = 12'h018;

  // clk cycles from md_ready high to rst_n low
  localparam int WALK_RESET_DELAYS[6] = '{20, 26, 32, 38, 44, 50};

  // Packet awaiting its record
  typedef struct {
    expected_t expected;
    expected_t other;     // also taken while a setting changes
    bit        either;
    int        serial;
    bit        may_lose;
    longint    first_cycle;
    string     kind;
  } entry_t;

  // CLOCKS, RESETS AND PORTS
  real          period_ns = 1.0;
  real          pclk_period_ns = 10.0;
  real          pclk_phase_ns = 3.37;
  real          pclk_stretch_ns = 0.0;   // added once to the next half period of pclk
  realtime      clk_rise_time = 0.0;
  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;

  logic [255:0] rx_axis_tdata = '0;
  logic [31:0]  rx_axis_tkeep = '0;
  logic         rx_axis_tlast = 1'b0;
  logic         rx_axis_tuser = 1'b0;
  logic         rx_axis_tvalid = 1'b0;
  wire  [511:0] md_data;
  wire          md_valid;
  logic         md_ready = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [31:0]  apb_pwdata = '0;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;

  hsb_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .pclk           (pclk),
    .presetn        (presetn),
    .rx_axis_tdata  (rx_axis_tdata),
    .rx_axis_tkeep  (rx_axis_tkeep),
    .rx_axis_tlast  (rx_axis_tlast),
    .rx_axis_tuser  (rx_axis_tuser),
    .rx_axis_tvalid (rx_axis_tvalid),
    .md_data        (md_data),
    .md_valid       (md_valid),
    .md_ready       (md_ready),
    .apb_paddr      (apb_paddr),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        ('0),
    .scan_out       ()
  );

  // BENCH STATE
  string        test_name = "smoke";
  int           seed = 1;
  int           errors = 0;
  longint       cycle = 0;
  config_t      settings = RESET_CONFIG;
  config_t      settings_next = RESET_CONFIG;  // value being written while settings_open is set
  bit           settings_open = 1'b0;
  int           window_packets = 0;
  int           taken_next = 0;
  hsb_packet    tx_queue[$];
  bit           direct_mode = 1'b0;
  bit           hold_queue = 1'b0;
  bit           driver_busy = 1'b0;
  bit           idle_garbage = 1'b1;
  entry_t       pending[$];
  int           received = 0;
  int           lost = 0;
  int           status_count[16];
  int           ready_percent = 100;
  longint       stall_cycles = 0;
  longint       last_record_cycle = 0;
  longint       record_cycles[$];
  bit           keep_record_cycles = 1'b0;
  bit           checking = 1'b0;
  bit           core_quiet = 1'b0;
  bit           relax_axi = 1'b0;
  bit           ingress_lossy = 1'b0;
  bit           apb_quiet = 1'b0;
  bit           held_valid = 1'b0;
  logic [511:0] held_data = '0;
  int           apb_min_waits = 1000;
  int           apb_max_waits = 0;
  int           reset_purged = 0;
  int           mac_error_records = 0;
  bit           bench_over = 1'b0;
  bit           apb_trace = 1'b0;
  bit           test_started = 1'b0;
  realtime      core_fall_time = 0.0;
  realtime      apb_fall_time = 0.0;
  longint       core_fall_cycle = 0;

  // REPORTING
  function automatic void fail(input string message);
    if (bench_over) begin
      return;
    end
    errors++;
    $display("[%0t] cycle %0d ERROR: %s", $time, cycle, message);
    if (errors >= MAX_ERRORS) begin
      finish_bench();
    end
  endfunction

  function automatic void finish_bench();
    if (bench_over) begin
      return;
    end
    bench_over = 1'b1;
    $display("[%0t] test %s: %0d records, %0d missing, %0d errors", $time, test_name, received, lost, errors);
    $display("[%0t] statuses since the last clear: OK %0d NOT_IP %0d FRAGMENT %0d WINDOW %0d TRUNCATED %0d STEP_LIMIT %0d MALFORMED %0d OPTIONS %0d",
             $time, status_count[0], status_count[1], status_count[2], status_count[3], status_count[4], status_count[5],
             status_count[6], status_count[7]);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish(0);
  endfunction

  function automatic string describe_difference(input expected_t expected, input logic [511:0] record);
    string text;
    string name;
    int    lsb;
    int    width;
    logic [511:0] mask;
    text = "";
    for (int i = 0; i < FIELD_COUNT; i++) begin
      hsb_model::field_info(i, name, lsb, width);
      mask = hsb_model::field_mask(lsb, width) & expected.care;
      if (((record ^ expected.record) & mask) != '0) begin
        text = {text, $sformatf(" %s exp %0h got %0h;", name, hsb_model::get_field(expected.record, lsb, width),
                                hsb_model::get_field(record, lsb, width))};
      end
    end
    return text;
  endfunction

  // CLOCKS
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "smoke";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    void'($urandom(seed));
    apb_trace = $test$plusargs("apb_trace");
    if (test_name.substr(0, 4) == "reset") begin
      pclk_phase_ns = 1.0 + real'($urandom_range(0, 7999)) / 1000.0;
    end
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin : pclk_source
        real half_ns;
        #(pclk_phase_ns);
        forever begin
          half_ns = pclk_period_ns / 2.0 + pclk_stretch_ns;
          pclk_stretch_ns = 0.0;
          #(half_ns) pclk = ~pclk;
        end
      end
    join_none
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    clk_rise_time = $realtime;
  end

  // RECORD MONITOR
  function automatic void take_record(input logic [511:0] record);
    int found;
    int limit;
    found = -1;
    limit = pending.size();
    for (int i = 0; i < pending.size(); i++) begin
      if (hsb_model::record_matches(pending[i].expected, record) ||
          (pending[i].either && hsb_model::record_matches(pending[i].other, record))) begin
        found = i;
        break;
      end
      if (!pending[i].may_lose) begin
        limit = i + 1;
        break;
      end
    end
    if (found < 0) begin
      if (pending.size() == 0) begin
        fail($sformatf("record with no packet outstanding: status %0d length %0d src %0h", record[3:0],
                       record[23:8], record[287:256]));
      end else begin
        int index;
        index = limit - 1;
        fail($sformatf("record does not match packet %0d (%s)%s", pending[index].serial,
                       pending[index].kind, describe_difference(pending[index].expected, record)));
        pending.delete(index);
      end
      return;
    end
    for (int i = 0; i < found; i++) begin
      void'(pending.pop_front());
      lost++;
    end
    if (!hsb_model::record_matches(pending[0].expected, record)) begin
      taken_next++;
    end
    void'(pending.pop_front());
    received++;
    status_count[record[3:0]]++;
    mac_error_records += int'(record[7]);
    last_record_cycle = cycle;
    if (keep_record_cycles) begin
      record_cycles.push_back(cycle);
    end
  endfunction

  always @(posedge clk) begin
    if (checking) begin
      if ($isunknown(md_valid) || (md_valid && $isunknown(md_data))) begin
        fail("md_valid or md_data unknown");
      end
      if (core_quiet && md_valid) begin
        fail("md_valid high while the core is in reset");
      end
      if (held_valid && !relax_axi) begin
        if (!md_valid) begin
          fail("md_valid fell before the record was taken");
        end else if (md_data != held_data) begin
          fail("md_data changed while waiting for md_ready");
        end
      end
      if (md_valid && md_ready) begin
        take_record(md_data);
      end
      if (md_valid && !md_ready) begin
        stall_cycles++;
      end
      held_valid = md_valid && !md_ready;
      held_data = md_data;
    end else begin
      held_valid = 1'b0;
    end
  end

  // Ready pattern for the metadata port
  always @(negedge clk) begin
    md_ready <= (ready_percent >= 100) ? 1'b1 : (int'($urandom_range(0, 99)) < ready_percent);
  end

  // APB side must stay silent in its own reset
  always @(posedge pclk) begin
    if (apb_quiet && apb_pready) begin
      fail($sformatf("apb_pready high %0.1f ns after presetn fell", $realtime - apb_fall_time));
    end
  end

  // INGRESS DRIVER
  task automatic drive_idle();
    rx_axis_tvalid = 1'b0;
    if (idle_garbage) begin
      for (int i = 0; i < 8; i++) begin
        rx_axis_tdata[i * 32 +: 32] = $urandom;
      end
      rx_axis_tkeep = $urandom;
      rx_axis_tlast = 1'($urandom);
      rx_axis_tuser = 1'($urandom);
    end else begin
      rx_axis_tlast = 1'b0;
      rx_axis_tuser = 1'b0;
    end
  endtask

  function automatic expected_t expect_packet(input hsb_packet packet, input config_t packet_settings);
    expected_t expected;
    expected = hsb_model::expected_record(packet.head(), packet.size(), packet.mac_error, packet_settings);
    if (packet.size() > 65535) begin
      // LENGTH has no specified value past its 16 bits
      expected.care &= ~hsb_model::field_mask(LENGTH_LSB, LENGTH_WIDTH);
    end
    return expected;
  endfunction

  function automatic void register_packet(input hsb_packet packet);
    entry_t entry;
    entry.expected = expect_packet(packet, settings);
    entry.either = settings_open;
    if (settings_open) begin
      entry.other = expect_packet(packet, settings_next);
      window_packets++;
    end
    entry.serial = packet.serial;
    entry.may_lose = packet.may_lose || ingress_lossy;
    entry.first_cycle = cycle;
    entry.kind = packet.kind;
    pending.push_back(entry);
  endfunction

  // One beat per falling edge, the first one at the next falling edge.
  task automatic send_beats(input hsb_packet packet);
    int length;
    int beats;
    int index;
    int valid_bytes;
    length = packet.size();
    beats = (length + 31) / 32 + (packet.zero_keep_tail ? 1 : 0);
    for (int beat = 0; beat < beats; beat++) begin
      @(negedge clk);
      for (int i = 0; i < 32; i++) begin
        index = beat * 32 + i;
        if (index < length) begin
          rx_axis_tdata[i * 8 +: 8] = packet.data[index];
        end else begin
          rx_axis_tdata[i * 8 +: 8] = (packet.tail_fill >= 0) ? 8'(packet.tail_fill) : 8'($urandom);
        end
      end
      rx_axis_tvalid = 1'b1;
      if (beat == beats - 1) begin
        valid_bytes = packet.zero_keep_tail ? 0 : length - beat * 32;
        rx_axis_tlast = 1'b1;
        rx_axis_tkeep = (valid_bytes >= 32) ? 32'hFFFF_FFFF : ((32'd1 << valid_bytes) - 32'd1);
        rx_axis_tuser = packet.mac_error;
      end else begin
        rx_axis_tlast = 1'b0;
        rx_axis_tkeep = idle_garbage ? $urandom : 32'hFFFF_FFFF;
        rx_axis_tuser = idle_garbage ? 1'($urandom) : 1'b0;
      end
      if (beat == 0) begin
        register_packet(packet);
      end
    end
  endtask

  initial begin : ingress_driver
    hsb_packet packet;
    drive_idle();
    forever begin
      if (direct_mode || hold_queue || tx_queue.size() == 0) begin
        @(negedge clk);
        if (!direct_mode) begin
          drive_idle();
        end
      end else begin
        packet = tx_queue.pop_front();
        driver_busy = 1'b1;
        repeat (packet.gap) begin
          @(negedge clk);
          drive_idle();
        end
        send_beats(packet);
        driver_busy = 1'b0;
      end
    end
  end

  task automatic wait_sent();
    while (tx_queue.size() != 0 || driver_busy) begin
      @(negedge clk);
    end
  endtask

  // Waits for every outstanding record; packets that may be lost and never show up are counted as lost.
  // One process does the waiting, so each call compiles to a short request.
  int records_requests = 0;
  int records_answers = 0;
  int records_quiet = 400;
  int records_limit = 200000;

  task automatic wait_records(input int quiet_cycles = 400, input int limit_cycles = 200000);
    records_quiet = quiet_cycles;
    records_limit = limit_cycles;
    records_requests++;
    wait (records_answers == records_requests);
  endtask

  initial begin : record_waiter
    longint start;
    bit     all_losable;
    forever begin
      wait (records_answers != records_requests);
      start = cycle;
      wait_sent();
      while (pending.size() != 0) begin
        @(negedge clk);
        if (cycle - last_record_cycle > records_quiet && cycle - start > records_quiet) begin
          all_losable = 1'b1;
          foreach (pending[i]) begin
            if (!pending[i].may_lose) begin
              all_losable = 1'b0;
            end
          end
          if (all_losable && ready_percent > 0) begin
            lost += pending.size();
            pending.delete();
          end
        end
        if (pending.size() != 0 && (cycle - start > records_limit ||
                                    (ready_percent > 0 && cycle - last_record_cycle > 5000 && cycle - start > 5000))) begin
          fail($sformatf("%0d records missing, first is packet %0d (%s)", pending.size(), pending[0].serial,
                         pending[0].kind));
          pending.delete();
        end
      end
      repeat (20) @(negedge clk);
      records_answers++;
    end
  end

  // APB MASTER
  // One process drives the bus and checks the answers, so each access site compiles to a short request.
  bit           apb_request_pending = 1'b0;
  bit           apb_request_write = 1'b0;
  logic [11:0]  apb_request_address = '0;
  logic [31:0]  apb_request_data = '0;
  bit           apb_request_strict = 1'b0;   // a refusal or abort is an error
  bit           apb_request_compare = 1'b0;  // read data must equal apb_request_expected
  logic [31:0]  apb_request_expected = '0;
  string        apb_request_name = "";
  int           apb_requests = 0;
  int           apb_answers = 0;
  logic [31:0]  apb_answer_data = '0;
  bit           apb_answer_slverr = 1'b0;
  int           apb_answer_waits = 0;
  bit           apb_answer_aborted = 1'b0;
  bit           apb_answer_ready = 1'b0;     // the access ended with apb_pready high

  task automatic apb_request(input bit write, input logic [11:0] address, input logic [31:0] wdata, input bit strict,
                             input bit compare = 1'b0, input logic [31:0] expected = '0, input string name = "");
    wait (!apb_request_pending);
    apb_request_write = write;
    apb_request_address = address;
    apb_request_data = wdata;
    apb_request_strict = strict;
    apb_request_compare = compare;
    apb_request_expected = expected;
    apb_request_name = name;
    apb_request_pending = 1'b1;
    apb_requests++;
    wait (apb_answers == apb_requests);
  endtask

  // Returns aborted when presetn falls during the access, as the bridge is then reset too.
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit slverr, output int waits, output bit aborted);
    apb_request(write, address, wdata, 1'b0);
    rdata = apb_answer_data;
    slverr = apb_answer_slverr;
    waits = apb_answer_waits;
    aborted = apb_answer_aborted;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] value);
    apb_request(1'b0, address, 32'd0, 1'b1);
    value = apb_answer_data;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] value);
    apb_request(1'b1, address, value, 1'b1);
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] value, input string name);
    apb_request(1'b0, address, 32'd0, 1'b1, 1'b1, value, name);
  endtask

  initial begin : apb_master
    forever begin
      wait (apb_request_pending);
      apb_answer_aborted = 1'b0;
      apb_answer_ready = 1'b0;
      apb_answer_slverr = 1'b0;
      apb_answer_data = '0;
      apb_answer_waits = 0;
      @(negedge pclk);
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = apb_request_write;
      apb_paddr = apb_request_address;
      apb_pwdata = apb_request_data;
      @(negedge pclk);
      apb_penable = 1'b1;
      forever begin
        @(posedge pclk);
        if (!presetn) begin
          apb_answer_aborted = 1'b1;
          break;
        end
        if (apb_pready === 1'b1) begin
          break;
        end
        apb_answer_waits++;
        if (apb_answer_waits > APB_TIMEOUT) begin
          fail($sformatf("APB access to %03h not answered after %0d cycles", apb_request_address, apb_answer_waits));
          break;
        end
      end
      apb_answer_ready = (apb_pready === 1'b1);
      apb_answer_data = apb_prdata;
      apb_answer_slverr = apb_pslverr;
      if (!apb_answer_aborted && ($isunknown(apb_prdata) || $isunknown(apb_pslverr))) begin
        fail($sformatf("APB answer to %03h unknown", apb_request_address));
      end
      @(negedge pclk);
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      if (apb_request_write && !apb_answer_slverr && !apb_answer_aborted) begin
        note_write(apb_request_address, apb_request_data);
      end
      if (!apb_answer_slverr && !apb_answer_aborted) begin
        note_waits(apb_answer_waits);
      end
      if (apb_request_strict && (apb_answer_slverr || apb_answer_aborted)) begin
        fail($sformatf("APB %s of %03h refused", apb_request_write ? "write" : "read", apb_request_address));
      end else if (apb_request_compare && apb_answer_data !== apb_request_expected) begin
        fail($sformatf("%s (%03h) reads %08h, expected %08h", apb_request_name, apb_request_address, apb_answer_data,
                       apb_request_expected));
      end
      if (apb_trace) begin
        $display("[%0t] APB %s %03h data %08h pslverr %0d waits %0d aborted %0d", $time, apb_request_write ? "write" : "read",
                 apb_request_address, apb_request_write ? apb_request_data : apb_answer_data, apb_answer_slverr,
                 apb_answer_waits, apb_answer_aborted);
      end
      apb_request_pending = 1'b0;
      apb_answers++;
    end
  end

  function automatic void note_write(input logic [11:0] address, input logic [31:0] value);
    case (address)
      ADDR_CTRL:        settings.ctrl = value & 32'h0000_000F;
      ADDR_VXLAN_PORT:  settings.vxlan_port = value & 32'h0000_FFFF;
      ADDR_GENEVE_PORT: settings.geneve_port = value & 32'h0000_FFFF;
      ADDR_ENGINE:      settings.engine = value & ENGINE_WRITABLE;
      ADDR_VXLAN_PORT2: settings.vxlan_port2 = value & 32'h0000_FFFF;
      default: ;
    endcase
  endfunction

  function automatic void note_waits(input int waits);
    if (waits < apb_min_waits) begin
      apb_min_waits = waits;
    end
    if (waits > apb_max_waits) begin
      apb_max_waits = waits;
    end
  endfunction

  // Setting change with no traffic in the block, then the 8 cycles it needs
  task automatic set_register(input logic [11:0] address, input logic [31:0] value);
    apb_write(address, value);
    repeat (16) @(negedge clk);
  endtask

  task automatic clear_counters();
    for (int address = 'h100; address <= 'h134; address += 4) begin
      apb_write(12'(address), 32'd0);
    end
    lost = 0;
    received = 0;
    stall_cycles = 0;
    mac_error_records = 0;
    foreach (status_count[i]) begin
      status_count[i] = 0;
    end
  endtask

  // RESETS
  function automatic real random_fraction();
    return real'($urandom_range(50, 950)) / 1000.0;
  endfunction

  task automatic wait_core_reset_length();
    repeat (RESET_CLK_CYCLES) @(posedge clk);
  endtask

  task automatic wait_apb_reset_length();
    repeat (RESET_PCLK_CYCLES) @(posedge pclk);
  endtask

  task automatic wait_reset_length();
    fork
      wait_core_reset_length();
      wait_apb_reset_length();
    join
  endtask

  // Record bookkeeping around a core reset: records of packets still in the block are lost.
  // Queued packets wait until the test resumes traffic after the reset.
  task automatic core_reset_begin();
    rst_n = 1'b0;
    relax_axi = 1'b1;
    ingress_lossy = 1'b1;
    hold_queue = 1'b1;
    settings = RESET_CONFIG;
    core_fall_time = $realtime;
    core_fall_cycle = cycle;
    fork
      begin
        repeat (CORE_QUIET_AFTER) @(posedge clk);
        if (!rst_n) begin
          core_quiet = 1'b1;
          foreach (pending[i]) begin
            if (!pending[i].may_lose && ready_percent == 100 && core_fall_cycle - pending[i].first_cycle > 1000) begin
              fail($sformatf("packet %0d (%s) sent %0d cycles before the core reset has no record", pending[i].serial,
                             pending[i].kind, core_fall_cycle - pending[i].first_cycle));
            end
          end
          reset_purged += pending.size();
          pending.delete();
        end
      end
    join_none
  endtask

  // Bench counts restart with the block's counters. Packets sent while the core was in reset leave no record.
  task automatic resume_traffic();
    pending.delete();
    received = 0;
    lost = 0;
    stall_cycles = 0;
    mac_error_records = 0;
    foreach (status_count[i]) begin
      status_count[i] = 0;
    end
    hold_queue = 1'b0;
  endtask

  task automatic core_reset_end();
    rst_n = 1'b1;
    fork
      begin
        repeat (FIRST_CYCLE_AFTER + 1) @(posedge clk);
        if (rst_n) begin
          core_quiet = 1'b0;
        end
        repeat (12) @(posedge clk);
        if (rst_n) begin
          relax_axi = 1'b0;
          ingress_lossy = 1'b0;
        end
      end
    join_none
  endtask

  task automatic apb_reset_begin();
    presetn = 1'b0;
    apb_fall_time = $realtime;
    fork
      begin
        repeat (APB_QUIET_AFTER) @(posedge pclk);
        if (!presetn) begin
          apb_quiet = 1'b1;
        end
      end
    join_none
  endtask

  task automatic apb_reset_end();
    presetn = 1'b1;
    apb_quiet = 1'b0;
  endtask

  // Minimum-length core reset from a random phase
  task automatic pulse_core_reset();
    #(random_fraction() * period_ns);
    core_reset_begin();
    wait_core_reset_length();
    #(random_fraction() * period_ns * 0.9);
    core_reset_end();
  endtask

  task automatic pulse_apb_reset();
    #(random_fraction() * pclk_period_ns);
    apb_reset_begin();
    wait_apb_reset_length();
    #(random_fraction() * pclk_period_ns * 0.9);
    apb_reset_end();
  endtask

  task automatic pulse_both_resets(input int skew_clk_cycles);
    #(random_fraction() * period_ns);
    core_reset_begin();
    repeat (skew_clk_cycles) @(posedge clk);
    #(random_fraction() * period_ns * 0.9);
    apb_reset_begin();
    wait_reset_length();
    #(random_fraction() * period_ns * 0.9);
    if (skew_clk_cycles % 2 == 0) begin
      core_reset_end();
      repeat (skew_clk_cycles) @(posedge clk);
      #(random_fraction() * period_ns * 0.9);
      apb_reset_end();
    end else begin
      apb_reset_end();
      repeat (skew_clk_cycles) @(posedge clk);
      #(random_fraction() * period_ns * 0.9);
      core_reset_end();
    end
  endtask

  // Core logic out of reset and the APB side aware of it
  task automatic settle_after_reset();
    repeat (30) @(posedge clk);
    repeat (12) @(posedge pclk);
  endtask






  // PACKET SHAPES
  function automatic shape_t plain_shape();
    return hsb_factory::plain_shape();
  endfunction

  function automatic shape_t random_shape(input bit allow_long, input bit allow_short = 0);
    return hsb_factory::random_shape(allow_long, allow_short);
  endfunction

  function automatic hsb_packet build(input shape_t shape, input string kind = "");
    return hsb_factory::build(shape, kind, settings);
  endfunction

  function automatic hsb_packet new_packet(input string kind);
    return hsb_factory::new_packet(kind);
  endfunction

  function automatic hsb_packet finished(input hsb_packet packet, input int length = 0);
    return hsb_factory::finished(packet, length);
  endfunction

  function automatic hsb_packet vxlan_walk(input string kind);
    return hsb_factory::vxlan_walk(kind);
  endfunction

  function automatic hsb_packet long_walk(input string kind, input int extensions);
    return hsb_factory::long_walk(kind, extensions);
  endfunction

  // Directed malformed and truncated packets, a few cycles apart
  task automatic send_malformed_set();
    packet_queue_t list;
    list = hsb_factory::malformed_set();
    foreach (list[i]) begin
      send(list[i], 4);
    end
  endtask

  // Queues a list behind a full completion buffer, then releases it with md_ready high while long packets keep
  // the header banks busy with writes. Two long walks go ahead of each packet of the list, so the lanes of its
  // slice are busy when it arrives. Slots go to the slices in turn, and the call sends a multiple of four
  // packets plus shift, so a list sent again with shift 1 meets the next slice with each packet.
  task automatic send_backlog(input packet_queue_t list, input int shift);
    shape_t shape;
    int     next;
    int     batches;
    int     total;
    int     fillers;
    batches = (list.size() + BACKLOG_ITEMS - 1) / BACKLOG_ITEMS;
    total = batches * (BACKLOG_FILLERS + BACKLOG_WRITERS) + 3 * list.size();
    fillers = BACKLOG_FILLERS + (4 - total % 4) % 4 + shift;
    next = 0;
    while (next < list.size()) begin
      ready_percent = 0;
      for (int i = 0; i < fillers; i++) begin
        send_shape(plain_shape(), "backlog filler", 0);
      end
      fillers = BACKLOG_FILLERS;
      for (int count = 0; count < BACKLOG_ITEMS && next < list.size(); count++) begin
        send(long_walk("lane holder", 10), 0);
        send(long_walk("lane holder", 10), 0);
        send(list[next], 0);
        next++;
      end
      wait_sent();
      repeat (200) @(negedge clk);
      ready_percent = 100;
      for (int i = 0; i < BACKLOG_WRITERS; i++) begin
        shape = plain_shape();
        shape.length = 256;
        send_shape(shape, "bank writer", 0);
      end
      wait_records();
    end
  endtask

  // Lanes 1 and 2 of every slice fetch a packet while the scheduler's queue is empty. Packets wait behind a full
  // completion buffer, then go out at the retire rate: each slice gets one or two long walks, which hold its
  // lower lanes, and then its last descriptor of the round. The packets that wait beside the fillers take lane 0
  // in some slices, so the rounds shift them by one slice each time.
  task automatic send_lone_lane_packets();
    set_register(ADDR_ENGINE, ENGINE_ALL_EXTENSIONS);
    for (int lane = 1; lane <= 2; lane++) begin
      for (int shift = 0; shift < 4; shift++) begin
        ready_percent = 0;
        for (int i = 0; i < BACKLOG_FILLERS + shift; i++) begin
          send_shape(plain_shape(), "lone lane filler", 0);
        end
        for (int holder = 0; holder < 4 * lane; holder++) begin
          send(long_walk("lower lane holder", 10), 0);
        end
        for (int slice = 0; slice < 4; slice++) begin
          send(finished(vxlan_walk($sformatf("alone for lane %0d", lane))), 0);
        end
        wait_sent();
        repeat (200) @(negedge clk);
        ready_percent = 100;
        wait_records();
      end
    end
    set_register(ADDR_ENGINE, RESET_CONFIG.engine);
  endtask

  // Queues a packet behind the others
  task automatic send(input hsb_packet packet, input int gap = 0, input bit may_lose = 0);
    packet.gap = gap;
    packet.may_lose = may_lose;
    tx_queue.push_back(packet);
  endtask

  task automatic send_shape(input shape_t shape, input string kind, input int gap = 0, input bit may_lose = 0);
    send(build(shape, kind), gap, may_lose);
  endtask

  // Drives a packet from the next falling edge, outside the queue.
  task automatic send_direct(input hsb_packet packet);
    direct_mode = 1'b1;
    send_beats(packet);
    @(negedge clk);
    drive_idle();
    direct_mode = 1'b0;
  endtask

  // COUNTER CHECKS
  task automatic check_status_counters();
    expect_register(ADDR_ST_WINDOW, status_count[STATUS_WINDOW], "ST_WINDOW");
    expect_register(ADDR_ST_TRUNCATED, status_count[STATUS_TRUNCATED], "ST_TRUNCATED");
    expect_register(ADDR_ST_STEP_LIMIT, status_count[STATUS_STEP_LIMIT], "ST_STEP_LIMIT");
    expect_register(ADDR_ST_MALFORMED, status_count[STATUS_MALFORMED], "ST_MALFORMED");
    expect_register(ADDR_ST_FRAGMENT, status_count[STATUS_FRAGMENT], "ST_FRAGMENT");
    expect_register(ADDR_ST_OPTIONS, status_count[STATUS_OPTIONS], "ST_OPTIONS");
  endtask

  // Packets that went missing were dropped or cut, and every record was counted.
  task automatic check_accounting(input string phase);
    logic [31:0] accepted;
    logic [31:0] noslot;
    logic [31:0] disabled;
    logic [31:0] cut;
    logic [31:0] records;
    apb_read(ADDR_RX_PACKETS, accepted);
    apb_read(ADDR_RX_DROP_NOSLOT, noslot);
    apb_read(ADDR_RX_DROP_DISABLED, disabled);
    apb_read(ADDR_RX_CUT, cut);
    apb_read(ADDR_MD_RECORDS, records);
    $display("[%0t] %s: %0d records, %0d missing; RX_PACKETS %0d RX_DROP_NOSLOT %0d RX_DROP_DISABLED %0d RX_CUT %0d MD_RECORDS %0d",
             $time, phase, received, lost, accepted, noslot, disabled, cut, records);
    if (accepted != received) begin
      fail($sformatf("%s: RX_PACKETS %0d but %0d records", phase, accepted, received));
    end
    if (records != received) begin
      fail($sformatf("%s: MD_RECORDS %0d but %0d records", phase, records, received));
    end
    if (noslot + disabled + cut != lost) begin
      fail($sformatf("%s: %0d packets missing but drops and cuts count %0d", phase, lost, noslot + disabled + cut));
    end
  endtask

  // MODEL SELF-CHECK
  // Hand-worked records of two packets, so a fault in the model shows up against fixed numbers
  task automatic check_model();
    shape_t    shape;
    hsb_packet packet;
    expected_t expected;
    int        saved;
    saved = hsb_factory::next_serial;
    hsb_factory::next_serial = 5;

    // VXLAN over IPv4, inner IPv4 and UDP, 92 bytes
    shape = plain_shape();
    packet = build(shape, "model vxlan");
    expected = hsb_model::expected_record(packet.head(), packet.size(), 1'b0, RESET_CONFIG);
    if (packet.size() != 92 || expected.record[3:0] != STATUS_OK || expected.record[5:4] != 2'd1 ||
        expected.record[23:8] != 16'd92 || expected.record[31:24] != 8'd42 || expected.record[55:32] != 24'h010005 ||
        expected.record[57:56] != 2'd1 || expected.record[64:60] != 5'd4 || expected.record[71:65] != 7'd22 ||
        expected.record[78:72] != 7'd42 || expected.record[87:80] != 8'd17 || expected.record[111:96] != 16'hC005 ||
        expected.record[127:112] != 16'd58 || expected.record[175:128] != 48'h02AA_0000_0006 ||
        expected.record[223:176] != 48'h02BB_0000_0005 || expected.record[251:236] != 16'h0800 ||
        expected.record[287:256] != 32'h0A00_0005 || expected.record[415:384] != 32'h0A64_0001 ||
        expected.care != '1) begin
      fail($sformatf("model: VXLAN record %0h", expected.record));
    end

    // SRv6, one segment, Segments Left 1: the reduced header takes the outer destination
    shape = plain_shape();
    shape.tunnel = TUNNEL_SRV6;
    shape.outer_v6 = 1;
    shape.inner_ethernet = 0;
    shape.segments = 1;
    shape.segments_left = 1;
    packet = build(shape, "model srv6");
    expected = hsb_model::expected_record(packet.head(), packet.size(), 1'b1, RESET_CONFIG);
    if (packet.size() != 106 || expected.record[3:0] != STATUS_OK || expected.record[5:4] != 2'd3 ||
        expected.record[6] != 1'b1 || expected.record[7] != 1'b1 || expected.record[31:24] != 8'd54 ||
        expected.record[55:32] != 24'h04_00_01 || expected.record[64:60] != 5'd3 || expected.record[71:65] != 7'd24 ||
        expected.record[78:72] != 7'd44 || expected.record[255:128] != 128'hFC00_0000_0000_0000_0000_0051_0000_06EE ||
        expected.record[287:256] != 32'h0A00_0006) begin
      fail($sformatf("model: SRv6 record %0h", expected.record));
    end
    hsb_factory::next_serial = saved;
  endtask

  // TESTS
  task automatic test_smoke();
    shape_t shape;
    check_model();
    clear_counters();

    // One of each kind
    shape = plain_shape();
    send_shape(shape, "vxlan v4");
    shape.outer_v6 = 1; shape.inner_v6 = 1; shape.l4 = 1;
    send_shape(shape, "vxlan v6 tcp", 3);
    shape = plain_shape(); shape.outer_vlans = 2; shape.outer_tpid2 = 1; shape.inner_vlans = 1;
    send_shape(shape, "vxlan qinq", 1);
    shape = plain_shape(); shape.inner_vlans = 2; shape.length = 300;
    send_shape(shape, "vxlan two inner tags", 0);
    shape = plain_shape(); shape.tunnel = TUNNEL_GENEVE;
    send_shape(shape, "geneve", 5);
    shape.options = 4; shape.inner_v6 = 1; shape.l4 = 1;
    send_shape(shape, "geneve options", 0);
    shape = plain_shape(); shape.tunnel = TUNNEL_GENEVE; shape.inner_ethernet = 0; shape.outer_v6 = 1;
    send_shape(shape, "geneve ipv4", 2);
    shape.inner_v6 = 1;
    send_shape(shape, "geneve ipv6", 0);
    shape = plain_shape(); shape.tunnel = TUNNEL_SRV6; shape.outer_v6 = 1; shape.inner_ethernet = 0;
    send_shape(shape, "srv6 one segment", 0);
    shape.segments = 3; shape.segments_left = 2; shape.inner_v6 = 1;
    send_shape(shape, "srv6 three segments", 7);
    shape.segments = 2; shape.segments_left = 0; shape.inner_ethernet = 1; shape.inner_v6 = 0;
    send_shape(shape, "srv6 ethernet", 0);
    shape = plain_shape(); shape.tunnel = TUNNEL_NONE;
    send_shape(shape, "ipv4 udp", 4);
    shape.l4 = 1; shape.length = 1000;
    send_shape(shape, "ipv4 tcp long", 0);
    shape = plain_shape(); shape.tunnel = TUNNEL_NONE; shape.outer_v6 = 1; shape.l4 = 2;
    send_shape(shape, "ipv6 icmp", 0);
    shape = plain_shape(); shape.mac_error = 1; shape.length = 97;
    send_shape(shape, "mac error", 0);
    begin
      hsb_packet packet;
      packet = new("arp");
      packet.serial = hsb_factory::next_serial++;
      packet.ethernet(48'hFFFF_FFFF_FFFF, 48'h02_00_00_00_00_09, 16'h0806);
      packet.pad_to(60);
      send(packet, 2);
    end
    wait_records();

    // Random mix
    for (int i = 0; i < 400; i++) begin
      send_shape(random_shape(1'b1, 1'b1), "random", ($urandom_range(0, 3) == 0) ? $urandom_range(0, 12) : 0);
    end
    wait_records();

    // Upper lanes with nothing queued behind them
    send_lone_lane_packets();
    check_accounting("smoke");
    expect_register(ADDR_RX_MAC_ERRORS, 32'(mac_error_records), "RX_MAC_ERRORS");
    if (mac_error_records == 0) begin
      fail("no record carried MAC_ERR");
    end
  endtask

  task automatic test_throughput();
    shape_t shape;
    int     count;
    int     first;
    int     last;
    real    mpps;
    idle_garbage = 1'b0;
    clear_counters();
    keep_record_cycles = 1'b1;
    count = 2400;
    void'($value$plusargs("packets=%d", count));
    for (int i = 0; i < count; i++) begin
      shape = plain_shape();
      shape.tunnel = (i % 2 == 0) ? TUNNEL_VXLAN : TUNNEL_GENEVE;
      send_shape(shape, shape.tunnel == TUNNEL_VXLAN ? "vxlan 92" : "geneve 92", 0, 1'b1);
    end
    wait_records();
    check_accounting("throughput");
    if (record_cycles.size() < count / 2) begin
      fail($sformatf("only %0d records of %0d", record_cycles.size(), count));
      mpps = 0.0;
    end else begin
      first = record_cycles.size() / 8;
      last = record_cycles.size() - 1 - record_cycles.size() / 8;
      mpps = 1000.0 * real'(last - first) / real'(record_cycles[last] - record_cycles[first]);
    end
    if (lost != 0) begin
      $display("[%0t] throughput: %0d of %0d packets dropped", $time, lost, count);
    end
    $display("FIGURE mpps %0.1f", mpps);

    // Mixed tunneled traffic in three beats a packet, at line rate: nothing may be dropped
    clear_counters();
    for (int i = 0; i < count; i++) begin
      shape = random_shape(1'b0);
      shape.tunnel = (i % 3 == 0) ? TUNNEL_VXLAN : (i % 3 == 1) ? TUNNEL_GENEVE : TUNNEL_SRV6;
      shape.outer_v6 = (shape.tunnel == TUNNEL_SRV6) ? 1'b1 : shape.outer_v6;
      shape.length = $urandom_range(65, 96);
      send_shape(shape, "mixed three beats", 0, 1'b1);
    end
    wait_records();
    check_accounting("mixed at line rate");
    if (lost != 0) begin
      fail($sformatf("%0d of %0d packets dropped at one packet every 3 cycles", lost, count));
    end
  endtask

  task automatic test_workload();
    shape_t shape;
    int     count;
    idle_garbage = 1'b0;
    clear_counters();
    count = 2000;
    void'($value$plusargs("packets=%d", count));
    for (int i = 0; i < count; i++) begin
      shape = plain_shape();
      shape.tunnel = TUNNEL_SRV6;
      shape.outer_v6 = 1;
      shape.inner_ethernet = 0;
      send_shape(shape, "srv6 106");
    end
    wait_records();
    check_accounting("workload");
  endtask

  task automatic test_tcp();
    shape_t shape;
    int     count;
    idle_garbage = 1'b0;
    clear_counters();
    count = 2000;
    void'($value$plusargs("packets=%d", count));
    for (int i = 0; i < count; i++) begin
      shape = plain_shape();
      shape.tunnel = (i % 4 == 3) ? TUNNEL_GENEVE : TUNNEL_VXLAN;
      shape.l4 = 1;
      send_shape(shape, "tcp 104");
    end
    wait_records();
    check_accounting("tcp");
  endtask








  task automatic test_malformed();
    clear_counters();
    idle_garbage = 1'b1;
    send_malformed_set();
    wait_records();

    // Step limits and extension enables
    set_register(ADDR_ENGINE, 32'h88A8_03E0 | 32'd3);
    send(finished(vxlan_walk("step limit 3"), 0), 2);
    send(long_walk("hop-by-hop chain, limit 3", 6), 2);
    wait_records();
    set_register(ADDR_ENGINE, 32'h88A8_03E0 | 32'd11);
    send(long_walk("chain of 12, limit 11", 9), 2);
    send(long_walk("chain of 11, limit 11", 8), 2);
    wait_records();
    for (int round = 0; round < 4; round++) begin
      packet_queue_t list;
      for (int i = 0; i < 12; i++) begin
        list.push_back(long_walk((i % 2 == 0) ? "chain of 12, limit 11" : "chain of 11, limit 11", 9 - i % 2));
      end
      send_backlog(list, 1);
    end
    set_register(ADDR_ENGINE, 32'h88A8_03E0 | 32'd17);
    send(long_walk("chain of 12, limit 17", 9), 2);
    send(long_walk("chain past window, limit 17", 10), 2);
    wait_records();
    set_register(ADDR_ENGINE, 32'h88A8_03E0 | 32'd0);
    send(long_walk("chain of 12, limit 0", 9), 2);
    wait_records();
    set_register(ADDR_ENGINE, RESET_CONFIG.engine);
    send(long_walk("hop-by-hop disabled", 4), 2);
    wait_records();

    // Every case on every lane: each round moves the cases one slice on and six places down the list
    for (int round = 0; round < 12; round++) begin
      packet_queue_t list;
      list = hsb_factory::malformed_set();
      list = {list, hsb_factory::lane_set()};
      while (list.size() % 4 != 0) begin
        list.push_back(finished(vxlan_walk("list padding")));
      end
      for (int i = 0; i < 6 * round; i++) begin
        list.push_back(list.pop_front());
      end
      send_backlog(list, 1);
    end

    // Status counters over the whole run
    check_status_counters();
    check_accounting("malformed");
  endtask


  // Fills every slot of every slice with long packets, then lets them drain.
  task automatic fill_all_slots(input int count, input string kind);
    shape_t shape;
    ready_percent = 0;
    for (int i = 0; i < count; i++) begin
      shape = plain_shape();
      shape.inner_vlans = 0;
      shape.length = 300;
      send_shape(shape, kind, 0, 1'b1);
    end
    wait_sent();
    repeat (200) @(negedge clk);
    ready_percent = 100;
    wait_records();
  endtask

  // Short frames and an empty one, with the gaps that each is sent after
  function automatic packet_queue_t short_frames();
    packet_queue_t list;
    hsb_packet     packet;
    shape_t        shape;

    // 64-byte VXLAN: the inner IPv4 header would start at the end of the frame
    shape = plain_shape();
    shape.length = 64;
    list.push_back(build(shape, "vxlan 64"));
    list[$].gap = 1;
    shape = plain_shape();
    shape.length = 300;
    list.push_back(build(shape, "long flow b"));
    shape = plain_shape();
    shape.length = 70;
    list.push_back(build(shape, "vxlan 70"));
    shape.length = 86;
    list.push_back(build(shape, "vxlan 86"));
    shape.length = 90;
    list.push_back(build(shape, "vxlan 90"));
    shape.length = 96;
    shape.l4 = 1;
    list.push_back(build(shape, "vxlan 96 tcp"));
    shape = plain_shape();
    shape.tunnel = TUNNEL_GENEVE;
    shape.options = 2;
    shape.length = 65;
    list.push_back(build(shape, "geneve 65"));
    shape = plain_shape();
    shape.tunnel = TUNNEL_SRV6;
    shape.outer_v6 = 1;
    shape.inner_ethernet = 0;
    shape.segments = 2;
    shape.length = 90;
    list.push_back(build(shape, "srv6 90"));
    shape.length = 110;
    list.push_back(build(shape, "srv6 110"));
    shape = plain_shape();
    shape.tunnel = TUNNEL_NONE;
    shape.l4 = 1;
    shape.length = 45;
    list.push_back(build(shape, "ipv4 45"));
    shape.length = 300;
    list.push_back(build(shape, "long flow c"));

    // 64 bytes in two beats and an empty last beat
    shape = plain_shape();
    shape.length = 64;
    packet = build(shape, "vxlan 64 empty tail");
    packet.zero_keep_tail = 1;
    list.push_back(packet);
    shape.length = 33;
    list.push_back(build(shape, "vxlan 33"));

    // One beat with tkeep all zero: nothing stored
    packet = new_packet("empty packet");
    packet.zero_keep_tail = 1;
    packet.gap = 2;
    list.push_back(packet);
    return list;
  endfunction

  task automatic test_shortframe();
    packet_queue_t list;
    clear_counters();
    idle_garbage = 1'b1;
    fill_all_slots(210, "long filler");
    check_accounting("slot fill");

    for (int round = 0; round < 3; round++) begin
      list = short_frames();
      foreach (list[i]) begin
        send(list[i], list[i].gap);
      end
      wait_records();
    end

    // The same frames on every lane
    for (int round = 0; round < 12; round++) begin
      list = short_frames();
      for (int i = 0; i < 5 * round; i++) begin
        list.push_back(list.pop_front());
      end
      send_backlog(list, 1);
    end

    // Lengths past the beat index: 2,049 beats, then a frame right behind it
    send(hsb_factory::oversize("oversize 2049 beats", 20), 2);
    send(finished(vxlan_walk("behind the oversize packet")), 0);
    wait_records();
    check_status_counters();
    check_accounting("shortframe");
  endtask

  // Long Geneve packets on eleven-step walks fill the block, then drain while more of them keep the header
  // banks busy with writes. The lanes then fall behind dispatch and slices run out of descriptor credits.
  task automatic test_credits();
    shape_t    shape;
    hsb_packet packet;
    int        total;
    clear_counters();
    idle_garbage = 1'b0;
    total = 0;
    for (int phase = 0; phase < 4; phase++) begin
      ready_percent = 0;
      for (int i = 0; i < 200; i++) begin
        if (i % 16 != 15) begin
          packet = hsb_factory::long_walk_geneve("geneve long walk");
        end else begin
          shape = plain_shape();
          shape.tunnel = TUNNEL_GENEVE;
          shape.options = 8;
          shape.length = 416;
          packet = build(shape, "geneve long");
        end
        send(packet, 0, 1'b1);
        total++;
      end
      wait_sent();
      repeat (100) @(negedge clk);
      ready_percent = 100;
      for (int i = 0; i < 300; i++) begin
        if (i % 16 != 15) begin
          packet = hsb_factory::long_walk_geneve("geneve long walk");
        end else begin
          shape = plain_shape();
          shape.tunnel = TUNNEL_GENEVE;
          shape.options = 8;
          shape.length = 256;
          packet = build(shape, "geneve 256");
        end
        send(packet, 0, 1'b1);
        total++;
      end
      wait_sent();
      ready_percent = 100;
      wait_records();
    end
    check_accounting("credits");
    if (received < total / 2) begin
      fail($sformatf("only %0d of %0d packets came through", received, total));
    end
  endtask

  // Capacity of the block with md_ready low: 64 completion entries and 128 slots.
  task automatic fill_and_count(output int accepted);
    shape_t      shape;
    logic [31:0] value;
    clear_counters();
    ready_percent = 0;
    for (int i = 0; i < 300; i++) begin
      shape = plain_shape();
      shape.tunnel = (i % 2 == 0) ? TUNNEL_VXLAN : TUNNEL_GENEVE;
      send_shape(shape, "fill", 0, 1'b1);
    end
    wait_sent();
    repeat (300) @(negedge clk);
    apb_read(ADDR_RX_PACKETS, value);
    accepted = value;
    ready_percent = 100;
    wait_records();
    check_accounting("fill");
  endtask

  task automatic test_drops();
    shape_t      shape;
    int          first_fill;
    int          second_fill;
    logic [31:0] stalls;
    clear_counters();
    idle_garbage = 1'b1;

    // Packets while RX_ENABLE is low
    set_register(ADDR_CTRL, 32'h0000_000E);
    for (int i = 0; i < 20; i++) begin
      send_shape(random_shape(1'b0), "rx disabled", $urandom_range(0, 3), 1'b1);
    end
    wait_sent();
    repeat (50) @(negedge clk);
    set_register(ADDR_CTRL, 32'h0000_000F);
    expect_register(ADDR_RX_DROP_DISABLED, 32'd20, "RX_DROP_DISABLED");
    for (int i = 0; i < 20; i++) begin
      send_shape(random_shape(1'b1), "rx enabled", $urandom_range(0, 3));
    end
    wait_records();
    if (lost != 20) begin
      fail($sformatf("%0d packets missing while RX_ENABLE was low, expected 20", lost));
    end
    check_accounting("rx disabled");

    // Slot exhaustion with md_ready held low, twice
    fill_and_count(first_fill);
    fill_and_count(second_fill);
    $display("[%0t] packets taken with md_ready low: %0d, then %0d", $time, first_fill, second_fill);
    if (first_fill < 192 || first_fill > 200 || second_fill != first_fill) begin
      fail($sformatf("block took %0d and %0d packets with md_ready low, expected 192 to 200 both times",
                     first_fill, second_fill));
    end

    // Long stall with traffic at line rate, then a random ready
    clear_counters();
    ready_percent = 0;
    for (int i = 0; i < 1200; i++) begin
      shape = plain_shape();
      shape.tunnel = (i % 3 == 0) ? TUNNEL_GENEVE : TUNNEL_VXLAN;
      send_shape(shape, "stalled", 0, 1'b1);
    end
    wait_sent();
    ready_percent = 40;
    for (int i = 0; i < 1200; i++) begin
      send_shape(random_shape(1'b0), "random ready", 0, 1'b1);
    end
    wait_sent();
    ready_percent = 100;
    wait_records();
    check_accounting("stall");
    apb_read(ADDR_MD_STALLS, stalls);
    if (stalls != stall_cycles) begin
      fail($sformatf("MD_STALLS %0d, bench counted %0d", stalls, stall_cycles));
    end
    if (lost == 0) begin
      fail("no packet was dropped for lack of a slot");
    end
  endtask

  // CORE RESET
  task automatic random_traffic(input int count, input int max_gap);
    for (int i = 0; i < count; i++) begin
      send_shape(random_shape(1'b1), "random", $urandom_range(0, max_gap));
    end
  endtask

  // Checks after a core reset: settings back to reset values and counters from zero.
  task automatic check_after_core_reset();
    expect_register(ADDR_CTRL, RESET_CONFIG.ctrl, "CTRL after core reset");
    expect_register(ADDR_VXLAN_PORT, RESET_CONFIG.vxlan_port, "VXLAN_PORT after core reset");
    expect_register(ADDR_ENGINE, RESET_CONFIG.engine, "ENGINE after core reset");
    expect_register(ADDR_MD_RECORDS, 32'd0, "MD_RECORDS after core reset");
    expect_register(ADDR_RX_PACKETS, 32'd0, "RX_PACKETS after core reset");
  endtask

  // Release in the first half of a clk cycle, so the k-th falling edge after it drives the beat that
  // the (k-1)-th rising edge after the release samples.
  task automatic release_core_early_half();
    @(posedge clk);
    #(period_ns * (0.05 + 0.4 * random_fraction()));
    core_reset_end();
  endtask

  // Outcome of a packet whose first beat the rising edge offset cycles after the release samples:
  // 0 ignored in reset, 1 cut, 2 taken.
  task automatic first_beat_after_reset(input int offset, output int outcome);
    hsb_packet   packet;
    logic [31:0] cut;
    #(random_fraction() * period_ns);
    core_reset_begin();
    wait_core_reset_length();
    idle_garbage = 1'b0;
    direct_mode = 1'b1;
    release_core_early_half();
    resume_traffic();
    packet = finished(vxlan_walk($sformatf("first beat %0d after reset", offset)));
    packet.may_lose = 1'b1;
    repeat (offset) begin
      @(negedge clk);
      drive_idle();
    end
    send_direct(packet);
    settle_after_reset();
    wait_records(200);
    apb_read(ADDR_RX_CUT, cut);
    begin
      logic [31:0] accepted;
      logic [31:0] noslot;
      logic [31:0] disabled;
      apb_read(ADDR_RX_PACKETS, accepted);
      apb_read(ADDR_RX_DROP_NOSLOT, noslot);
      apb_read(ADDR_RX_DROP_DISABLED, disabled);
      $display("[%0t] first beat %0d cycles after the release: %0d records, RX_CUT %0d RX_PACKETS %0d RX_DROP_NOSLOT %0d RX_DROP_DISABLED %0d",
               $time, offset, received, cut, accepted, noslot, disabled);
    end
    if (received > 0) begin
      outcome = 2;
    end else if (cut == 1) begin
      outcome = 1;
    end else begin
      outcome = 0;
    end
    if (received > 0 && cut != 0) begin
      fail($sformatf("packet at %0d after reset both taken and counted in RX_CUT", offset));
    end
    if (cut > 1) begin
      fail($sformatf("RX_CUT %0d after one packet", cut));
    end
    idle_garbage = 1'b1;
  endtask

  // A packet in progress across the release and the next one right behind it
  task automatic cut_tail(input int beats, input int release_after_beat, input int expect_cut, input string name);
    hsb_packet   long_packet;
    hsb_packet   next_packet;
    shape_t      shape;
    logic [31:0] cut;
    #(random_fraction() * period_ns);
    core_reset_begin();
    wait_core_reset_length();
    idle_garbage = 1'b0;
    shape = plain_shape();
    shape.length = beats * 32;
    long_packet = build(shape, {name, ", cut packet"});
    long_packet.may_lose = 1'b1;
    shape = plain_shape();
    next_packet = build(shape, {name, ", next packet"});
    direct_mode = 1'b1;
    fork
      begin
        send_beats(long_packet);
        send_beats(next_packet);
        @(negedge clk);
        drive_idle();
      end
      begin
        repeat (release_after_beat + 1) @(negedge clk);
        release_core_early_half();
        resume_traffic();
      end
    join
    direct_mode = 1'b0;
    pending[pending.size() - 1].may_lose = 1'b0;
    settle_after_reset();
    wait_records(200);
    apb_read(ADDR_RX_CUT, cut);
    if (cut != expect_cut) begin
      fail($sformatf("%s: RX_CUT %0d, expected %0d", name, cut, expect_cut));
    end
    if (received != 1) begin
      fail($sformatf("%s: %0d records, expected the packet behind the cut one", name, received));
    end
    idle_garbage = 1'b1;
  endtask

  // A packet taken before the reset, cut by it at its sixth beat, and one right behind it
  task automatic cut_across_reset();
    hsb_packet   long_packet;
    hsb_packet   next_packet;
    shape_t      shape;
    logic [31:0] cut;
    shape = plain_shape();
    shape.length = 100 * 32;
    long_packet = build(shape, "100-beat packet cut by the reset");
    long_packet.may_lose = 1'b1;
    shape = plain_shape();
    next_packet = build(shape, "packet behind the cut one");
    direct_mode = 1'b1;
    fork
      begin
        send_beats(long_packet);
        send_beats(next_packet);
        @(negedge clk);
        drive_idle();
      end
      begin
        repeat (5) @(negedge clk);
        pulse_core_reset();
        resume_traffic();
      end
    join
    direct_mode = 1'b0;
    pending[pending.size() - 1].may_lose = 1'b0;
    settle_after_reset();
    wait_records(200);
    apb_read(ADDR_RX_CUT, cut);
    if (cut != 1) begin
      fail($sformatf("100-beat packet cut by the reset: RX_CUT %0d, expected 1", cut));
    end
    if (received != 1) begin
      fail($sformatf("100-beat packet cut by the reset: %0d records, expected 1", received));
    end
  endtask

  // Long walks queued behind a full completion buffer. When md_ready goes high they are dispatched at the
  // retire rate, faster than one lane finishes them, so all three lanes of every slice take walks.
  task automatic queue_walk_burst(input string kind, input int walks, input bit may_lose);
    ready_percent = 0;
    for (int i = 0; i < BACKLOG_FILLERS; i++) begin
      send_shape(plain_shape(), {kind, " filler"}, 0, may_lose);
    end
    for (int i = 0; i < walks; i++) begin
      send(long_walk(kind, 10 - i % 3), 0, may_lose);
    end
    wait_sent();
    repeat (200) @(negedge clk);
  endtask

  // Core reset that reaches the lanes in mid-walk, then the first packets after it on every lane
  task automatic reset_in_walks(input int delay);
    set_register(ADDR_ENGINE, ENGINE_ALL_EXTENSIONS);
    queue_walk_burst("walk cut by the reset", WALK_BURST, 1'b1);
    ready_percent = 100;
    repeat (delay) @(negedge clk);
    pulse_core_reset();

    // Nothing of the old packets may come out
    settle_after_reset();
    check_after_core_reset();
    for (int address = 'h100; address <= 'h134; address += 4) begin
      expect_register(12'(address), 32'd0, "counter after a reset in mid-walk");
    end
    resume_traffic();
    repeat (200) @(negedge clk);

    // Every lane walks again, each record against the model
    set_register(ADDR_ENGINE, ENGINE_ALL_EXTENSIONS);
    queue_walk_burst("walk after the reset", WALK_BURST, 1'b0);
    ready_percent = 100;
    wait_records();
    check_status_counters();
    check_accounting("after a reset in mid-walk");
  endtask

  // APB write across a core reset that falls k pclk cycles into it, then accesses during the reset.
  task automatic apb_across_core_reset(input int k);
    logic [31:0] data;
    bit          slverr;
    bit          aborted;
    int          waits;
    fork
      // TPID2 only, which the traffic never uses, as the write may land before or after the reset
      apb_transfer(1'b1, ADDR_ENGINE, {16'h9100 + 16'(k), RESET_CONFIG.engine[15:0]}, data, slverr, waits, aborted);
      begin
        repeat (k) @(posedge pclk);
        #(real'($urandom_range(0, 9)) * period_ns + random_fraction() * period_ns);
        core_reset_begin();
      end
    join
    settings = RESET_CONFIG;

    // Refused at once once the APB side has seen the reset
    while ($realtime < core_fall_time + 8.0 * pclk_period_ns) begin
      @(posedge pclk);
    end
    apb_transfer(1'b0, ADDR_ID, 32'd0, data, slverr, waits, aborted);
    if (!slverr || data != 32'd0 || waits > 2) begin
      fail($sformatf("read during core reset: pslverr %0d prdata %08h after %0d waits", slverr, data, waits));
    end
    apb_transfer(1'b1, ADDR_VXLAN_PORT, 32'd1111, data, slverr, waits, aborted);
    if (!slverr || waits > 2) begin
      fail($sformatf("write during core reset: pslverr %0d after %0d waits", slverr, waits));
    end
  endtask

  task automatic test_reset_core();
    int          outcome[10];
    int          first_taken;
    logic [31:0] data;
    bit          slverr;
    bit          aborted;
    int          waits;

    // First beat at each cycle after the release, idle before
    first_taken = -1;
    for (int offset = 0; offset < 10; offset++) begin
      first_beat_after_reset(offset, outcome[offset]);
      if (outcome[offset] == 2 && first_taken < 0) begin
        first_taken = offset;
      end
    end
    $display("[%0t] first beat after the core reset, outcome by cycle (0 ignored, 1 cut, 2 taken): %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d",
             $time, outcome[0], outcome[1], outcome[2], outcome[3], outcome[4], outcome[5], outcome[6], outcome[7],
             outcome[8], outcome[9]);
    if (first_taken != FIRST_CYCLE_AFTER) begin
      fail($sformatf("first packet taken %0d cycles after the first edge that samples rst_n high, expected %0d",
                     first_taken, FIRST_CYCLE_AFTER));
      first_taken = FIRST_CYCLE_AFTER;
    end
    for (int offset = 0; offset < 10; offset++) begin
      int wanted;
      wanted = (offset >= first_taken) ? 2 : (offset + 2 >= first_taken) ? 1 : 0;
      if (outcome[offset] != wanted) begin
        fail($sformatf("first beat %0d cycles after the release: outcome %0d, expected %0d", offset, outcome[offset],
                       wanted));
      end
    end

    // Last beat in the last cycle of the reset, last beat in the first cycle after it, a long tail
    cut_tail(12, 11 - first_taken, 0, "last beat in the last reset cycle");
    cut_tail(12, 10 - first_taken, 1, "last beat in the first cycle");
    cut_tail(47, 5, 1, "47-beat packet released at beat 5");
    cut_across_reset();

    // Mid-traffic resets at random times, with settings changed before each. Every other reset comes with
    // md_ready held low, so records wait in the output buffer and the completion SRAMs when it falls.
    for (int round = 0; round < 4; round++) begin
      set_register(ADDR_VXLAN_PORT, 32'd8472);
      set_register(ADDR_ENGINE, 32'h88A8_03C5);
      ready_percent = (round % 2 == 0) ? 0 : 100;
      random_traffic(60, 3);
      repeat ($urandom_range(50, 250)) @(negedge clk);
      pulse_core_reset();
      ready_percent = 100;
      settle_after_reset();
      check_after_core_reset();
      resume_traffic();
      wait_records();
      check_accounting("after core reset");
    end

    // Resets in mid-walk. Four to seven lanes are walking when each of these resets reaches the slices, and
    // together the resets catch each of the twelve lanes in mid-walk at least twice.
    foreach (WALK_RESET_DELAYS[i]) begin
      reset_in_walks(WALK_RESET_DELAYS[i]);
    end

    // Access across a core reset in each pclk cycle of the transfer, and one in the first cycle after it
    for (int k = 0; k < 16; k++) begin
      random_traffic(10, 6);
      if (apb_trace) begin
        $display("[%0t] core reset %0d pclk cycles into an access", $time, k);
      end
      apb_across_core_reset(k);
      wait_core_reset_length();
      #(random_fraction() * period_ns * 0.9);
      core_reset_end();
      apb_transfer(1'b1, ADDR_GENEVE_PORT, 32'd7000 + k, data, slverr, waits, aborted);
      settle_after_reset();
      expect_register(ADDR_GENEVE_PORT, slverr ? RESET_CONFIG.geneve_port : 32'd7000 + k,
                      "GENEVE_PORT after the first write");
      expect_register(ADDR_VXLAN_PORT, RESET_CONFIG.vxlan_port, "VXLAN_PORT after core reset");
      set_register(ADDR_GENEVE_PORT, RESET_CONFIG.geneve_port);
      resume_traffic();
      wait_records();
      check_accounting("after core reset in an access");
    end
  endtask

  // APB RESET
  task automatic test_reset_apb();
    logic [31:0] data;
    bit          slverr;
    bit          aborted;
    int          waits;
    logic [31:0] engine_old;
    logic [31:0] engine_new;
    int          total_sent;
    clear_counters();
    total_sent = 0;
    ready_percent = 80;
    for (int k = 0; k < 16; k++) begin
      // Traffic keeps running through the APB reset; its TPID2 tags are never used.
      random_traffic(40, 8);
      total_sent += 40;
      engine_old = settings.engine;
      engine_new = {(engine_old[31:16] == 16'h88A8) ? 16'h9100 : 16'h88A8, engine_old[15:0]};
      fork
        begin
          if (k % 2 == 0) begin
            apb_transfer(1'b1, ADDR_ENGINE, engine_new, data, slverr, waits, aborted);
          end else begin
            apb_transfer(1'b0, ADDR_ID, 32'd0, data, slverr, waits, aborted);
          end
        end
        begin
          repeat (k) @(posedge pclk);
          #(real'($urandom_range(0, 9)) * period_ns + random_fraction() * period_ns);
          apb_reset_begin();
          if (k % 4 != 1) begin
            wait_apb_reset_length();
            #(random_fraction() * pclk_period_ns * 0.9);
            apb_reset_end();
          end
        end
      join
      if (!aborted && (slverr || (k % 2 == 1 && data != BLOCK_ID))) begin
        fail($sformatf("access finished before presetn fell: pslverr %0d prdata %08h", slverr, data));
      end

      // An access held through the reset is answered only after it
      if (k % 4 == 1) begin
        repeat (APB_QUIET_AFTER + 1) @(posedge pclk);
        fork
          begin
            wait_apb_reset_length();
            #(random_fraction() * pclk_period_ns * 0.9);
            apb_reset_end();
          end
          begin
            @(negedge pclk);
            apb_psel = 1'b1;
            apb_pwrite = 1'b0;
            apb_paddr = ADDR_ID;
            @(negedge pclk);
            apb_penable = 1'b1;
            wait (presetn == 1'b1);
            waits = 0;
            while (1) begin
              @(posedge pclk);
              if (apb_pready) begin
                if (apb_pslverr || apb_prdata != BLOCK_ID) begin
                  fail($sformatf("access held through presetn: pslverr %0d prdata %08h", apb_pslverr, apb_prdata));
                end
                break;
              end
              waits++;
              if (waits > APB_TIMEOUT) begin
                fail("access held through presetn never answered");
                break;
              end
            end
            @(negedge pclk);
            apb_psel = 1'b0;
            apb_penable = 1'b0;
          end
        join
      end else begin
        // Access from the first pclk cycle after the release
        repeat (k % 4) @(posedge pclk);
        apb_transfer(1'b0, ADDR_ID, 32'd0, data, slverr, waits, aborted);
        if (slverr || data != BLOCK_ID) begin
          fail($sformatf("read %0d pclk cycles after presetn: pslverr %0d prdata %08h", k % 4, slverr, data));
        end
      end

      // The write that was cut may or may not have been done
      apb_read(ADDR_ENGINE, data);
      if (data != engine_old && data != engine_new) begin
        fail($sformatf("ENGINE %08h after a write cut by presetn, expected %08h or %08h", data, engine_old,
                       engine_new));
      end
      settings.engine = data;
      expect_register(ADDR_CTRL, RESET_CONFIG.ctrl, "CTRL after APB reset");
    end
    ready_percent = 100;
    wait_records();
    check_accounting("apb reset");
    if (lost != 0 || received != total_sent) begin
      fail($sformatf("%0d of %0d packets came through an APB reset", received, total_sent));
    end
  endtask

  // BOTH RESETS
  task automatic test_reset_both();
    logic [31:0] data;
    bit          slverr;
    bit          aborted;
    int          waits;
    for (int k = 0; k < 12; k++) begin
      set_register(ADDR_VXLAN_PORT, 32'd8472);
      random_traffic(30, 4);
      repeat ($urandom_range(20, 120)) @(negedge clk);
      fork
        apb_transfer(1'(k % 2), ADDR_ENGINE, 32'h88A8_03C7, data, slverr, waits, aborted);
        begin
          repeat (k) @(posedge pclk);
          #(random_fraction() * pclk_period_ns);
          pulse_both_resets(k % 5);
        end
      join

      // Access in the first pclk cycle after both are released: refused with no effect, or done
      apb_transfer(1'b1, ADDR_GENEVE_PORT, 32'd7100 + k, data, slverr, waits, aborted);
      if (aborted) begin
        fail("access after both resets aborted");
      end
      settle_after_reset();
      expect_register(ADDR_GENEVE_PORT, slverr ? RESET_CONFIG.geneve_port : 32'd7100 + k,
                      "GENEVE_PORT after the first write");
      expect_register(ADDR_ENGINE, RESET_CONFIG.engine, "ENGINE after both resets");
      check_after_core_reset();
      set_register(ADDR_GENEVE_PORT, RESET_CONFIG.geneve_port);

      // Packets held during the reset go in now, with reset settings
      resume_traffic();
      wait_records();
      check_accounting("after both resets");
    end
  endtask

  // RESETS ACROSS ONE ACCESS
  // Moves the pclk rising edges to the given fraction of a clk period after the clk rising edges. Only one
  // half period of pclk is stretched, and no access may be in progress.
  task automatic shift_pclk_phase(input real fraction);
    real lag;
    @(posedge pclk);
    lag = fraction * period_ns - ($realtime - clk_rise_time);
    while (lag < 0.0) begin
      lag += period_ns;
    end
    pclk_stretch_ns = lag;
    repeat (2) @(posedge pclk);
  endtask

  function automatic real pclk_phase_fraction();
    real lag;
    lag = ($realtime - clk_rise_time) / period_ns;
    return lag - $floor(lag);
  endfunction

  task automatic wait_setup_edge();
    do begin
      @(posedge pclk);
    end while (!apb_psel);
  endtask

  task automatic wait_access_edge();
    do begin
      @(posedge pclk);
    end while (!(apb_psel && apb_penable));
  endtask

  // Reads VXLAN_PORT2 until the APB side has seen the core reset end, and expects its reset value.
  task automatic expect_port2_after_core_reset(input string name);
    logic [31:0] data;
    bit          slverr;
    bit          aborted;
    int          waits;
    for (int attempt = 0; attempt < REFUSED_READS; attempt++) begin
      apb_transfer(1'b0, ADDR_VXLAN_PORT2, 32'd0, data, slverr, waits, aborted);
      if (!slverr) begin
        break;
      end
      if (data != 32'd0) begin
        fail($sformatf("%s: read refused with prdata %08h", name, data));
      end
    end
    if (slverr) begin
      fail($sformatf("%s: VXLAN_PORT2 still refused after %0d reads", name, REFUSED_READS));
    end else if (data != RESET_CONFIG.vxlan_port2) begin
      fail($sformatf("%s: VXLAN_PORT2 reads %08h, expected its reset value %08h", name, data,
                     RESET_CONFIG.vxlan_port2));
    end
  endtask

  // Read with a minimum-length core reset falling offset clk periods after its first access edge, and
  // VXLAN_PORT2 written just before. Outcome: 0 wrong, 1 answered, 2 refused.
  task automatic read_across_core_reset(input logic [11:0] address, input int offset, input real phase,
                                       output int outcome);
    logic [31:0] data;
    bit          slverr;
    bit          aborted;
    int          waits;
    realtime     read_end;
    realtime     release_time;
    string       name;
    name = $sformatf("core reset %0d clk cycles into a read of %03h, pclk phase %0.1f", offset, address, phase);
    apb_write(ADDR_VXLAN_PORT2, SWEEP_VALUE);
    fork
      begin
        apb_transfer(1'b0, address, 32'd0, data, slverr, waits, aborted);
        read_end = $realtime;
      end
      begin
        wait_access_edge();
        #(real'(offset) * period_ns);
        core_reset_begin();
        wait_core_reset_length();
        #(random_fraction() * period_ns * 0.9);
        core_reset_end();
        release_time = $realtime;
      end
    join

    // Ended, and before the release
    if (read_end > release_time) begin
      fail($sformatf("%s: access still waiting when rst_n rose", name));
    end
    if (address == ADDR_VXLAN_PORT2 && !slverr && data == SWEEP_VALUE) begin
      outcome = 1;
    end else if (slverr && (data == 32'd0 || address != ADDR_VXLAN_PORT2)) begin
      outcome = 2;
    end else begin
      outcome = 0;
      $display("[%0t] %s: pslverr %0d prdata %08h after %0d waits", $time, name, slverr, data, waits);
    end

    expect_port2_after_core_reset(name);
  endtask

  // VXLAN_PORT2 at every offset in every pclk phase. The unmapped address takes every fifth offset in each
  // phase, which covers each offset once and keeps the run short.
  task automatic test_reset_core_sweep();
    logic [11:0] addresses[2];
    int          outcome;
    int          answered;
    int          refused;
    int          unmapped_errors;
    int          wrong;
    int          tries;
    real         start_phase;
    real         fraction;
    @(posedge pclk);
    start_phase = pclk_phase_fraction();
    addresses = '{ADDR_VXLAN_PORT2, ADDR_UNMAPPED};
    answered = 0;
    refused = 0;
    unmapped_errors = 0;
    wrong = 0;
    tries = 0;
    for (int phase = 0; phase < SWEEP_PHASES; phase++) begin
      fraction = (real'(phase) + 0.5) / real'(SWEEP_PHASES);
      shift_pclk_phase(fraction);
      for (int offset = 0; offset < CORE_SWEEP_OFFSETS; offset++) begin
        foreach (addresses[i]) begin
          if (addresses[i] == ADDR_UNMAPPED && offset % SWEEP_PHASES != phase) begin
            continue;
          end
          read_across_core_reset(addresses[i], offset, fraction, outcome);
          tries++;
          if (outcome == 0) begin
            wrong++;
          end else if (addresses[i] == ADDR_UNMAPPED) begin
            unmapped_errors++;
          end else if (outcome == 1) begin
            answered++;
          end else begin
            refused++;
          end
        end
      end
    end
    shift_pclk_phase(start_phase);
    resume_traffic();
    $display("[%0t] core reset across a read: offsets 0 to %0d clk cycles at %0d pclk phases, %0d reads; VXLAN_PORT2 answered with its value %0d, refused %0d; %03h ended with pslverr %0d; wrong %0d",
             $time, CORE_SWEEP_OFFSETS - 1, SWEEP_PHASES, tries, answered, refused, ADDR_UNMAPPED, unmapped_errors,
             wrong);
    if (wrong != 0) begin
      fail($sformatf("%0d of %0d reads across a core reset ended without pslverr and without the register's value",
                     wrong, tries));
    end
  endtask

  // Write or read of VXLAN_PORT2 with a minimum-length APB reset falling offset and a half clk periods
  // after its setup edge, then a read in the first pclk cycle after the release. The half period keeps
  // presetn off the pclk edges. Value is the register's content before and after.
  task automatic access_across_apb_reset(input bit write, input int offset, input real phase,
                                         inout logic [31:0] value, output bit completed);
    logic [31:0] next_value;
    logic [31:0] data;
    logic [31:0] after;
    bit          slverr;
    bit          aborted;
    bit          after_slverr;
    bit          after_aborted;
    int          waits;
    string       name;
    name = $sformatf("presetn %0d.5 clk cycles into a %s of VXLAN_PORT2, pclk phase %0.1f", offset,
                     write ? "write" : "read", phase);
    next_value = {16'd0, ~value[15:0]};
    fork
      apb_transfer(write, ADDR_VXLAN_PORT2, next_value, data, slverr, waits, aborted);
      begin
        wait_setup_edge();
        #((real'(offset) + 0.5) * period_ns);
        apb_reset_begin();
        wait_apb_reset_length();
        #(random_fraction() * pclk_period_ns * 0.9);
        apb_reset_end();
      end
    join
    completed = apb_answer_ready;
    if (completed && !write && !(slverr ? data == 32'd0 : data == value)) begin
      fail($sformatf("%s: pslverr %0d prdata %08h, expected %08h or pslverr with zero", name, slverr, data, value));
    end

    // First access after the release
    apb_transfer(1'b0, ADDR_VXLAN_PORT2, 32'd0, after, after_slverr, waits, after_aborted);
    if (after_slverr || after_aborted) begin
      fail($sformatf("%s: next read pslverr %0d aborted %0d", name, after_slverr, after_aborted));
    end else if (!write && after != value) begin
      fail($sformatf("%s: VXLAN_PORT2 %08h after the read, expected %08h", name, after, value));
    end else if (write && after != value && after != next_value) begin
      fail($sformatf("%s: VXLAN_PORT2 %08h, expected %08h or %08h", name, after, value, next_value));
    end else if (write && completed && after != (slverr ? value : next_value)) begin
      fail($sformatf("%s: ended with pslverr %0d but VXLAN_PORT2 is %08h", name, slverr, after));
    end
    value = after;
    settings.vxlan_port2 = after;
  endtask

  // A write and a read at every offset. Each pclk phase takes every fifth offset.
  task automatic test_reset_apb_sweep();
    logic [31:0] value;
    logic [31:0] previous;
    bit          completed;
    int          writes_completed;
    int          writes_abandoned;
    int          writes_applied;
    int          reads_completed;
    int          reads_abandoned;
    real         start_phase;
    real         fraction;
    @(posedge pclk);
    start_phase = pclk_phase_fraction();
    set_register(ADDR_VXLAN_PORT2, SWEEP_VALUE);
    value = SWEEP_VALUE;
    writes_completed = 0;
    writes_abandoned = 0;
    writes_applied = 0;
    reads_completed = 0;
    reads_abandoned = 0;
    for (int phase = 0; phase < SWEEP_PHASES; phase++) begin
      fraction = (real'(phase) + 0.5) / real'(SWEEP_PHASES);
      shift_pclk_phase(fraction);
      for (int offset = phase; offset < APB_SWEEP_OFFSETS; offset += SWEEP_PHASES) begin
        previous = value;
        access_across_apb_reset(1'b1, offset, fraction, value, completed);
        writes_completed += int'(completed);
        writes_abandoned += int'(!completed);
        writes_applied += int'(value != previous);
        access_across_apb_reset(1'b0, offset, fraction, value, completed);
        reads_completed += int'(completed);
        reads_abandoned += int'(!completed);
      end
    end
    shift_pclk_phase(start_phase);
    $display("[%0t] presetn across an access: offsets 0.5 to %0d.5 clk cycles at %0d pclk phases; writes completed %0d, abandoned %0d, applied %0d; reads completed %0d, abandoned %0d",
             $time, APB_SWEEP_OFFSETS - 1, SWEEP_PHASES, writes_completed, writes_abandoned, writes_applied,
             reads_completed, reads_abandoned);
    set_register(ADDR_VXLAN_PORT2, RESET_CONFIG.vxlan_port2);
  endtask

  // REGISTER MAP
  task automatic test_regs();
    logic [31:0] data;
    bit          slverr;
    bit          aborted;
    int          waits;
    shape_t      shape;
    logic [11:0] unmapped[$];
    logic [31:0] stalls;

    // Reset values
    expect_register(ADDR_ID, BLOCK_ID, "ID");
    expect_register(ADDR_CTRL, 32'h0000_000F, "CTRL");
    expect_register(ADDR_VXLAN_PORT, 32'h0000_12B5, "VXLAN_PORT");
    expect_register(ADDR_GENEVE_PORT, 32'h0000_17C1, "GENEVE_PORT");
    expect_register(ADDR_ENGINE, 32'h88A8_03D0, "ENGINE");
    for (int address = 'h100; address <= 'h134; address += 4) begin
      expect_register(12'(address), 32'd0, "counter after reset");
    end

    // Writable bits
    apb_write(ADDR_CTRL, 32'hFFFF_FFF5);
    expect_register(ADDR_CTRL, 32'h0000_0005, "CTRL");
    apb_write(ADDR_VXLAN_PORT, 32'hFFFF_1234);
    expect_register(ADDR_VXLAN_PORT, 32'h0000_1234, "VXLAN_PORT");
    apb_write(ADDR_GENEVE_PORT, 32'hA5A5_8765);
    expect_register(ADDR_GENEVE_PORT, 32'h0000_8765, "GENEVE_PORT");
    apb_write(ADDR_ENGINE, 32'hFFFF_FFFF);
    expect_register(ADDR_ENGINE, 32'hFFFF_03FF, "ENGINE");
    apb_write(ADDR_ENGINE, 32'h1234_FC0A);
    expect_register(ADDR_ENGINE, 32'h1234_000A, "ENGINE");
    apb_transfer(1'b1, ADDR_ID, 32'h0, data, slverr, waits, aborted);
    if (slverr) begin
      fail("write to ID refused");
    end
    expect_register(ADDR_ID, BLOCK_ID, "ID after a write");

    // Unmapped addresses, two of them not aligned
    unmapped.push_back(12'h018);
    unmapped.push_back(12'h0FC);
    unmapped.push_back(12'h138);
    unmapped.push_back(12'h13C);
    unmapped.push_back(12'h200);
    unmapped.push_back(12'h800);
    unmapped.push_back(12'hFFC);
    unmapped.push_back(12'h005);
    unmapped.push_back(12'h102);
    foreach (unmapped[i]) begin
      apb_transfer(1'b0, unmapped[i], 32'd0, data, slverr, waits, aborted);
      if (!slverr) begin
        fail($sformatf("read of unmapped %03h answered without pslverr", unmapped[i]));
      end
      apb_transfer(1'b1, unmapped[i], 32'hFFFF_FFFF, data, slverr, waits, aborted);
      if (!slverr) begin
        fail($sformatf("write of unmapped %03h answered without pslverr", unmapped[i]));
      end
    end
    expect_register(ADDR_CTRL, 32'h0000_0005, "CTRL after unmapped writes");
    expect_register(ADDR_VXLAN_PORT, 32'h0000_1234, "VXLAN_PORT after unmapped writes");
    expect_register(ADDR_GENEVE_PORT, 32'h0000_8765, "GENEVE_PORT after unmapped writes");
    expect_register(ADDR_ENGINE, 32'h1234_000A, "ENGINE after unmapped writes");
    set_register(ADDR_CTRL, RESET_CONFIG.ctrl);
    set_register(ADDR_VXLAN_PORT, RESET_CONFIG.vxlan_port);
    set_register(ADDR_GENEVE_PORT, RESET_CONFIG.geneve_port);
    set_register(ADDR_ENGINE, RESET_CONFIG.engine);

    // Settings at work: tunnel ports, enables, TPID2 and extension enables
    clear_counters();
    set_register(ADDR_VXLAN_PORT, 32'd8472);
    shape = plain_shape();
    send_shape(shape, "vxlan on 8472", 2);
    begin
      hsb_packet packet;
      packet = vxlan_walk("vxlan on 4789 after the change");
      send(finished(packet), 2);
    end
    wait_records();
    set_register(ADDR_VXLAN_PORT, RESET_CONFIG.vxlan_port);
    set_register(ADDR_CTRL, 32'h0000_0009);
    shape = plain_shape();
    send_shape(shape, "vxlan disabled", 2);
    shape.tunnel = TUNNEL_GENEVE;
    send_shape(shape, "geneve disabled", 2);
    shape = plain_shape();
    shape.tunnel = TUNNEL_SRV6;
    shape.outer_v6 = 1;
    shape.inner_ethernet = 0;
    send_shape(shape, "srv6 enabled", 2);
    wait_records();
    set_register(ADDR_CTRL, 32'h0000_0007);
    send_shape(shape, "srv6 disabled", 2);
    shape = plain_shape();
    shape.tunnel = TUNNEL_GENEVE;
    send_shape(shape, "geneve enabled", 2);
    wait_records();
    set_register(ADDR_CTRL, RESET_CONFIG.ctrl);
    set_register(ADDR_ENGINE, 32'h9100_03F0);
    shape = plain_shape();
    shape.outer_vlans = 2;
    shape.outer_tpid2 = 1;
    shape.inner_vlans = 2;
    shape.inner_tpid2 = 1;
    send_shape(shape, "tpid2 9100", 2);
    begin
      hsb_packet packet;
      packet = hsb_factory::vxlan_outer("hop-by-hop enabled");
      packet.ethernet(48'h02_AA_00_00_00_01, 48'h02_BB_00_00_00_01, 16'h86DD);
      packet.ipv6({96'h2001_0DB8_00CC_0000_0000_0000, 32'(packet.serial)}, 128'h2001_0DB8_00DD_0000_0000_0000_0000_0009, 8'd0);
      packet.extension(8'd44, 0);
      packet.fragment6(8'd17, 13'd0, 1'b0);
      hsb_factory::add_l4(packet, 0, packet.serial);
      send(finished(packet), 2);
    end
    wait_records();
    set_register(ADDR_ENGINE, 32'h88A8_0010);
    begin
      hsb_packet packet;
      packet = hsb_factory::vxlan_outer("extensions disabled");
      packet.ethernet(48'h02_AA_00_00_00_01, 48'h02_BB_00_00_00_01, 16'h86DD);
      packet.ipv6({96'h2001_0DB8_00CC_0000_0000_0000, 32'(packet.serial)}, 128'h2001_0DB8_00DD_0000_0000_0000_0000_0009, 8'd60);
      packet.extension(8'd17, 0);
      hsb_factory::add_l4(packet, 0, packet.serial);
      send(finished(packet), 2);
    end
    wait_records();

    // Inner tags not parsed, on every lane, and VXLAN and Geneve on one port
    set_register(ADDR_ENGINE, 32'h88A8_01D0);
    shape = plain_shape();
    shape.inner_vlans = 1;
    send_shape(shape, "inner vlan disabled", 2);
    wait_records();
    for (int round = 0; round < 4; round++) begin
      packet_queue_t list;
      for (int i = 0; i < 24; i++) begin
        shape = plain_shape();
        shape.tunnel = (i % 3 == 2) ? TUNNEL_GENEVE : TUNNEL_VXLAN;
        shape.inner_vlans = 1 + i % 2;
        shape.inner_tpid2 = (i % 4 == 1);
        shape.inner_v6 = (i % 5 == 0);
        list.push_back(build(shape, "inner vlan disabled"));
      end
      send_backlog(list, 1);
    end
    set_register(ADDR_ENGINE, RESET_CONFIG.engine);
    set_register(ADDR_GENEVE_PORT, RESET_CONFIG.vxlan_port);
    shape = plain_shape();
    send_shape(shape, "shared port", 2);
    wait_records();
    set_register(ADDR_GENEVE_PORT, RESET_CONFIG.geneve_port);

    // Counters: MAC errors, statuses, stalls, then a write clears one of them
    for (int i = 0; i < 40; i++) begin
      shape = random_shape(1'b1);
      shape.mac_error = (i % 5 == 0);
      send_shape(shape, "counted", $urandom_range(0, 4));
    end
    send_malformed_set();
    wait_records();
    ready_percent = 30;
    random_traffic(100, 0);
    wait_sent();
    ready_percent = 100;
    wait_records();
    apb_read(ADDR_MD_STALLS, stalls);
    if (stalls != stall_cycles) begin
      fail($sformatf("MD_STALLS %0d, bench counted %0d", stalls, stall_cycles));
    end
    expect_register(ADDR_RX_MAC_ERRORS, 32'(mac_error_records), "RX_MAC_ERRORS");
    check_status_counters();
    check_accounting("regs");
    apb_read(ADDR_BANK_WAITS, data);
    $display("[%0t] BANK_WAITS %0d", $time, data);

    // Bank waits: none with packets far apart, some with packets back to back
    apb_write(ADDR_BANK_WAITS, 32'd0);
    for (int i = 0; i < 8; i++) begin
      send_shape(plain_shape(), "spaced", 150);
    end
    wait_records();
    expect_register(ADDR_BANK_WAITS, 32'd0, "BANK_WAITS with packets 150 cycles apart");
    for (int i = 0; i < 300; i++) begin
      shape = plain_shape();
      shape.length = $urandom_range(64, 256);
      send_shape(shape, "back to back", 0);
    end
    wait_records();
    apb_read(ADDR_BANK_WAITS, data);
    $display("[%0t] BANK_WAITS %0d after 300 packets back to back", $time, data);
    if (data == 0) begin
      fail("no bank wait counted with packets back to back");
    end
    apb_write(ADDR_RX_PACKETS, 32'h1234_5678);
    expect_register(ADDR_RX_PACKETS, 32'd0, "RX_PACKETS after a write");
    expect_register(ADDR_MD_RECORDS, 32'(received), "MD_RECORDS after RX_PACKETS was cleared");
    apb_write(ADDR_BANK_WAITS, 32'd0);
    expect_register(ADDR_BANK_WAITS, 32'd0, "BANK_WAITS after a write");
    apb_write(ADDR_MD_STALLS, 32'd0);
    expect_register(ADDR_MD_STALLS, 32'd0, "MD_STALLS after a write");
    $display("[%0t] APB wait states from %0d to %0d", $time, apb_min_waits, apb_max_waits);
    if (period_ns == 1.0 && (apb_min_waits != APB_WAITS || apb_max_waits != APB_WAITS)) begin
      fail($sformatf("APB accesses took %0d to %0d wait states, expected %0d", apb_min_waits, apb_max_waits, APB_WAITS));
    end
  endtask

  // SECOND VXLAN PORT
  // VXLAN or Geneve headers behind UDP to any port, so the record shows how the port was taken
  function automatic hsb_packet to_port(input shape_t shape, input logic [15:0] port, input string kind);
    config_t header_settings;
    header_settings = settings;
    header_settings.vxlan_port = {16'd0, port};
    header_settings.geneve_port = {16'd0, port};
    return hsb_factory::build(shape, $sformatf("%s, port %0d", kind, port), header_settings);
  endfunction

  function automatic void expect_tunnel(input hsb_packet packet, input config_t model_settings, input logic [1:0] tunnel,
                                        input string name);
    outer_t outer;
    outer = hsb_model::outer_pass(packet.head(), packet.size(), model_settings);
    if (outer.tunnel != tunnel || outer.toff != ((tunnel == TUNNEL_NONE) ? 8'd14 : 8'd42)) begin
      fail($sformatf("model: %s gives tunnel %0d at offset %0d", name, outer.tunnel, outer.toff));
    end
  endfunction

  // Hand-worked outer decode, so a fault in the model shows up against fixed outcomes
  task automatic check_port2_model();
    shape_t    shape;
    hsb_packet packet;
    config_t   model_settings;
    shape = plain_shape();
    packet = to_port(shape, 16'd8472, "model");
    expect_tunnel(packet, RESET_CONFIG, TUNNEL_VXLAN, "8472 at reset");
    model_settings = RESET_CONFIG;
    model_settings.ctrl = 32'h0000_000D;
    expect_tunnel(packet, model_settings, TUNNEL_NONE, "8472 with VXLAN_EN clear");
    model_settings = RESET_CONFIG;
    model_settings.geneve_port = 32'd8472;
    expect_tunnel(packet, model_settings, TUNNEL_VXLAN, "8472 shared with Geneve");
    model_settings = RESET_CONFIG;
    model_settings.vxlan_port2 = 32'd4789;
    expect_tunnel(packet, model_settings, TUNNEL_NONE, "8472 with both ports 4789");
    packet = to_port(shape, 16'd8473, "model");
    expect_tunnel(packet, RESET_CONFIG, TUNNEL_NONE, "8473 at reset");
    shape.tunnel = TUNNEL_GENEVE;
    packet = to_port(shape, 16'd6081, "model");
    expect_tunnel(packet, RESET_CONFIG, TUNNEL_GENEVE, "Geneve at reset");
    model_settings = RESET_CONFIG;
    model_settings.vxlan_port2 = 32'd6081;
    expect_tunnel(packet, model_settings, TUNNEL_VXLAN, "6081 as VXLAN_PORT2");
  endtask

  // Both VXLAN ports, Geneve's, DNS, VXLAN_PORT2 and its one-bit neighbours, behind IPv4 and IPv6 with zero
  // to two tags
  task automatic queue_port_mix(input string kind, input int max_gap);
    logic [15:0] ports[$];
    shape_t      shape;
    ports = '{16'd4789, 16'd8472, 16'd6081, 16'd53, settings.vxlan_port2[15:0]};
    for (int i = 0; i < 16; i++) begin
      ports.push_back(settings.vxlan_port2[15:0] ^ (16'd1 << i));
    end
    foreach (ports[i]) begin
      for (int variant = 0; variant < 4; variant++) begin
        shape = plain_shape();
        shape.tunnel = (variant == 3) ? TUNNEL_GENEVE : TUNNEL_VXLAN;
        shape.outer_v6 = (variant == 1);
        shape.outer_vlans = variant % 3;
        send(to_port(shape, ports[i], kind), $urandom_range(0, max_gap));
      end
    end
  endtask

  // Rewrites VXLAN_PORT2 under steady traffic to the old port, the new one and the other tunnel ports.
  // Packets from the setup phase until 8 cycles after the core-side write may take either value, and all
  // others only the value of their time. The answer crosses three pclk flops before apb_pready is sampled
  // high in the fifth cycle of the access phase, so the core-side write is done one pclk cycle into it.
  task automatic change_port2_in_traffic(input logic [31:0] value, input string kind);
    logic [15:0] ports[6];
    shape_t      shape;
    logic [31:0] data;
    bit          slverr;
    bit          aborted;
    int          waits;
    ports = '{settings.vxlan_port2[15:0], value[15:0], settings.vxlan_port2[15:0], value[15:0],
              settings.vxlan_port[15:0], settings.geneve_port[15:0]};
    window_packets = 0;
    taken_next = 0;
    for (int i = 0; i < 240; i++) begin
      shape = plain_shape();
      shape.tunnel = (i % 6 == 5) ? TUNNEL_GENEVE : TUNNEL_VXLAN;
      shape.outer_v6 = (i % 6 == 4);
      send(to_port(shape, ports[i % 6], kind), ($urandom_range(0, 3) == 0) ? 1 : 0);
    end
    repeat (300) @(negedge clk);

    // Write, and the end of the window
    settings_next = settings;
    settings_next.vxlan_port2 = value & 32'h0000_FFFF;
    settings_open = 1'b1;
    fork
      apb_transfer(1'b1, ADDR_VXLAN_PORT2, value, data, slverr, waits, aborted);
      begin
        do begin
          @(posedge pclk);
        end while (!(apb_psel && apb_penable));
        if (period_ns == 1.0) begin
          #(pclk_period_ns);
          repeat (8) @(negedge clk);
          settings = settings_next;
          settings_open = 1'b0;
        end
      end
    join
    if (settings_open) begin
      // At other clock ratios only the answer bounds the write
      repeat (8) @(negedge clk);
      settings_open = 1'b0;
    end
    if (slverr || aborted || (period_ns == 1.0 && waits != APB_WAITS)) begin
      fail($sformatf("%s: write answered after %0d wait states, pslverr %0d", kind, waits, slverr));
    end
    if (tx_queue.size() == 0) begin
      fail($sformatf("%s: traffic ended before the new value applied", kind));
    end

    wait_records();
    $display("[%0t] %s: %0d packets in the window, %0d records with the new outcome", $time, kind, window_packets,
             taken_next);
    check_accounting(kind);
  endtask

  task automatic test_vxlan_port2();
    logic [31:0] data;
    bit          slverr;
    bit          aborted;
    int          waits;
    logic [31:0] values[4];
    logic [11:0] refused[4];
    check_port2_model();
    clear_counters();

    // Reset value, then written and read back without pslverr
    apb_transfer(1'b0, ADDR_VXLAN_PORT2, 32'd0, data, slverr, waits, aborted);
    if (slverr || data != 32'h0000_2118) begin
      fail($sformatf("VXLAN_PORT2 after reset: pslverr %0d prdata %08h, expected 0 and 00002118", slverr, data));
    end
    values = '{32'hFFFF_BEEF, 32'h0000_0000, 32'hFFFF_FFFF, 32'h5A5A_A5A5};
    foreach (values[i]) begin
      apb_transfer(1'b1, ADDR_VXLAN_PORT2, values[i], data, slverr, waits, aborted);
      if (slverr) begin
        fail($sformatf("write of %08h to VXLAN_PORT2 answered with pslverr", values[i]));
      end
      expect_register(ADDR_VXLAN_PORT2, values[i] & 32'h0000_FFFF, "VXLAN_PORT2");
    end

    // Other registers kept apart from it
    expect_register(ADDR_CTRL, 32'h0000_000F, "CTRL after VXLAN_PORT2 writes");
    expect_register(ADDR_VXLAN_PORT, 32'h0000_12B5, "VXLAN_PORT after VXLAN_PORT2 writes");
    expect_register(ADDR_GENEVE_PORT, 32'h0000_17C1, "GENEVE_PORT after VXLAN_PORT2 writes");
    expect_register(ADDR_ENGINE, 32'h88A8_03D0, "ENGINE after VXLAN_PORT2 writes");
    apb_write(ADDR_VXLAN_PORT, 32'h0000_1234);
    expect_register(ADDR_VXLAN_PORT2, 32'h0000_A5A5, "VXLAN_PORT2 after a VXLAN_PORT write");

    // Its other byte addresses and the next offset still refused
    refused = '{12'h015, 12'h016, 12'h017, 12'h018};
    foreach (refused[i]) begin
      apb_transfer(1'b0, refused[i], 32'd0, data, slverr, waits, aborted);
      if (!slverr) begin
        fail($sformatf("read of %03h answered without pslverr", refused[i]));
      end
      apb_transfer(1'b1, refused[i], 32'hFFFF_FFFF, data, slverr, waits, aborted);
      if (!slverr) begin
        fail($sformatf("write of %03h answered without pslverr", refused[i]));
      end
    end
    expect_register(ADDR_VXLAN_PORT2, 32'h0000_A5A5, "VXLAN_PORT2 after refused writes");
    set_register(ADDR_VXLAN_PORT, RESET_CONFIG.vxlan_port);
    set_register(ADDR_VXLAN_PORT2, 32'd8472);

    // Traffic at the reset ports, then with VXLAN_EN clear
    queue_port_mix("reset ports", 3);
    wait_records();
    set_register(ADDR_CTRL, 32'h0000_000D);
    queue_port_mix("vxlan disabled", 3);
    wait_records();
    set_register(ADDR_CTRL, RESET_CONFIG.ctrl);

    // A written port, then each VXLAN port shared with Geneve
    set_register(ADDR_VXLAN_PORT2, 32'd14940);
    queue_port_mix("port2 14940", 3);
    wait_records();
    set_register(ADDR_GENEVE_PORT, 32'd14940);
    queue_port_mix("geneve on port2", 3);
    wait_records();
    set_register(ADDR_GENEVE_PORT, RESET_CONFIG.vxlan_port);
    queue_port_mix("geneve on vxlan port", 3);
    wait_records();
    set_register(ADDR_GENEVE_PORT, RESET_CONFIG.geneve_port);
    set_register(ADDR_VXLAN_PORT2, RESET_CONFIG.geneve_port);
    queue_port_mix("port2 on geneve port", 3);
    wait_records();

    // Both VXLAN ports equal, as in release 1.0
    set_register(ADDR_VXLAN_PORT2, RESET_CONFIG.vxlan_port);
    queue_port_mix("both ports 4789", 3);
    wait_records();
    set_register(ADDR_VXLAN_PORT, 32'd8472);
    set_register(ADDR_VXLAN_PORT2, 32'd8472);
    queue_port_mix("both ports 8472", 3);
    wait_records();
    set_register(ADDR_VXLAN_PORT, RESET_CONFIG.vxlan_port);
    check_accounting("vxlan port2 settings");

    // Changes in mid-traffic
    change_port2_in_traffic(32'd14940, "port2 8472 to 14940");
    change_port2_in_traffic(32'd4789, "port2 14940 to 4789");
    change_port2_in_traffic(32'd8472, "port2 4789 to 8472");
  endtask

  // Core resets in mid-traffic with VXLAN_PORT2 rewritten before each, then an APB reset that must leave it
  task automatic test_vxlan_port2_reset();
    check_port2_model();
    clear_counters();
    for (int round = 0; round < 4; round++) begin
      set_register(ADDR_VXLAN_PORT2, 32'd14940 + round);
      ready_percent = (round % 2 == 0) ? 0 : 100;
      queue_port_mix("before the core reset", 2);
      repeat ($urandom_range(50, 250)) @(negedge clk);
      pulse_core_reset();
      ready_percent = 100;
      settle_after_reset();
      check_after_core_reset();
      expect_register(ADDR_VXLAN_PORT2, 32'h0000_2118, "VXLAN_PORT2 after core reset");
      resume_traffic();
      queue_port_mix("after the core reset", 2);
      wait_records();
      check_accounting("after core reset");
    end

    // An APB reset alone
    set_register(ADDR_VXLAN_PORT2, 32'd14940);
    pulse_apb_reset();
    repeat (12) @(posedge pclk);
    expect_register(ADDR_VXLAN_PORT2, 32'd14940, "VXLAN_PORT2 after APB reset");
    queue_port_mix("after the APB reset", 2);
    wait_records();
    check_accounting("after APB reset");
  endtask

  // MAIN
  initial begin : main
    longint limit_ns;
    #0;
    limit_ns = 200_000;
    void'($value$plusargs("limit_ns=%d", limit_ns));
    fork
      begin
        #(real'(limit_ns) * period_ns);
        fail("watchdog: test did not finish");
        finish_bench();
      end
    join_none

    // Both resets from power-up
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (80) @(posedge clk);
    wait_reset_length();
    #(random_fraction() * period_ns * 0.9);
    rst_n = 1'b1;
    #(random_fraction() * period_ns * 3.0);
    presetn = 1'b1;
    repeat (10) @(posedge clk);
    checking = 1'b1;
    settle_after_reset();
    $display("[%0t] test %s seed %0d, clk %0.3f ns, pclk phase %0.3f ns", $time, test_name, seed, period_ns,
             pclk_phase_ns);

    test_started = 1'b1;
  end

  // One process per test, so each compiles to a function of its own
  initial begin : run_smoke
    wait (test_started);
    if (test_name == "smoke") begin
      test_smoke();
      finish_bench();
    end
  end

  initial begin : run_throughput
    wait (test_started);
    if (test_name == "throughput") begin
      test_throughput();
      finish_bench();
    end
  end

  initial begin : run_workload
    wait (test_started);
    if (test_name == "workload") begin
      test_workload();
      finish_bench();
    end
  end

  initial begin : run_tcp
    wait (test_started);
    if (test_name == "tcp") begin
      test_tcp();
      finish_bench();
    end
  end

  initial begin : run_malformed
    wait (test_started);
    if (test_name == "malformed") begin
      test_malformed();
      finish_bench();
    end
  end

  initial begin : run_shortframe
    wait (test_started);
    if (test_name == "shortframe") begin
      test_shortframe();
      finish_bench();
    end
  end

  initial begin : run_credits
    wait (test_started);
    if (test_name == "credits") begin
      test_credits();
      finish_bench();
    end
  end

  initial begin : run_drops
    wait (test_started);
    if (test_name == "drops") begin
      test_drops();
      finish_bench();
    end
  end

  initial begin : run_reset_core
    wait (test_started);
    if (test_name == "reset_core") begin
      test_reset_core();
      test_vxlan_port2_reset();
      test_reset_core_sweep();
      finish_bench();
    end
  end

  initial begin : run_reset_apb
    wait (test_started);
    if (test_name == "reset_apb") begin
      test_reset_apb();
      test_reset_apb_sweep();
      finish_bench();
    end
  end

  initial begin : run_reset_both
    wait (test_started);
    if (test_name == "reset_both") begin
      test_reset_both();
      finish_bench();
    end
  end

  initial begin : run_regs
    wait (test_started);
    if (test_name == "regs") begin
      test_regs();
      test_vxlan_port2();
      finish_bench();
    end
  end

  initial begin : run_vxlan_port2
    wait (test_started);
    if (test_name == "vxlan_port2") begin
      test_vxlan_port2();
      finish_bench();
    end
  end

  initial begin : run_vxlan_port2_reset
    wait (test_started);
    if (test_name == "vxlan_port2_reset") begin
      test_vxlan_port2_reset();
      finish_bench();
    end
  end

  initial begin : run_reset_core_sweep
    wait (test_started);
    if (test_name == "reset_core_sweep") begin
      test_reset_core_sweep();
      finish_bench();
    end
  end

  initial begin : run_reset_apb_sweep
    wait (test_started);
    if (test_name == "reset_apb_sweep") begin
      test_reset_apb_sweep();
      finish_bench();
    end
  end

  initial begin : run_unknown
    wait (test_started);
    if (!(test_name inside {"smoke", "throughput", "workload", "tcp", "malformed", "shortframe", "credits", "drops",
                            "reset_core", "reset_apb", "reset_both", "regs", "vxlan_port2",
                            "vxlan_port2_reset", "reset_core_sweep", "reset_apb_sweep"})) begin
      fail($sformatf("unknown test %s", test_name));
      finish_bench();
    end
  end

endmodule
