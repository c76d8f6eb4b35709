// Top level of the header-stack descriptor builder with its four slices.
module hsb_top #(
  parameter SCAN_WIDTH = 92
) (
  input                   clk,
  input                   rst_n,
  input                   pclk,
  input                   presetn,

  input  [255:0]          rx_axis_tdata,
  input  [31:0]           rx_axis_tkeep,
  input                   rx_axis_tlast,
  input                   rx_axis_tuser,
  input                   rx_axis_tvalid,

  output [511:0]          md_data,
  output                  md_valid,
  input                   md_ready,

  input  [11:0]           apb_paddr,
  input                   apb_psel,
  input                   apb_penable,
  input                   apb_pwrite,
  input  [31:0]           apb_pwdata,
  output [31:0]           apb_prdata,
  output                  apb_pready,
  output                  apb_pslverr,

  input                   scan_en,
  input                   test_mode,
  input  [SCAN_WIDTH-1:0] scan_in,
  output [SCAN_WIDTH-1:0] scan_out
);

  // RESETS
  // Each slice gets its own registered copy of the synchronized core reset, placed near it.
  wire      core_reset_sync_n;
  wire      apb_rst_n;
  reg       core_rst_n;
  reg [3:0] slice_rst_n;

  hsb_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .rst_out_n (core_reset_sync_n)
  );

  always @(posedge clk) begin
    core_rst_n <= core_reset_sync_n;
    slice_rst_n <= {4{core_reset_sync_n}};
  end

  hsb_reset_sync u_apb_reset_sync (
    .clk       (pclk),
    .rst_in_n  (presetn),
    .rst_out_n (apb_rst_n)
  );

  // SCAN
  // The top's own chains, scan_in[91:72] and scan_out[91:72], are stitched after placement.
  assign scan_out[SCAN_WIDTH-1:72] = {(SCAN_WIDTH-72){1'b0}};

  // SETTINGS
  wire        cfg_rx_enable;
  wire        cfg_vxlan_enable;
  wire        cfg_geneve_enable;
  wire        cfg_srv6_enable;
  wire [15:0] cfg_vxlan_port;
  wire [15:0] cfg_vxlan_port2;
  wire [15:0] cfg_geneve_port;
  wire [15:0] cfg_tpid2;
  wire [19:0] slice_step_limit;
  wire [15:0] slice_ipv6_ext;
  wire [3:0]  slice_inner_vlan;
  wire [63:0] slice_tpid2;

  // INGRESS
  wire         alloc_request;
  wire         alloc_available;
  wire [1:0]   alloc_slice;
  wire [4:0]   alloc_slot;
  wire         beat_valid;
  wire [10:0]  beat_index;
  wire [255:0] beat_data;
  wire [1:0]   beat_slice;
  wire [4:0]   beat_slot;
  wire         packet_end;
  wire         packet_done;
  wire [15:0]  packet_length;
  wire [8:0]   packet_stored;
  wire         packet_mac_error;
  wire [1:0]   packet_slice;
  wire [4:0]   packet_slot;
  wire         event_accept;
  wire         event_drop_noslot;
  wire         event_drop_disabled;
  wire         event_cut;
  wire         event_mac_error;

  hsb_rx_ingress u_rx_ingress (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .rx_axis_tdata       (rx_axis_tdata),
    .rx_axis_tkeep       (rx_axis_tkeep),
    .rx_axis_tlast       (rx_axis_tlast),
    .rx_axis_tuser       (rx_axis_tuser),
    .rx_axis_tvalid      (rx_axis_tvalid),
    .cfg_rx_enable       (cfg_rx_enable),
    .alloc_request       (alloc_request),
    .alloc_available     (alloc_available),
    .alloc_slice         (alloc_slice),
    .alloc_slot          (alloc_slot),
    .beat_valid          (beat_valid),
    .beat_index          (beat_index),
    .beat_data           (beat_data),
    .beat_slice          (beat_slice),
    .beat_slot           (beat_slot),
    .packet_end          (packet_end),
    .packet_done         (packet_done),
    .packet_length       (packet_length),
    .packet_stored       (packet_stored),
    .packet_mac_error    (packet_mac_error),
    .packet_slice        (packet_slice),
    .packet_slot         (packet_slot),
    .event_accept        (event_accept),
    .event_drop_noslot   (event_drop_noslot),
    .event_drop_disabled (event_drop_disabled),
    .event_cut           (event_cut),
    .event_mac_error     (event_mac_error)
  );

  // SLOTS
  wire [3:0]  slot_free;
  wire [19:0] slot_free_id;

  hsb_slot_alloc u_slot_alloc (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .alloc_request   (alloc_request),
    .alloc_available (alloc_available),
    .alloc_slice     (alloc_slice),
    .alloc_slot      (alloc_slot),
    .slot_free       (slot_free),
    .slot_free_id    (slot_free_id)
  );

  // OUTER PARSE
  wire        desc_write;
  wire [71:0] desc_write_data;

  hsb_outer_parser u_outer_parser (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .cfg_vxlan_enable  (cfg_vxlan_enable),
    .cfg_geneve_enable (cfg_geneve_enable),
    .cfg_srv6_enable   (cfg_srv6_enable),
    .cfg_vxlan_port    (cfg_vxlan_port),
    .cfg_vxlan_port2   (cfg_vxlan_port2),
    .cfg_geneve_port   (cfg_geneve_port),
    .cfg_tpid2         (cfg_tpid2),
    .beat_valid        (beat_valid),
    .beat_index        (beat_index),
    .beat_data         (beat_data),
    .packet_end        (packet_end),
    .packet_done       (packet_done),
    .packet_length     (packet_length),
    .packet_stored     (packet_stored),
    .packet_mac_error  (packet_mac_error),
    .packet_slice      (packet_slice),
    .packet_slot       (packet_slot),
    .desc_write        (desc_write),
    .desc_data         (desc_write_data)
  );

  // HEADER WRITES
  wire [3:0]    hw_en;
  wire [31:0]   hw_addr;
  wire [1023:0] hw_data;

  hsb_write_spine u_write_spine (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .beat_valid (beat_valid),
    .beat_index (beat_index),
    .beat_data  (beat_data),
    .beat_slice (beat_slice),
    .beat_slot  (beat_slot),
    .hw_en      (hw_en),
    .hw_addr    (hw_addr),
    .hw_data    (hw_data)
  );

  // DESCRIPTOR QUEUE AND DISPATCH
  wire         head_valid;
  wire [71:0]  head_data;
  wire         head_pop;
  wire         retire;
  wire [3:0]   desc_valid;
  wire [511:0] desc_data;
  wire [23:0]  desc_tag;
  wire [3:0]   desc_credit;

  hsb_desc_queue u_desc_queue (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .write      (desc_write),
    .write_data (desc_write_data),
    .head_valid (head_valid),
    .head_data  (head_data),
    .pop        (head_pop)
  );

  hsb_dispatch u_dispatch (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .head_valid  (head_valid),
    .head_data   (head_data),
    .pop         (head_pop),
    .retire      (retire),
    .desc_credit (desc_credit),
    .desc_valid  (desc_valid),
    .desc_data   (desc_data),
    .desc_tag    (desc_tag)
  );

  // COMPLETION AND RETIRE
  wire [3:0]    res_req;
  wire [3:0]    res_grant;
  wire [1023:0] res_data;
  wire [3:0]    res_last;
  wire [23:0]   res_tag;
  wire          record_read;
  wire [5:0]    record_index;
  wire [511:0]  record_data;
  wire          record_write_busy;
  wire [63:0]   entry_valid;
  wire          event_record;
  wire          event_stall;

  hsb_complete u_complete (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .res_req     (res_req),
    .res_grant   (res_grant),
    .res_data    (res_data),
    .res_last    (res_last),
    .res_tag     (res_tag),
    .read        (record_read),
    .read_index  (record_index),
    .read_data   (record_data),
    .write_busy  (record_write_busy),
    .entry_valid (entry_valid)
  );

  hsb_retire u_retire (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .entry_valid  (entry_valid),
    .write_busy   (record_write_busy),
    .read         (record_read),
    .read_index   (record_index),
    .read_data    (record_data),
    .retire       (retire),
    .md_data      (md_data),
    .md_valid     (md_valid),
    .md_ready     (md_ready),
    .event_record (event_record),
    .event_stall  (event_stall)
  );

  // REGISTERS
  wire        apb_request;
  wire [11:0] apb_request_addr;
  wire        apb_request_write;
  wire [31:0] apb_request_wdata;
  wire        core_ack;
  wire [31:0] core_rdata;
  wire        core_error;
  wire [31:0] stat_event;

  hsb_apb_regs u_apb_regs (
    .pclk          (pclk),
    .rst_n         (apb_rst_n),
    .scan_en       (scan_en),
    .apb_paddr     (apb_paddr),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .core_reset_n  (core_rst_n),
    .core_ack      (core_ack),
    .core_rdata    (core_rdata),
    .core_error    (core_error),
    .request       (apb_request),
    .request_addr  (apb_request_addr),
    .request_write (apb_request_write),
    .request_wdata (apb_request_wdata)
  );

  hsb_core_regs u_core_regs (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .apb_request         (apb_request),
    .apb_addr            (apb_request_addr),
    .apb_write           (apb_request_write),
    .apb_wdata           (apb_request_wdata),
    .apb_reset_n         (apb_rst_n),
    .core_ack            (core_ack),
    .core_rdata          (core_rdata),
    .core_error          (core_error),
    .cfg_rx_enable       (cfg_rx_enable),
    .cfg_vxlan_enable    (cfg_vxlan_enable),
    .cfg_geneve_enable   (cfg_geneve_enable),
    .cfg_srv6_enable     (cfg_srv6_enable),
    .cfg_vxlan_port      (cfg_vxlan_port),
    .cfg_vxlan_port2     (cfg_vxlan_port2),
    .cfg_geneve_port     (cfg_geneve_port),
    .cfg_tpid2           (cfg_tpid2),
    .slice_step_limit    (slice_step_limit),
    .slice_ipv6_ext      (slice_ipv6_ext),
    .slice_inner_vlan    (slice_inner_vlan),
    .slice_tpid2         (slice_tpid2),
    .event_accept        (event_accept),
    .event_drop_noslot   (event_drop_noslot),
    .event_drop_disabled (event_drop_disabled),
    .event_cut           (event_cut),
    .event_mac_error     (event_mac_error),
    .event_record        (event_record),
    .event_stall         (event_stall),
    .stat_event          (stat_event)
  );

  // SLICES
  hsb_slice u_slice0 (
    .clk            (clk),
    .rst_n          (slice_rst_n[0]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[17:0]),
    .scan_out       (scan_out[17:0]),
    .hw_en          (hw_en[0]),
    .hw_addr        (hw_addr[7:0]),
    .hw_data        (hw_data[255:0]),
    .desc_valid     (desc_valid[0]),
    .desc_data      (desc_data[127:0]),
    .desc_tag       (desc_tag[5:0]),
    .desc_credit    (desc_credit[0]),
    .res_req        (res_req[0]),
    .res_grant      (res_grant[0]),
    .res_data       (res_data[255:0]),
    .res_last       (res_last[0]),
    .res_tag        (res_tag[5:0]),
    .slot_free      (slot_free[0]),
    .slot_free_id   (slot_free_id[4:0]),
    .cfg_step_limit (slice_step_limit[4:0]),
    .cfg_ipv6_ext   (slice_ipv6_ext[3:0]),
    .cfg_inner_vlan (slice_inner_vlan[0]),
    .cfg_tpid2      (slice_tpid2[15:0]),
    .stat_event     (stat_event[7:0])
  );

  hsb_slice u_slice1 (
    .clk            (clk),
    .rst_n          (slice_rst_n[1]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[35:18]),
    .scan_out       (scan_out[35:18]),
    .hw_en          (hw_en[1]),
    .hw_addr        (hw_addr[15:8]),
    .hw_data        (hw_data[511:256]),
    .desc_valid     (desc_valid[1]),
    .desc_data      (desc_data[255:128]),
    .desc_tag       (desc_tag[11:6]),
    .desc_credit    (desc_credit[1]),
    .res_req        (res_req[1]),
    .res_grant      (res_grant[1]),
    .res_data       (res_data[511:256]),
    .res_last       (res_last[1]),
    .res_tag        (res_tag[11:6]),
    .slot_free      (slot_free[1]),
    .slot_free_id   (slot_free_id[9:5]),
    .cfg_step_limit (slice_step_limit[9:5]),
    .cfg_ipv6_ext   (slice_ipv6_ext[7:4]),
    .cfg_inner_vlan (slice_inner_vlan[1]),
    .cfg_tpid2      (slice_tpid2[31:16]),
    .stat_event     (stat_event[15:8])
  );

  hsb_slice u_slice2 (
    .clk            (clk),
    .rst_n          (slice_rst_n[2]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[53:36]),
    .scan_out       (scan_out[53:36]),
    .hw_en          (hw_en[2]),
    .hw_addr        (hw_addr[23:16]),
    .hw_data        (hw_data[767:512]),
    .desc_valid     (desc_valid[2]),
    .desc_data      (desc_data[383:256]),
    .desc_tag       (desc_tag[17:12]),
    .desc_credit    (desc_credit[2]),
    .res_req        (res_req[2]),
    .res_grant      (res_grant[2]),
    .res_data       (res_data[767:512]),
    .res_last       (res_last[2]),
    .res_tag        (res_tag[17:12]),
    .slot_free      (slot_free[2]),
    .slot_free_id   (slot_free_id[14:10]),
    .cfg_step_limit (slice_step_limit[14:10]),
    .cfg_ipv6_ext   (slice_ipv6_ext[11:8]),
    .cfg_inner_vlan (slice_inner_vlan[2]),
    .cfg_tpid2      (slice_tpid2[47:32]),
    .stat_event     (stat_event[23:16])
  );

  hsb_slice u_slice3 (
    .clk            (clk),
    .rst_n          (slice_rst_n[3]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[71:54]),
    .scan_out       (scan_out[71:54]),
    .hw_en          (hw_en[3]),
    .hw_addr        (hw_addr[31:24]),
    .hw_data        (hw_data[1023:768]),
    .desc_valid     (desc_valid[3]),
    .desc_data      (desc_data[511:384]),
    .desc_tag       (desc_tag[23:18]),
    .desc_credit    (desc_credit[3]),
    .res_req        (res_req[3]),
    .res_grant      (res_grant[3]),
    .res_data       (res_data[1023:768]),
    .res_last       (res_last[3]),
    .res_tag        (res_tag[23:18]),
    .slot_free      (slot_free[3]),
    .slot_free_id   (slot_free_id[19:15]),
    .cfg_step_limit (slice_step_limit[19:15]),
    .cfg_ipv6_ext   (slice_ipv6_ext[15:12]),
    .cfg_inner_vlan (slice_inner_vlan[3]),
    .cfg_tpid2      (slice_tpid2[63:48]),
    .stat_event     (stat_event[31:24])
  );

endmodule
