// Outer header pass that classifies each packet and builds its descriptor.
module hsb_outer_parser (
  input              clk,
  input              rst_n,
  input              scan_en,

  input              cfg_vxlan_enable,
  input              cfg_geneve_enable,
  input              cfg_srv6_enable,
  input      [15:0]  cfg_vxlan_port,
  input      [15:0]  cfg_vxlan_port2,
  input      [15:0]  cfg_geneve_port,
  input      [15:0]  cfg_tpid2,

  input              beat_valid,
  input      [10:0]  beat_index,
  input      [255:0] beat_data,

  input              packet_end,
  input              packet_done,
  input      [15:0]  packet_length,
  input      [8:0]   packet_stored,
  input              packet_mac_error,
  input      [1:0]   packet_slice,
  input      [4:0]   packet_slot,

  output reg         desc_write,
  output     [71:0]  desc_data
);

  localparam [3:0] STATUS_OK        = 4'd0;
  localparam [3:0] STATUS_NOT_IP    = 4'd1;
  localparam [3:0] STATUS_FRAGMENT  = 4'd2;
  localparam [3:0] STATUS_TRUNCATED = 4'd4;
  localparam [3:0] STATUS_MALFORMED = 4'd6;

  localparam [2:0] START_NONE   = 3'd0;
  localparam [2:0] START_VXLAN  = 3'd1;
  localparam [2:0] START_GENEVE = 3'd2;
  localparam [2:0] START_SRV6   = 3'd3;
  localparam [2:0] START_IPV4   = 3'd4;
  localparam [2:0] START_IPV6   = 3'd5;

  function [7:0] octet;
    input [255:0] data;
    input integer position;
    begin
      octet = data[8*position +: 8];
    end
  endfunction

  function [15:0] word_at;
    input [255:0] data;
    input integer position;
    begin
      word_at = {data[8*position +: 8], data[8*position+8 +: 8]};
    end
  endfunction

  // FIRST BEAT FIELDS
  // Outer headers end within the first 96 bytes. The first beat gives the tags, the EtherType
  // and the IP fields for each possible tag count; later beats give the 16-bit words at
  // bytes 16 + 4m (m = 5 to 17), where the UDP destination port or routing type must lie.
  reg        outer_tag;
  reg        inner_tag;
  reg [2:0]  type_ipv4;          // by tag count
  reg [2:0]  type_ipv6;
  reg [11:0] header_words;       // IHL by tag count
  reg [2:0]  fragment_offset;    // nonzero offset by tag count
  reg [23:0] protocol;
  reg [23:0] next_header;
  reg [111:0] second_words;      // m = 5 to 11
  reg [95:0]  third_words;       // m = 12 to 17
  wire        first_clk;
  wire        second_clk;
  wire        third_clk;
  wire        capture_first;
  wire        capture_second;
  wire        capture_third;

  assign capture_first = beat_valid & (beat_index == 11'd0);
  assign capture_second = beat_valid & (beat_index == 11'd1);
  assign capture_third = beat_valid & (beat_index == 11'd2);

  hsb_clock_gate u_first_gate (
    .clk     (clk),
    .en      (capture_first),
    .scan_en (scan_en),
    .gclk    (first_clk)
  );

  integer tags;

  always @(posedge first_clk) begin
    outer_tag <= (word_at(beat_data, 12) == 16'h8100) | (word_at(beat_data, 12) == cfg_tpid2);
    inner_tag <= (word_at(beat_data, 16) == 16'h8100) | (word_at(beat_data, 16) == cfg_tpid2);
    for (tags = 0; tags < 3; tags = tags + 1) begin
      type_ipv4[tags] <= word_at(beat_data, 12 + 4*tags) == 16'h0800;
      type_ipv6[tags] <= word_at(beat_data, 12 + 4*tags) == 16'h86DD;
      header_words[4*tags +: 4] <= beat_data[8*(14 + 4*tags) +: 4];
      fragment_offset[tags] <= |{octet(beat_data, 20 + 4*tags) & 8'h1F, octet(beat_data, 21 + 4*tags)};
      protocol[8*tags +: 8] <= octet(beat_data, 23 + 4*tags);
      next_header[8*tags +: 8] <= octet(beat_data, 20 + 4*tags);
    end
  end

  // LATER BEAT WORDS
  hsb_clock_gate u_second_gate (
    .clk     (clk),
    .en      (capture_second),
    .scan_en (scan_en),
    .gclk    (second_clk)
  );

  hsb_clock_gate u_third_gate (
    .clk     (clk),
    .en      (capture_third),
    .scan_en (scan_en),
    .gclk    (third_clk)
  );

  integer second_index;
  integer third_index;

  always @(posedge second_clk) begin
    for (second_index = 5; second_index <= 11; second_index = second_index + 1) begin
      second_words[16*(second_index-5) +: 16] <= word_at(beat_data, 4*second_index - 16);
    end
  end

  always @(posedge third_clk) begin
    for (third_index = 12; third_index <= 17; third_index = third_index + 1) begin
      third_words[16*(third_index-12) +: 16] <= word_at(beat_data, 4*third_index - 48);
    end
  end

  // SELECT BY TAG COUNT
  reg  [1:0]  select_tags;
  reg         select_ipv4;
  reg         select_ipv6;
  reg  [3:0]  select_ihl;
  reg         select_fragment;
  reg  [7:0]  select_protocol;
  reg  [4:0]  select_word_index;
  reg  [15:0] select_word;
  wire [1:0]  tag_count;
  wire        is_ipv4;
  wire [3:0]  ihl;
  wire [4:0]  word_index;
  wire [207:0] words;
  reg  [15:0] word;
  wire        select_clk;

  assign tag_count = outer_tag ? (inner_tag ? 2'd2 : 2'd1) : 2'd0;
  assign is_ipv4 = type_ipv4[tag_count];
  assign ihl = header_words[4*tag_count +: 4];
  assign word_index = is_ipv4 ? {3'd0, tag_count} + {1'd0, ihl} : {3'd0, tag_count} + 5'd10;
  assign words = {third_words, second_words};

  integer candidate;

  always @(*) begin
    word = 16'd0;
    for (candidate = 5; candidate <= 17; candidate = candidate + 1) begin
      if (word_index == candidate[4:0]) begin
        word = words[16*(candidate-5) +: 16];
      end
    end
  end

  hsb_clock_gate u_select_gate (
    .clk     (clk),
    .en      (packet_end),
    .scan_en (scan_en),
    .gclk    (select_clk)
  );

  always @(posedge select_clk) begin
    select_tags <= tag_count;
    select_ipv4 <= is_ipv4;
    select_ipv6 <= type_ipv6[tag_count];
    select_ihl <= ihl;
    select_fragment <= fragment_offset[tag_count];
    select_protocol <= is_ipv4 ? protocol[8*tag_count +: 8] : next_header[8*tag_count +: 8];
    select_word_index <= word_index;
    select_word <= word;
  end

  // CHECKS
  // Each header is checked against the stored bytes before its fields are believed, so bytes
  // past the packet's end never decide the result.
  wire [8:0] l3_offset;
  wire [8:0] l4_offset;
  wire [8:0] ip_fixed_end;
  wire [8:0] next_end;
  wire       short_l2;
  wire       not_ip;
  wire       short_ip_fixed;
  wire       bad_ihl;
  wire       short_ip;
  wire       fragment;
  wire       udp;
  wire       routing;
  wire       short_next;
  wire       vxlan;
  wire       geneve;
  wire       srv6;
  wire       l4_known;

  assign l3_offset = 9'd14 + {5'd0, select_tags, 2'd0};
  assign l4_offset = 9'd14 + {2'd0, select_word_index, 2'd0};
  assign ip_fixed_end = l3_offset + (select_ipv4 ? 9'd20 : 9'd40);
  assign next_end = l4_offset + 9'd8;

  assign short_l2 = packet_stored < l3_offset;
  assign not_ip = ~select_ipv4 & ~select_ipv6;
  assign short_ip_fixed = packet_stored < ip_fixed_end;
  assign bad_ihl = select_ipv4 & (select_ihl < 4'd5);
  assign short_ip = select_ipv4 & (packet_stored < l4_offset);
  assign fragment = select_ipv4 & select_fragment;
  assign udp = select_protocol == 8'd17;
  assign routing = select_ipv6 & (select_protocol == 8'd43);
  assign short_next = (udp | routing) & (packet_stored < next_end);
  assign vxlan = udp & cfg_vxlan_enable & ((select_word == cfg_vxlan_port) | (select_word == cfg_vxlan_port2));
  assign geneve = udp & cfg_geneve_enable & (select_word == cfg_geneve_port);
  assign srv6 = routing & cfg_srv6_enable & (select_word[15:8] == 8'd4);
  assign l4_known = (select_protocol == 8'd6) | udp;

  // CLASSIFY
  reg [3:0] status;
  reg [2:0] first_header;
  reg [7:0] tunnel_offset;
  reg       ip_complete;

  always @(*) begin
    status = STATUS_OK;
    first_header = START_NONE;
    tunnel_offset = 8'd0;
    ip_complete = 1'b0;
    if (short_l2) begin
      status = STATUS_TRUNCATED;
    end else if (not_ip) begin
      status = STATUS_NOT_IP;
    end else if (short_ip_fixed) begin
      status = STATUS_TRUNCATED;
    end else if (bad_ihl) begin
      status = STATUS_MALFORMED;
    end else if (short_ip) begin
      status = STATUS_TRUNCATED;
    end else if (fragment) begin
      status = STATUS_FRAGMENT;
    end else begin
      ip_complete = 1'b1;
      if (short_next) begin
        status = STATUS_TRUNCATED;
      end else if (vxlan) begin
        first_header = START_VXLAN;
        tunnel_offset = next_end[7:0];
      end else if (geneve) begin
        first_header = START_GENEVE;
        tunnel_offset = next_end[7:0];
      end else if (srv6) begin
        first_header = START_SRV6;
        tunnel_offset = l4_offset[7:0];
      end else begin
        first_header = select_ipv4 ? START_IPV4 : START_IPV6;
        tunnel_offset = l3_offset[7:0];
      end
    end
  end

  // DESCRIPTOR
  reg  [66:0] descriptor;    // without reserved bits 55:51
  wire [1:0] tunnel;
  wire       outer_v6;
  wire [7:0] l3_field;
  wire [7:0] l4_field;
  wire       desc_clk;

  assign tunnel = (first_header == START_VXLAN) ? 2'd1 :
                  (first_header == START_GENEVE) ? 2'd2 :
                  (first_header == START_SRV6) ? 2'd3 : 2'd0;
  assign outer_v6 = ~short_l2 & select_ipv6;
  assign l3_field = (short_l2 | not_ip) ? 8'd0 : l3_offset[7:0];
  assign l4_field = (ip_complete & l4_known) ? l4_offset[7:0] : 8'd0;

  always @(posedge clk) begin
    if (!rst_n) begin
      desc_write <= 1'b0;
    end else begin
      desc_write <= packet_done;
    end
  end

  hsb_clock_gate u_desc_gate (
    .clk     (clk),
    .en      (packet_done),
    .scan_en (scan_en),
    .gclk    (desc_clk)
  );

  always @(posedge desc_clk) begin
    descriptor <= {l4_field,
                   l3_field,
                   status,
                   packet_mac_error,
                   outer_v6,
                   tunnel,
                   first_header,
                   tunnel_offset,
                   packet_length,
                   packet_stored,
                   packet_slot,
                   packet_slice};
  end

  assign desc_data = {descriptor[66:51], 5'd0, descriptor[50:0]};

endmodule
