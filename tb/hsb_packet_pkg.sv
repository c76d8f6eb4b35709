`timescale 1ns / 1ps

package hsb_packet_pkg;

  import hsb_model_pkg::*;

  // Ingress packet built header by header, with its bench bookkeeping.
  class hsb_packet;
    logic [7:0] data[$];
    int         serial;
    int         gap;            // idle cycles before the first beat
    bit         mac_error;
    bit         may_lose;       // a drop, cut or reset may take it
    bit         zero_keep_tail; // send an extra last beat with tkeep all zero
    int         tail_fill;      // last-beat bytes past the end, random when negative
    string      kind;

    local int ipv4_offsets[$];
    local int ipv6_offsets[$];
    local int udp_offsets[$];

    function new(string name = "");
      kind = name;
      gap = 0;
      mac_error = 0;
      may_lose = 0;
      zero_keep_tail = 0;
      tail_fill = -1;
    endfunction

    function int size();
      return data.size();
    endfunction

    function void put8(logic [7:0] value);
      data.push_back(value);
    endfunction

    function void put16(logic [15:0] value);
      data.push_back(value[15:8]);
      data.push_back(value[7:0]);
    endfunction

    function void put32(logic [31:0] value);
      put16(value[31:16]);
      put16(value[15:0]);
    endfunction

    function void put48(logic [47:0] value);
      put16(value[47:32]);
      put32(value[31:0]);
    endfunction

    function void put128(logic [127:0] value);
      for (int i = 15; i >= 0; i--) begin
        data.push_back(value[i * 8 +: 8]);
      end
    endfunction

    function void fill(int count, logic [7:0] seed);
      for (int i = 0; i < count; i++) begin
        data.push_back(8'(seed + 8'(i * 37)) | 8'h01);
      end
    endfunction

    // HEADERS
    function void ethernet(logic [47:0] dmac, logic [47:0] smac, logic [15:0] etype);
      put48(dmac);
      put48(smac);
      put16(etype);
    endfunction

    // Tag after an Ethernet header whose EtherType was the TPID
    function void vlan(logic [15:0] tci, logic [15:0] etype);
      put16(tci);
      put16(etype);
    endfunction

    function void ipv4(logic [31:0] src, logic [31:0] dst, logic [7:0] protocol, int ihl = 5,
                       logic [12:0] fragment = 0, bit more = 0, logic [3:0] version = 4);
      ipv4_offsets.push_back(data.size());
      put8({version, 4'(ihl)});
      put8(8'h00);
      put16(16'd0);
      put16(16'(serial));
      put16({1'b0, 1'b0, more, fragment});
      put8(8'd64);
      put8(protocol);
      put16(16'd0);
      put32(src);
      put32(dst);
      for (int i = 5; i < ihl; i++) begin
        put32(32'h0101_0101);
      end
    endfunction

    function void ipv6(logic [127:0] src, logic [127:0] dst, logic [7:0] next, logic [3:0] version = 6);
      ipv6_offsets.push_back(data.size());
      put32({version, 8'h00, 20'(serial)});
      put16(16'd0);
      put8(next);
      put8(8'd64);
      put128(src);
      put128(dst);
    endfunction

    function void udp(logic [15:0] sport, logic [15:0] dport);
      udp_offsets.push_back(data.size());
      put16(sport);
      put16(dport);
      put16(16'd0);
      put16(16'd0);
    endfunction

    function void tcp(logic [15:0] sport, logic [15:0] dport, logic [7:0] flags);
      put16(sport);
      put16(dport);
      put32(32'(serial) * 32'd1000);
      put32(32'd0);
      put8(8'h50);
      put8(flags);
      put16(16'hFFFF);
      put16(16'd0);
      put16(16'd0);
    endfunction

    function void vxlan(logic [23:0] vni);
      put8(8'h08);
      put8(8'h00);
      put16(16'd0);
      put16(vni[23:8]);
      put8(vni[7:0]);
      put8(8'h00);
    endfunction

    function void geneve(int option_words, logic [15:0] protocol, logic [23:0] vni, logic [1:0] version = 0);
      put8({version, 6'(option_words)});
      put8(8'h00);
      put16(protocol);
      put16(vni[23:8]);
      put8(vni[7:0]);
      put8(8'h00);
      for (int i = 0; i < option_words; i++) begin
        put32({16'h0104, 8'(i), 8'h00});
      end
    endfunction

    // SRv6 routing header: entries 0 to last_entry of the list, then padding up to the header length
    function void srh(logic [7:0] next, int ext_length, int segments_left, int last_entry, logic [127:0] base);
      int start;
      start = data.size();
      put8(next);
      put8(8'(ext_length));
      put8(8'd4);
      put8(8'(segments_left));
      put8(8'(last_entry));
      put8(8'h00);
      put16(16'd0);
      for (int i = 0; i <= last_entry && data.size() < start + 8 + 8 * ext_length; i++) begin
        put128({base[127:8], 8'(i + 1)});
      end
      while (data.size() < start + 8 + 8 * ext_length) begin
        put8(8'h00);
      end
    endfunction

    // Hop-by-Hop, Routing or Destination Options header of 8 x (ext_length + 1) bytes
    function void extension(logic [7:0] next, int ext_length, logic [7:0] routing_type = 8'd0);
      int start;
      start = data.size();
      put8(next);
      put8(8'(ext_length));
      put8(routing_type);
      while (data.size() < start + 8 * (ext_length + 1)) begin
        put8(8'h00);
      end
    endfunction

    function void fragment6(logic [7:0] next, logic [12:0] offset, bit more);
      put8(next);
      put8(8'h00);
      put16({offset, 2'b00, more});
      put32(32'(serial));
    endfunction

    // Payload up to a total length
    function void pad_to(int length);
      while (data.size() < length) begin
        data.push_back(8'(data.size() * 13 + serial * 7) | 8'h01);
      end
    endfunction

    local function void put_length(int at, int value);
      logic [15:0] field;
      field = 16'(value);
      data[at] = field[15:8];
      data[at + 1] = field[7:0];
    endfunction

    // Length fields of the IP and UDP headers
    function void finish();
      int total;
      total = data.size();
      foreach (ipv4_offsets[i]) begin
        put_length(ipv4_offsets[i] + 2, total - ipv4_offsets[i]);
      end
      foreach (ipv6_offsets[i]) begin
        put_length(ipv6_offsets[i] + 4, total - ipv6_offsets[i] - 40);
      end
      foreach (udp_offsets[i]) begin
        put_length(udp_offsets[i] + 4, total - udp_offsets[i]);
      end
    endfunction

    // First 256 bytes as the model takes them
    function logic [2047:0] head();
      logic [2047:0] value;
      value = '0;
      for (int i = 0; i < data.size() && i < 256; i++) begin
        value[i * 8 +: 8] = data[i];
      end
      return value;
    endfunction
  endclass

  typedef hsb_packet packet_queue_t[$];

  // SHAPES OF GENERATED PACKETS
  typedef struct {
    logic [1:0] tunnel;
    bit         outer_v6;
    int         outer_vlans;
    bit         outer_tpid2;
    bit         inner_ethernet;
    int         inner_vlans;
    bit         inner_tpid2;
    bit         inner_v6;
    int         l4;              // 0 UDP, 1 TCP, 2 ICMP
    int         options;         // Geneve option words
    int         segments;        // SRv6 list entries
    int         segments_left;
    int         length;          // 0 keeps the headers only
    bit         mac_error;
  } shape_t;

  // Packets of the tests, built by static functions so each is compiled once.
  class hsb_factory;
    static int next_serial = 1;

    // PACKET SHAPES
    static function shape_t plain_shape();
      shape_t shape;
      shape.tunnel = TUNNEL_VXLAN;
      shape.outer_v6 = 0;
      shape.outer_vlans = 0;
      shape.outer_tpid2 = 0;
      shape.inner_ethernet = 1;
      shape.inner_vlans = 0;
      shape.inner_tpid2 = 0;
      shape.inner_v6 = 0;
      shape.l4 = 0;
      shape.options = 0;
      shape.segments = 1;
      shape.segments_left = 0;
      shape.length = 0;
      shape.mac_error = 0;
      return shape;
    endfunction

    static function logic [7:0] l4_protocol(input int l4);
      case (l4)
        0:       return 8'd17;
        1:       return 8'd6;
        default: return 8'd1;
      endcase
    endfunction

    static function void add_l4(input hsb_packet packet, input int l4, input int serial);
      case (l4)
        0: packet.udp(16'(16'hC000 + serial), 16'(16'd53 + serial % 7));
        1: packet.tcp(16'(16'h8000 + serial), 16'd443, 8'(8'h10 | (serial % 4 == 0 ? 8'h02 : 8'h08)));
        default: begin
          packet.put32({8'd8, 8'd0, 16'd0});
          packet.put32(32'(serial));
        end
      endcase
    endfunction

    // Inner source addresses carry the serial number, so a record names its packet.
    static function hsb_packet build(input shape_t shape, input string kind, input config_t settings);
      hsb_packet   packet;
      int          serial;
      logic [15:0] outer_type;
      logic [15:0] inner_type;
      logic [7:0]  srh_next;
      logic [15:0] geneve_type;
      logic [127:0] segment_base;

      packet = new(kind);
      serial = next_serial;
      next_serial++;
      packet.serial = serial;
      packet.mac_error = shape.mac_error;
      outer_type = shape.outer_v6 ? 16'h86DD : 16'h0800;
      inner_type = shape.inner_v6 ? 16'h86DD : 16'h0800;
      segment_base = {96'hFC00_0000_0000_0000_0000_0051, 24'(serial), 8'h00};

      // Outer Ethernet and tags
      if (shape.outer_vlans == 0) begin
        packet.ethernet(48'h02_00_5E_00_00_01, 48'h02_00_5E_00_10_00 + 48'(serial % 64), outer_type);
      end else begin
        packet.ethernet(48'h02_00_5E_00_00_01, 48'h02_00_5E_00_10_00, shape.outer_tpid2 ? settings.engine[31:16]
                                                                                          : 16'h8100);
        if (shape.outer_vlans == 2) begin
          packet.vlan(16'h0064, 16'h8100);
          packet.vlan(16'h00C8, outer_type);
        end else begin
          packet.vlan(16'h2064, outer_type);
        end
      end

      // Outer IP and the tunnel header
      case (shape.tunnel)
        TUNNEL_NONE: begin
          if (shape.outer_v6) begin
            packet.ipv6({96'h2001_0DB8_00AA_0000_0000_0000, 32'(serial)}, 128'h2001_0DB8_00BB_0000_0000_0000_0000_0001,
                        l4_protocol(shape.l4));
          end else begin
            packet.ipv4({8'd192, 24'(serial)}, 32'hC633_6401, l4_protocol(shape.l4));
          end
          add_l4(packet, shape.l4, serial);
        end
        TUNNEL_VXLAN, TUNNEL_GENEVE: begin
          if (shape.outer_v6) begin
            packet.ipv6(128'h2001_0DB8_0001_0000_0000_0000_0000_0001, 128'h2001_0DB8_0002_0000_0000_0000_0000_0002, 8'd17);
          end else begin
            packet.ipv4(32'hAC10_0001, 32'hAC10_0002, 8'd17);
          end
          if (shape.tunnel == TUNNEL_VXLAN) begin
            packet.udp(16'(16'hD000 + serial % 4096), settings.vxlan_port[15:0]);
            packet.vxlan(24'(24'h10000 + serial));
          end else begin
            geneve_type = shape.inner_ethernet ? 16'h6558 : inner_type;
            packet.udp(16'(16'hD000 + serial % 4096), settings.geneve_port[15:0]);
            packet.geneve(shape.options, geneve_type, 24'(24'h20000 + serial));
          end
        end
        default: begin
          srh_next = shape.inner_ethernet ? 8'd143 : (shape.inner_v6 ? 8'd41 : 8'd4);
          packet.ipv6(128'h2001_0DB8_0003_0000_0000_0000_0000_0001,
                      {segment_base[127:8], 8'hEE}, 8'd43);
          packet.srh(srh_next, 2 * shape.segments, shape.segments_left, shape.segments - 1, segment_base);
        end
      endcase

      // Inner headers
      if (shape.tunnel != TUNNEL_NONE) begin
        if (shape.inner_ethernet || shape.tunnel == TUNNEL_VXLAN) begin
          if (shape.inner_vlans == 0) begin
            packet.ethernet(48'h02_AA_00_00_00_01 + 48'(serial), 48'h02_BB_00_00_00_00 + 48'(serial), inner_type);
          end else begin
            packet.ethernet(48'h02_AA_00_00_00_01 + 48'(serial), 48'h02_BB_00_00_00_00 + 48'(serial),
                            shape.inner_tpid2 ? settings.engine[31:16] : 16'h8100);
            if (shape.inner_vlans == 2) begin
              packet.vlan(16'(16'h3000 + serial % 4000), 16'h8100);
              packet.vlan(16'h0123, inner_type);
            end else begin
              packet.vlan(16'(16'h3000 + serial % 4000), inner_type);
            end
          end
        end
        if (shape.inner_v6) begin
          packet.ipv6({96'h2001_0DB8_00CC_0000_0000_0000, 32'(serial)}, 128'h2001_0DB8_00DD_0000_0000_0000_0000_0009,
                      l4_protocol(shape.l4));
        end else begin
          packet.ipv4({8'd10, 24'(serial)}, 32'h0A64_0001, l4_protocol(shape.l4));
        end
        add_l4(packet, shape.l4, serial);
      end

      // Payload, length fields, then a cut for short frames
      packet.pad_to(shape.length);
      packet.finish();
      while (shape.length > 0 && packet.size() > shape.length) begin
        void'(packet.data.pop_back());
      end
      return packet;
    endfunction

    // Short frames lose the inner source address that names a packet, and TPID2 may change under reset runs,
    // so only the smoke run asks for either.
    static function shape_t random_shape(input bit allow_long, input bit allow_short = 0);
      shape_t shape;
      int pick;
      shape = plain_shape();
      pick = $urandom_range(0, 9);
      shape.tunnel = (pick < 4) ? TUNNEL_VXLAN : (pick < 6) ? TUNNEL_GENEVE : (pick < 8) ? TUNNEL_SRV6 : TUNNEL_NONE;
      shape.outer_v6 = (shape.tunnel == TUNNEL_SRV6) ? 1'b1 : 1'($urandom_range(0, 3) == 0);
      shape.outer_vlans = ($urandom_range(0, 5) == 0) ? $urandom_range(1, 2) : 0;
      shape.inner_ethernet = (shape.tunnel == TUNNEL_VXLAN) ? 1'b1 : 1'($urandom_range(0, 1));
      shape.inner_vlans = ($urandom_range(0, 4) == 0) ? $urandom_range(1, 2) : 0;
      shape.inner_v6 = 1'($urandom_range(0, 3) == 0);
      shape.l4 = ($urandom_range(0, 9) == 0) ? 2 : $urandom_range(0, 1);
      shape.options = ($urandom_range(0, 2) == 0) ? $urandom_range(1, 6) : 0;
      shape.segments = $urandom_range(1, 3);
      shape.segments_left = $urandom_range(0, shape.segments);
      shape.mac_error = ($urandom_range(0, 15) == 0);
      if (allow_long && $urandom_range(0, 7) == 0) begin
        shape.length = $urandom_range(200, 1500);
      end else begin
        shape.length = ($urandom_range(0, 1) == 0) ? 0 : $urandom_range(130, 256);
      end
      if (allow_short && $urandom_range(0, 7) == 0) begin
        shape.length = $urandom_range(40, 120);
      end
      if (allow_short && shape.outer_vlans == 2) begin
        shape.outer_tpid2 = 1'($urandom_range(0, 1));
      end
      return shape;
    endfunction

    // Builds a packet from raw headers for the directed cases
    static function hsb_packet new_packet(input string kind);
      hsb_packet packet;
      packet = new(kind);
      packet.serial = next_serial;
      next_serial++;
      return packet;
    endfunction

    // Outer Ethernet with 0 to 2 tags, IPv4 or IPv6, and UDP to a given port
    static function void outer_headers(input hsb_packet packet, input int tags, input bit ipv6, input logic [15:0] port);
      logic [15:0] ip_type;
      ip_type = ipv6 ? 16'h86DD : 16'h0800;
      packet.ethernet(48'h02_00_5E_00_00_01, 48'h02_00_5E_00_10_00, (tags > 0) ? 16'h8100 : ip_type);
      if (tags == 2) begin
        packet.vlan(16'h0064, 16'h8100);
      end
      if (tags > 0) begin
        packet.vlan(16'h00C8, ip_type);
      end
      if (ipv6) begin
        packet.ipv6(128'h2001_0DB8_0001_0000_0000_0000_0000_0001, 128'h2001_0DB8_0002_0000_0000_0000_0000_0002, 8'd17);
      end else begin
        packet.ipv4(32'hAC10_0001, 32'hAC10_0002, 8'd17);
      end
      packet.udp(16'(16'hD000 + packet.serial % 4096), port);
    endfunction

    static function hsb_packet vxlan_outer(input string kind);
      hsb_packet packet;
      packet = new_packet(kind);
      packet.ethernet(48'h02_00_5E_00_00_01, 48'h02_00_5E_00_10_00, 16'h0800);
      packet.ipv4(32'hAC10_0001, 32'hAC10_0002, 8'd17);
      packet.udp(16'hD123, 16'd4789);
      packet.vxlan(24'(packet.serial));
      return packet;
    endfunction

    static function hsb_packet geneve_outer(input string kind, input int options, input logic [15:0] protocol,
                                               input logic [1:0] version = 0);
      hsb_packet packet;
      packet = new_packet(kind);
      packet.ethernet(48'h02_00_5E_00_00_01, 48'h02_00_5E_00_10_00, 16'h0800);
      packet.ipv4(32'hAC10_0001, 32'hAC10_0002, 8'd17);
      packet.udp(16'hD124, 16'd6081);
      packet.geneve(options, protocol, 24'(packet.serial), version);
      return packet;
    endfunction

    static function hsb_packet srv6_outer(input string kind, input logic [7:0] next, input int ext_length,
                                             input int segments_left, input int last_entry);
      hsb_packet packet;
      packet = new_packet(kind);
      packet.ethernet(48'h02_00_5E_00_00_01, 48'h02_00_5E_00_10_00, 16'h86DD);
      packet.ipv6(128'h2001_0DB8_0003_0000_0000_0000_0000_0001,
                  {96'hFC00_0000_0000_0000_0000_00D5, 32'(packet.serial)}, 8'd43);
      packet.srh(next, ext_length, segments_left, last_entry, {96'hFC00_0000_0000_0000_0000_00A1,
                                                                24'(packet.serial), 8'h00});
      return packet;
    endfunction

    static function hsb_packet finished(input hsb_packet packet, input int length = 0);
      packet.pad_to(length);
      packet.finish();
      return packet;
    endfunction

    static function packet_queue_t malformed_set();
      packet_queue_t list;
      hsb_packet packet;

      // Geneve Opt Len 63
      packet = geneve_outer("geneve opt len 63", 63, 16'h6558);
      list.push_back(finished(packet, 400));

      // SRH Hdr Ext Len 31 with Next Header 43
      packet = srv6_outer("srh hdr ext len 31", 8'd43, 31, 0, 0);
      list.push_back(finished(packet, 400));

      // SRH Segments Left 20, Last Entry 0
      packet = srv6_outer("srh sl 20 le 0", 8'd4, 2, 20, 0);
      packet.ipv4({8'd10, 24'(packet.serial)}, 32'h0A64_0001, 8'd17);
      add_l4(packet, 0, packet.serial);
      list.push_back(finished(packet));

      // Segments Left 2 with Last Entry 0 is past the reduced form too
      packet = srv6_outer("srh sl 2 le 0", 8'd4, 2, 2, 0);
      packet.ipv4({8'd10, 24'(packet.serial)}, 32'h0A64_0001, 8'd17);
      add_l4(packet, 0, packet.serial);
      list.push_back(finished(packet));

      // Inner IPv4 IHL below 5
      packet = vxlan_outer("inner ihl 4");
      packet.ethernet(48'h02_AA_00_00_00_01, 48'h02_BB_00_00_00_01, 16'h0800);
      packet.ipv4({8'd10, 24'(packet.serial)}, 32'h0A64_0001, 8'd17, 4);
      list.push_back(finished(packet, 120));

      // Outer IPv4 IHL below 5
      packet = new_packet("outer ihl 3");
      packet.ethernet(48'h02_00_5E_00_00_01, 48'h02_00_5E_00_10_00, 16'h0800);
      packet.ipv4(32'hAC10_0001, 32'hAC10_0002, 8'd17, 3);
      list.push_back(finished(packet, 90));

      // IPv6 extension chain longer than the window, plain and tunneled, in a long packet
      packet = new_packet("ipv6 chain past window");
      packet.ethernet(48'h02_00_5E_00_00_01, 48'h02_00_5E_00_10_00, 16'h86DD);
      packet.ipv6({96'h2001_0DB8_00AA_0000_0000_0000, 32'(packet.serial)}, 128'h2001_0DB8_00BB_0000_0000_0000_0000_0001, 8'd60);
      packet.extension(8'd60, 3);
      packet.extension(8'd60, 3);
      packet.extension(8'd60, 3);
      packet.extension(8'd17, 3);
      add_l4(packet, 0, packet.serial);
      list.push_back(finished(packet, 300));

      packet = vxlan_outer("tunneled ipv6 chain past window");
      packet.ethernet(48'h02_AA_00_00_00_01, 48'h02_BB_00_00_00_01, 16'h86DD);
      packet.ipv6({96'h2001_0DB8_00CC_0000_0000_0000, 32'(packet.serial)}, 128'h2001_0DB8_00DD_0000_0000_0000_0000_0009, 8'd43);
      packet.extension(8'd60, 3);
      packet.extension(8'd60, 3);
      packet.extension(8'd17, 1);
      add_l4(packet, 0, packet.serial);
      list.push_back(finished(packet, 256));

      // Geneve options pushing the inner headers past the window
      packet = geneve_outer("geneve options then window", 20, 16'h6558);
      packet.ethernet(48'h02_AA_00_00_00_01, 48'h02_BB_00_00_00_01, 16'h0800);
      packet.ipv4({8'd10, 24'(packet.serial)}, 32'h0A64_0001, 8'd17);
      add_l4(packet, 0, packet.serial);
      list.push_back(finished(packet, 256));

      // Geneve options that end past the window inside a long packet
      packet = geneve_outer("geneve options past window", 31, 16'h6558);
      list.push_back(finished(packet, 256));

      // Geneve version 1
      packet = geneve_outer("geneve version 1", 0, 16'h6558, 2'd1);
      packet.ethernet(48'h02_AA_00_00_00_01, 48'h02_BB_00_00_00_01, 16'h0800);
      packet.ipv4({8'd10, 24'(packet.serial)}, 32'h0A64_0001, 8'd17);
      add_l4(packet, 0, packet.serial);
      list.push_back(finished(packet));

      // Inner version that does not match the EtherType
      packet = vxlan_outer("inner version 6 under 0800");
      packet.ethernet(48'h02_AA_00_00_00_01, 48'h02_BB_00_00_00_01, 16'h0800);
      packet.ipv4({8'd10, 24'(packet.serial)}, 32'h0A64_0001, 8'd17, 5, 0, 0, 4'd6);
      add_l4(packet, 0, packet.serial);
      list.push_back(finished(packet));

      // Reduced routing header, one and two entries in the list
      packet = srv6_outer("reduced srh le 0", 8'd4, 2, 1, 0);
      packet.ipv4({8'd10, 24'(packet.serial)}, 32'h0A64_0001, 8'd17);
      add_l4(packet, 0, packet.serial);
      list.push_back(finished(packet));
      packet = srv6_outer("reduced srh le 1", 8'd41, 4, 2, 1);
      packet.ipv6({96'h2001_0DB8_00CC_0000_0000_0000, 32'(packet.serial)}, 128'h2001_0DB8_00DD_0000_0000_0000_0000_0009, 8'd6);
      add_l4(packet, 1, packet.serial);
      list.push_back(finished(packet));
      packet = srv6_outer("srh sl 0 le 2", 8'd143, 6, 0, 2);
      packet.ethernet(48'h02_AA_00_00_00_01, 48'h02_BB_00_00_00_01, 16'h0800);
      packet.ipv4({8'd10, 24'(packet.serial)}, 32'h0A64_0001, 8'd17);
      add_l4(packet, 0, packet.serial);
      list.push_back(finished(packet));
      packet = srv6_outer("srh sl 2 le 2", 8'd4, 6, 2, 2);
      packet.ipv4({8'd10, 24'(packet.serial)}, 32'h0A64_0001, 8'd6);
      add_l4(packet, 1, packet.serial);
      list.push_back(finished(packet));

      // Later fragments, inner and outer; a first fragment parses as usual
      packet = vxlan_outer("inner later fragment");
      packet.ethernet(48'h02_AA_00_00_00_01, 48'h02_BB_00_00_00_01, 16'h0800);
      packet.ipv4({8'd10, 24'(packet.serial)}, 32'h0A64_0001, 8'd17, 5, 13'd185);
      add_l4(packet, 0, packet.serial);
      list.push_back(finished(packet));
      packet = new_packet("outer later fragment");
      packet.ethernet(48'h02_00_5E_00_00_01, 48'h02_00_5E_00_10_00, 16'h0800);
      packet.ipv4(32'hAC10_0001, 32'hAC10_0002, 8'd17, 5, 13'd185, 1'b1);
      packet.udp(16'hD123, 16'd4789);
      packet.vxlan(24'h0000AA);
      list.push_back(finished(packet, 120));
      packet = vxlan_outer("inner first fragment");
      packet.ethernet(48'h02_AA_00_00_00_01, 48'h02_BB_00_00_00_01, 16'h0800);
      packet.ipv4({8'd10, 24'(packet.serial)}, 32'h0A64_0001, 8'd17, 5, 13'd0, 1'b1);
      add_l4(packet, 0, packet.serial);
      list.push_back(finished(packet));
      packet = vxlan_outer("ipv6 later fragment");
      packet.ethernet(48'h02_AA_00_00_00_01, 48'h02_BB_00_00_00_01, 16'h86DD);
      packet.ipv6({96'h2001_0DB8_00CC_0000_0000_0000, 32'(packet.serial)}, 128'h2001_0DB8_00DD_0000_0000_0000_0000_0009, 8'd44);
      packet.fragment6(8'd17, 13'd100, 1'b0);
      add_l4(packet, 0, packet.serial);
      list.push_back(finished(packet));
      packet = vxlan_outer("ipv6 first fragment");
      packet.ethernet(48'h02_AA_00_00_00_01, 48'h02_BB_00_00_00_01, 16'h86DD);
      packet.ipv6({96'h2001_0DB8_00CC_0000_0000_0000, 32'(packet.serial)}, 128'h2001_0DB8_00DD_0000_0000_0000_0000_0009, 8'd44);
      packet.fragment6(8'd6, 13'd0, 1'b1);
      add_l4(packet, 1, packet.serial);
      list.push_back(finished(packet));

      // Truncated outer and inner headers
      packet = new_packet("outer ipv4 truncated");
      packet.ethernet(48'h02_00_5E_00_00_01, 48'h02_00_5E_00_10_00, 16'h0800);
      packet.ipv4(32'hAC10_0001, 32'hAC10_0002, 8'd17);
      packet.finish();
      while (packet.size() > 30) begin
        void'(packet.data.pop_back());
      end
      list.push_back(packet);
      packet = vxlan_outer("inner udp truncated");
      packet.ethernet(48'h02_AA_00_00_00_01, 48'h02_BB_00_00_00_01, 16'h0800);
      packet.ipv4({8'd10, 24'(packet.serial)}, 32'h0A64_0001, 8'd17);
      add_l4(packet, 0, packet.serial);
      packet.finish();
      while (packet.size() > 88) begin
        void'(packet.data.pop_back());
      end
      list.push_back(packet);

      // Not IP, a third inner tag, unknown protocols
      packet = new_packet("lldp");
      packet.ethernet(48'h01_80_C2_00_00_0E, 48'h02_00_00_00_00_07, 16'h88CC);
      list.push_back(finished(packet, 64));
      packet = vxlan_outer("third inner tag");
      packet.ethernet(48'h02_AA_00_00_00_01, 48'h02_BB_00_00_00_01, 16'h8100);
      packet.vlan(16'h0011, 16'h8100);
      packet.vlan(16'h0022, 16'h8100);
      packet.vlan(16'h0033, 16'h0800);
      packet.ipv4({8'd10, 24'(packet.serial)}, 32'h0A64_0001, 8'd17);
      add_l4(packet, 0, packet.serial);
      list.push_back(finished(packet));
      packet = geneve_outer("geneve unknown protocol", 2, 16'h88B5);
      list.push_back(finished(packet, 128));
      packet = srv6_outer("srh next header 59", 8'd59, 2, 0, 0);
      list.push_back(finished(packet, 140));
      packet = vxlan_outer("inner icmp");
      packet.ethernet(48'h02_AA_00_00_00_01, 48'h02_BB_00_00_00_01, 16'h0800);
      packet.ipv4({8'd10, 24'(packet.serial)}, 32'h0A64_0001, 8'd1);
      add_l4(packet, 2, packet.serial);
      list.push_back(finished(packet));
      packet = vxlan_outer("hop-by-hop disabled");
      packet.ethernet(48'h02_AA_00_00_00_01, 48'h02_BB_00_00_00_01, 16'h86DD);
      packet.ipv6({96'h2001_0DB8_00CC_0000_0000_0000, 32'(packet.serial)}, 128'h2001_0DB8_00DD_0000_0000_0000_0000_0009, 8'd0);
      packet.extension(8'd17, 0);
      add_l4(packet, 0, packet.serial);
      list.push_back(finished(packet));

      // Plain IPv4 with options
      packet = new_packet("ipv4 options");
      packet.ethernet(48'h02_00_5E_00_00_01, 48'h02_00_5E_00_10_00, 16'h0800);
      packet.ipv4({8'd192, 24'(packet.serial)}, 32'hC633_6401, 8'd6, 9);
      add_l4(packet, 1, packet.serial);
      list.push_back(finished(packet));
      // Active segment past the end of the routing header
      packet = srv6_outer("srh segment outside header", 8'd4, 2, 1, 1);
      packet.ipv4({8'd10, 24'(packet.serial)}, 32'h0A64_0001, 8'd17);
      add_l4(packet, 0, packet.serial);
      list.push_back(finished(packet));

      // Outer IPv4 header that holds its fixed 20 bytes but not its options, untagged and behind two tags
      packet = new_packet("outer ipv4 options truncated");
      packet.ethernet(48'h02_00_5E_00_00_01, 48'h02_00_5E_00_10_00, 16'h0800);
      packet.ipv4(32'hAC10_0001, 32'hAC10_0002, 8'd17, 15);
      packet.finish();
      while (packet.size() > 60) begin
        void'(packet.data.pop_back());
      end
      list.push_back(packet);
      packet = new_packet("outer ipv4 options truncated, two tags");
      packet.ethernet(48'h02_00_5E_00_00_01, 48'h02_00_5E_00_10_00, 16'h8100);
      packet.vlan(16'h0064, 16'h8100);
      packet.vlan(16'h00C8, 16'h0800);
      packet.ipv4(32'hAC10_0001, 32'hAC10_0002, 8'd17, 6);
      packet.finish();
      while (packet.size() > 44) begin
        void'(packet.data.pop_back());
      end
      list.push_back(packet);

      // Outer UDP and routing header cut short, and a routing header that is not SRv6
      packet = new_packet("outer udp truncated");
      packet.ethernet(48'h02_00_5E_00_00_01, 48'h02_00_5E_00_10_00, 16'h0800);
      packet.ipv4(32'hAC10_0001, 32'hAC10_0002, 8'd17);
      packet.udp(16'hD123, 16'd4789);
      packet.finish();
      while (packet.size() > 38) begin
        void'(packet.data.pop_back());
      end
      list.push_back(packet);
      packet = new_packet("outer routing header truncated");
      packet.ethernet(48'h02_00_5E_00_00_01, 48'h02_00_5E_00_10_00, 16'h86DD);
      packet.ipv6(128'h2001_0DB8_0003_0000_0000_0000_0000_0001, 128'h2001_0DB8_0003_0000_0000_0000_0000_0002, 8'd43);
      packet.srh(8'd4, 2, 0, 0, 128'hFC00_0000_0000_0000_0000_0000_0000_0000);
      packet.finish();
      while (packet.size() > 58) begin
        void'(packet.data.pop_back());
      end
      list.push_back(packet);
      packet = new_packet("routing type 2");
      packet.ethernet(48'h02_00_5E_00_00_01, 48'h02_00_5E_00_10_00, 16'h86DD);
      packet.ipv6({96'h2001_0DB8_00AA_0000_0000_0000, 32'(packet.serial)}, 128'h2001_0DB8_0003_0000_0000_0000_0000_0002, 8'd43);
      packet.extension(8'd17, 2, 8'd2);
      add_l4(packet, 0, packet.serial);
      list.push_back(finished(packet));
      return list;
    endfunction

    // Cases that every lane must see: headers that start at the stored end with ones past it, headers a little
    // before the window end, addresses and segments of all ones at several byte alignments, and a few more.
    static function packet_queue_t lane_set();
      packet_queue_t list;
      packet_queue_t edges;
      packet_queue_t mixed;
      hsb_packet     packet;

      // Inner addresses of all ones behind zero to two tags on each side, with TCP and UDP
      for (int outer_tags = 0; outer_tags < 3; outer_tags++) begin
        for (int inner_tags = 0; inner_tags < 2; inner_tags++) begin
          for (int inner_v6 = 0; inner_v6 < 2; inner_v6++) begin
            packet = new_packet($sformatf("all-ones addresses, %0d outer and %0d inner tags, ipv%0d", outer_tags,
                                          inner_tags, inner_v6 ? 6 : 4));
            outer_headers(packet, outer_tags, 1'b0, 16'd4789);
            packet.vxlan(24'(packet.serial));
            packet.ethernet(48'hFF_FF_FF_FF_FF_FE, 48'hFF_FF_FF_FF_FF_FD,
                            (inner_tags > 0) ? 16'h8100 : (inner_v6 ? 16'h86DD : 16'h0800));
            if (inner_tags > 0) begin
              packet.vlan(16'h0FFF, inner_v6 ? 16'h86DD : 16'h0800);
            end
            if (inner_v6) begin
              packet.ipv6({120'hFFFF_FFFF_FFFF_FFFF_FFFF_FFFF_FFFF_FF, 8'(packet.serial) | 8'h04}, '1,
                          (outer_tags == 1) ? 8'd17 : 8'd6);
            end else begin
              packet.ipv4({24'hFF_FFFF, 8'(packet.serial) | 8'h04}, '1, (outer_tags == 1) ? 8'd17 : 8'd6);
            end
            add_l4(packet, (outer_tags == 1) ? 0 : 1, packet.serial);
            list.push_back(finished(packet));
          end
        end
      end

      // Two of each edge case, spread over the list
      for (int copy = 0; copy < 2; copy++) begin
        // Geneve and extension headers at the stored end in a partly filled beat, their length bytes at
        // several places in it, and an extension header at the stored end on a beat boundary
        for (int outer_tags = 0; outer_tags < 6; outer_tags++) begin
          packet = new_packet($sformatf("geneve at stored end, ipv%0d, %0d outer tags", outer_tags < 3 ? 4 : 6,
                                        outer_tags % 3));
          outer_headers(packet, outer_tags % 3, outer_tags >= 3, 16'd6081);
          packet.tail_fill = 8'hFF;
          edges.push_back(finished(packet));
        end
        for (int outer_tags = 0; outer_tags < 3; outer_tags++) begin
          packet = new_packet($sformatf("extension at stored end, %0d outer tags", outer_tags));
          outer_headers(packet, outer_tags, 1'b0, 16'd4789);
          packet.vxlan(24'(packet.serial));
          packet.ethernet(48'h02_AA_00_00_00_01, 48'h02_BB_00_00_00_01, 16'h86DD);
          packet.ipv6({96'h2001_0DB8_00CC_0000_0000_0000, 32'(packet.serial)},
                      128'h2001_0DB8_00DD_0000_0000_0000_0000_0009, 8'd60);
          packet.tail_fill = 8'hFF;
          edges.push_back(finished(packet));
        end
        packet = new_packet("extension at stored end, full last beat");
        outer_headers(packet, 0, 1'b1, 16'd4789);
        packet.vxlan(24'(packet.serial));
        packet.ethernet(48'h02_AA_00_00_00_01, 48'h02_BB_00_00_00_01, 16'h8100);
        packet.vlan(16'h0123, 16'h86DD);
        packet.ipv6({120'hFFFF_FFFF_FFFF_FFFF_FFFF_FFFF_FFFF_FF, 8'(packet.serial) | 8'h04}, '1, 8'd60);
        edges.push_back(finished(packet));

        // First and second inner tag at TOFF + 126
        packet = geneve_outer("first tag at the window edge", 26, 16'h6558);
        packet.ethernet(48'h02_AA_00_00_00_01, 48'h02_BB_00_00_00_01, 16'h8100);
        packet.vlan(16'h0456, 16'h0800);
        packet.ipv4({8'd10, 24'(packet.serial)}, 32'h0A64_0001, 8'd17);
        add_l4(packet, 0, packet.serial);
        edges.push_back(finished(packet, 256));
        packet = geneve_outer("second tag at the window edge", 25, 16'h6558);
        packet.ethernet(48'h02_AA_00_00_00_01, 48'h02_BB_00_00_00_01, 16'h8100);
        packet.vlan(16'h0457, 16'h8100);
        packet.vlan(16'h0458, 16'h0800);
        packet.ipv4({8'd10, 24'(packet.serial)}, 32'h0A64_0001, 8'd17);
        add_l4(packet, 0, packet.serial);
        edges.push_back(finished(packet, 256));

        // TCP and IPv4 that start 16 bytes before the window end, the IPv4 header also 10 bytes before the
        // stored end
        packet = geneve_outer("tcp at the window edge", 17, 16'h6558);
        packet.ethernet(48'h02_AA_00_00_00_01, 48'h02_BB_00_00_00_01, 16'h0800);
        packet.ipv4({8'd10, 24'(packet.serial)}, 32'h0A64_0001, 8'd6);
        add_l4(packet, 1, packet.serial);
        edges.push_back(finished(packet, 256));
        packet = geneve_outer("ipv4 at the window edge", 26, 16'h0800);
        packet.ipv4({8'd10, 24'(packet.serial)}, 32'h0A64_0001, 8'd17);
        packet.finish();
        while (packet.size() > 42 + 122) begin
          void'(packet.data.pop_back());
        end
        edges.push_back(packet);
      end

      // Active segments of all ones, from the list and from a reduced header, inner tags with TPID2, and an
      // IPv6 header whose version is 4
      for (int copy = 0; copy < 2; copy++) begin
        for (int reduced = 0; reduced < 2; reduced++) begin
          packet = new_packet(reduced ? "all-ones segment, reduced header" : "all-ones segment from the list");
          packet.ethernet(48'h02_00_5E_00_00_01, 48'h02_00_5E_00_10_00, 16'h86DD);
          packet.ipv6(128'h2001_0DB8_0003_0000_0000_0000_0000_0001, '1, 8'd43);
          packet.srh(8'd4, 4, 1 + reduced, 1, '1);
          packet.ipv4({8'd10, 24'(packet.serial)}, 32'h0A64_0001, 8'd17);
          add_l4(packet, 0, packet.serial);
          edges.push_back(finished(packet));
        end
        for (int tags = 1; tags <= 2; tags++) begin
          packet = vxlan_outer($sformatf("%0d inner tags with TPID2", tags));
          packet.ethernet(48'h02_AA_00_00_00_01, 48'h02_BB_00_00_00_01, 16'h88A8);
          if (tags == 2) begin
            packet.vlan(16'h0ABC, 16'h88A8);
          end
          packet.vlan(16'h0DEF, 16'h0800);
          packet.ipv4({8'd10, 24'(packet.serial)}, 32'h0A64_0001, 8'd17);
          add_l4(packet, 0, packet.serial);
          edges.push_back(finished(packet));
        end
        packet = vxlan_outer("inner version 4 under 86dd");
        packet.ethernet(48'h02_AA_00_00_00_01, 48'h02_BB_00_00_00_01, 16'h86DD);
        packet.ipv6({96'h2001_0DB8_00CC_0000_0000_0000, 32'(packet.serial)},
                    128'h2001_0DB8_00DD_0000_0000_0000_0000_0009, 8'd17, 4'd4);
        add_l4(packet, 0, packet.serial);
        edges.push_back(finished(packet));
        packet = geneve_outer("geneve inner version 5 under 86dd", 1, 16'h86DD);
        packet.ipv6({96'h2001_0DB8_00CC_0000_0000_0000, 32'(packet.serial)},
                    128'h2001_0DB8_00DD_0000_0000_0000_0000_0009, 8'd6, 4'd5);
        add_l4(packet, 1, packet.serial);
        edges.push_back(finished(packet));
      end

      // Inner addresses that end on the last stored byte of a partly filled last beat
      for (int copy = 0; copy < 2; copy++) begin
        edges = {edges, stored_end_set()};
      end

      // Two edge cases, then one of the others
      for (int i = 0; i < edges.size(); i++) begin
        mixed.push_back(edges[i]);
        if (i % 2 == 1 && list.size() > 0) begin
          mixed.push_back(list.pop_front());
        end
      end
      return {mixed, list};
    endfunction

    // An inner IPv4 or IPv6 header ends 16 or 18 bytes into the last beat (byte 15 or 17), so its destination
    // address reaches the last stored byte, first in the lower half of the beat and then across both halves.
    // Each comes again with one byte more, 17 or 19 stored, which the next header cannot use. A last beat of
    // 16 stored bytes is read from the lower SRAM alone.
    static function packet_queue_t stored_end_set();
      packet_queue_t list;
      hsb_packet     packet;
      logic [31:0]   address4;
      logic [127:0]  address6;
      for (int extra = 0; extra < 2; extra++) begin
        packet = geneve_outer($sformatf("ipv4 to 16 bytes into the last beat, %0d more", extra), 7, 16'h6558);
        packet.ethernet(48'h02_AA_00_00_00_01, 48'h02_BB_00_00_00_01, 16'h0800);
        address4 = {16'h0A64, 8'(packet.serial) | 8'h80, 8'h7E};
        packet.ipv4({8'd10, 24'(packet.serial)}, address4, 8'd17);
        list.push_back(finished(packet, 112 + extra));

        packet = geneve_outer($sformatf("ipv4 to 18 bytes into the last beat, %0d more", extra), 11, 16'h0800);
        address4 = {16'h0A65, 8'h7E, 8'(packet.serial) | 8'h81};
        packet.ipv4({8'd10, 24'(packet.serial)}, address4, 8'd6);
        list.push_back(finished(packet, 114 + extra));

        packet = geneve_outer($sformatf("ipv6 to 16 bytes into the last beat, %0d more", extra), 2, 16'h6558);
        packet.ethernet(48'h02_AA_00_00_00_01, 48'h02_BB_00_00_00_01, 16'h86DD);
        address6 = {112'h2001_0DB8_00DD_0000_0000_0000_0000, 8'(packet.serial) | 8'h80, 8'h7E};
        packet.ipv6({96'h2001_0DB8_00CC_0000_0000_0000, 32'(packet.serial)}, address6, 8'd17);
        list.push_back(finished(packet, 112 + extra));

        packet = geneve_outer($sformatf("ipv6 to 18 bytes into the last beat, %0d more", extra), 6, 16'h86DD);
        address6 = {112'h2001_0DB8_00DE_0000_0000_0000_0000, 8'h7E, 8'(packet.serial) | 8'h81};
        packet.ipv6({96'h2001_0DB8_00CC_0000_0000_0000, 32'(packet.serial)}, address6, 8'd6);
        list.push_back(finished(packet, 114 + extra));
      end
      return list;
    endfunction

    // Twelve headers fill the window exactly: Geneve, IPv6 and ten extension headers.
    static function hsb_packet long_walk(input string kind, input int extensions);
      hsb_packet packet;
      packet = geneve_outer(kind, 0, 16'h86DD);
      packet.ipv6({96'h2001_0DB8_00CC_0000_0000_0000, 32'(packet.serial)}, 128'h2001_0DB8_00DD_0000_0000_0000_0000_0009,
                  extensions > 0 ? 8'd0 : 8'd17);
      for (int i = 0; i < extensions; i++) begin
        packet.extension((i == extensions - 1) ? 8'd17 : ((i % 2 == 0) ? 8'd60 : 8'd0), 0);
      end
      add_l4(packet, 0, packet.serial);
      return finished(packet, 200);
    endfunction

    static function hsb_packet vxlan_walk(input string kind);
      hsb_packet packet;
      packet = vxlan_outer(kind);
      packet.ethernet(48'h02_AA_00_00_00_01, 48'h02_BB_00_00_00_01, 16'h0800);
      packet.ipv4({8'd10, 24'(packet.serial)}, 32'h0A64_0001, 8'd17);
      add_l4(packet, 0, packet.serial);
      return packet;
    endfunction

    // VXLAN packet of more than 2048 beats whose beat 2048 starts like another frame, so a beat index that
    // wrapped to zero would overwrite the headers in the slot and in the outer parser.
    static function hsb_packet oversize(input string kind, input int tail_bytes);
      hsb_packet packet;
      int        wrap;
      packet = finished(vxlan_walk(kind), 2048 * 32 + tail_bytes);
      wrap = 2048 * 32;
      for (int i = 0; i < 12; i++) begin
        packet.data[wrap + i] = 8'h02;
      end
      packet.data[wrap + 12] = 8'h88;
      packet.data[wrap + 13] = 8'hCC;
      return packet;
    endfunction

    // Geneve with one option word, IPv6 and eight extension headers: eleven steps that end at the window's edge
    static function hsb_packet long_walk_geneve(input string kind);
      hsb_packet packet;
      packet = geneve_outer(kind, 1, 16'h86DD);
      packet.ipv6({96'h2001_0DB8_00CC_0000_0000_0000, 32'(packet.serial)}, 128'h2001_0DB8_00DD_0000_0000_0000_0000_0009, 8'd60);
      for (int i = 0; i < 8; i++) begin
        packet.extension((i == 7) ? 8'd17 : ((i % 2 == 0) ? 8'd43 : 8'd60), 0);
      end
      add_l4(packet, 0, packet.serial);
      return finished(packet, 416);
    endfunction
  endclass

endpackage
