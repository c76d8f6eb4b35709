// Slice of the header-stack builder, a header bank with its inner-parse lanes.
module hsb_slice #(
  parameter LANES       = 3,
  parameter SCAN_CHAINS = 18
) (
  input                    clk,
  input                    rst_n,
  input                    scan_en,
  input                    test_mode,
  input  [SCAN_CHAINS-1:0] scan_in,
  output [SCAN_CHAINS-1:0] scan_out,
  input                    hw_en,
  input  [7:0]             hw_addr,
  input  [255:0]           hw_data,
  input                    desc_valid,
  input  [127:0]           desc_data,
  input  [5:0]             desc_tag,
  output                   desc_credit,
  output                   res_req,
  input                    res_grant,
  output [255:0]           res_data,
  output                   res_last,
  output [5:0]             res_tag,
  output                   slot_free,
  output [4:0]             slot_free_id,
  input  [4:0]             cfg_step_limit,
  input  [3:0]             cfg_ipv6_ext,
  input                    cfg_inner_vlan,
  input  [15:0]            cfg_tpid2,
  output reg [7:0]         stat_event
);

  // RESET AND SETTINGS
  // The reset arrives synchronous and is registered once here before it fans out.
  reg        reset_n;
  reg [4:0]  step_limit;
  reg [3:0]  ipv6_ext;
  reg        inner_vlan;
  reg [15:0] tpid2;

  always @(posedge clk) begin
    reset_n    <= rst_n;
    step_limit <= cfg_step_limit;
    ipv6_ext   <= cfg_ipv6_ext;
    inner_vlan <= cfg_inner_vlan;
    tpid2      <= cfg_tpid2;
  end

  // Chains are stitched after placement.
  assign scan_out = {SCAN_CHAINS{1'b0}};

  wire [LANES-1:0]     lane_idle;
  wire [LANES-1:0]     lane_assign;
  wire                 queue_waiting;
  wire [4:0]           assign_slot;
  wire [8:0]           assign_stored;
  wire [15:0]          assign_length;
  wire [7:0]           assign_toff;
  wire [2:0]           assign_start;
  wire [1:0]           assign_tunnel;
  wire                 assign_outer_v6;
  wire                 assign_mac_err;
  wire [3:0]           assign_status;
  wire [5:0]           assign_tag;

  wire [LANES-1:0]     read_request;
  wire [8*LANES-1:0]   read_address;
  wire [LANES-1:0]     read_low_only;
  wire [LANES-1:0]     read_grant;
  wire [LANES-1:0]     load_valid;
  wire [255:0]         load_data;
  wire                 bank_wait;

  wire [LANES-1:0]     free_request;
  wire [5*LANES-1:0]   free_slot;
  wire [LANES-1:0]     free_ack;

  wire [LANES-1:0]     record_ready;
  wire [256*LANES-1:0] record_beat0;
  wire [256*LANES-1:0] record_beat1;
  wire [6*LANES-1:0]   record_tag;
  wire [4*LANES-1:0]   record_status;
  wire [LANES-1:0]     record_release;
  wire [5:0]           status_event;
  wire                 sent_event;

  // HEADER BANK
  hsb_hdr_bank #(
    .LANES (LANES)
  ) u_bank (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .hw_en         (hw_en),
    .hw_addr       (hw_addr),
    .hw_data       (hw_data),
    .read_request  (read_request),
    .read_address  (read_address),
    .read_low_only (read_low_only),
    .read_grant    (read_grant),
    .load_valid    (load_valid),
    .load_data     (load_data),
    .bank_wait     (bank_wait)
  );

  // DESCRIPTORS
  hsb_lane_sched #(
    .LANES (LANES)
  ) u_sched (
    .clk             (clk),
    .reset_n         (reset_n),
    .scan_en         (scan_en),
    .desc_valid      (desc_valid),
    .desc_data       (desc_data),
    .desc_tag        (desc_tag),
    .desc_credit     (desc_credit),
    .lane_idle       (lane_idle),
    .lane_assign     (lane_assign),
    .queue_waiting   (queue_waiting),
    .assign_slot     (assign_slot),
    .assign_stored   (assign_stored),
    .assign_length   (assign_length),
    .assign_toff     (assign_toff),
    .assign_start    (assign_start),
    .assign_tunnel   (assign_tunnel),
    .assign_outer_v6 (assign_outer_v6),
    .assign_mac_err  (assign_mac_err),
    .assign_status   (assign_status),
    .assign_tag      (assign_tag),
    .free_request    (free_request),
    .free_slot       (free_slot),
    .free_ack        (free_ack),
    .slot_free       (slot_free),
    .slot_free_id    (slot_free_id)
  );

  // LANES
  genvar lane;
  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : lanes
      hsb_lane u_lane (
        .clk               (clk),
        .reset_n           (reset_n),
        .scan_en           (scan_en),
        .assign_valid      (lane_assign[lane]),
        .queue_waiting     (queue_waiting),
        .assign_slot       (assign_slot),
        .assign_stored     (assign_stored),
        .assign_length     (assign_length),
        .assign_toff       (assign_toff),
        .assign_start      (assign_start),
        .assign_tunnel     (assign_tunnel),
        .assign_outer_v6   (assign_outer_v6),
        .assign_mac_err    (assign_mac_err),
        .assign_status     (assign_status),
        .assign_tag        (assign_tag),
        .idle              (lane_idle[lane]),
        .cfg_step_limit    (step_limit),
        .cfg_ipv6_ext      (ipv6_ext),
        .cfg_inner_vlan    (inner_vlan),
        .cfg_tpid2         (tpid2),
        .read_request      (read_request[lane]),
        .read_address      (read_address[8*lane +: 8]),
        .read_low_only     (read_low_only[lane]),
        .read_grant        (read_grant[lane]),
        .load_valid        (load_valid[lane]),
        .load_data         (load_data),
        .slot_free_request (free_request[lane]),
        .slot_free_slot    (free_slot[5*lane +: 5]),
        .slot_free_ack     (free_ack[lane]),
        .record_ready      (record_ready[lane]),
        .record_beat0      (record_beat0[256*lane +: 256]),
        .record_beat1      (record_beat1[256*lane +: 256]),
        .record_tag        (record_tag[6*lane +: 6]),
        .record_status     (record_status[4*lane +: 4]),
        .record_release    (record_release[lane])
      );
    end
  endgenerate

  // RECORDS
  hsb_result_mux #(
    .LANES (LANES)
  ) u_result (
    .clk            (clk),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .res_req        (res_req),
    .res_grant      (res_grant),
    .res_data       (res_data),
    .res_last       (res_last),
    .res_tag        (res_tag),
    .record_ready   (record_ready),
    .record_beat0   (record_beat0),
    .record_beat1   (record_beat1),
    .record_tag     (record_tag),
    .record_status  (record_status),
    .record_release (record_release),
    .status_event   (status_event),
    .sent_event     (sent_event)
  );

  // EVENTS
  always @(posedge clk) begin
    if (!reset_n) begin
      stat_event <= 8'd0;
    end else begin
      stat_event <= {sent_event, bank_wait, status_event};
    end
  end

endmodule
