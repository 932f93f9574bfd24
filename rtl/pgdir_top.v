// Palletjack-DIR top level

module pgdir_top (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         ring_clk,
  input  wire         ring_rst_n,

  input  wire         req0_valid,
  output wire         req0_ready,
  input  wire [95:0]  req0_data,
  input  wire         req1_valid,
  output wire         req1_ready,
  input  wire [95:0]  req1_data,

  output wire         cpl0_valid,
  input  wire         cpl0_ready,
  output wire [63:0]  cpl0_data,
  output wire         cpl1_valid,
  input  wire         cpl1_ready,
  output wire [63:0]  cpl1_data,

  output wire         snp_valid,
  output wire [63:0]  snp_data,
  input  wire         snp_credit,
  input  wire         snp_rsp_valid,
  input  wire [31:0]  snp_rsp_data,

  input  wire         pass_in_valid,
  input  wire [527:0] pass_in_data,
  output wire         pass_out_valid,
  output wire [527:0] pass_out_data,

  input  wire         ring_in_valid,
  input  wire [7:0]   ring_in_data,
  output wire         ring_out_valid,
  output wire [7:0]   ring_out_data,

  input  wire         scan_en,
  input  wire [7:0]   scan_in,
  output wire [7:0]   scan_out
);

  // Reset synchronizers
  wire core_rst_n;
  wire ring_sync_rst_n;

  pgdir_reset_sync u_core_reset (
    .clk         (clk),
    .async_rst_n (rst_n),
    .sync_rst_n  (core_rst_n)
  );

  pgdir_reset_sync u_ring_reset (
    .clk         (ring_clk),
    .async_rst_n (ring_rst_n),
    .sync_rst_n  (ring_sync_rst_n)
  );

  // Registers and ring stop
  wire        half;
  wire        chain_valid [0:5];
  wire [7:0]  chain_data [0:5];
  reg         chain_valid_q [0:4];
  reg  [7:0]  chain_data_q [0:4];
  wire        reg_write;
  wire        reg_read;
  wire [7:0]  reg_addr;
  wire [31:0] reg_wdata;
  wire [31:0] reg_rdata;
  wire        reg_mapped;
  wire [1:0]  format_done;
  wire        snoop_error;
  wire [5:0]  entries_used;
  wire [6:0]  waiting;
  wire [3:0]  snoop_credits;

  pgdir_ring_stop u_ring_stop (
    .clk             (clk),
    .core_rst_n      (core_rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_sync_rst_n),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .chain_out_valid (chain_valid[0]),
    .chain_out_data  (chain_data[0]),
    .chain_in_valid  (chain_valid_q[4]),
    .chain_in_data   (chain_data_q[4])
  );

  pgdir_reg_node u_reg_node (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .in_valid   (chain_valid[0]),
    .in_data    (chain_data[0]),
    .out_valid  (chain_valid[1]),
    .out_data   (chain_data[1]),
    .reg_write  (reg_write),
    .reg_read   (reg_read),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata),
    .reg_mapped (reg_mapped)
  );

  pgdir_top_regs u_regs (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata[0]),
    .reg_rdata    (reg_rdata),
    .reg_mapped   (reg_mapped),
    .half         (half),
    .format_done  (format_done),
    .snoop_error  (snoop_error),
    .entries_used (entries_used),
    .waiting      (waiting),
    .credits      (snoop_credits)
  );

  // Reads have no side effects, and every register takes one data bit at most
  wire unused_reg = reg_read | (|reg_wdata[31:1]);

  // Register the chain between the top node and every slice
  integer valid_link;

  always @(posedge clk) begin
    if (!core_rst_n) begin
      for (valid_link = 0; valid_link < 5; valid_link = valid_link + 1) begin
        chain_valid_q[valid_link] <= 1'b0;
      end
    end else begin
      for (valid_link = 0; valid_link < 5; valid_link = valid_link + 1) begin
        chain_valid_q[valid_link] <= chain_valid[valid_link + 1];
      end
    end
  end

  integer data_link;

  always @(posedge clk) begin
    for (data_link = 0; data_link < 5; data_link = data_link + 1) begin
      chain_data_q[data_link] <= chain_data[data_link + 1];
    end
  end

  // Request channels
  wire        slices_ready;
  wire [1:0]  in_valid;
  wire [9:0]  in_key0;
  wire [9:0]  in_key1;
  wire [42:0] in_fields0;
  wire [42:0] in_fields1;
  wire [1:0]  in_format_error;
  wire [1:0]  consume;

  pgdir_top_ingress u_ingress0 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .enable           (slices_ready),
    .half             (half),
    .req_valid        (req0_valid),
    .req_ready        (req0_ready),
    .req_data         (req0_data),
    .consume          (consume[0]),
    .out_valid        (in_valid[0]),
    .out_key          (in_key0),
    .out_fields       (in_fields0),
    .out_format_error (in_format_error[0])
  );

  pgdir_top_ingress u_ingress1 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .enable           (slices_ready),
    .half             (half),
    .req_valid        (req1_valid),
    .req_ready        (req1_ready),
    .req_data         (req1_data),
    .consume          (consume[1]),
    .out_valid        (in_valid[1]),
    .out_key          (in_key1),
    .out_fields       (in_fields1),
    .out_format_error (in_format_error[1])
  );

  // Replay queue
  wire [1:0]  wait_hit;
  wire [1:0]  park;
  wire        replay_room_one;
  wire        replay_room_two;
  wire        head_valid;
  wire [9:0]  head_key;
  wire [42:0] head_fields;
  wire        head_channel;
  wire        head_issue;

  pgdir_top_replay u_replay (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .key0         (in_key0),
    .key1         (in_key1),
    .fields0      (in_fields0),
    .fields1      (in_fields1),
    .wait_hit     (wait_hit),
    .park         (park),
    .room_one     (replay_room_one),
    .room_two     (replay_room_two),
    .head_valid   (head_valid),
    .head_key     (head_key),
    .head_fields  (head_fields),
    .head_channel (head_channel),
    .head_issue   (head_issue),
    .waiting      (waiting)
  );

  // Transaction table
  wire [1:0]   format_go;
  wire [1:0]   format_free;
  wire [3:0]   slice_room;
  wire [1:0]   free_valid;
  wire [4:0]   free_entry0;
  wire [4:0]   free_entry1;
  wire [1:0]   alloc_valid;
  wire [1:0]   alloc_slice0;
  wire [1:0]   alloc_slice1;
  wire [38:0]  alloc_word0;
  wire [38:0]  alloc_word1;
  wire [1:0]   payload_read_enable;
  wire [4:0]   payload_read_address0;
  wire [4:0]   payload_read_address1;
  wire [45:0]  payload_read_data0;
  wire [45:0]  payload_read_data1;
  wire [319:0] entry_key;
  wire [31:0]  entry_channel;

  pgdir_top_table u_table (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .in_valid              (in_valid),
    .in_key0               (in_key0),
    .in_key1               (in_key1),
    .in_fields0            (in_fields0),
    .in_fields1            (in_fields1),
    .in_format_error       (in_format_error),
    .wait_hit              (wait_hit),
    .consume               (consume),
    .format_go             (format_go),
    .park                  (park),
    .head_valid            (head_valid),
    .head_key              (head_key),
    .head_fields           (head_fields),
    .head_channel          (head_channel),
    .head_issue            (head_issue),
    .replay_room_one       (replay_room_one),
    .replay_room_two       (replay_room_two),
    .format_free           (format_free),
    .slice_room            (slice_room),
    .free_valid            (free_valid),
    .free_entry0           (free_entry0),
    .free_entry1           (free_entry1),
    .alloc_valid           (alloc_valid),
    .alloc_slice0          (alloc_slice0),
    .alloc_slice1          (alloc_slice1),
    .alloc_word0           (alloc_word0),
    .alloc_word1           (alloc_word1),
    .payload_read_enable   (payload_read_enable),
    .payload_read_address0 (payload_read_address0),
    .payload_read_address1 (payload_read_address1),
    .payload_read_data0    (payload_read_data0),
    .payload_read_data1    (payload_read_data1),
    .entry_key             (entry_key),
    .entry_channel         (entry_channel),
    .entries_used          (entries_used)
  );

  // Dispatch and slices, index 0 nw, 1 ne, 2 se, 3 sw
  wire [3:0]   slice_ready;
  wire [3:0]   lkp_valid;
  wire [155:0] lkp_data;
  wire [3:0]   lkp_credit;
  wire [3:0]   rsp_valid;
  wire [191:0] rsp_data;
  wire [3:0]   response_valid;
  wire [3:0]   slice_next_channel;
  wire [191:0] response_data;
  wire [31:0]  slice_scan_out;
  reg  [3:0]   slice_rst_n;

  assign slices_ready = &slice_ready;

  genvar g;

  generate
    for (g = 0; g < 4; g = g + 1) begin : g_dispatch
      pgdir_top_dispatch u_dispatch (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .alloc_valid    ({alloc_valid[1] & (alloc_slice1 == g), alloc_valid[0] & (alloc_slice0 == g)}),
        .alloc_word0    (alloc_word0),
        .alloc_word1    (alloc_word1),
        .room           (slice_room[g]),
        .ready          (slice_ready[g]),
        .lkp_valid      (lkp_valid[g]),
        .lkp_data       (lkp_data[g*39 +: 39]),
        .lkp_credit     (lkp_credit[g]),
        .rsp_valid      (rsp_valid[g]),
        .rsp_data       (rsp_data[g*48 +: 48]),
        .response_valid (response_valid[g]),
        .response_data  (response_data[g*48 +: 48]),
        .next_channel   (slice_next_channel[g])
      );
    end
  endgenerate

  // Drive every slice reset from its own flop
  always @(posedge clk) begin
    slice_rst_n <= {4{core_rst_n}};
  end

  pgdir_slice u_slice_nw (
    .lkp_valid     (lkp_valid[0]),
    .lkp_data      (lkp_data[0*39 +: 39]),
    .lkp_credit    (lkp_credit[0]),
    .rsp_valid     (rsp_valid[0]),
    .rsp_data      (rsp_data[0*48 +: 48]),
    .reg_in_valid  (chain_valid_q[0]),
    .reg_in_data   (chain_data_q[0]),
    .reg_out_valid (chain_valid[2]),
    .reg_out_data  (chain_data[2]),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (slice_scan_out[0*8 +: 8]),
    .clk           (clk),
    .rst_n         (slice_rst_n[0])
  );

  pgdir_slice u_slice_ne (
    .lkp_valid     (lkp_valid[1]),
    .lkp_data      (lkp_data[1*39 +: 39]),
    .lkp_credit    (lkp_credit[1]),
    .rsp_valid     (rsp_valid[1]),
    .rsp_data      (rsp_data[1*48 +: 48]),
    .reg_in_valid  (chain_valid_q[1]),
    .reg_in_data   (chain_data_q[1]),
    .reg_out_valid (chain_valid[3]),
    .reg_out_data  (chain_data[3]),
    .scan_en       (scan_en),
    .scan_in       (slice_scan_out[0*8 +: 8]),
    .scan_out      (slice_scan_out[1*8 +: 8]),
    .clk           (clk),
    .rst_n         (slice_rst_n[1])
  );

  pgdir_slice u_slice_se (
    .lkp_valid     (lkp_valid[2]),
    .lkp_data      (lkp_data[2*39 +: 39]),
    .lkp_credit    (lkp_credit[2]),
    .rsp_valid     (rsp_valid[2]),
    .rsp_data      (rsp_data[2*48 +: 48]),
    .reg_in_valid  (chain_valid_q[2]),
    .reg_in_data   (chain_data_q[2]),
    .reg_out_valid (chain_valid[4]),
    .reg_out_data  (chain_data[4]),
    .scan_en       (scan_en),
    .scan_in       (slice_scan_out[1*8 +: 8]),
    .scan_out      (slice_scan_out[2*8 +: 8]),
    .clk           (clk),
    .rst_n         (slice_rst_n[2])
  );

  pgdir_slice u_slice_sw (
    .lkp_valid     (lkp_valid[3]),
    .lkp_data      (lkp_data[3*39 +: 39]),
    .lkp_credit    (lkp_credit[3]),
    .rsp_valid     (rsp_valid[3]),
    .rsp_data      (rsp_data[3*48 +: 48]),
    .reg_in_valid  (chain_valid_q[3]),
    .reg_in_data   (chain_data_q[3]),
    .reg_out_valid (chain_valid[5]),
    .reg_out_data  (chain_data[5]),
    .scan_en       (scan_en),
    .scan_in       (slice_scan_out[2*8 +: 8]),
    .scan_out      (slice_scan_out[3*8 +: 8]),
    .clk           (clk),
    .rst_n         (slice_rst_n[3])
  );

  assign scan_out = slice_scan_out[3*8 +: 8];

  // Snoop engine
  wire [31:0] snoop_done;

  pgdir_top_snoop u_snoop (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .half           (half),
    .response_valid (response_valid),
    .response_data  (response_data),
    .entry_key      (entry_key),
    .snp_valid      (snp_valid),
    .snp_data       (snp_data),
    .snp_credit     (snp_credit),
    .snp_rsp_valid  (snp_rsp_valid),
    .snp_rsp_data   (snp_rsp_data),
    .snoop_done     (snoop_done),
    .snoop_error    (snoop_error),
    .credits        (snoop_credits)
  );

  // Completions
  pgdir_top_completion u_completion (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .slice_rsp_valid       (rsp_valid),
    .slice_rsp_data        (rsp_data),
    .slice_next_channel    (slice_next_channel),
    .response_valid        (response_valid),
    .response_data         (response_data),
    .entry_key             (entry_key),
    .entry_channel         (entry_channel),
    .snoop_done            (snoop_done),
    .format_go             (format_go),
    .format_request0       ({in_key0, in_fields0}),
    .format_request1       ({in_key1, in_fields1}),
    .format_free           (format_free),
    .payload_read_enable   (payload_read_enable),
    .payload_read_address0 (payload_read_address0),
    .payload_read_address1 (payload_read_address1),
    .payload_read_data0    (payload_read_data0),
    .payload_read_data1    (payload_read_data1),
    .cpl0_valid            (cpl0_valid),
    .cpl0_ready            (cpl0_ready),
    .cpl0_data             (cpl0_data),
    .cpl1_valid            (cpl1_valid),
    .cpl1_ready            (cpl1_ready),
    .cpl1_data             (cpl1_data),
    .free_valid            (free_valid),
    .free_entry0           (free_entry0),
    .free_entry1           (free_entry1),
    .format_done           (format_done)
  );

  // Passing bus
  pgdir_pass_bus u_pass_bus (
    .clk       (clk),
    .scan_en   (scan_en),
    .in_valid  (pass_in_valid),
    .in_data   (pass_in_data),
    .out_valid (pass_out_valid),
    .out_data  (pass_out_data)
  );

endmodule
