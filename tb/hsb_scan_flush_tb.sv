`timescale 1ns / 1ps

module hsb_scan_flush_tb;

  // The chain plan (TOP_LEVEL, CHAINS, LENGTH, INVERTED, ON_PCLK, TRACED) is written
  // from the netlist and the stitch reports before each run.
  `include "scan_plan.svh"

  parameter int   SEED         = 1;
  localparam int  EXTRA_BITS   = 40;
  localparam real CLK_PERIOD   = 10.0;
  localparam real PCLK_PERIOD  = 13.0;
  localparam int  MAX_REPORTS  = 4;

  // CLOCKS
  // pclk runs at another rate than clk, so that a chain shifted by the wrong
  // clock cannot pass.
  logic clk = 1'b0;
  logic pclk = 1'b0;
  initial begin
    forever #(CLK_PERIOD / 2) clk = ~clk;
  end
  initial begin
    #(PCLK_PERIOD / 4);
    forever #(PCLK_PERIOD / 2) pclk = ~pclk;
  end

  // DESIGN IN SHIFT MODE
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  if (TOP_LEVEL) begin : g_top
    wire [511:0] md_data;
    wire         md_valid;
    wire [31:0]  apb_prdata;
    wire         apb_pready;
    wire         apb_pslverr;

    hsb_top dut (
      .clk            (clk),
      .rst_n          (1'b1),
      .pclk           (pclk),
      .presetn        (1'b1),
      .rx_axis_tdata  (256'd0),
      .rx_axis_tkeep  (32'd0),
      .rx_axis_tlast  (1'b0),
      .rx_axis_tuser  (1'b0),
      .rx_axis_tvalid (1'b0),
      .md_data        (md_data),
      .md_valid       (md_valid),
      .md_ready       (1'b1),
      .apb_paddr      (12'd0),
      .apb_psel       (1'b0),
      .apb_penable    (1'b0),
      .apb_pwrite     (1'b0),
      .apb_pwdata     (32'd0),
      .apb_prdata     (apb_prdata),
      .apb_pready     (apb_pready),
      .apb_pslverr    (apb_pslverr),
      .scan_en        (1'b1),
      .test_mode      (1'b1),
      .scan_in        (scan_in),
      .scan_out       (scan_out)
    );
  end else begin : g_slice
    wire         desc_credit;
    wire         res_req;
    wire [255:0] res_data;
    wire         res_last;
    wire [5:0]   res_tag;
    wire         slot_free;
    wire [4:0]   slot_free_id;
    wire [7:0]   stat_event;

    hsb_slice dut (
      .clk            (clk),
      .rst_n          (1'b1),
      .scan_en        (1'b1),
      .test_mode      (1'b1),
      .scan_in        (scan_in),
      .scan_out       (scan_out),
      .hw_en          (1'b0),
      .hw_addr        (8'd0),
      .hw_data        (256'd0),
      .desc_valid     (1'b0),
      .desc_data      (128'd0),
      .desc_tag       (6'd0),
      .desc_credit    (desc_credit),
      .res_req        (res_req),
      .res_grant      (1'b0),
      .res_data       (res_data),
      .res_last       (res_last),
      .res_tag        (res_tag),
      .slot_free      (slot_free),
      .slot_free_id   (slot_free_id),
      .cfg_step_limit (5'd16),
      .cfg_ipv6_ext   (4'hE),
      .cfg_inner_vlan (1'b1),
      .cfg_tpid2      (16'h88A8),
      .stat_event     (stat_event)
    );
  end

  // PATTERNS
  // Each chain gets its own pseudo-random pattern of its length plus EXTRA_BITS,
  // drawn again until it holds runs of both values and edges of both directions.
  bit pattern [CHAINS][$];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int unknowns [CHAINS];
  int first_bad [CHAINS];

  function automatic int unsigned next_random(inout int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic bit has_every_step(ref bit bits[$]);
    bit [3:0] seen;
    seen = '0;
    for (int i = 1; i < bits.size(); i++) begin
      seen[{bits[i - 1], bits[i]}] = 1'b1;
    end
    return &seen;
  endfunction

  function automatic void make_pattern(input int chain);
    int unsigned state;
    state = 32'h9E37_79B9 ^ (SEED * 32'h0001_0001) ^ (chain * 32'h0000_2F1B + 1);
    do begin
      pattern[chain].delete();
      for (int i = 0; i < LENGTH[chain] + EXTRA_BITS; i++) begin
        pattern[chain].push_back(next_random(state) >> 31);
      end
    end while (!has_every_step(pattern[chain]));
  endfunction

  // SHIFT
  // scan_in changes and scan_out is sampled at the falling edge of the chain's
  // own clock. After k rising edges a chain of length L shows the bit that went
  // in k - L edges before, inverted where the chain inverts.
  task automatic shift(input bit on_pclk);
    int cycles;
    int unsigned filler;
    cycles = 0;
    filler = 32'h1234_5678 + on_pclk;
    for (int c = 0; c < CHAINS; c++) begin
      if (ON_PCLK[c] == on_pclk) begin
        cycles = LENGTH[c] + pattern[c].size() > cycles ? LENGTH[c] + pattern[c].size() : cycles;
        scan_in[c] = pattern[c][0];
      end
    end
    for (int k = 1; k < cycles; k++) begin
      if (on_pclk) begin
        @(negedge pclk);
      end else begin
        @(negedge clk);
      end
      for (int c = 0; c < CHAINS; c++) begin
        if (ON_PCLK[c] != on_pclk) begin
          continue;
        end
        if (k >= LENGTH[c] && k - LENGTH[c] < pattern[c].size()) begin
          logic expected;
          expected = pattern[c][k - LENGTH[c]] ^ INVERTED[c];
          compared[c]++;
          if (scan_out[c] !== expected) begin
            if ($isunknown(scan_out[c])) begin
              unknowns[c]++;
            end else begin
              mismatches[c]++;
            end
            if (first_bad[c] < 0) begin
              first_bad[c] = k;
            end
          end
        end
        scan_in[c] = k < pattern[c].size() ? pattern[c][k] : 1'(next_random(filler) >> 31);
      end
    end
  endtask

  // RUN
  initial begin
    string level;
    string parity;
    int passed;
    int bits;
    level = TOP_LEVEL ? "hsb_top" : "hsb_slice";
    for (int c = 0; c < CHAINS; c++) begin
      make_pattern(c);
      first_bad[c] = -1;
    end
    fork
      shift(1'b0);
      shift(1'b1);
    join

    passed = 0;
    bits = 0;
    for (int c = 0; c < CHAINS; c++) begin
      bit ok;
      ok = TRACED[c] && mismatches[c] == 0 && unknowns[c] == 0 && compared[c] == pattern[c].size();
      parity = !TRACED[c] ? "untraced" : INVERTED[c] ? "inverted" : "direct";
      $display("SCAN %s chain %0d %s length %0d %s %s: %0d bits, %0d wrong, %0d unknown%s", level, c,
               ON_PCLK[c] ? "pclk" : "clk", LENGTH[c], parity, ok ? "PASS" : "FAIL", compared[c],
               mismatches[c], unknowns[c], first_bad[c] < 0 ? "" : $sformatf(", first at edge %0d", first_bad[c]));
      passed += ok;
      bits += compared[c];
    end
    if ($isunknown(scan_out)) begin
      $display("SCAN %s scan_out has unknown bits after the flush: %b", level, scan_out);
    end
    if (passed == CHAINS && !$isunknown(scan_out)) begin
      $display("SCAN SHIFT PASS: %s %0d of %0d chains, %0d bits", level, passed, CHAINS, bits);
    end else begin
      $display("SCAN SHIFT FAIL: %s %0d of %0d chains, %0d bits", level, passed, CHAINS, bits);
    end
    $finish;
  end

endmodule
