`timescale 1ns / 1ps

module hsb_slice_port_checker (
  input         clk,
  input         rst_n,
  input         desc_valid,
  input         desc_credit,
  input         res_req,
  input         res_grant,
  input [255:0] res_data,
  input         res_last,
  input [5:0]   res_tag
);

  // COUNTS
  int         credits;        // top's credits as the wires show them
  int         old_requests;   // res_req pulses two or more cycles back
  int         grants;         // grants before this cycle
  int         settled;        // cycles since the reset ended
  logic       reset_seen;     // nothing is judged before the first reset
  logic       request_delayed;
  logic [3:0] grant_history;  // res_grant of the last four cycles, newest in bit 0
  logic [5:0] tag_delayed;

  initial begin
    reset_seen = 1'b0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
      credits <= 4;
      old_requests <= 0;
      grants <= 0;
      settled <= 0;
      request_delayed <= 1'b0;
      grant_history <= '0;
      tag_delayed <= '0;
    end else begin
      credits <= credits - int'(desc_valid) + int'(desc_credit);
      request_delayed <= res_req;
      old_requests <= old_requests + int'(request_delayed);
      grants <= grants + int'(res_grant);
      grant_history <= {grant_history[2:0], res_grant};
      tag_delayed <= res_tag;
      if (reset_seen && settled < 8) begin
        settled <= settled + 1;
      end
    end
  end

  // Pushes that used the last credit, noted so a run shows that it reached the limit
  int         last_credit_pushes;

  initial begin
    last_credit_pushes = 0;
  end

  always @(posedge clk) begin
    if (rst_n && reset_seen && desc_valid && credits == 1) begin
      last_credit_pushes <= last_credit_pushes + 1;
      if (last_credit_pushes == 0 || last_credit_pushes % 100 == 99) begin
        $display("[%0t] %m: push %0d with the last credit", $time, last_credit_pushes + 1);
      end
    end
  end

  // DESCRIPTOR CREDITS
  // A credit on the wire reaches the top's input register a cycle later, so the top's own count is
  // never above this one.
  property push_has_credit;
    @(posedge clk) disable iff (!rst_n || settled < 4) desc_valid |-> credits > 0;
  endproperty

  property credits_bounded;
    @(posedge clk) disable iff (!rst_n || settled < 4) credits >= 0 && credits <= 4;
  endproperty

  // RECORD GRANTS
  // A pulse on res_req is in the top's input register a cycle later, and the grant it allows is in
  // the top's output register a cycle after that.
  property grant_has_request;
    @(posedge clk) disable iff (!rst_n || settled < 4) res_grant |-> old_requests > grants;
  endproperty

  property grants_apart;
    @(posedge clk) disable iff (!rst_n || settled < 4) res_grant |=> !res_grant;
  endproperty

  property last_beat_at_latency;
    @(posedge clk) disable iff (!rst_n || settled < 4) res_last == grant_history[2];
  endproperty

  property beats_only_after_grant;
    @(posedge clk) disable iff (!rst_n || settled < 4)
      (res_data != '0 || res_tag != '0 || res_last) |-> (grant_history[1] || grant_history[2]);
  endproperty

  property tag_held_for_both_beats;
    @(posedge clk) disable iff (!rst_n || settled < 4) grant_history[2] |-> res_tag == tag_delayed;
  endproperty

  // RESETS
  // Record beats are zero outside the two cycles after a grant in every cycle, resets included. This trail of
  // grants is not cleared by a reset, and the check starts once a first reset has held two cycles, which clears
  // a random start state.
  logic [2:0] grant_trail;
  logic [1:0] reset_trail;
  logic       start_cleared;

  initial begin
    start_cleared = 1'b0;
  end

  always @(posedge clk) begin
    grant_trail <= {grant_trail[1:0], res_grant};
    reset_trail <= {reset_trail[0], !rst_n};
    if (reset_trail == 2'b11) begin
      start_cleared <= 1'b1;
    end
  end

  property beats_zero_in_every_cycle;
    @(posedge clk) disable iff (!start_cleared)
      (res_data != '0 || res_tag != '0 || res_last) |-> (grant_trail[1] || grant_trail[2]);
  endproperty

  a_push_has_credit:         assert property (push_has_credit);
  a_credits_bounded:         assert property (credits_bounded);
  a_grant_has_request:       assert property (grant_has_request);
  a_grants_apart:            assert property (grants_apart);
  a_last_beat_at_latency:    assert property (last_beat_at_latency);
  a_beats_only_after_grant:  assert property (beats_only_after_grant);
  a_tag_held_for_both_beats: assert property (tag_held_for_both_beats);
  a_beats_zero_in_every_cycle: assert property (beats_zero_in_every_cycle);

endmodule
