// Completion scheduling

module pgdir_top_completion (
  input  wire         clk,
  input  wire         rst_n,

  input  wire [3:0]   slice_rsp_valid,
  input  wire [191:0] slice_rsp_data,
  input  wire [3:0]   slice_next_channel,
  input  wire [3:0]   response_valid,
  input  wire [191:0] response_data,
  input  wire [319:0] entry_key,
  input  wire [31:0]  entry_channel,
  input  wire [31:0]  snoop_done,

  input  wire [1:0]   format_go,
  input  wire [52:0]  format_request0,
  input  wire [52:0]  format_request1,
  output wire [1:0]   format_free,

  output wire [1:0]   payload_read_enable,
  output wire [4:0]   payload_read_address0,
  output wire [4:0]   payload_read_address1,
  input  wire [45:0]  payload_read_data0,
  input  wire [45:0]  payload_read_data1,

  output wire         cpl0_valid,
  input  wire         cpl0_ready,
  output wire [63:0]  cpl0_data,
  output wire         cpl1_valid,
  input  wire         cpl1_ready,
  output wire [63:0]  cpl1_data,

  output wire [1:0]   free_valid,
  output wire [4:0]   free_entry0,
  output wire [4:0]   free_entry1,
  output wire [1:0]   format_done
);

  reg [31:0] done_q;
  reg [95:0] status_q;
  reg [3:0]  taken0_q;
  reg [3:0]  taken1_q;
  reg [3:0]  response_channel_q;

  // Sort the fresh responses that need no snoop by the channel expected from each slice
  reg [3:0]  fresh0;
  reg [3:0]  fresh1;
  reg [19:0] fresh_entry;
  reg [11:0] fresh_status;

  integer fresh_slice;

  always @(*) begin
    for (fresh_slice = 0; fresh_slice < 4; fresh_slice = fresh_slice + 1) begin
      fresh_entry[fresh_slice*5 +: 5] = slice_rsp_data[fresh_slice*48 +: 5];
      fresh_status[fresh_slice*3 +: 3] = slice_rsp_data[fresh_slice*48 + 5 +: 3];
      fresh0[fresh_slice] = slice_rsp_valid[fresh_slice] & (slice_rsp_data[fresh_slice*48 + 10 +: 2] == 2'd0) & ~slice_next_channel[fresh_slice];
      fresh1[fresh_slice] = slice_rsp_valid[fresh_slice] & (slice_rsp_data[fresh_slice*48 + 10 +: 2] == 2'd0) & slice_next_channel[fresh_slice];
    end
  end

  wire [3:0] fresh_taken0;
  wire [3:0] fresh_taken1;
  wire [1:0] pending_taken;
  wire [4:0] pending_entry0;
  wire [4:0] pending_entry1;

  integer channel_slice;

  always @(posedge clk) begin
    for (channel_slice = 0; channel_slice < 4; channel_slice = channel_slice + 1) begin
      response_channel_q[channel_slice] <= entry_channel[slice_rsp_data[channel_slice*48 +: 5]];
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      taken0_q <= 4'd0;
      taken1_q <= 4'd0;
    end else begin
      taken0_q <= fresh_taken0;
      taken1_q <= fresh_taken1;
    end
  end

  // Check each taken response against the channel of its entry, looked up as it arrived; a wrong guess cancels the read stage
  reg [3:0] wrong0;
  reg [3:0] wrong1;

  integer check_slice;

  always @(*) begin
    for (check_slice = 0; check_slice < 4; check_slice = check_slice + 1) begin
      wrong0[check_slice] = taken0_q[check_slice] & response_channel_q[check_slice];
      wrong1[check_slice] = taken1_q[check_slice] & ~response_channel_q[check_slice];
    end
  end

  wire [3:0] kept = (taken0_q & ~wrong0) | (taken1_q & ~wrong1);

  // Keep the status of every response and mark those still to complete
  // Each entry compares the response entries itself, because Verilator
  // misreads the shifted form that Yosys writes for a part select with a
  // variable base on the left-hand side.
  integer status_entry;
  integer status_slice;

  always @(posedge clk) begin
    for (status_entry = 0; status_entry < 32; status_entry = status_entry + 1) begin
      for (status_slice = 0; status_slice < 4; status_slice = status_slice + 1) begin
        if (response_valid[status_slice] & (response_data[status_slice*48 +: 5] == status_entry[4:0])) begin
          status_q[status_entry*3 +: 3] <= response_data[status_slice*48 + 5 +: 3];
        end
      end
    end
  end

  reg [31:0] late;

  integer late_slice;

  always @(*) begin
    late = 32'd0;
    for (late_slice = 0; late_slice < 4; late_slice = late_slice + 1) begin
      if (response_valid[late_slice] & (response_data[late_slice*48 + 10 +: 2] == 2'd0) & ~kept[late_slice]) begin
        late[response_data[late_slice*48 +: 5]] = 1'b1;
      end
    end
  end

  integer done_entry;

  always @(posedge clk) begin
    if (!rst_n) begin
      done_q <= 32'd0;
    end else begin
      for (done_entry = 0; done_entry < 32; done_entry = done_entry + 1) begin
        if (late[done_entry] | snoop_done[done_entry]) begin
          done_q[done_entry] <= 1'b1;
        end else if ((pending_taken[0] & (pending_entry0 == done_entry[4:0])) | (pending_taken[1] & (pending_entry1 == done_entry[4:0]))) begin
          done_q[done_entry] <= 1'b0;
        end
      end
    end
  end

  // Channel pipelines
  pgdir_top_completion_channel u_channel0 (
    .clk            (clk),
    .rst_n          (rst_n),
    .pending        (done_q & ~entry_channel),
    .entry_status   (status_q),
    .entry_key      (entry_key),
    .fresh          (fresh0),
    .fresh_entry    (fresh_entry),
    .fresh_status   (fresh_status),
    .fresh_taken    (fresh_taken0),
    .fresh_wrong    (|wrong0),
    .pending_taken  (pending_taken[0]),
    .pending_entry  (pending_entry0),
    .format_go      (format_go[0]),
    .format_request (format_request0),
    .format_free    (format_free[0]),
    .read_enable    (payload_read_enable[0]),
    .read_address   (payload_read_address0),
    .read_data      (payload_read_data0),
    .cpl_valid      (cpl0_valid),
    .cpl_ready      (cpl0_ready),
    .cpl_data       (cpl0_data),
    .free_valid     (free_valid[0]),
    .free_entry     (free_entry0),
    .format_done    (format_done[0])
  );

  pgdir_top_completion_channel u_channel1 (
    .clk            (clk),
    .rst_n          (rst_n),
    .pending        (done_q & entry_channel),
    .entry_status   (status_q),
    .entry_key      (entry_key),
    .fresh          (fresh1),
    .fresh_entry    (fresh_entry),
    .fresh_status   (fresh_status),
    .fresh_taken    (fresh_taken1),
    .fresh_wrong    (|wrong1),
    .pending_taken  (pending_taken[1]),
    .pending_entry  (pending_entry1),
    .format_go      (format_go[1]),
    .format_request (format_request1),
    .format_free    (format_free[1]),
    .read_enable    (payload_read_enable[1]),
    .read_address   (payload_read_address1),
    .read_data      (payload_read_data1),
    .cpl_valid      (cpl1_valid),
    .cpl_ready      (cpl1_ready),
    .cpl_data       (cpl1_data),
    .free_valid     (free_valid[1]),
    .free_entry     (free_entry1),
    .format_done    (format_done[1])
  );

endmodule
