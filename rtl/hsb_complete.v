// Record grants to the slices and the completion buffer in two single-port SRAMs.
module hsb_complete (
  input              clk,
  input              rst_n,
  input              scan_en,

  input      [3:0]   res_req,
  output reg [3:0]   res_grant,
  input      [1023:0] res_data,
  input      [3:0]   res_last,
  input      [23:0]  res_tag,

  input              read,
  input      [5:0]   read_index,
  output     [511:0] read_data,
  output             write_busy,
  output     [63:0]  entry_valid
);

  function [1:0] round_robin;
    input [3:0] want;
    input [1:0] last;
    reg   [1:0] candidate;
    integer     step;
    begin
      round_robin = last;
      for (step = 4; step >= 1; step = step - 1) begin
        candidate = last + step[1:0];
        if (want[candidate]) begin
          round_robin = candidate;
        end
      end
    end
  endfunction

  // REQUEST REGISTERS
  reg [3:0] request;

  always @(posedge clk) begin
    if (!rst_n) begin
      request <= 4'd0;
    end else begin
      request <= res_req;
    end
  end

  // GRANT
  // Grants are at least two cycles apart, so the two beats of one record never meet those
  // of another on the merged result path.
  reg  [1:0] last_grant;
  reg  [3:0] grant_age1;
  reg  [3:0] grant_age2;
  reg  [3:0] grant_age3;
  reg  [3:0] grant_age4;
  wire [3:0] waiting;
  wire [1:0] choice;
  wire       grant;

  assign choice = round_robin(waiting, last_grant);
  assign grant = (|waiting) & ~(|res_grant);

  always @(posedge clk) begin
    if (!rst_n) begin
      last_grant <= 2'd3;
      res_grant <= 4'd0;
      grant_age1 <= 4'd0;
      grant_age2 <= 4'd0;
      grant_age3 <= 4'd0;
      grant_age4 <= 4'd0;
    end else begin
      if (grant) begin
        last_grant <= choice;
      end
      res_grant <= grant ? (4'd1 << choice) : 4'd0;
      grant_age1 <= res_grant;
      grant_age2 <= grant_age1;
      grant_age3 <= grant_age2;
      grant_age4 <= grant_age3;
    end
  end

  // PER-SLICE PENDING COUNTS AND RESULT REGISTERS
  // A grant in res_grant in cycle t brings beat 0 into the result register in t + 3 and
  // beat 1 in t + 4. The registers load only in those cycles, and the merge below selects
  // by the same ages, so idle slice buses never reach the completion buffer.
  wire [1023:0] selected_data;
  wire [3:0]    selected_last;
  wire [23:0]   selected_tag;
  wire [3:0]    selected;

  genvar slice;
  generate
    for (slice = 0; slice < 4; slice = slice + 1) begin : g_slice
      reg  [6:0]   pending;
      reg  [255:0] data;
      reg          last;
      reg  [5:0]   tag;
      wire         result_clk;
      wire         granted;

      assign granted = grant & (choice == slice);
      assign waiting[slice] = pending != 7'd0;

      always @(posedge clk) begin
        if (!rst_n) begin
          pending <= 7'd0;
        end else begin
          if (request[slice] & ~granted) begin
            pending <= pending + 7'd1;
          end else if (granted & ~request[slice]) begin
            pending <= pending - 7'd1;
          end
        end
      end

      hsb_clock_gate u_result_gate (
        .clk     (clk),
        .en      (grant_age2[slice] | grant_age3[slice]),
        .scan_en (scan_en),
        .gclk    (result_clk)
      );

      always @(posedge result_clk) begin
        data <= res_data[256*slice +: 256];
        last <= res_last[slice];
        tag <= res_tag[6*slice +: 6];
      end

      assign selected[slice] = grant_age3[slice] | grant_age4[slice];
      assign selected_data[256*slice +: 256] = data & {256{selected[slice]}};
      assign selected_last[slice] = last & selected[slice];
      assign selected_tag[6*slice +: 6] = tag & {6{selected[slice]}};
    end
  endgenerate

  // MERGE
  reg          merged_valid;
  reg          merged_last;
  reg  [5:0]   merged_tag;
  reg  [255:0] merged_data;
  reg  [255:0] first_beat;
  wire         merged_clk;
  wire         first_clk;
  wire         write;

  always @(posedge clk) begin
    if (!rst_n) begin
      merged_valid <= 1'b0;
    end else begin
      merged_valid <= |selected;
    end
  end

  hsb_clock_gate u_merged_gate (
    .clk     (clk),
    .en      (|selected),
    .scan_en (scan_en),
    .gclk    (merged_clk)
  );

  always @(posedge merged_clk) begin
    merged_data <= selected_data[255:0] | selected_data[511:256] | selected_data[767:512] | selected_data[1023:768];
    merged_last <= |selected_last;
    merged_tag <= selected_tag[5:0] | selected_tag[11:6] | selected_tag[17:12] | selected_tag[23:18];
  end

  hsb_clock_gate u_first_gate (
    .clk     (clk),
    .en      (merged_valid & ~merged_last),
    .scan_en (scan_en),
    .gclk    (first_clk)
  );

  always @(posedge first_clk) begin
    first_beat <= merged_data;
  end

  // COMPLETION SRAMS
  // The record write takes the port; the retire read is only issued in other cycles.
  wire       sram_ce;
  wire [5:0] sram_addr;

  assign write = merged_valid & merged_last;
  assign write_busy = write;
  assign sram_ce = write | read;
  assign sram_addr = write ? merged_tag : read_index;

  hsb_sram_64x256 u_beat0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (sram_ce),
    .we      (write),
    .addr    (sram_addr),
    .wdata   (first_beat),
    .rdata   (read_data[255:0])
  );

  hsb_sram_64x256 u_beat1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (sram_ce),
    .we      (write),
    .addr    (sram_addr),
    .wdata   (merged_data),
    .rdata   (read_data[511:256])
  );

  // ENTRY VALID BITS
  // A bit changes only on a write or a read, so the register is clocked on those cycles alone.
  reg [63:0] valid_bits;
  wire       valid_clk;
  integer    entry;

  hsb_clock_gate u_valid_gate (
    .clk     (clk),
    .en      (write | read | ~rst_n),
    .scan_en (scan_en),
    .gclk    (valid_clk)
  );

  always @(posedge valid_clk) begin
    if (!rst_n) begin
      valid_bits <= 64'd0;
    end else begin
      for (entry = 0; entry < 64; entry = entry + 1) begin
        if (write & (merged_tag == entry[5:0])) begin
          valid_bits[entry] <= 1'b1;
        end else if (read & (read_index == entry[5:0])) begin
          valid_bits[entry] <= 1'b0;
        end
      end
    end
  end

  assign entry_valid = valid_bits;

  // ASSERTIONS
  // Checks begin once rst_n has been low for four cycles, because a reset synchronizer that starts at
  // random can give shorter pulses first. Two-state bits start at zero also from a random start.
  bit [3:0] reset_history;
  bit       reset_seen;

  always @(posedge clk) begin
    reset_history <= {reset_history[2:0], !rst_n};
    if (reset_history == 4'b1111) begin
      reset_seen <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(|res_grant) || !(|grant_age1))
        else $error("record grants in consecutive cycles");
    end
  end

  // Beats are checked at the slice ports, a cycle before the result registers hold them, because
  // those registers load only in the two beat cycles.
  generate
    for (slice = 0; slice < 4; slice = slice + 1) begin : g_check
      always @(posedge clk) begin
        if (rst_n && reset_seen) begin
          assert (!g_slice[slice].granted || g_slice[slice].pending != 7'd0)
            else $error("slice %0d granted with no record pending", slice);
          assert (grant_age2[slice] || grant_age3[slice] ||
                  (res_data[256*slice +: 256] == 256'd0 && !res_last[slice] && res_tag[6*slice +: 6] == 6'd0))
            else $error("record beat from slice %0d outside its grant", slice);
          assert (res_last[slice] == grant_age3[slice])
            else $error("res_last from slice %0d not on the second beat of its grant", slice);
        end
      end
    end
  endgenerate

endmodule
