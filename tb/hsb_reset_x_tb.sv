`timescale 1ns / 1ps

module hsb_reset_x_tb;

  localparam int  RESET_CLK_CYCLES  = 64;
  localparam int  RESET_PCLK_CYCLES = 4;
  localparam real CLK_PERIOD        = 1.0;
  localparam real PCLK_PERIOD       = 10.0;
  localparam int  FRAMES            = 4;
  localparam int  WATCHDOG_CYCLES   = 3000;
  localparam int  MAX_REPORTS       = 10;
  localparam logic [31:0] BLOCK_ID  = 32'h4853_4201;

  // CLOCKS
  // The first edges come at odd fractions of a period, so the two clocks never coincide.
  logic clk = 1'b0;
  logic pclk = 1'b0;
  initial begin
    #(0.3);
    forever #(CLK_PERIOD / 2) clk = ~clk;
  end
  initial begin
    #(1.7);
    forever #(PCLK_PERIOD / 2) pclk = ~pclk;
  end

  // TOP LEVEL
  logic         rst_n;
  logic         presetn;
  logic [255:0] rx_axis_tdata;
  logic [31:0]  rx_axis_tkeep;
  logic         rx_axis_tlast;
  logic         rx_axis_tuser;
  logic         rx_axis_tvalid;
  logic [511:0] md_data;
  logic         md_valid;
  logic         md_ready;
  logic [11:0]  apb_paddr;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [91:0]  scan_in;
  logic [91:0]  scan_out;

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
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // SLICE ALONE
  logic         slice_rst_n;
  logic         slice_hw_en;
  logic [7:0]   slice_hw_addr;
  logic [255:0] slice_hw_data;
  logic         slice_desc_valid;
  logic [127:0] slice_desc_data;
  logic [5:0]   slice_desc_tag;
  logic         slice_desc_credit;
  logic         slice_res_req;
  logic         slice_res_grant;
  logic [255:0] slice_res_data;
  logic         slice_res_last;
  logic [5:0]   slice_res_tag;
  logic         slice_slot_free;
  logic [4:0]   slice_slot_free_id;
  logic [7:0]   slice_stat_event;
  logic [17:0]  slice_scan_in;
  logic [17:0]  slice_scan_out;

  // Engine settings at their register reset values (ENGINE = 0x88A803D0).
  hsb_slice slice (
    .clk            (clk),
    .rst_n          (slice_rst_n),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (slice_scan_in),
    .scan_out       (slice_scan_out),
    .hw_en          (slice_hw_en),
    .hw_addr        (slice_hw_addr),
    .hw_data        (slice_hw_data),
    .desc_valid     (slice_desc_valid),
    .desc_data      (slice_desc_data),
    .desc_tag       (slice_desc_tag),
    .desc_credit    (slice_desc_credit),
    .res_req        (slice_res_req),
    .res_grant      (slice_res_grant),
    .res_data       (slice_res_data),
    .res_last       (slice_res_last),
    .res_tag        (slice_res_tag),
    .slot_free      (slice_slot_free),
    .slot_free_id   (slice_slot_free_id),
    .cfg_step_limit (5'd16),
    .cfg_ipv6_ext   (4'hE),
    .cfg_inner_vlan (1'b1),
    .cfg_tpid2      (16'h88A8),
    .stat_event     (slice_stat_event)
  );

  // CHECKS
  // Each output is checked on every edge of its clock from the moment that its
  // reset input is released. Data outputs count only while their valid is high,
  // except the slice's result bus, which the specification holds at zero when idle.
  int   errors = 0;
  int   records = 0;
  bit   core_out_of_reset = 1'b0;
  bit   apb_out_of_reset = 1'b0;
  bit   slice_out_of_reset = 1'b0;

  task automatic report(input string what);
    errors++;
    if (errors <= MAX_REPORTS) begin
      $error("%0t: %s", $realtime, what);
    end
  endtask

  always @(posedge clk) begin
    if (core_out_of_reset) begin
      if ($isunknown(md_valid)) begin
        report("md_valid is unknown");
      end else if (md_valid && $isunknown(md_data)) begin
        report($sformatf("md_data has unknown bits while md_valid is high: %h", md_data));
      end
      if (md_valid === 1'b1 && md_ready === 1'b1) begin
        records++;
      end
    end
  end

  always @(posedge pclk) begin
    if (apb_out_of_reset) begin
      if ($isunknown({apb_pready, apb_pslverr})) begin
        report($sformatf("apb_pready %b, apb_pslverr %b", apb_pready, apb_pslverr));
      end else if (apb_pready && $isunknown(apb_prdata)) begin
        report("apb_prdata is unknown while apb_pready is high");
      end
    end
  end

  always @(posedge clk) begin
    if (slice_out_of_reset) begin
      if ($isunknown({slice_desc_credit, slice_res_req, slice_res_last, slice_slot_free, slice_stat_event})) begin
        report($sformatf("slice controls desc_credit %b res_req %b res_last %b slot_free %b stat_event %b",
                         slice_desc_credit, slice_res_req, slice_res_last, slice_slot_free, slice_stat_event));
      end
      if ($isunknown({slice_res_data, slice_res_tag})) begin
        report("slice res_data or res_tag is unknown while idle");
      end
      if (slice_slot_free === 1'b1 && $isunknown(slice_slot_free_id)) begin
        report("slice slot_free_id is unknown with slot_free");
      end
    end
  end

  // INGRESS FRAMES
  // Short frames whose header windows reach past the stored beats, so a lane reads
  // never-written SRAM on a slot's first use. Bytes past the end are unknown on the bus.
  typedef byte unsigned frame_t[$];

  function automatic frame_t ethernet(input logic [15:0] ethertype);
    frame_t f;
    f = '{8'h02, 8'h00, 8'h00, 8'h00, 8'h00, 8'h01, 8'h02, 8'h00, 8'h00, 8'h00, 8'h00, 8'h02};
    f.push_back(ethertype[15:8]);
    f.push_back(ethertype[7:0]);
    return f;
  endfunction

  function automatic frame_t ipv4(input byte unsigned protocol, input int payload);
    frame_t f;
    int total;
    total = 20 + payload;
    f = '{8'h45, 8'h00, total[15:8], total[7:0], 8'h00, 8'h01, 8'h00, 8'h00, 8'h40, protocol, 8'h00, 8'h00,
          8'h0A, 8'h00, 8'h00, 8'h01, 8'h0A, 8'h00, 8'h00, 8'h02};
    return f;
  endfunction

  function automatic frame_t udp(input logic [15:0] destination, input int payload);
    frame_t f;
    int total;
    total = 8 + payload;
    f = '{8'h30, 8'h39, destination[15:8], destination[7:0], total[15:8], total[7:0], 8'h00, 8'h00};
    return f;
  endfunction

  function automatic frame_t vxlan_frame(input int cut);
    frame_t f;
    frame_t header;
    header = '{8'h08, 8'h00, 8'h00, 8'h00, 8'h00, 8'h01, 8'h23, 8'h00};
    f = {ethernet(16'h0800), ipv4(8'd17, 8 + 8 + 14), udp(16'd4789, 8 + 14), header, ethernet(16'h0800)};
    repeat (cut) void'(f.pop_back());
    return f;
  endfunction

  function automatic frame_t srv6_frame();
    frame_t f;
    frame_t ipv6;
    frame_t routing;
    ipv6 = '{8'h60, 8'h00, 8'h00, 8'h00, 8'h00, 8'd52, 8'd43, 8'h40};
    for (int i = 0; i < 32; i++) begin
      ipv6.push_back(8'(8'h20 + i));
    end
    routing = '{8'd4, 8'd2, 8'd4, 8'd0, 8'd0, 8'h00, 8'h00, 8'h00};
    for (int i = 0; i < 16; i++) begin
      routing.push_back(8'(8'hA0 + i));
    end
    f = {ethernet(16'h86DD), ipv6, routing, ipv4(8'd17, 8), udp(16'd53, 0)};
    return f;
  endfunction

  function automatic frame_t arp_frame();
    frame_t f;
    f = ethernet(16'h0806);
    while (f.size() < 60) begin
      f.push_back(8'h00);
    end
    return f;
  endfunction

  task automatic idle_ingress();
    rx_axis_tvalid <= 1'b0;
    rx_axis_tdata  <= 'x;
    rx_axis_tkeep  <= 'x;
    rx_axis_tlast  <= 1'bx;
    rx_axis_tuser  <= 1'bx;
  endtask

  task automatic send(input frame_t f);
    int beats;
    beats = (f.size() + 31) / 32;
    for (int beat = 0; beat < beats; beat++) begin
      logic [255:0] data;
      logic [31:0]  keep;
      data = 'x;
      keep = '0;
      for (int lane = 0; lane < 32; lane++) begin
        if (beat * 32 + lane < f.size()) begin
          data[lane * 8 +: 8] = f[beat * 32 + lane];
          keep[lane] = 1'b1;
        end
      end
      @(posedge clk);
      rx_axis_tvalid <= 1'b1;
      rx_axis_tdata  <= data;
      rx_axis_tlast  <= beat == beats - 1;
      rx_axis_tkeep  <= beat == beats - 1 ? keep : 'x;
      rx_axis_tuser  <= beat == beats - 1 ? 1'b0 : 1'bx;
    end
    @(posedge clk);
    idle_ingress();
  endtask

  // APB
  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output logic error);
    int waits;
    @(posedge pclk);
    apb_psel    <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite  <= 1'b0;
    apb_paddr   <= address;
    @(posedge pclk);
    apb_penable <= 1'b1;
    waits = 0;
    do begin
      @(posedge pclk);
      waits++;
    end while (apb_pready !== 1'b1 && waits < 40);
    data  = apb_prdata;
    error = apb_pslverr;
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
    apb_paddr   <= 'x;
    apb_pwrite  <= 1'bx;
    if (waits >= 40) begin
      report($sformatf("APB read of %h got no apb_pready", address));
    end
  endtask

  // SEQUENCE
  // Both resets fall at time zero, with every register unknown, and are held for
  // exactly their minimum lengths, so they are released at different times.
  logic [31:0] read_data;
  logic        read_error;

  initial begin
    $timeformat(-9, 1, " ns", 0);
    rst_n          = 1'b0;
    presetn        = 1'b0;
    slice_rst_n    = 1'b0;
    md_ready       = 1'b1;
    scan_in        = 'x;
    slice_scan_in  = 'x;
    apb_psel       = 1'b0;
    apb_penable    = 1'b0;
    apb_pwrite     = 1'bx;
    apb_paddr      = 'x;
    apb_pwdata     = 'x;
    slice_hw_en      = 1'b0;
    slice_hw_addr    = 'x;
    slice_hw_data    = 'x;
    slice_desc_valid = 1'b0;
    slice_desc_data  = 'x;
    slice_desc_tag   = 'x;
    slice_res_grant  = 1'b0;
    idle_ingress();
  end

  initial begin
    repeat (RESET_PCLK_CYCLES) @(posedge pclk);
    presetn <= 1'b1;
    apb_out_of_reset = 1'b1;
  end

  initial begin
    repeat (RESET_CLK_CYCLES) @(posedge clk);
    rst_n <= 1'b1;
    slice_rst_n <= 1'b1;
    core_out_of_reset = 1'b1;
    slice_out_of_reset = 1'b1;
  end

  // An access in the first pclk cycle after presetn while the core is still in reset, and
  // one once the core has come out of it.
  initial begin
    wait (apb_out_of_reset);
    apb_read(12'h000, read_data, read_error);
    if (read_error !== 1'b1) begin
      report($sformatf("read during core reset gave apb_pslverr %b", read_error));
    end
    wait (core_out_of_reset);
    repeat (8) @(posedge pclk);
    apb_read(12'h000, read_data, read_error);
    if (read_error !== 1'b0 || read_data !== BLOCK_ID) begin
      report($sformatf("ID read %h, apb_pslverr %b", read_data, read_error));
    end
  end

  initial begin
    wait (core_out_of_reset);
    repeat (40) @(posedge clk);
    send(vxlan_frame(0));
    send(vxlan_frame(3));
    send(srv6_frame());
    send(arp_frame());
  end

  initial begin
    fork
      wait (records == FRAMES);
      begin
        repeat (WATCHDOG_CYCLES) @(posedge clk);
        report($sformatf("%0d of %0d records after %0d cycles", records, FRAMES, WATCHDOG_CYCLES));
      end
    join_any
    repeat (200) @(posedge clk);
    if (records != FRAMES) begin
      report($sformatf("%0d records for %0d frames", records, FRAMES));
    end
    if (errors == 0) begin
      $display("FOURSTATE PASS: %0d records, no unknown control output after reset", records);
    end else begin
      $display("FOURSTATE FAIL: %0d errors, %0d records", errors, records);
    end
    $finish;
  end

endmodule
