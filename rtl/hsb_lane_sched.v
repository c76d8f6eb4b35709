// Descriptor queue of the slice that hands packets to free lanes and returns their slots.
module hsb_lane_sched #(
  parameter LANES = 2
) (
  input                  clk,
  input                  reset_n,
  input                  scan_en,

  // DESCRIPTOR PORT
  input                  desc_valid,
  input  [127:0]         desc_data,
  input  [5:0]           desc_tag,
  output reg             desc_credit,

  // LANE ASSIGNMENT
  input  [LANES-1:0]     lane_idle,
  output [LANES-1:0]     lane_assign,
  output                 queue_waiting,
  output [4:0]           assign_slot,
  output [8:0]           assign_stored,
  output [15:0]          assign_length,
  output [7:0]           assign_toff,
  output [2:0]           assign_start,
  output [1:0]           assign_tunnel,
  output                 assign_outer_v6,
  output                 assign_mac_err,
  output [3:0]           assign_status,
  output [5:0]           assign_tag,

  // SLOT RETURN
  input  [LANES-1:0]     free_request,
  input  [5*LANES-1:0]   free_slot,
  output reg [LANES-1:0] free_ack,
  output reg             slot_free,
  output reg [4:0]       slot_free_id
);

  // An entry keeps descriptor bits 50:2 (slot to outer status) and the completion index.
  localparam ENTRY_BITS = 55;

  // INPUT REGISTER
  wire                  input_clock;
  reg                   push;
  reg  [ENTRY_BITS-1:0] incoming;

  hsb_clock_gate u_input_gate (
    .clk     (clk),
    .en      (desc_valid),
    .scan_en (scan_en),
    .gclk    (input_clock)
  );

  always @(posedge input_clock) begin
    incoming <= {desc_tag, desc_data[50:2]};
  end

  always @(posedge clk) begin
    if (!reset_n) begin
      push <= 1'b0;
    end else begin
      push <= desc_valid;
    end
  end

  // QUEUE
  // Four entries, one for each credit that the top holds, so a push always finds room.
  reg  [1:0]            write_pointer;
  reg  [1:0]            read_pointer;
  reg  [2:0]            count;
  wire [ENTRY_BITS-1:0] head;
  wire [ENTRY_BITS-1:0] entry_value [0:3];
  wire                  pop = (count != 3'd0) && (lane_idle != {LANES{1'b0}});

  genvar entry;
  generate
    for (entry = 0; entry < 4; entry = entry + 1) begin : queue_entry
      wire                  entry_clock;
      reg  [ENTRY_BITS-1:0] value;

      hsb_clock_gate u_gate (
        .clk     (clk),
        .en      (push && (write_pointer == entry)),
        .scan_en (scan_en),
        .gclk    (entry_clock)
      );

      always @(posedge entry_clock) begin
        value <= incoming;
      end

      assign entry_value[entry] = value;
    end
  endgenerate

  assign head = entry_value[read_pointer];

  always @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= 2'd0;
      read_pointer  <= 2'd0;
      count         <= 3'd0;
      desc_credit   <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count       <= count + {2'd0, push} - {2'd0, pop};
      desc_credit <= pop;
    end
  end

  // LANE CHOICE
  reg [LANES-1:0] choice;
  integer         lane;

  always @* begin
    choice = {LANES{1'b0}};
    for (lane = LANES - 1; lane >= 0; lane = lane - 1) begin
      if (lane_idle[lane]) begin
        choice = {LANES{1'b0}};
        choice[lane] = 1'b1;
      end
    end
  end

  assign lane_assign     = pop ? choice : {LANES{1'b0}};
  assign queue_waiting   = (count != 3'd0);
  assign assign_slot     = head[4:0];
  assign assign_stored   = head[13:5];
  assign assign_length   = head[29:14];
  assign assign_toff     = head[37:30];
  assign assign_start    = head[40:38];
  assign assign_tunnel   = head[42:41];
  assign assign_outer_v6 = head[43];
  assign assign_mac_err  = head[44];
  assign assign_status   = head[48:45];
  assign assign_tag      = head[54:49];

  // SLOT RETURN
  reg [4:0] free_choice;

  always @* begin
    free_ack    = {LANES{1'b0}};
    free_choice = 5'd0;
    for (lane = LANES - 1; lane >= 0; lane = lane - 1) begin
      if (free_request[lane]) begin
        free_ack       = {LANES{1'b0}};
        free_ack[lane] = 1'b1;
        free_choice    = free_slot[5*lane +: 5];
      end
    end
  end

  always @(posedge clk) begin
    if (!reset_n) begin
      slot_free    <= 1'b0;
      slot_free_id <= 5'd0;
    end else begin
      slot_free    <= (free_request != {LANES{1'b0}});
      slot_free_id <= free_choice;
    end
  end

  // ASSERTIONS
  // Checks begin once reset_n has been low for four cycles, because a reset synchronizer that starts at
  // random can give shorter pulses first. Two-state bits start at zero also from a random start.
  bit [3:0] reset_history;
  bit       reset_seen;

  always @(posedge clk) begin
    reset_history <= {reset_history[2:0], !reset_n};
    if (reset_history == 4'b1111) begin
      reset_seen <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (reset_n && reset_seen) begin
      assert (!push || count < 3'd4)
        else $error("descriptor pushed into a full queue");
    end
  end

endmodule
