// Extraction lane that fetches one packet's window, walks its headers and holds its record.
module hsb_lane (
  input            clk,
  input            reset_n,
  input            scan_en,

  // ASSIGNMENT
  input            assign_valid,
  input            queue_waiting,
  input  [4:0]     assign_slot,
  input  [8:0]     assign_stored,
  input  [15:0]    assign_length,
  input  [7:0]     assign_toff,
  input  [2:0]     assign_start,
  input  [1:0]     assign_tunnel,
  input            assign_outer_v6,
  input            assign_mac_err,
  input  [3:0]     assign_status,
  input  [5:0]     assign_tag,
  output           idle,

  // SETTINGS
  input  [4:0]     cfg_step_limit,
  input  [3:0]     cfg_ipv6_ext,
  input            cfg_inner_vlan,
  input  [15:0]    cfg_tpid2,

  // BANK
  output           read_request,
  output [7:0]     read_address,
  output           read_low_only,
  input            read_grant,
  input            load_valid,
  input  [255:0]   load_data,

  // SLOT RETURN
  output           slot_free_request,
  output [4:0]     slot_free_slot,
  input            slot_free_ack,

  // RECORD
  output           record_ready,
  output [255:0]   record_beat0,
  output [255:0]   record_beat1,
  output [5:0]     record_tag,
  output [3:0]     record_status,
  input            record_release
);

  wire [1279:0] window;
  wire          window_ready;
  wire          walk_init;
  wire          window_done;
  wire [4:0]    toff_low;
  wire [8:0]    stored_limit;
  wire [2:0]    start_header;
  wire [3:0]    outer_status;
  wire [1:0]    tunnel;
  wire          outer_v6;
  wire          mac_err;
  wire [15:0]   length;
  wire [7:0]    toff;
  wire [5:0]    tag;

  wire [3:0]    status;
  wire [4:0]    steps;
  wire [1:0]    vlans;
  wire          srv6;
  wire          step_valid;
  wire [10:0]   step_kind;
  wire [7:0]    step_base;
  wire [6:0]    step_offset;
  wire [23:0]   step_aux;
  wire          step_first_vlan;
  wire          step_segment;
  wire          walk_busy;

  // LANE CLOCK
  // The lane's own clock gate sits above all of its register gates. It runs in reset, while a descriptor
  // waits in the scheduler and while the fetch or the walk holds a packet. Outside those cycles no register
  // of the lane loads a new value, since every other load waits on a state that one of them holds. An
  // assignment needs a waiting descriptor, and the gate takes that register in place of the assignment,
  // whose choice among the lanes comes too late for a gate at the top of the lane's tree.
  wire          lane_clock;

  hsb_clock_gate u_lane_gate (
    .clk     (clk),
    .en      (!reset_n || queue_waiting || !idle || walk_busy),
    .scan_en (scan_en),
    .gclk    (lane_clock)
  );

  // FETCH
  hsb_lane_fetch u_fetch (
    .clk               (lane_clock),
    .reset_n           (reset_n),
    .scan_en           (scan_en),
    .assign_valid      (assign_valid),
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
    .idle              (idle),
    .read_request      (read_request),
    .read_address      (read_address),
    .read_low_only     (read_low_only),
    .read_grant        (read_grant),
    .load_valid        (load_valid),
    .load_data         (load_data),
    .slot_free_request (slot_free_request),
    .slot_free_slot    (slot_free_slot),
    .slot_free_ack     (slot_free_ack),
    .walk_init         (walk_init),
    .window_done       (window_done),
    .window_ready      (window_ready),
    .window            (window),
    .toff_low          (toff_low),
    .stored_limit      (stored_limit),
    .start_header      (start_header),
    .outer_status      (outer_status),
    .tunnel            (tunnel),
    .outer_v6          (outer_v6),
    .mac_err           (mac_err),
    .length            (length),
    .toff              (toff),
    .tag               (tag)
  );

  // WALK
  hsb_lane_walk u_walk (
    .clk             (lane_clock),
    .reset_n         (reset_n),
    .scan_en         (scan_en),
    .window          (window),
    .window_ready    (window_ready),
    .start_header    (start_header),
    .toff_low        (toff_low),
    .stored_limit    (stored_limit),
    .outer_status    (outer_status),
    .walk_init       (walk_init),
    .window_done     (window_done),
    .cfg_step_limit  (cfg_step_limit),
    .cfg_ipv6_ext    (cfg_ipv6_ext),
    .cfg_inner_vlan  (cfg_inner_vlan),
    .cfg_tpid2       (cfg_tpid2),
    .record_release  (record_release),
    .record_ready    (record_ready),
    .busy            (walk_busy),
    .status          (status),
    .steps           (steps),
    .vlans           (vlans),
    .srv6            (srv6),
    .step_valid      (step_valid),
    .step_kind       (step_kind),
    .step_base       (step_base),
    .step_offset     (step_offset),
    .step_aux        (step_aux),
    .step_first_vlan (step_first_vlan),
    .step_segment    (step_segment)
  );

  // EXTRACT
  hsb_lane_extract u_extract (
    .clk             (lane_clock),
    .scan_en         (scan_en),
    .window          (window),
    .record_init     (walk_init),
    .tunnel          (tunnel),
    .outer_v6        (outer_v6),
    .mac_err         (mac_err),
    .length          (length),
    .toff            (toff),
    .tag             (tag),
    .step_valid      (step_valid),
    .step_kind       (step_kind),
    .step_base       (step_base),
    .step_offset     (step_offset),
    .step_aux        (step_aux),
    .step_first_vlan (step_first_vlan),
    .step_segment    (step_segment),
    .srv6            (srv6),
    .status          (status),
    .steps           (steps),
    .vlans           (vlans),
    .record_beat0    (record_beat0),
    .record_beat1    (record_beat1),
    .record_tag      (record_tag)
  );

  assign record_status = status;

endmodule
