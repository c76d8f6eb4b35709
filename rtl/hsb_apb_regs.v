// APB slave that passes each access to the core domain by request and acknowledge.
module hsb_apb_regs (
  input              pclk,
  input              rst_n,            // APB reset, synchronized to pclk
  input              scan_en,

  input      [11:0]  apb_paddr,
  input              apb_psel,
  input              apb_penable,
  input              apb_pwrite,
  input      [31:0]  apb_pwdata,
  output reg [31:0]  apb_prdata,
  output reg         apb_pready,
  output reg         apb_pslverr,

  input              core_reset_n,     // clk domain
  input              core_ack,         // clk domain
  input      [31:0]  core_rdata,       // clk domain, held while core_ack can be seen
  input              core_error,
  output reg         request,
  output reg [11:0]  request_addr,
  output reg         request_write,
  output reg [31:0]  request_wdata
);

  // HANDSHAKE SYNCHRONIZERS
  wire ack_seen;
  wire core_reset_seen_n;

  hsb_sync u_ack_sync (
    .clk (pclk),
    .d   (core_ack),
    .q   (ack_seen)
  );

  hsb_sync u_core_reset_sync (
    .clk (pclk),
    .d   (core_reset_n),
    .q   (core_reset_seen_n)
  );

  // ACCESS CONTROL
  // A new request waits until the acknowledge of the last one has fallen. While the core
  // domain is seen in reset, every access, a waiting one included, ends at once with an
  // error, since no acknowledge could come.
  wire access;
  wire idle;
  wire core_down;
  wire answer;
  wire refuse;
  wire start;
  wire request_clk;
  wire answer_clk;

  assign core_down = ~core_reset_seen_n;
  assign access = apb_psel & apb_penable & ~apb_pready;
  assign idle = ~request & ~ack_seen;
  assign refuse = core_down & access;
  assign answer = ~core_down & request & ack_seen;
  assign start = ~core_down & access & idle;

  always @(posedge pclk) begin
    if (!rst_n) begin
      request <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      if (core_down | answer) begin
        request <= 1'b0;
      end else if (start) begin
        request <= 1'b1;
      end
      apb_pready <= refuse | answer;
      apb_pslverr <= refuse | (answer & core_error);
    end
  end

  hsb_clock_gate u_request_gate (
    .clk     (pclk),
    .en      (start),
    .scan_en (scan_en),
    .gclk    (request_clk)
  );

  always @(posedge request_clk) begin
    request_addr <= apb_paddr;
    request_write <= apb_pwrite;
    request_wdata <= apb_pwdata;
  end

  hsb_clock_gate u_answer_gate (
    .clk     (pclk),
    .en      (refuse | answer | ~rst_n),
    .scan_en (scan_en),
    .gclk    (answer_clk)
  );

  always @(posedge answer_clk) begin
    if (!rst_n) begin
      apb_prdata <= 32'd0;
    end else begin
      apb_prdata <= answer ? core_rdata : 32'd0;
    end
  end

endmodule
