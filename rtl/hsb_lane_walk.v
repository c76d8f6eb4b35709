// Header walk of one lane, one header a cycle, with a step record for field extraction.
module hsb_lane_walk (
  input             clk,
  input             reset_n,
  input             scan_en,

  // WINDOW
  input  [1279:0]   window,
  input             window_ready,
  input  [2:0]      start_header,
  input  [4:0]      toff_low,
  input  [8:0]      stored_limit,
  input  [3:0]      outer_status,
  output            walk_init,
  output            window_done,

  // SETTINGS
  input  [4:0]      cfg_step_limit,
  input  [3:0]      cfg_ipv6_ext,
  input             cfg_inner_vlan,
  input  [15:0]     cfg_tpid2,

  // RECORD STATE
  input             record_release,
  output            record_ready,
  output            busy,
  output reg [3:0]  status,
  output reg [4:0]  steps,
  output reg [1:0]  vlans,
  output reg        srv6,

  // STEP RECORD
  output reg        step_valid,
  output reg [10:0] step_kind,
  output reg [7:0]  step_base,
  output reg [6:0]  step_offset,
  output reg [23:0] step_aux,
  output reg        step_first_vlan,
  output reg        step_segment
);

  localparam KIND_VXLAN  = 0;
  localparam KIND_GENEVE = 1;
  localparam KIND_SRH    = 2;
  localparam KIND_ETH    = 3;
  localparam KIND_VLAN   = 4;
  localparam KIND_IPV4   = 5;
  localparam KIND_IPV6   = 6;
  localparam KIND_EXT    = 7;
  localparam KIND_FRAG   = 8;
  localparam KIND_TCP    = 9;
  localparam KIND_UDP    = 10;

  localparam STATUS_OK         = 4'd0;
  localparam STATUS_FRAGMENT   = 4'd2;
  localparam STATUS_WINDOW     = 4'd3;
  localparam STATUS_TRUNCATED  = 4'd4;
  localparam STATUS_STEP_LIMIT = 4'd5;
  localparam STATUS_MALFORMED  = 4'd6;
  localparam STATUS_OPTIONS    = 4'd7;

  localparam BACK_FREE  = 2'd0;
  localparam BACK_WALK  = 2'd1;
  localparam BACK_DRAIN = 2'd2;
  localparam BACK_DONE  = 2'd3;

  reg  [1:0]   state;
  reg  [7:0]   position;
  reg  [10:0]  kind;
  reg  [4:0]   step_limit;
  reg  [3:0]   ipv6_ext;
  reg          inner_vlan;
  reg  [15:0]  tpid2;

  wire         walking     = (state == BACK_WALK);
  wire         walk_wanted = (start_header != 3'd0) && (start_header <= 3'd5);

  assign walk_init    = (state == BACK_FREE) && window_ready;
  assign window_done  = (state == BACK_DRAIN);
  assign record_ready = (state == BACK_DONE);
  assign busy         = (state != BACK_FREE) || step_valid;

  // HEADER BYTES
  // Only the first 14 bytes of the header are selected here. Wide fields are taken a cycle later from the step record.
  wire [111:0] header_bytes;
  wire [7:0]   header_byte [0:13];

  hsb_byte_shift #(
    .IN_BYTES  (160),
    .OUT_BYTES (14)
  ) u_select (
    .data  (window),
    .first (position),
    .bytes (header_bytes)
  );

  genvar index;
  generate
    for (index = 0; index < 14; index = index + 1) begin : header_byte_split
      assign header_byte[index] = header_bytes[8*index +: 8];
    end
  endgenerate

  // ROOM LEFT
  // The room left before the window end and before the stored end is carried in registers beside the offset,
  // so each header's length is compared with it directly and the loop has no subtraction ahead of its compare.
  reg  [7:0]   window_left;
  reg  [9:0]   stored_left;
  wire [8:0]   window_room  = {1'b0, window_left};
  wire         stored_short = stored_left[9];
  wire [8:0]   stored_room  = stored_left[8:0];
  wire [9:0]   stored_start = {1'b0, stored_limit} - {5'd0, toff_low};

  // BOUNDS
  // The minimum sizes are compared from the registers alone, beside the full lengths that need the header bytes.
  function minimum_past;
    input [8:0]  room;
    input [10:0] header;
    begin
      minimum_past = ((header[KIND_VXLAN] || header[KIND_GENEVE] || header[KIND_SRH] || header[KIND_EXT]
                       || header[KIND_FRAG] || header[KIND_UDP]) && (room < 9'd8))
                  || (header[KIND_ETH] && (room < 9'd14))
                  || (header[KIND_VLAN] && (room < 9'd4))
                  || ((header[KIND_IPV4] || header[KIND_TCP]) && (room < 9'd20))
                  || (header[KIND_IPV6] && (room < 9'd40));
    end
  endfunction

  // Below 8 bytes of room the subtraction wraps, but the minimum compare then fails already.
  function length_past;
    input [8:0]  room;
    input [10:0] header;
    input [5:0]  first_byte;
    input [7:0]  second_byte;
    begin
      length_past = (header[KIND_GENEVE] && ({3'b000, first_byte} > ((room - 9'd8) >> 2)))
                 || ((header[KIND_SRH] || header[KIND_EXT]) && ({1'b0, second_byte} > ((room - 9'd8) >> 3)))
                 || (header[KIND_IPV4] && ({5'b00000, first_byte[3:0]} > (room >> 2)));
    end
  endfunction

  wire         window_minimum_past = minimum_past(window_room, kind);
  wire         stored_minimum_past = stored_short || minimum_past(stored_room, kind);
  wire         window_past         = window_minimum_past || length_past(window_room, kind, header_byte[0][5:0], header_byte[1]);
  wire         stored_past         = stored_minimum_past || length_past(stored_room, kind, header_byte[0][5:0], header_byte[1]);
  wire         taken               = !window_past && !stored_past;

  // HEADER LENGTH
  wire [7:0]   geneve_length    = 8'd8 + {header_byte[0][5:0], 2'b00};
  wire [7:0]   extension_length = 8'd8 + {header_byte[1][4:0], 3'b000};
  wire [7:0]   header_length    = ({8{kind[KIND_VXLAN] | kind[KIND_FRAG] | kind[KIND_UDP]}} & 8'd8)
                                | ({8{kind[KIND_GENEVE]}} & geneve_length)
                                | ({8{kind[KIND_SRH] | kind[KIND_EXT]}} & extension_length)
                                | ({8{kind[KIND_ETH]}} & 8'd14)
                                | ({8{kind[KIND_VLAN]}} & 8'd4)
                                | ({8{kind[KIND_IPV4]}} & {2'b00, header_byte[0][3:0], 2'b00})
                                | ({8{kind[KIND_IPV6]}} & 8'd40)
                                | ({8{kind[KIND_TCP]}} & 8'd20);

  // NEXT HEADER
  wire [15:0]  l2_type      = kind[KIND_ETH] ? {header_byte[12], header_byte[13]} : {header_byte[2], header_byte[3]};
  wire         l2_header    = kind[KIND_ETH] || kind[KIND_VLAN];
  wire         vlan_type    = (l2_type == 16'h8100) || (l2_type == tpid2);
  wire [1:0]   vlans_after  = vlans + {1'b0, kind[KIND_VLAN]};
  wire         vlan_allowed = inner_vlan && (vlans_after != 2'd2);
  wire [15:0]  geneve_type  = {header_byte[2], header_byte[3]};
  wire [7:0]   routing_next = header_byte[0];
  wire         ipv6_family  = kind[KIND_IPV6] || kind[KIND_EXT] || kind[KIND_FRAG];
  wire         ip_family    = kind[KIND_IPV4] || ipv6_family;
  wire [7:0]   ip_next      = kind[KIND_IPV4] ? header_byte[9] : (kind[KIND_IPV6] ? header_byte[6] : header_byte[0]);

  reg  [10:0]  next_kind;

  always @* begin
    next_kind                = 11'd0;
    next_kind[KIND_ETH]      = kind[KIND_VXLAN]
                            || (kind[KIND_GENEVE] && (geneve_type == 16'h6558))
                            || (kind[KIND_SRH] && (routing_next == 8'd143));
    next_kind[KIND_VLAN]     = l2_header && vlan_type && vlan_allowed;
    next_kind[KIND_IPV4]     = (l2_header && !vlan_type && (l2_type == 16'h0800))
                            || (kind[KIND_GENEVE] && (geneve_type == 16'h0800))
                            || (kind[KIND_SRH] && (routing_next == 8'd4));
    next_kind[KIND_IPV6]     = (l2_header && !vlan_type && (l2_type == 16'h86dd))
                            || (kind[KIND_GENEVE] && (geneve_type == 16'h86dd))
                            || (kind[KIND_SRH] && (routing_next == 8'd41));
    next_kind[KIND_EXT]      = ipv6_family && (((ip_next == 8'd0) && ipv6_ext[0])
                                            || ((ip_next == 8'd43) && ipv6_ext[1])
                                            || ((ip_next == 8'd60) && ipv6_ext[2]));
    next_kind[KIND_FRAG]     = ipv6_family && (ip_next == 8'd44) && ipv6_ext[3];
    next_kind[KIND_TCP]      = ip_family && (ip_next == 8'd6);
    next_kind[KIND_UDP]      = ip_family && (ip_next == 8'd17);
  end

  wire         next_none = (next_kind == 11'd0);

  // HEADER CHECKS
  // Segments Left may be Last Entry + 1 (a reduced routing header), whose active segment is the 16 bytes before
  // the routing header. Otherwise Segment List[SL] must lie inside the routing header.
  wire [8:0]   segments_left     = {1'b0, header_byte[3]};
  wire [8:0]   last_entry_after  = {1'b0, header_byte[4]} + 9'd1;
  wire         segments_over     = (segments_left > last_entry_after);
  wire         reduced           = (segments_left == last_entry_after);
  wire [9:0]   list_end          = {1'b0, header_byte[3], 1'b0} + 10'd2;
  wire         list_outside      = (list_end > {2'b00, header_byte[1]});
  wire         routing_bad       = segments_over
                                || (reduced && !toff_low[4])
                                || (!reduced && !segments_over && list_outside);
  wire         malformed         = (kind[KIND_IPV4] && ((header_byte[0][7:4] != 4'd4) || (header_byte[0][3:0] < 4'd5)))
                                || (kind[KIND_IPV6] && (header_byte[0][7:4] != 4'd6))
                                || (kind[KIND_GENEVE] && (header_byte[0][7:6] != 2'd0))
                                || (kind[KIND_SRH] && routing_bad);
  wire         fragment          = (kind[KIND_IPV4] && ({header_byte[6][4:0], header_byte[7]} != 13'd0))
                                || (kind[KIND_FRAG] && ({header_byte[2], header_byte[3][7:3]} != 13'd0));

  // STEP LIMIT
  wire [4:0]   steps_after = steps + 5'd1;
  wire         at_limit    = (steps_after == step_limit);

  // OUTCOME
  wire         ending = window_past || stored_past || malformed || fragment || next_none || at_limit;
  reg  [3:0]   end_status;

  // Minimum sizes ahead of full lengths, the window ahead of the stored end
  always @* begin
    if (window_minimum_past) begin
      end_status = STATUS_WINDOW;
    end else if (stored_minimum_past) begin
      end_status = STATUS_TRUNCATED;
    end else if (window_past) begin
      end_status = kind[KIND_GENEVE] ? STATUS_OPTIONS : STATUS_WINDOW;
    end else if (stored_past) begin
      end_status = STATUS_TRUNCATED;
    end else if (malformed) begin
      end_status = STATUS_MALFORMED;
    end else if (fragment) begin
      end_status = STATUS_FRAGMENT;
    end else if (next_none) begin
      end_status = STATUS_OK;
    end else begin
      end_status = STATUS_STEP_LIMIT;
    end
  end

  // EXTRACTION BASE
  wire [7:0]   segment_offset = {header_byte[3][3:0], 4'b0000};
  wire [7:0]   segment_base   = reduced ? (position - 8'd16) : (position + 8'd8 + segment_offset);
  wire [7:0]   extract_base   = kind[KIND_IPV6] ? (position + 8'd8) : (kind[KIND_SRH] ? segment_base : position);
  wire [6:0]   window_offset  = position[6:0] - {2'b00, toff_low};
  wire [23:0]  header_aux     = (kind[KIND_VXLAN] || kind[KIND_GENEVE]) ? {header_byte[4], header_byte[5], header_byte[6]}
                              : (kind[KIND_SRH] ? {header_byte[0], header_byte[4], header_byte[3]} : {16'd0, ip_next});

  // START KIND
  reg  [10:0]  start_kind;

  always @* begin
    start_kind = 11'd0;
    case (start_header)
      3'd1:    start_kind[KIND_VXLAN]  = 1'b1;
      3'd2:    start_kind[KIND_GENEVE] = 1'b1;
      3'd3:    start_kind[KIND_SRH]    = 1'b1;
      3'd4:    start_kind[KIND_IPV4]   = 1'b1;
      3'd5:    start_kind[KIND_IPV6]   = 1'b1;
      default: start_kind = 11'd0;
    endcase
  end

  // BACK STATE
  always @(posedge clk) begin
    if (!reset_n) begin
      state <= BACK_FREE;
    end else begin
      case (state)
        BACK_FREE: begin
          if (window_ready) begin
            state <= walk_wanted ? BACK_WALK : BACK_DRAIN;
          end
        end
        BACK_WALK: begin
          if (ending) begin
            state <= BACK_DRAIN;
          end
        end
        BACK_DRAIN: begin
          state <= BACK_DONE;
        end
        default: begin
          if (record_release) begin
            state <= BACK_FREE;
          end
        end
      endcase
    end
  end

  // SETTINGS
  // A packet is walked with the settings found at its start, so a register write never splits one walk.
  wire settings_clock;

  hsb_clock_gate u_settings_gate (
    .clk     (clk),
    .en      (walk_init),
    .scan_en (scan_en),
    .gclk    (settings_clock)
  );

  always @(posedge settings_clock) begin
    step_limit <= ((cfg_step_limit == 5'd0) || (cfg_step_limit > 5'd16)) ? 5'd16 : cfg_step_limit;
    ipv6_ext   <= cfg_ipv6_ext;
    inner_vlan <= cfg_inner_vlan;
    tpid2      <= cfg_tpid2;
  end

  // WALK STATE
  wire walk_clock;

  hsb_clock_gate u_walk_gate (
    .clk     (clk),
    .en      (walk_init || walking),
    .scan_en (scan_en),
    .gclk    (walk_clock)
  );

  always @(posedge walk_clock) begin
    if (walk_init) begin
      position    <= {3'b000, toff_low};
      window_left <= 8'd128;
      stored_left <= stored_start;
      kind        <= start_kind;
      steps       <= 5'd0;
      vlans       <= 2'd0;
      srv6        <= (start_header == 3'd3);
      status      <= walk_wanted ? STATUS_OK : outer_status;
    end else begin
      position    <= position + header_length;
      window_left <= window_left - header_length;
      stored_left <= stored_left - {2'b00, header_length};
      kind        <= next_kind;
      steps       <= steps + {4'd0, taken};
      vlans       <= vlans + {1'b0, taken && kind[KIND_VLAN]};
      if (ending) begin
        status <= end_status;
      end
    end
  end

  // STEP RECORD
  wire step_clock;

  hsb_clock_gate u_step_gate (
    .clk     (clk),
    .en      (walking),
    .scan_en (scan_en),
    .gclk    (step_clock)
  );

  always @(posedge clk) begin
    if (!reset_n) begin
      step_valid <= 1'b0;
    end else begin
      step_valid <= walking && taken;
    end
  end

  always @(posedge step_clock) begin
    step_kind       <= kind;
    step_base       <= extract_base;
    step_offset     <= window_offset;
    step_aux        <= header_aux;
    step_first_vlan <= (vlans == 2'd0);
    step_segment    <= !routing_bad;
  end

endmodule
