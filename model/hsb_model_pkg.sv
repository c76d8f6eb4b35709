`timescale 1ns / 1ps

package hsb_model_pkg;

  // STATUS CODES
  localparam logic [3:0] STATUS_OK         = 4'd0;
  localparam logic [3:0] STATUS_NOT_IP     = 4'd1;
  localparam logic [3:0] STATUS_FRAGMENT   = 4'd2;
  localparam logic [3:0] STATUS_WINDOW     = 4'd3;
  localparam logic [3:0] STATUS_TRUNCATED  = 4'd4;
  localparam logic [3:0] STATUS_STEP_LIMIT = 4'd5;
  localparam logic [3:0] STATUS_MALFORMED  = 4'd6;
  localparam logic [3:0] STATUS_OPTIONS    = 4'd7;

  // TUNNEL TYPES
  localparam logic [1:0] TUNNEL_NONE   = 2'd0;
  localparam logic [1:0] TUNNEL_VXLAN  = 2'd1;
  localparam logic [1:0] TUNNEL_GENEVE = 2'd2;
  localparam logic [1:0] TUNNEL_SRV6   = 2'd3;

  // HEADERS OF THE WALK
  typedef enum logic [3:0] {
    HEADER_NONE,
    HEADER_VXLAN,
    HEADER_GENEVE,
    HEADER_SRH,
    HEADER_IPV4,
    HEADER_IPV6,
    HEADER_ETHERNET,
    HEADER_VLAN,
    HEADER_IPV6_EXT,
    HEADER_IPV6_FRAGMENT,
    HEADER_TCP,
    HEADER_UDP
  } header_t;

  // REGISTER SETTINGS
  typedef struct packed {
    logic [31:0] ctrl;
    logic [31:0] vxlan_port;
    logic [31:0] geneve_port;
    logic [31:0] engine;
    logic [31:0] vxlan_port2;
  } config_t;

  localparam config_t RESET_CONFIG = '{
    ctrl:        32'h0000_000F,
    vxlan_port:  32'h0000_12B5,
    geneve_port: 32'h0000_17C1,
    engine:      32'h88A8_03D0,
    vxlan_port2: 32'h0000_2118
  };

  // RECORD FIELDS (lsb, width)
  localparam int STATUS_LSB    = 0;    localparam int STATUS_WIDTH    = 4;
  localparam int TUNNEL_LSB    = 4;    localparam int TUNNEL_WIDTH    = 2;
  localparam int OUTER_V6_LSB  = 6;    localparam int OUTER_V6_WIDTH  = 1;
  localparam int MAC_ERR_LSB   = 7;    localparam int MAC_ERR_WIDTH   = 1;
  localparam int LENGTH_LSB    = 8;    localparam int LENGTH_WIDTH    = 16;
  localparam int TOFF_LSB      = 24;   localparam int TOFF_WIDTH      = 8;
  localparam int VNI_LSB       = 32;   localparam int VNI_WIDTH       = 24;
  localparam int L3_TYPE_LSB   = 56;   localparam int L3_TYPE_WIDTH   = 2;
  localparam int VLANS_LSB     = 58;   localparam int VLANS_WIDTH     = 2;
  localparam int STEPS_LSB     = 60;   localparam int STEPS_WIDTH     = 5;
  localparam int L3_OFF_LSB    = 65;   localparam int L3_OFF_WIDTH    = 7;
  localparam int L4_OFF_LSB    = 72;   localparam int L4_OFF_WIDTH    = 7;
  localparam int L4_PROTO_LSB  = 80;   localparam int L4_PROTO_WIDTH  = 8;
  localparam int TCP_FLAGS_LSB = 88;   localparam int TCP_FLAGS_WIDTH = 8;
  localparam int SPORT_LSB     = 96;   localparam int SPORT_WIDTH     = 16;
  localparam int DPORT_LSB     = 112;  localparam int DPORT_WIDTH     = 16;
  localparam int DMAC_LSB      = 128;  localparam int DMAC_WIDTH      = 48;
  localparam int SMAC_LSB      = 176;  localparam int SMAC_WIDTH      = 48;
  localparam int VLAN_ID_LSB   = 224;  localparam int VLAN_ID_WIDTH   = 12;
  localparam int ETYPE_LSB     = 236;  localparam int ETYPE_WIDTH     = 16;
  localparam int SEGMENT_LSB   = 128;  localparam int SEGMENT_WIDTH   = 128;
  localparam int SRC_LSB       = 256;  localparam int SRC_WIDTH       = 128;
  localparam int DST_LSB       = 384;  localparam int DST_WIDTH       = 128;

  localparam int FIELD_COUNT = 23;

  // Outcome of the top's outer pass, the parts of the descriptor that the record uses.
  typedef struct packed {
    header_t     start;
    logic [7:0]  toff;
    logic [1:0]  tunnel;
    logic        outer_v6;
    logic [3:0]  status;
    logic        outer_v6_open;  // OUTER_V6 left open for an IPv6 header cut short
  } outer_t;

  // Expected record and the bits of it that must match
  typedef struct packed {
    logic [511:0] record;
    logic [511:0] care;
  } expected_t;

  // Static functions only, so a simulator compiles each once however often the bench calls it.
  class hsb_model;

    // FIELD ACCESS
    static function logic [511:0] field_mask(input int lsb, input int width);
      logic [511:0] ones;
      ones = (512'd1 << width) - 512'd1;
      return ones << lsb;
    endfunction

    static function logic [511:0] set_field(input logic [511:0] record, input int lsb, input int width,
                                               input logic [127:0] value);
      logic [511:0] mask;
      logic [511:0] shifted;
      mask = field_mask(lsb, width);
      shifted = {384'd0, value} << lsb;
      return (record & ~mask) | (shifted & mask);
    endfunction

    static function logic [127:0] get_field(input logic [511:0] record, input int lsb, input int width);
      logic [511:0] shifted;
      logic [127:0] value;
      shifted = record >> lsb;
      value = shifted[127:0];
      if (width < 128) begin
        value = value & ((128'd1 << width) - 128'd1);
      end
      return value;
    endfunction

    static function void field_info(input int index, output string name, output int lsb, output int width);
      case (index)
        0:  begin name = "STATUS";    lsb = STATUS_LSB;    width = STATUS_WIDTH;    end
        1:  begin name = "TUNNEL";    lsb = TUNNEL_LSB;    width = TUNNEL_WIDTH;    end
        2:  begin name = "OUTER_V6";  lsb = OUTER_V6_LSB;  width = OUTER_V6_WIDTH;  end
        3:  begin name = "MAC_ERR";   lsb = MAC_ERR_LSB;   width = MAC_ERR_WIDTH;   end
        4:  begin name = "LENGTH";    lsb = LENGTH_LSB;    width = LENGTH_WIDTH;    end
        5:  begin name = "TOFF";      lsb = TOFF_LSB;      width = TOFF_WIDTH;      end
        6:  begin name = "VNI";       lsb = VNI_LSB;       width = VNI_WIDTH;       end
        7:  begin name = "L3_TYPE";   lsb = L3_TYPE_LSB;   width = L3_TYPE_WIDTH;   end
        8:  begin name = "VLANS";     lsb = VLANS_LSB;     width = VLANS_WIDTH;     end
        9:  begin name = "STEPS";     lsb = STEPS_LSB;     width = STEPS_WIDTH;     end
        10: begin name = "L3_OFF";    lsb = L3_OFF_LSB;    width = L3_OFF_WIDTH;    end
        11: begin name = "L4_OFF";    lsb = L4_OFF_LSB;    width = L4_OFF_WIDTH;    end
        12: begin name = "RESERVED79"; lsb = 79;           width = 1;               end
        13: begin name = "L4_PROTO";  lsb = L4_PROTO_LSB;  width = L4_PROTO_WIDTH;  end
        14: begin name = "TCP_FLAGS"; lsb = TCP_FLAGS_LSB; width = TCP_FLAGS_WIDTH; end
        15: begin name = "SPORT";     lsb = SPORT_LSB;     width = SPORT_WIDTH;     end
        16: begin name = "DPORT";     lsb = DPORT_LSB;     width = DPORT_WIDTH;     end
        17: begin name = "DMAC";      lsb = DMAC_LSB;      width = DMAC_WIDTH;      end
        18: begin name = "SMAC";      lsb = SMAC_LSB;      width = SMAC_WIDTH;      end
        19: begin name = "VLAN_ID";   lsb = VLAN_ID_LSB;   width = VLAN_ID_WIDTH;   end
        20: begin name = "ETYPE+RSV"; lsb = ETYPE_LSB;     width = 20;              end
        21: begin name = "SRC_ADDR";  lsb = SRC_LSB;       width = SRC_WIDTH;       end
        default: begin name = "DST_ADDR"; lsb = DST_LSB;   width = DST_WIDTH;       end
      endcase
    endfunction

    // PACKET BYTES
    // Bytes past the stored count read as zero, as the lanes mask them.
    static function logic [7:0] byte_at(input logic [2047:0] head, input int stored, input int index);
      if (index < 0 || index >= stored || index >= 256) begin
        return 8'd0;
      end
      return head[index * 8 +: 8];
    endfunction

    static function logic [15:0] word_at(input logic [2047:0] head, input int stored, input int index);
      return {byte_at(head, stored, index), byte_at(head, stored, index + 1)};
    endfunction

    static function logic [127:0] bytes_at(input logic [2047:0] head, input int stored, input int index,
                                              input int count);
      logic [127:0] value;
      value = '0;
      for (int i = 0; i < count; i++) begin
        value = {value[119:0], byte_at(head, stored, index + i)};
      end
      return value;
    endfunction

    static function int stored_bytes(input int length);
      return (length > 256) ? 256 : length;
    endfunction

    static function int step_limit(input config_t settings);
      int limit;
      limit = int'(settings.engine[4:0]);
      if (limit == 0 || limit > 16) begin
        limit = 16;
      end
      return limit;
    endfunction

    static function bit is_vlan_type(input logic [15:0] etype, input config_t settings);
      return (etype == 16'h8100) || (etype == settings.engine[31:16]);
    endfunction

    // OUTER PASS
    static function outer_t outer_pass(input logic [2047:0] head, input int length, input config_t settings);
      outer_t      result;
      int          stored;
      int          offset;
      int          header_length;
      int          udp;
      logic [15:0] etype;
      logic [7:0]  first;
      logic [7:0]  next;
      logic [15:0] dport;

      result = '0;
      result.start = HEADER_NONE;
      stored = stored_bytes(length);

      // Ethernet and VLAN tags
      if (stored < 14) begin
        result.status = STATUS_TRUNCATED;
        return result;
      end
      etype = word_at(head, stored, 12);
      offset = 14;
      for (int tag = 0; tag < 2; tag++) begin
        if (is_vlan_type(etype, settings)) begin
          if (offset + 4 > stored) begin
            result.status = STATUS_TRUNCATED;
            return result;
          end
          etype = word_at(head, stored, offset + 2);
          offset = offset + 4;
        end
      end

      // IPv4: fixed part, IHL, whole header, fragment offset
      if (etype == 16'h0800) begin
        first = byte_at(head, stored, offset);
        header_length = 4 * int'(first[3:0]);
        if (offset + 20 > stored) begin
          result.status = STATUS_TRUNCATED;
          return result;
        end
        if (first[3:0] < 4'd5) begin
          result.status = STATUS_MALFORMED;
          return result;
        end
        if (offset + header_length > stored) begin
          result.status = STATUS_TRUNCATED;
          return result;
        end
        if ({byte_at(head, stored, offset + 6) & 8'h1F, byte_at(head, stored, offset + 7)} != 16'd0) begin
          result.status = STATUS_FRAGMENT;
          return result;
        end
        result.start = HEADER_IPV4;
        result.toff = 8'(offset);
        next = byte_at(head, stored, offset + 9);
        udp = offset + header_length;
      end

      // IPv6, then the first 8 bytes of a routing header whatever the enables
      else if (etype == 16'h86DD) begin
        result.outer_v6 = 1'b1;
        if (offset + 40 > stored) begin
          result.status = STATUS_TRUNCATED;
          result.outer_v6_open = 1'b1;
          return result;
        end
        result.start = HEADER_IPV6;
        result.toff = 8'(offset);
        next = byte_at(head, stored, offset + 6);
        udp = offset + 40;
        if (next == 8'd43) begin
          if (offset + 48 > stored) begin
            result = '0;
            result.start = HEADER_NONE;
            result.outer_v6 = 1'b1;
            result.status = STATUS_TRUNCATED;
            return result;
          end
          if (settings.ctrl[3] && byte_at(head, stored, offset + 42) == 8'd4) begin
            result.start = HEADER_SRH;
            result.toff = 8'(offset + 40);
            result.tunnel = TUNNEL_SRV6;
            return result;
          end
        end
      end

      else begin
        result.status = STATUS_NOT_IP;
        return result;
      end

      // UDP, stored whatever the enables; VXLAN wins a shared port
      if (next == 8'd17) begin
        if (udp + 8 > stored) begin
          result.start = HEADER_NONE;
          result.toff = 8'd0;
          result.status = STATUS_TRUNCATED;
          return result;
        end
        dport = word_at(head, stored, udp + 2);
        if (settings.ctrl[1] && (dport == settings.vxlan_port[15:0] || dport == settings.vxlan_port2[15:0])) begin
          result.start = HEADER_VXLAN;
          result.toff = 8'(udp + 8);
          result.tunnel = TUNNEL_VXLAN;
        end else if (settings.ctrl[2] && dport == settings.geneve_port[15:0]) begin
          result.start = HEADER_GENEVE;
          result.toff = 8'(udp + 8);
          result.tunnel = TUNNEL_GENEVE;
        end
      end
      return result;
    endfunction

    static function header_t ipv6_next(input logic [7:0] next, input config_t settings);
      case (next)
        8'd6:  return HEADER_TCP;
        8'd17: return HEADER_UDP;
        8'd0:  return settings.engine[5] ? HEADER_IPV6_EXT : HEADER_NONE;
        8'd43: return settings.engine[6] ? HEADER_IPV6_EXT : HEADER_NONE;
        8'd60: return settings.engine[7] ? HEADER_IPV6_EXT : HEADER_NONE;
        8'd44: return settings.engine[8] ? HEADER_IPV6_FRAGMENT : HEADER_NONE;
        default: return HEADER_NONE;
      endcase
    endfunction

    static function header_t ethertype_next(input logic [15:0] etype, input int vlans, input config_t settings);
      if (is_vlan_type(etype, settings)) begin
        return (settings.engine[9] && vlans < 2) ? HEADER_VLAN : HEADER_NONE;
      end
      case (etype)
        16'h0800: return HEADER_IPV4;
        16'h86DD: return HEADER_IPV6;
        default:  return HEADER_NONE;
      endcase
    endfunction

    // Bounds of a header: its minimum size first, then its full length, the window ahead of the
    // stored count.
    static function logic [3:0] bounds_status(input header_t header, input int offset, input int minimum_length,
                                              input int header_length, input int window_end, input int stored);
      if (offset + minimum_length > window_end) begin
        return STATUS_WINDOW;
      end
      if (offset + minimum_length > stored) begin
        return STATUS_TRUNCATED;
      end
      if (offset + header_length > window_end) begin
        return (header == HEADER_GENEVE) ? STATUS_OPTIONS : STATUS_WINDOW;
      end
      if (offset + header_length > stored) begin
        return STATUS_TRUNCATED;
      end
      return STATUS_OK;
    endfunction

    // EXPECTED RECORD
    static function expected_t expected_record(input logic [2047:0] head, input int length, input bit mac_error,
                                               input config_t settings);
      expected_t    result;
      outer_t       outer;
      logic [511:0] record;
      logic [511:0] care;
      int           stored;
      int           toff;
      int           window_end;
      int           offset;
      int           header_length;
      int           minimum_length;
      int           steps;
      int           limit;
      int           vlans;
      header_t      header;
      header_t      next;
      logic [3:0]   status;
      logic [7:0]   first;
      logic [7:0]   value;
      logic [15:0]  etype;
      bit           done;
      bit           srv6;

      result = '0;
      record = '0;
      care = '1;
      stored = stored_bytes(length);
      outer = outer_pass(head, length, settings);

      // Common part
      record = set_field(record, TUNNEL_LSB, TUNNEL_WIDTH, 128'(outer.tunnel));
      record = set_field(record, OUTER_V6_LSB, OUTER_V6_WIDTH, 128'(outer.outer_v6));
      record = set_field(record, MAC_ERR_LSB, MAC_ERR_WIDTH, 128'(mac_error));
      record = set_field(record, LENGTH_LSB, LENGTH_WIDTH, 128'(length[15:0]));
      record = set_field(record, TOFF_LSB, TOFF_WIDTH, 128'(outer.toff));
      if (outer.outer_v6_open) begin
        care = care & ~field_mask(OUTER_V6_LSB, OUTER_V6_WIDTH);
      end

      // No walk: the outer status is the record's
      if (outer.start == HEADER_NONE) begin
        record = set_field(record, STATUS_LSB, STATUS_WIDTH, 128'(outer.status));
        result.record = record;
        result.care = care;
        return result;
      end

      // Walk
      toff = int'(outer.toff);
      window_end = toff + 128;
      offset = toff;
      header = outer.start;
      srv6 = (outer.tunnel == TUNNEL_SRV6);
      limit = step_limit(settings);
      steps = 0;
      vlans = 0;
      status = STATUS_OK;
      done = 1'b0;

      while (!done) begin
        // Length of the header at offset
        first = byte_at(head, stored, offset);
        case (header)
          HEADER_VXLAN:         begin minimum_length = 8;  header_length = 8; end
          HEADER_GENEVE:        begin minimum_length = 8;  header_length = 8 + 4 * int'(first[5:0]); end
          HEADER_SRH:           begin minimum_length = 8;  header_length = 8 + 8 * int'(byte_at(head, stored, offset + 1)); end
          HEADER_ETHERNET:      begin minimum_length = 14; header_length = 14; end
          HEADER_VLAN:          begin minimum_length = 4;  header_length = 4; end
          HEADER_IPV4:          begin minimum_length = 20; header_length = 4 * int'(first[3:0]); end
          HEADER_IPV6:          begin minimum_length = 40; header_length = 40; end
          HEADER_IPV6_EXT:      begin minimum_length = 8;  header_length = 8 * (int'(byte_at(head, stored, offset + 1)) + 1); end
          HEADER_IPV6_FRAGMENT: begin minimum_length = 8;  header_length = 8; end
          HEADER_TCP:           begin minimum_length = 20; header_length = 20; end
          default:              begin minimum_length = 8;  header_length = 8; end
        endcase

        // A header out of bounds is neither counted nor recorded
        status = bounds_status(header, offset, minimum_length, header_length, window_end, stored);
        if (status != STATUS_OK) begin
          break;
        end

        // Take the header; a malformed one is counted and recorded, then ends the walk
        steps = steps + 1;
        next = HEADER_NONE;
        case (header)
          HEADER_VXLAN: begin
            record = set_field(record, VNI_LSB, VNI_WIDTH, bytes_at(head, stored, offset + 4, 3));
            next = HEADER_ETHERNET;
          end

          HEADER_GENEVE: begin
            record = set_field(record, VNI_LSB, VNI_WIDTH, bytes_at(head, stored, offset + 4, 3));
            case (word_at(head, stored, offset + 2))
              16'h6558: next = HEADER_ETHERNET;
              16'h0800: next = HEADER_IPV4;
              16'h86DD: next = HEADER_IPV6;
              default:  next = HEADER_NONE;
            endcase
            if (first[7:6] != 2'd0) begin
              status = STATUS_MALFORMED;
              break;
            end
          end

          HEADER_SRH: begin
            logic [7:0] segments_left;
            logic [7:0] last_entry;
            logic [7:0] next_header;
            next_header = byte_at(head, stored, offset);
            segments_left = byte_at(head, stored, offset + 3);
            last_entry = byte_at(head, stored, offset + 4);
            record = set_field(record, VNI_LSB, VNI_WIDTH, {104'd0, next_header, last_entry, segments_left});
            if (int'(segments_left) > int'(last_entry) + 1) begin
              status = STATUS_MALFORMED;
              break;
            end
            if (int'(segments_left) == int'(last_entry) + 1) begin
              record = set_field(record, SEGMENT_LSB, SEGMENT_WIDTH, bytes_at(head, stored, offset - 16, 16));
            end else if (2 * (int'(segments_left) + 1) > int'(byte_at(head, stored, offset + 1))) begin
              status = STATUS_MALFORMED;
              break;
            end else begin
              record = set_field(record, SEGMENT_LSB, SEGMENT_WIDTH,
                                 bytes_at(head, stored, offset + 8 + 16 * int'(segments_left), 16));
            end
            case (next_header)
              8'd143:  next = HEADER_ETHERNET;
              8'd4:    next = HEADER_IPV4;
              8'd41:   next = HEADER_IPV6;
              default: next = HEADER_NONE;
            endcase
          end

          HEADER_ETHERNET: begin
            etype = word_at(head, stored, offset + 12);
            if (!srv6) begin
              record = set_field(record, DMAC_LSB, DMAC_WIDTH, bytes_at(head, stored, offset, 6));
              record = set_field(record, SMAC_LSB, SMAC_WIDTH, bytes_at(head, stored, offset + 6, 6));
              record = set_field(record, ETYPE_LSB, ETYPE_WIDTH, 128'(etype));
            end
            next = ethertype_next(etype, vlans, settings);
          end

          HEADER_VLAN: begin
            vlans = vlans + 1;
            etype = word_at(head, stored, offset + 2);
            record = set_field(record, VLANS_LSB, VLANS_WIDTH, 128'(vlans));
            if (!srv6) begin
              if (vlans == 1) begin
                record = set_field(record, VLAN_ID_LSB, VLAN_ID_WIDTH,
                                   128'({byte_at(head, stored, offset) & 8'h0F, byte_at(head, stored, offset + 1)}));
              end
              record = set_field(record, ETYPE_LSB, ETYPE_WIDTH, 128'(etype));
            end
            next = ethertype_next(etype, vlans, settings);
          end

          HEADER_IPV4: begin
            value = byte_at(head, stored, offset + 9);
            record = set_field(record, L3_TYPE_LSB, L3_TYPE_WIDTH, 128'd1);
            record = set_field(record, L3_OFF_LSB, L3_OFF_WIDTH, 128'(offset - toff));
            record = set_field(record, L4_PROTO_LSB, L4_PROTO_WIDTH, 128'(value));
            record = set_field(record, SRC_LSB, SRC_WIDTH, bytes_at(head, stored, offset + 12, 4));
            record = set_field(record, DST_LSB, DST_WIDTH, bytes_at(head, stored, offset + 16, 4));
            if (first[3:0] < 4'd5 || first[7:4] != 4'd4) begin
              status = STATUS_MALFORMED;
              break;
            end
            if ({byte_at(head, stored, offset + 6) & 8'h1F, byte_at(head, stored, offset + 7)} != 16'd0) begin
              status = STATUS_FRAGMENT;
              break;
            end
            case (value)
              8'd6:    next = HEADER_TCP;
              8'd17:   next = HEADER_UDP;
              default: next = HEADER_NONE;
            endcase
          end

          HEADER_IPV6: begin
            value = byte_at(head, stored, offset + 6);
            record = set_field(record, L3_TYPE_LSB, L3_TYPE_WIDTH, 128'd2);
            record = set_field(record, L3_OFF_LSB, L3_OFF_WIDTH, 128'(offset - toff));
            record = set_field(record, L4_PROTO_LSB, L4_PROTO_WIDTH, 128'(value));
            record = set_field(record, SRC_LSB, SRC_WIDTH, bytes_at(head, stored, offset + 8, 16));
            record = set_field(record, DST_LSB, DST_WIDTH, bytes_at(head, stored, offset + 24, 16));
            if (first[7:4] != 4'd6) begin
              status = STATUS_MALFORMED;
              break;
            end
            next = ipv6_next(value, settings);
          end

          HEADER_IPV6_EXT: begin
            value = byte_at(head, stored, offset);
            record = set_field(record, L4_PROTO_LSB, L4_PROTO_WIDTH, 128'(value));
            next = ipv6_next(value, settings);
          end

          HEADER_IPV6_FRAGMENT: begin
            value = byte_at(head, stored, offset);
            record = set_field(record, L4_PROTO_LSB, L4_PROTO_WIDTH, 128'(value));
            if ({byte_at(head, stored, offset + 2), byte_at(head, stored, offset + 3) & 8'hF8} != 16'd0) begin
              status = STATUS_FRAGMENT;
              break;
            end
            next = ipv6_next(value, settings);
          end

          HEADER_TCP: begin
            record = set_field(record, L4_OFF_LSB, L4_OFF_WIDTH, 128'(offset - toff));
            record = set_field(record, SPORT_LSB, SPORT_WIDTH, 128'(word_at(head, stored, offset)));
            record = set_field(record, DPORT_LSB, DPORT_WIDTH, 128'(word_at(head, stored, offset + 2)));
            record = set_field(record, TCP_FLAGS_LSB, TCP_FLAGS_WIDTH, 128'(byte_at(head, stored, offset + 13)));
            next = HEADER_NONE;
          end

          HEADER_UDP: begin
            record = set_field(record, L4_OFF_LSB, L4_OFF_WIDTH, 128'(offset - toff));
            record = set_field(record, SPORT_LSB, SPORT_WIDTH, 128'(word_at(head, stored, offset)));
            record = set_field(record, DPORT_LSB, DPORT_WIDTH, 128'(word_at(head, stored, offset + 2)));
            next = HEADER_NONE;
          end

          default: begin
            next = HEADER_NONE;
          end
        endcase

        // Next header, end, or the step limit with the walk not finished
        if (next == HEADER_NONE) begin
          status = STATUS_OK;
          done = 1'b1;
        end else if (steps >= limit) begin
          status = STATUS_STEP_LIMIT;
          done = 1'b1;
        end else begin
          offset = offset + header_length;
          header = next;
        end
      end

      record = set_field(record, STATUS_LSB, STATUS_WIDTH, 128'(status));
      record = set_field(record, STEPS_LSB, STEPS_WIDTH, 128'(steps));
      result.record = record;
      result.care = care;
      return result;
    endfunction

    // A received record against the expected one
    static function bit record_matches(input expected_t expected, input logic [511:0] record);
      return ((record ^ expected.record) & expected.care) == '0;
    endfunction

  endclass

endpackage
