// Transaction table

module pgdir_top_table (
  input  wire         clk,
  input  wire         rst_n,

  input  wire [1:0]   in_valid,
  input  wire [9:0]   in_key0,
  input  wire [9:0]   in_key1,
  input  wire [42:0]  in_fields0,
  input  wire [42:0]  in_fields1,
  input  wire [1:0]   in_format_error,
  input  wire [1:0]   wait_hit,
  output wire [1:0]   consume,
  output wire [1:0]   format_go,
  output wire [1:0]   park,

  input  wire         head_valid,
  input  wire [9:0]   head_key,
  input  wire [42:0]  head_fields,
  input  wire         head_channel,
  output wire         head_issue,

  input  wire         replay_room_one,
  input  wire         replay_room_two,
  input  wire [1:0]   format_free,
  input  wire [3:0]   slice_room,

  input  wire [1:0]   free_valid,
  input  wire [4:0]   free_entry0,
  input  wire [4:0]   free_entry1,

  output reg  [1:0]   alloc_valid,
  output wire [1:0]   alloc_slice0,
  output wire [1:0]   alloc_slice1,
  output wire [38:0]  alloc_word0,
  output wire [38:0]  alloc_word1,

  input  wire [1:0]   payload_read_enable,
  input  wire [4:0]   payload_read_address0,
  input  wire [4:0]   payload_read_address1,
  output wire [45:0]  payload_read_data0,
  output wire [45:0]  payload_read_data1,

  output wire [319:0] entry_key,
  output wire [31:0]  entry_channel,
  output wire [5:0]   entries_used
);

  reg [31:0]  valid_q;
  reg [319:0] key_q;
  reg [31:0]  channel_q;
  reg [5:0]   used_q;
  reg [1:0]   port_turn;
  reg         entry_turn;
  reg         park_turn;
  reg         channel1_older;
  reg [31:0]  blocker_q;
  reg         head_blocked;
  reg [4:0]   alloc_entry0;
  reg [4:0]   alloc_entry1;
  reg [9:0]   alloc_key0;
  reg [9:0]   alloc_key1;
  reg [42:0]  alloc_fields0;
  reg [42:0]  alloc_fields1;

  // Find the lowest and the highest free entry
  reg [4:0] free_low;
  reg [4:0] free_high;

  integer low_entry;

  always @(*) begin
    free_low = 5'd0;
    for (low_entry = 31; low_entry >= 0; low_entry = low_entry - 1) begin
      if (!valid_q[low_entry]) begin
        free_low = low_entry[4:0];
      end
    end
  end

  integer high_entry;

  always @(*) begin
    free_high = 5'd0;
    for (high_entry = 0; high_entry < 32; high_entry = high_entry + 1) begin
      if (!valid_q[high_entry]) begin
        free_high = high_entry[4:0];
      end
    end
  end

  // Give each match port its source
  wire head_ready = head_valid & ~head_blocked;
  wire head_want0 = head_ready & ~head_channel;
  wire head_want1 = head_ready & head_channel;
  wire select_head0 = head_want0 & (~in_valid[0] | port_turn[0]);
  wire select_head1 = head_want1 & (~in_valid[1] | port_turn[1]);
  wire channel_on0 = in_valid[0] & ~select_head0;
  wire channel_on1 = in_valid[1] & ~select_head1;

  wire [9:0]  port_key0 = select_head0 ? head_key : in_key0;
  wire [9:0]  port_key1 = select_head1 ? head_key : in_key1;
  wire [42:0] port_fields0 = select_head0 ? head_fields : in_fields0;
  wire [42:0] port_fields1 = select_head1 ? head_fields : in_fields1;

  // Match both ports against every live entry
  reg [31:0] hit0;
  reg [31:0] hit1;

  integer match_entry;

  always @(*) begin
    for (match_entry = 0; match_entry < 32; match_entry = match_entry + 1) begin
      hit0[match_entry] = valid_q[match_entry] & (key_q[match_entry*10 +: 10] == port_key0);
      hit1[match_entry] = valid_q[match_entry] & (key_q[match_entry*10 +: 10] == port_key1);
    end
  end

  wire live_hit0 = |hit0;
  wire live_hit1 = |hit1;

  // Hold back the younger of two requests for one set
  wire same_set = in_valid[0] & in_valid[1] & ~in_format_error[0] & ~in_format_error[1] & (in_key0 == in_key1);
  wire order_wait0 = same_set & channel1_older;
  wire order_wait1 = same_set & ~channel1_older;

  wire lookup0 = select_head0 | (channel_on0 & ~in_format_error[0] & ~order_wait0);
  wire lookup1 = select_head1 | (channel_on1 & ~in_format_error[1] & ~order_wait1);
  wire conflict0 = live_hit0 | (channel_on0 & wait_hit[0]);
  wire conflict1 = live_hit1 | (channel_on1 & wait_hit[1]);
  wire room0 = slice_room[port_key0[1:0]];
  wire room1 = slice_room[port_key1[1:0]];

  // Share the free entries
  wire want_entry0 = lookup0 & ~conflict0 & room0;
  wire want_entry1 = lookup1 & ~conflict1 & room1;
  wire free_two = (used_q <= 6'd30);
  wire free_one = (used_q == 6'd31);
  // Offer the last free entry to one port in turn, so that the key writes wait for no decision
  wire last_to0 = free_one & ~entry_turn;
  wire last_to1 = free_one & entry_turn;
  wire grant0 = want_entry0 & (free_two | last_to0);
  wire grant1 = want_entry1 & (free_two | last_to1);
  wire entry_pass = free_one & ((entry_turn & (grant1 | ~want_entry1)) | (~entry_turn & (grant0 | ~want_entry0)));

  // Park conflicting requests
  wire park_want0 = channel_on0 & ~in_format_error[0] & ~order_wait0 & conflict0;
  wire park_want1 = channel_on1 & ~in_format_error[1] & ~order_wait1 & conflict1;
  wire park_race = park_want0 & park_want1 & replay_room_one & ~replay_room_two;
  wire park0 = park_want0 & replay_room_one & ~(park_race & park_turn);

  // Park channel 1 behind an older channel 0 request of its set when two slots are free. The queue
  // writes channel 0 first, so a younger channel 0 request waits a cycle instead.
  wire park_behind0 = channel_on1 & ~in_format_error[1] & same_set & park_want0 & replay_room_two;
  wire park1 = (park_want1 & replay_room_one & ~(park_race & ~park_turn)) | park_behind0;

  assign format_go[0] = in_valid[0] & in_format_error[0] & format_free[0];
  assign format_go[1] = in_valid[1] & in_format_error[1] & format_free[1];
  assign consume[0] = format_go[0] | (channel_on0 & grant0) | park0;
  assign consume[1] = format_go[1] | (channel_on1 & grant1) | park1;
  assign park = {park1, park0};
  assign head_issue = (select_head0 & grant0) | (select_head1 & grant1);

  // Keep the port turn while the winner waits for a free resource
  wire resource_wait0 = (want_entry0 & ~grant0) | (lookup0 & ~conflict0 & ~room0) | (channel_on0 & in_format_error[0] & ~format_free[0]);

  // A request held behind the other channel in its set gives up the turn, because the older request may be waiting for a replay slot that only the head can free
  wire resource_wait1 = (want_entry1 & ~grant1) | (lookup1 & ~conflict1 & ~room1) | (channel_on1 & in_format_error[1] & ~format_free[1]);
  wire port_race0 = head_want0 & in_valid[0];
  wire port_race1 = head_want1 & in_valid[1];

  // Note where a blocked head waits, so that it stays off the ports until that entry is freed
  wire head_conflict = (select_head0 & live_hit0) | (select_head1 & live_hit1);
  wire [31:0] head_hits = select_head0 ? hit0 : hit1;

  reg [31:0] freed;

  integer freed_entry;

  always @(*) begin
    for (freed_entry = 0; freed_entry < 32; freed_entry = freed_entry + 1) begin
      freed[freed_entry] = (free_valid[0] & (free_entry0 == freed_entry[4:0])) | (free_valid[1] & (free_entry1 == freed_entry[4:0]));
    end
  end

  wire [31:0] blocker_next = (head_conflict ? head_hits : blocker_q) & ~freed;

  // Note which input request arrived first; one that arrives in a free input register is the youngest
  wire arrive0 = ~in_valid[0] | consume[0];
  wire arrive1 = ~in_valid[1] | consume[1];
  wire channel1_older_next = ~arrive1 & (arrive0 | channel1_older);

  // Update the arbitration state
  always @(posedge clk) begin
    if (!rst_n) begin
      port_turn  <= 2'b00;
      entry_turn <= 1'b0;
      park_turn  <= 1'b0;
      channel1_older <= 1'b0;
      blocker_q    <= 32'd0;
      head_blocked <= 1'b0;
    end else begin
      if (port_race0 & ~resource_wait0) begin
        port_turn[0] <= ~select_head0;
      end
      if (port_race1 & ~resource_wait1) begin
        port_turn[1] <= ~select_head1;
      end
      if (entry_pass) begin
        entry_turn <= ~entry_turn;
      end
      if (park_race) begin
        park_turn <= ~park_turn;
      end
      channel1_older <= channel1_older_next;
      blocker_q    <= blocker_next;
      head_blocked <= |blocker_next;
    end
  end

  // Allocate and free entries
  wire [5:0] used_base = used_q - {5'd0, free_valid[0]} - {5'd0, free_valid[1]};
  wire [5:0] used_one = used_base + 6'd1;
  wire [5:0] used_two = used_base + 6'd2;
  wire       grant_none = ~grant0 & ~grant1;
  wire       grant_one = grant0 ^ grant1;
  wire       grant_both = grant0 & grant1;

  // Select the precomputed counts with AND-OR terms, so that synthesis keeps the late grants after the adders
  wire [5:0] used_next = ({6{grant_none}} & used_base) | ({6{grant_one}} & used_one) | ({6{grant_both}} & used_two);

  integer valid_entry;

  always @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 32'd0;
      used_q  <= 6'd0;
    end else begin
      for (valid_entry = 0; valid_entry < 32; valid_entry = valid_entry + 1) begin
        if (grant0 & (free_low == valid_entry[4:0])) begin
          valid_q[valid_entry] <= 1'b1;
        end else if (grant1 & (free_high == valid_entry[4:0])) begin
          valid_q[valid_entry] <= 1'b1;
        end else if (freed[valid_entry]) begin
          valid_q[valid_entry] <= 1'b0;
        end
      end
      used_q <= used_next;
    end
  end

  // Write both ports' keys into free entries every cycle, because a free entry holds nothing
  integer key_entry;

  always @(posedge clk) begin
    for (key_entry = 0; key_entry < 32; key_entry = key_entry + 1) begin
      if (!valid_q[key_entry]) begin
        if ((free_high == key_entry[4:0]) & (free_two | last_to1)) begin
          key_q[key_entry*10 +: 10] <= port_key1;
          channel_q[key_entry] <= 1'b1;
        end else if (free_low == key_entry[4:0]) begin
          key_q[key_entry*10 +: 10] <= port_key0;
          channel_q[key_entry] <= 1'b0;
        end
      end
    end
  end

  // Register the allocations toward dispatch and the payload arrays
  always @(posedge clk) begin
    if (!rst_n) begin
      alloc_valid <= 2'b00;
    end else begin
      alloc_valid <= {grant1, grant0};
    end
  end

  always @(posedge clk) begin
    alloc_entry0  <= free_low;
    alloc_entry1  <= free_high;
    alloc_key0    <= port_key0;
    alloc_key1    <= port_key1;
    alloc_fields0 <= port_fields0;
    alloc_fields1 <= port_fields1;
  end

  // Payload arrays, one per channel
  pgdir_regfile_32x46 u_payload0 (
    .clk           (clk),
    .read_enable   (payload_read_enable[0]),
    .read_address  (payload_read_address0),
    .read_data     (payload_read_data0),
    .write_enable  (alloc_valid[0]),
    .write_address (alloc_entry0),
    .write_data    ({3'b000, alloc_fields0})
  );

  pgdir_regfile_32x46 u_payload1 (
    .clk           (clk),
    .read_enable   (payload_read_enable[1]),
    .read_address  (payload_read_address1),
    .read_data     (payload_read_data1),
    .write_enable  (alloc_valid[1]),
    .write_address (alloc_entry1),
    .write_data    ({3'b000, alloc_fields1})
  );

  // Pack the lookup words: entry, opcode, host, stored tag and set
  assign alloc_slice0 = alloc_key0[1:0];
  assign alloc_slice1 = alloc_key1[1:0];
  assign alloc_word0  = {alloc_entry0, alloc_fields0[21:16], alloc_fields0[41:22], alloc_key0[9:2]};
  assign alloc_word1  = {alloc_entry1, alloc_fields1[21:16], alloc_fields1[41:22], alloc_key1[9:2]};

  assign entry_key     = key_q;
  assign entry_channel = channel_q;
  assign entries_used  = used_q;

endmodule
