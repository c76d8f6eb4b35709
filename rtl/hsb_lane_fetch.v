// Window fetch of one lane, from the header bank into its own window registers.
module hsb_lane_fetch (
  input             clk,
  input             reset_n,
  input             scan_en,

  // ASSIGNMENT
  input             assign_valid,
  input  [4:0]      assign_slot,
  input  [8:0]      assign_stored,
  input  [15:0]     assign_length,
  input  [7:0]      assign_toff,
  input  [2:0]      assign_start,
  input  [1:0]      assign_tunnel,
  input             assign_outer_v6,
  input             assign_mac_err,
  input  [3:0]      assign_status,
  input  [5:0]      assign_tag,
  output            idle,

  // BANK
  output            read_request,
  output [7:0]      read_address,
  output            read_low_only,
  input             read_grant,
  input             load_valid,
  input  [255:0]    load_data,

  // SLOT RETURN
  output            slot_free_request,
  output [4:0]      slot_free_slot,
  input             slot_free_ack,

  // WALK
  input             walk_init,
  input             window_done,
  output            window_ready,
  output [1279:0]   window,
  output [4:0]      toff_low,
  output [8:0]      stored_limit,  // stored bytes counted from the first window beat
  output [2:0]      start_header,
  output [3:0]      outer_status,
  output [1:0]      tunnel,
  output            outer_v6,
  output            mac_err,
  output [15:0]     length,
  output [7:0]      toff,
  output [5:0]      tag
);

  localparam FRONT_IDLE  = 2'd0;
  localparam FRONT_LOAD  = 2'd1;
  localparam FRONT_READY = 2'd2;
  localparam FRONT_BUSY  = 2'd3;

  reg  [1:0]   state;
  reg  [2:0]   read_beat;
  reg  [2:0]   reads_left;
  reg  [2:0]   returns_left;
  reg  [2:0]   return_index;
  reg          free_pending;

  // READ PLAN
  // The window starts in beat TOFF/32 and covers four beats when TOFF is beat aligned, five otherwise.
  // Only the beats that the packet wrote are read.
  wire [2:0]   first_beat       = assign_toff[7:5];
  wire [3:0]   last_window_beat = {1'b0, first_beat} + ((assign_toff[4:0] == 5'd0) ? 4'd3 : 4'd4);
  wire [3:0]   last_stored_beat = (assign_stored[4:0] == 5'd0) ? (assign_stored[8:5] - 4'd1) : assign_stored[8:5];
  wire         walk_wanted      = (assign_start != 3'd0) && (assign_start <= 3'd5) && (assign_stored != 9'd0);
  wire [3:0]   last_read_beat   = (last_stored_beat < last_window_beat) ? last_stored_beat : last_window_beat;
  wire         any_read         = walk_wanted && (last_read_beat >= {1'b0, first_beat});
  wire [2:0]   read_count       = any_read ? (last_read_beat[2:0] - first_beat + 3'd1) : 3'd0;
  wire         partial_plan     = (last_stored_beat <= last_window_beat) && (assign_stored[4:0] != 5'd0);
  wire [8:0]   window_base      = {1'b0, first_beat, 5'd0};
  wire [8:0]   limit_plan       = (assign_stored > window_base) ? (assign_stored - window_base) : 9'd0;

  // DESCRIPTOR
  wire         descriptor_clock;
  reg  [4:0]   slot;
  reg  [4:0]   stored_tail;   // stored bytes in the last beat, zero for a full beat
  reg  [15:0]  length_value;
  reg  [7:0]   toff_value;
  reg  [2:0]   start_value;
  reg  [1:0]   tunnel_value;
  reg          outer_v6_value;
  reg          mac_err_value;
  reg  [3:0]   status_value;
  reg  [5:0]   tag_value;
  reg  [8:0]   limit_value;
  reg          last_partial;

  hsb_clock_gate u_descriptor_gate (
    .clk     (clk),
    .en      (assign_valid),
    .scan_en (scan_en),
    .gclk    (descriptor_clock)
  );

  always @(posedge descriptor_clock) begin
    slot           <= assign_slot;
    stored_tail    <= assign_stored[4:0];
    length_value   <= assign_length;
    toff_value     <= assign_toff;
    start_value    <= assign_start;
    tunnel_value   <= assign_tunnel;
    outer_v6_value <= assign_outer_v6;
    mac_err_value  <= assign_mac_err;
    status_value   <= assign_status;
    tag_value      <= assign_tag;
    limit_value    <= limit_plan;
    last_partial   <= partial_plan && any_read;
  end

  // FRONT STATE
  wire last_return = (returns_left == 3'd0) || ((returns_left == 3'd1) && load_valid);

  always @(posedge clk) begin
    if (!reset_n) begin
      state <= FRONT_IDLE;
    end else begin
      case (state)
        FRONT_IDLE: begin
          if (assign_valid) begin
            state <= FRONT_LOAD;
          end
        end
        FRONT_LOAD: begin
          if (last_return) begin
            state <= FRONT_READY;
          end
        end
        FRONT_READY: begin
          if (walk_init) begin
            state <= FRONT_BUSY;
          end
        end
        default: begin
          if (window_done) begin
            state <= FRONT_IDLE;
          end
        end
      endcase
    end
  end

  assign idle         = (state == FRONT_IDLE) && !free_pending;
  assign window_ready = (state == FRONT_READY);

  // READS
  wire read_taken = read_request && read_grant;

  always @(posedge clk) begin
    if (!reset_n) begin
      read_beat    <= 3'd0;
      reads_left   <= 3'd0;
      returns_left <= 3'd0;
      return_index <= 3'd0;
    end else if (assign_valid) begin
      read_beat    <= first_beat;
      reads_left   <= read_count;
      returns_left <= read_count;
      return_index <= 3'd0;
    end else begin
      if (read_taken) begin
        read_beat  <= read_beat + 3'd1;
        reads_left <= reads_left - 3'd1;
      end
      if (load_valid) begin
        returns_left <= returns_left - 3'd1;
        return_index <= return_index + 3'd1;
      end
    end
  end

  assign read_request = (state == FRONT_LOAD) && (reads_left != 3'd0);
  assign read_address = {slot, read_beat};

  // A last beat of 16 stored bytes or fewer loads its upper half as zero, so its read leaves the upper SRAM unclocked.
  assign read_low_only = last_partial && (reads_left == 3'd1) && (stored_tail <= 5'd16);

  // SLOT RETURN
  // The slot goes back once its last beat has been read, since the window registers then hold all that the walk needs.
  always @(posedge clk) begin
    if (!reset_n) begin
      free_pending <= 1'b0;
    end else if (assign_valid && (read_count == 3'd0)) begin
      free_pending <= 1'b1;
    end else if (read_taken && (reads_left == 3'd1)) begin
      free_pending <= 1'b1;
    end else if (slot_free_ack) begin
      free_pending <= 1'b0;
    end
  end

  assign slot_free_request = free_pending;
  assign slot_free_slot    = slot;

  // BYTE MASK
  // Bytes at or past the stored count load as zero, and every beat is cleared in the accept cycle.
  // No byte of the slot's earlier packet can then reach the walk.
  reg  [31:0]  byte_keep;
  reg  [255:0] bit_keep;
  integer      position;

  always @* begin
    for (position = 0; position < 32; position = position + 1) begin
      if (assign_valid && (state == FRONT_IDLE)) begin
        byte_keep[position] = 1'b0;
      end else if (last_partial && (returns_left == 3'd1)) begin
        byte_keep[position] = (position < stored_tail);
      end else begin
        byte_keep[position] = 1'b1;
      end
    end
    for (position = 0; position < 256; position = position + 1) begin
      bit_keep[position] = byte_keep[position / 8];
    end
  end

  wire [255:0] beat_next = load_data & bit_keep;

  // WINDOW
  genvar beat;
  generate
    for (beat = 0; beat < 5; beat = beat + 1) begin : window_beat
      wire        beat_clock;
      wire        beat_load = (assign_valid && (state == FRONT_IDLE)) || (load_valid && (return_index == beat));
      reg [255:0] value;

      hsb_clock_gate u_gate (
        .clk     (clk),
        .en      (beat_load),
        .scan_en (scan_en),
        .gclk    (beat_clock)
      );

      always @(posedge beat_clock) begin
        value <= beat_next;
      end

      assign window[256*beat +: 256] = value;
    end
  endgenerate

  // ASSERTIONS
  // A beat read with the upper SRAM unclocked must load its upper half as zero, since that half of the read
  // data holds an older word.
  bit low_only_taken;

  always @(posedge clk) begin
    if (!reset_n || (assign_valid && (state == FRONT_IDLE))) begin
      low_only_taken <= 1'b0;
    end else if (read_taken && read_low_only) begin
      low_only_taken <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (reset_n && load_valid && (returns_left == 3'd1) && low_only_taken) begin
      assert (byte_keep[31:16] == 16'd0)
        else $error("upper half kept from a low-only read");
    end
  end

  // TO THE WALK
  assign toff_low     = toff_value[4:0];
  assign stored_limit = limit_value;
  assign start_header = start_value;
  assign outer_status = status_value;
  assign tunnel       = tunnel_value;
  assign outer_v6     = outer_v6_value;
  assign mac_err      = mac_err_value;
  assign length       = length_value;
  assign toff         = toff_value;
  assign tag          = tag_value;

endmodule
