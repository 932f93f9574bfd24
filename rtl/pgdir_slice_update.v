// Set update and response

module pgdir_slice_update #(
  parameter WAYS = 8
) (
  input  wire                 clk,
  input  wire                 clk_p8,
  input  wire                 clk_write,
  input  wire                 rst_n,

  input  wire [1:0]           p7_opcode,
  input  wire [3:0]           p7_host,
  input  wire [15:0]          p7_host_onehot,
  input  wire [19:0]          p7_tag,
  input  wire [7:0]           p7_set,
  input  wire [4:0]           p7_entry,
  input  wire                 p8_valid,

  input  wire [26*WAYS-1:0]   way_data,
  input  wire [WAYS-1:0]      way_hit,
  input  wire [WAYS-1:0]      way_corrected,
  input  wire [WAYS-1:0]      way_uncorrectable,
  input  wire [16*WAYS-1:0]   way_sharers,
  input  wire [WAYS-1:0]      victim,
  input  wire                 set_full,

  input  wire                 inject_arm,
  input  wire                 inject_double,
  input  wire [4:0]           inject_first,
  input  wire [4:0]           inject_second,
  input  wire [2:0]           inject_way,
  output wire                 inject_done,

  output wire                 ecc_corrected,
  output wire                 ecc_uncorrected,
  output wire [7:0]           ecc_set,
  output wire [2:0]           ecc_way,

  output reg                  write_enable,
  output reg  [7:0]           write_set,
  output reg  [32*WAYS-1:0]   tag_write,
  output wire [16*WAYS-1:0]   sharer_write,

  output reg                  rsp_valid,
  output reg  [47:0]          rsp_data
);

  localparam [1:0] ACQ_SHARED = 2'd0;
  localparam [1:0] ACQ_OWNED  = 2'd1;
  localparam [1:0] RELEASE    = 2'd2;

  localparam [1:0] STATE_INVALID = 2'd0;
  localparam [1:0] STATE_SHARED  = 2'd1;
  localparam [1:0] STATE_OWNED   = 2'd2;

  localparam [2:0] GRANT_SHARED = 3'd0;
  localparam [2:0] GRANT_OWNED  = 3'd1;
  localparam [2:0] RELEASED     = 3'd2;
  localparam [2:0] NOT_HELD     = 3'd3;
  localparam [2:0] ECC_ERROR    = 3'd5;

  localparam [1:0] SNOOP_NONE       = 2'd0;
  localparam [1:0] SNOOP_INVALIDATE = 2'd1;
  localparam [1:0] SNOOP_DOWNGRADE  = 2'd2;
  localparam [1:0] SNOOP_RECALL     = 2'd3;

  // Select the hit way
  reg [25:0] hit_data;
  reg [15:0] hit_sharers;

  integer hit_way;

  always @(*) begin
    hit_data    = 26'd0;
    hit_sharers = 16'd0;
    for (hit_way = 0; hit_way < WAYS; hit_way = hit_way + 1) begin
      hit_data    = hit_data | (way_data[26*hit_way +: 26] & {26{way_hit[hit_way]}});
      hit_sharers = hit_sharers | (way_sharers[16*hit_way +: 16] & {16{way_hit[hit_way]}});
    end
  end

  wire [1:0] hit_state = hit_data[21:20];
  wire [3:0] hit_owner = hit_data[25:22];

  // Decode the request against the set
  wire        is_shared     = (p7_opcode == ACQ_SHARED);
  wire        is_owned      = (p7_opcode == ACQ_OWNED);
  wire        is_release    = (p7_opcode == RELEASE);
  wire        acquire       = is_shared | is_owned;
  wire        any_hit       = |way_hit;
  wire        fail          = |way_uncorrectable;
  wire [15:0] other_sharers = hit_sharers & ~p7_host_onehot;
  wire        any_other     = |other_sharers;
  wire        host_listed   = |(hit_sharers & p7_host_onehot);
  wire        release_held  = is_release & any_hit & host_listed;
  wire        recall        = acquire & ~any_hit & set_full;
  wire        invalidate    = is_owned & any_hit & any_other;
  wire        downgrade     = is_shared & any_hit & (hit_state == STATE_OWNED) & (hit_owner != p7_host);
  wire        release_last  = release_held & ~any_other;

  // Choose the way to rewrite
  reg [WAYS-1:0] target;

  always @(*) begin
    if (fail) begin
      target = {WAYS{1'b0}};
    end else if (acquire) begin
      target = any_hit ? way_hit : victim;
    end else if (release_held) begin
      target = way_hit;
    end else begin
      target = {WAYS{1'b0}};
    end
  end

  // Form the new contents of that way
  reg [1:0]  new_state;
  reg [15:0] new_sharers;

  always @(*) begin
    if (is_owned) begin
      new_state   = STATE_OWNED;
      new_sharers = p7_host_onehot;
    end else if (is_shared) begin
      new_state   = STATE_SHARED;
      new_sharers = (any_hit ? hit_sharers : 16'd0) | p7_host_onehot;
    end else begin
      new_state   = release_last ? STATE_INVALID : STATE_SHARED;
      new_sharers = other_sharers;
    end
  end

  wire [3:0]  new_owner = is_owned ? p7_host : 4'd0;
  wire [19:0] new_tag   = release_last ? 20'd0 : p7_tag;
  wire [25:0] new_data  = {new_owner, new_state, new_tag};

  // Form the response
  reg [2:0] status;
  reg [1:0] result_state;
  reg [1:0] snoop;

  always @(*) begin
    if (fail) begin
      status       = ECC_ERROR;
      result_state = STATE_INVALID;
    end else if (is_shared) begin
      status       = GRANT_SHARED;
      result_state = STATE_SHARED;
    end else if (is_owned) begin
      status       = GRANT_OWNED;
      result_state = STATE_OWNED;
    end else if (release_held) begin
      status       = RELEASED;
      result_state = new_state;
    end else begin
      status       = NOT_HELD;
      result_state = any_hit ? hit_state : STATE_INVALID;
    end
  end

  always @(*) begin
    if (fail) begin
      snoop = SNOOP_NONE;
    end else if (recall) begin
      snoop = SNOOP_RECALL;
    end else if (invalidate) begin
      snoop = SNOOP_INVALIDATE;
    end else if (downgrade) begin
      snoop = SNOOP_DOWNGRADE;
    end else begin
      snoop = SNOOP_NONE;
    end
  end

  // Find the lowest failing way for the log
  reg [2:0] error_way;

  integer failing_way;

  always @(*) begin
    error_way = 3'd0;
    for (failing_way = WAYS - 1; failing_way >= 0; failing_way = failing_way - 1) begin
      if (fail ? way_uncorrectable[failing_way] : way_corrected[failing_way]) begin
        error_way = failing_way[2:0];
      end
    end
  end

  // Register the decision
  // The victim's tag and sharers are selected in cycle 8 from p8_target, to
  // keep the victim choice the last step of cycle 7.
  reg [WAYS-1:0]    p8_target;
  reg [25:0]        p8_new_data;
  reg [15:0]        p8_new_sharers;
  reg [16*WAYS-1:0] p8_sharers;
  reg               p8_write;
  reg               p8_corrected;
  reg               p8_fail;
  reg [2:0]         p8_error_way;
  reg [2:0]         p8_status;
  reg [1:0]         p8_result_state;
  reg [1:0]         p8_snoop;
  reg [15:0]        p8_other_sharers;

  always @(posedge clk_p8) begin
    p8_sharers       <= way_sharers;
    p8_write         <= ~fail;
    p8_corrected     <= ~fail & (|way_corrected);
    p8_fail          <= fail;
    p8_error_way     <= error_way;
    p8_status        <= status;
    p8_result_state  <= result_state;
    p8_snoop         <= snoop;
    p8_other_sharers <= other_sharers;
  end

  // Select every way with empty contents in reset
  // The write data of both arrays is then zero through the clear, so the
  // wide registers need no reset of their own.
  always @(posedge clk_p8) begin
    if (!rst_n) begin
      p8_target      <= {WAYS{1'b1}};
      p8_new_data    <= 26'd0;
      p8_new_sharers <= 16'd0;
    end else begin
      p8_target      <= target;
      p8_new_data    <= new_data;
      p8_new_sharers <= new_sharers;
    end
  end

  // Drive the sharer array write data
  // The p8 registers hold through the write in cycle 9, because the next
  // lookup reloads them two cycles later at the earliest.
  genvar w;
  generate
    for (w = 0; w < WAYS; w = w + 1) begin : g_sharer_write
      assign sharer_write[16*w +: 16] = p8_target[w] ? p8_new_sharers : p8_sharers[16*w +: 16];
    end
  endgenerate

  // Select the victim for a recall
  // way_data and the p7 fields still hold this lookup in cycle 8.
  reg [19:0] target_tag;
  reg [15:0] target_sharers;

  integer target_way;

  always @(*) begin
    target_tag     = 20'd0;
    target_sharers = 16'd0;
    for (target_way = 0; target_way < WAYS; target_way = target_way + 1) begin
      target_tag     = target_tag | (way_data[26*target_way +: 20] & {20{p8_target[target_way]}});
      target_sharers = target_sharers | (p8_sharers[16*target_way +: 16] & {16{p8_target[target_way]}});
    end
  end

  wire        p8_recall     = (p8_snoop == SNOOP_RECALL);
  wire [19:0] snoop_tag     = p8_recall ? target_tag : p7_tag;
  wire [15:0] snoop_sharers = p8_recall ? target_sharers : ((p8_snoop == SNOOP_NONE) ? 16'd0 : p8_other_sharers);

  // Encode the tag array write data
  wire [31:0] inject_mask = (32'd1 << inject_first) | (inject_double ? (32'd1 << inject_second) : 32'd0);
  wire        inject_now  = inject_arm & p8_write;

  wire [26*WAYS-1:0] write_data;
  wire [6*WAYS-1:0]  write_check;
  wire [32*WAYS-1:0] write_word;

  generate
    for (w = 0; w < WAYS; w = w + 1) begin : g_encode
      assign write_data[26*w +: 26] = p8_target[w] ? p8_new_data : way_data[26*w +: 26];

      pgdir_slice_ecc_encode u_encode (
        .data  (write_data[26*w +: 26]),
        .check (write_check[6*w +: 6])
      );

      // Flip the chosen bits of the chosen way
      localparam [2:0] WAY_INDEX = w;

      wire inject_here = inject_now & (inject_way == WAY_INDEX);

      assign write_word[32*w +: 32] = {write_check[6*w +: 6], write_data[26*w +: 26]} ^ (inject_mask & {32{inject_here}});
    end
  endgenerate

  always @(posedge clk_write) begin
    tag_write <= write_word;
    write_set <= p7_set;
    rsp_data  <= {snoop_tag, snoop_sharers, p8_snoop, p8_result_state, p8_status, p7_entry};
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
      rsp_valid    <= 1'b0;
    end else begin
      write_enable <= p8_valid & p8_write;
      rsp_valid    <= p8_valid;
    end
  end

  // Report to the registers
  assign inject_done     = p8_valid & inject_now;
  assign ecc_corrected   = p8_valid & p8_corrected;
  assign ecc_uncorrected = p8_valid & p8_fail;
  assign ecc_set         = p7_set;
  assign ecc_way         = p8_error_way;

endmodule
