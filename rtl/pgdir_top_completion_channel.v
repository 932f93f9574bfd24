// Completion pipeline of one channel

module pgdir_top_completion_channel (
  input  wire         clk,
  input  wire         rst_n,

  input  wire [31:0]  pending,
  input  wire [95:0]  entry_status,
  input  wire [319:0] entry_key,
  input  wire [3:0]   fresh,
  input  wire [19:0]  fresh_entry,
  input  wire [11:0]  fresh_status,
  output wire [3:0]   fresh_taken,
  input  wire         fresh_wrong,
  output wire         pending_taken,
  output wire [4:0]   pending_entry,

  input  wire         format_go,
  input  wire [52:0]  format_request,
  output wire         format_free,

  output wire         read_enable,
  output wire [4:0]   read_address,
  input  wire [45:0]  read_data,

  output wire         cpl_valid,
  input  wire         cpl_ready,
  output wire [63:0]  cpl_data,

  output wire         free_valid,
  output wire [4:0]   free_entry,
  output wire         format_done
);

  reg        format_valid;
  reg [52:0] format_q;
  reg        format_turn;
  reg [31:0] pending_start;
  reg        candidate_valid;
  reg [4:0]  candidate_entry;
  reg [31:0] candidate_after;
  reg        stage_valid;
  reg        stage_format;
  reg [4:0]  stage_entry;
  reg [2:0]  stage_status;
  reg        skid_valid;
  reg        skid_format;
  reg [4:0]  skid_entry;
  reg [63:0] skid_word;
  reg        out_valid;
  reg        out_format;
  reg [4:0]  out_entry;
  reg [63:0] out_word;
  reg        accept_valid;
  reg        accept_format;
  reg [4:0]  accept_entry;

  // Take waiting completions from a candidate chosen a cycle ahead
  wire       pending_found = candidate_valid;
  wire [4:0] pending_index = candidate_entry;

  // Take the first fresh slice response
  reg [3:0] fresh_first;
  reg [4:0] fresh_pick_entry;
  reg [2:0] fresh_pick_status;
  integer   s;

  always @(*) begin
    fresh_first = 4'd0;
    fresh_pick_entry = 5'd0;
    fresh_pick_status = 3'd0;
    for (s = 3; s >= 0; s = s - 1) begin
      if (fresh[s]) begin
        fresh_first = 4'd1 << s;
        fresh_pick_entry = fresh_entry[s*5 +: 5];
        fresh_pick_status = fresh_status[s*3 +: 3];
      end
    end
  end

  // Choose what enters the read stage: waiting responses first, format errors in turn
  wire stage_live = stage_valid & ~fresh_wrong;
  wire output_free = ~out_valid | cpl_ready;
  wire can_take = ~stage_live | ~skid_valid;
  wire reread = stage_live & skid_valid & ~stage_format;
  wire response_any = pending_found | (|fresh);
  wire format_first = format_valid & format_turn;
  wire pick_format = can_take & format_valid & (format_turn | ~response_any);
  wire pick_pending = can_take & pending_found & ~format_first;
  wire pick_fresh = can_take & ~pending_found & (|fresh) & ~format_first;
  wire stage_moves = stage_live & (~skid_valid | output_free);

  assign read_enable = reread | pick_pending | pick_fresh;
  assign read_address = reread ? stage_entry : (pick_pending ? pending_index : fresh_pick_entry);
  assign fresh_taken = pick_fresh ? fresh_first : 4'd0;
  assign pending_taken = pick_pending;
  assign pending_entry = pending_index;
  assign format_free = ~format_valid & ~(stage_valid & stage_format);

  // Find the waiting completion after the candidate; the candidate stays until it is taken
  wire        next_found;
  wire [4:0]  next_index;
  wire [31:0] next_after;
  reg  [31:0] others;
  integer     e;

  always @(*) begin
    for (e = 0; e < 32; e = e + 1) begin
      others[e] = pending[e] & ~(candidate_valid & (candidate_entry == e[4:0]));
    end
  end

  pgdir_top_round_robin u_pick (
    .request   (others),
    .preferred (candidate_valid ? candidate_after : pending_start),
    .found     (next_found),
    .index     (next_index),
    .after     (next_after)
  );

  wire hold_candidate = candidate_valid & ~pick_pending;

  always @(posedge clk) begin
    if (!rst_n) begin
      format_valid    <= 1'b0;
      format_turn     <= 1'b0;
      pending_start   <= {32{1'b1}};
      candidate_valid <= 1'b0;
      stage_valid     <= 1'b0;
    end else begin
      if (format_go) begin
        format_valid <= 1'b1;
      end else if (pick_format) begin
        format_valid <= 1'b0;
      end
      if (can_take & format_valid & response_any) begin
        format_turn <= ~format_turn;
      end
      if (pick_pending) begin
        pending_start <= candidate_after;
      end
      candidate_valid <= hold_candidate | next_found;
      if (pick_format | pick_pending | pick_fresh) begin
        stage_valid <= 1'b1;
      end else if (stage_moves | fresh_wrong) begin
        stage_valid <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (format_go) begin
      format_q <= format_request;
    end
    if (!hold_candidate) begin
      candidate_entry <= next_index;
      candidate_after <= next_after;
    end
    if (can_take) begin
      stage_format <= pick_format;
      stage_entry  <= pick_pending ? pending_index : fresh_pick_entry;
      stage_status <= pick_pending ? entry_status[pending_index*3 +: 3] : fresh_pick_status;
    end
  end

  wire unused_read = |read_data[45:43];

  // Form the completion word from the payload and the entry key
  wire [42:0] fields = stage_format ? format_q[42:0] : read_data[42:0];
  wire [9:0]  page_low = stage_format ? format_q[52:43] : entry_key[stage_entry*10 +: 10];
  wire [2:0]  status = stage_format ? 3'd4 : stage_status;
  wire [63:0] stage_word = {1'b0, fields[42:22], page_low, 5'd0, status, 2'd0, fields[21:0]};

  // Hold the completion register and its skid buffer
  wire skid_load = stage_live & (skid_valid ? output_free : ~output_free);

  always @(posedge clk) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (output_free) begin
        out_valid <= skid_valid | stage_live;
      end
      if (skid_valid) begin
        skid_valid <= ~output_free | stage_live;
      end else begin
        skid_valid <= stage_live & ~output_free;
      end
    end
  end

  always @(posedge clk) begin
    if (output_free) begin
      out_word   <= skid_valid ? skid_word : stage_word;
      out_format <= skid_valid ? skid_format : stage_format;
      out_entry  <= skid_valid ? skid_entry : stage_entry;
    end
    if (skid_load) begin
      skid_word   <= stage_word;
      skid_format <= stage_format;
      skid_entry  <= stage_entry;
    end
  end

  // Register each accepted completion before it frees its entry, so cpl_ready drives only flops
  always @(posedge clk) begin
    if (!rst_n) begin
      accept_valid <= 1'b0;
    end else begin
      accept_valid <= out_valid & cpl_ready;
    end
  end

  always @(posedge clk) begin
    accept_format <= out_format;
    accept_entry  <= out_entry;
  end

  assign cpl_valid   = out_valid;
  assign cpl_data    = out_word;
  assign free_valid  = accept_valid & ~accept_format;
  assign free_entry  = accept_entry;
  assign format_done = accept_valid & accept_format;

endmodule
