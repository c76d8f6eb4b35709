// Header bank of the slice, two single-port SRAMs shared by the ingress writes and the lanes' reads.
module hsb_hdr_bank #(
  parameter LANES = 2
) (
  input                  clk,
  input                  reset_n,
  input                  scan_en,

  // WRITE PORT
  input                  hw_en,
  input  [7:0]           hw_addr,
  input  [255:0]         hw_data,

  // LANE READS
  input  [LANES-1:0]     read_request,
  input  [8*LANES-1:0]   read_address,
  input  [LANES-1:0]     read_low_only,
  output reg [LANES-1:0] read_grant,
  output [LANES-1:0]     load_valid,
  output [255:0]         load_data,
  output                 bank_wait
);

  localparam LANE_BITS = (LANES > 2) ? 2 : 1;

  // WRITE REGISTERS
  wire         write_clock;
  reg          write_valid;
  reg  [7:0]   write_address;
  reg  [255:0] write_data;

  hsb_clock_gate u_write_gate (
    .clk     (clk),
    .en      (hw_en),
    .scan_en (scan_en),
    .gclk    (write_clock)
  );

  always @(posedge write_clock) begin
    write_address <= hw_addr;
    write_data    <= hw_data;
  end

  always @(posedge clk) begin
    if (!reset_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= hw_en;
    end
  end

  // READ ARBITER
  // A write always takes the port. Reads rotate among the lanes, starting after the lane served last.
  reg  [LANE_BITS-1:0] last_lane;
  reg  [LANE_BITS-1:0] chosen_lane;
  reg                  chosen;
  reg  [7:0]           chosen_address;
  reg                  chosen_low_only;
  integer              offset;
  integer              candidate;

  always @* begin
    read_grant      = {LANES{1'b0}};
    chosen          = 1'b0;
    chosen_lane     = {LANE_BITS{1'b0}};
    chosen_address  = 8'd0;
    chosen_low_only = 1'b0;
    for (offset = 1; offset <= LANES; offset = offset + 1) begin
      candidate = (last_lane + offset) % LANES;
      if (!chosen && !write_valid && read_request[candidate]) begin
        chosen                = 1'b1;
        chosen_lane           = candidate[LANE_BITS-1:0];
        chosen_address        = read_address[8*candidate +: 8];
        chosen_low_only       = read_low_only[candidate];
        read_grant[candidate] = 1'b1;
      end
    end
  end

  assign bank_wait = write_valid && (read_request != {LANES{1'b0}});

  always @(posedge clk) begin
    if (!reset_n) begin
      last_lane <= {LANE_BITS{1'b0}};
    end else if (chosen) begin
      last_lane <= chosen_lane;
    end
  end

  // SRAMS
  // Each macro is clocked only on the accesses that use it. A read whose upper half the lane masks to zero
  // leaves the upper macro idle, and its read data then holds an older word that no lane keeps.
  wire         access      = write_valid || chosen;
  wire         access_high = write_valid || (chosen && !chosen_low_only);
  wire [7:0]   address     = write_valid ? write_address : chosen_address;
  wire [255:0] read_data;

  hsb_sram_256x128 u_low (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (access),
    .we      (write_valid),
    .addr    (address),
    .wdata   (write_data[127:0]),
    .rdata   (read_data[127:0])
  );

  hsb_sram_256x128 u_high (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (access_high),
    .we      (write_valid),
    .addr    (address),
    .wdata   (write_data[255:128]),
    .rdata   (read_data[255:128])
  );

  // READ RETURN
  // Read data is registered as it leaves the SRAMs, before it fans out to the lanes' window registers.
  reg                  sram_valid;
  reg  [LANE_BITS-1:0] sram_lane;
  reg                  return_valid;
  reg  [LANE_BITS-1:0] return_lane;
  reg  [255:0]         return_data;
  wire                 return_clock;

  always @(posedge clk) begin
    if (!reset_n) begin
      sram_valid   <= 1'b0;
      return_valid <= 1'b0;
    end else begin
      sram_valid   <= chosen;
      return_valid <= sram_valid;
    end
  end

  always @(posedge clk) begin
    sram_lane   <= chosen_lane;
    return_lane <= sram_lane;
  end

  hsb_clock_gate u_return_gate (
    .clk     (clk),
    .en      (sram_valid),
    .scan_en (scan_en),
    .gclk    (return_clock)
  );

  always @(posedge return_clock) begin
    return_data <= read_data;
  end

  genvar lane;
  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : load_select
      assign load_valid[lane] = return_valid && (return_lane == lane);
    end
  endgenerate

  assign load_data = return_data;

endmodule
