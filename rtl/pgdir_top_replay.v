// Replay queue

module pgdir_top_replay (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,

  input  wire [9:0]  key0,
  input  wire [9:0]  key1,
  input  wire [42:0] fields0,
  input  wire [42:0] fields1,
  output wire [1:0]  wait_hit,
  input  wire [1:0]  park,
  output wire        room_one,
  output wire        room_two,

  output wire        head_valid,
  output wire [9:0]  head_key,
  output wire [42:0] head_fields,
  output wire        head_channel,
  input  wire        head_issue,

  output wire [6:0]  waiting
);

  reg [63:0]  slot_valid;
  reg [639:0] slot_key;
  reg [5:0]   tail;
  reg [5:0]   read_pointer;
  reg [6:0]   unread;
  reg         read_valid;
  reg [5:0]   read_slot;
  reg         head_q_valid;
  reg [53:0]  head_q;
  reg [6:0]   waiting_q;
  wire        slot_clk;

  // Place the parked requests in consecutive slots, channel 0 first
  wire [5:0]  first_slot = tail;
  wire [5:0]  second_slot = tail + 6'd1;
  wire        first_write = park[0] | park[1];
  wire        second_write = park[0] & park[1];
  wire [53:0] entry0 = {1'b0, key0, fields0};
  wire [53:0] entry1 = {1'b1, key1, fields1};
  wire [53:0] first_entry = park[0] ? entry0 : entry1;
  wire [9:0]  first_key = park[0] ? key0 : key1;

  // Even slots live in bank 0 and odd slots in bank 1, so two parks never meet in one bank
  wire        bank0_first = ~first_slot[0];
  wire        bank0_write = bank0_first ? first_write : second_write;
  wire [4:0]  bank0_row = bank0_first ? first_slot[5:1] : second_slot[5:1];
  wire [53:0] bank0_entry = bank0_first ? first_entry : entry1;
  wire        bank1_write = bank0_first ? second_write : first_write;
  wire [4:0]  bank1_row = bank0_first ? second_slot[5:1] : first_slot[5:1];
  wire [53:0] bank1_entry = bank0_first ? entry1 : first_entry;

  // Read the oldest unread slot, or read the prefetched slot again while it waits
  wire [5:0]  read_address = read_valid ? read_slot : read_pointer;
  wire        read_now = read_valid | (unread != 7'd0);
  wire [63:0] bank0_data;
  wire [63:0] bank1_data;

  pgdir_regfile_64x64 u_bank0 (
    .clk           (clk),
    .read_enable   (read_now & ~read_address[0]),
    .read_address  ({1'b0, read_address[5:1]}),
    .read_data     (bank0_data),
    .write_enable  (bank0_write),
    .write_address ({1'b0, bank0_row}),
    .write_data    ({10'd0, bank0_entry})
  );

  pgdir_regfile_64x64 u_bank1 (
    .clk           (clk),
    .read_enable   (read_now & read_address[0]),
    .read_address  ({1'b0, read_address[5:1]}),
    .read_data     (bank1_data),
    .write_enable  (bank1_write),
    .write_address ({1'b0, bank1_row}),
    .write_data    ({10'd0, bank1_entry})
  );

  wire unused_bank = |{bank0_data[63:54], bank1_data[63:54]};
  wire [53:0] read_entry = read_slot[0] ? bank1_data[53:0] : bank0_data[53:0];
  wire        head_load = read_valid & (~head_q_valid | head_issue);
  wire        fetch = ~read_valid & (unread != 7'd0);

  // Move the prefetched slot into the head register
  always @(posedge clk) begin
    if (!rst_n) begin
      read_valid   <= 1'b0;
      read_slot    <= 6'd0;
      read_pointer <= 6'd0;
      head_q_valid <= 1'b0;
    end else begin
      if (fetch) begin
        read_valid   <= 1'b1;
        read_slot    <= read_pointer;
        read_pointer <= read_pointer + 6'd1;
      end else if (head_load) begin
        read_valid <= 1'b0;
      end
      if (head_load) begin
        head_q_valid <= 1'b1;
      end else if (head_issue) begin
        head_q_valid <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (head_load) begin
      head_q <= read_entry;
    end
  end

  // Track the slots and the queue depth
  wire [5:0] tail_one = tail + 6'd1;
  wire [5:0] tail_two = tail + 6'd2;
  wire [6:0] unread_base = unread - {6'd0, fetch};
  wire [6:0] unread_one = unread_base + 7'd1;
  wire [6:0] unread_two = unread_base + 7'd2;
  wire [6:0] waiting_down = waiting_q - 7'd1;
  wire [6:0] waiting_one = waiting_q + 7'd1;
  wire [6:0] waiting_two = waiting_q + 7'd2;

  // Select the precomputed sums with AND-OR terms, so that synthesis keeps the late park and issue decisions after the adders
  wire        only_first = first_write & ~second_write;
  wire        none_written = ~first_write;
  wire        issue_only = head_issue & none_written;
  wire        hold_waiting = (none_written & ~head_issue) | (only_first & head_issue);
  wire        add_one = (only_first & ~head_issue) | (second_write & head_issue);
  wire        add_two = second_write & ~head_issue;
  wire [5:0]  tail_next = ({6{none_written}} & tail) | ({6{only_first}} & tail_one) | ({6{second_write}} & tail_two);
  wire [6:0]  unread_next = ({7{none_written}} & unread_base) | ({7{only_first}} & unread_one) | ({7{second_write}} & unread_two);
  wire [6:0]  waiting_next = ({7{hold_waiting}} & waiting_q) | ({7{issue_only}} & waiting_down) | ({7{add_one}} & waiting_one) | ({7{add_two}} & waiting_two);

  integer valid_slot;

  always @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= 64'd0;
      tail       <= 6'd0;
      unread     <= 7'd0;
      waiting_q  <= 7'd0;
    end else begin
      for (valid_slot = 0; valid_slot < 64; valid_slot = valid_slot + 1) begin
        if (first_write & (first_slot == valid_slot[5:0])) begin
          slot_valid[valid_slot] <= 1'b1;
        end else if (second_write & (second_slot == valid_slot[5:0])) begin
          slot_valid[valid_slot] <= 1'b1;
        end else if (head_load & (read_slot == valid_slot[5:0])) begin
          slot_valid[valid_slot] <= 1'b0;
        end
      end
      tail      <= tail_next;
      unread    <= unread_next;
      waiting_q <= waiting_next;
    end
  end

  // Write both candidate keys when anything parks; the slot after a single park is still empty
  pgdir_clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (first_write),
    .test_enable (scan_en),
    .gated_clk   (slot_clk)
  );

  integer key_slot;

  always @(posedge slot_clk) begin
    for (key_slot = 0; key_slot < 64; key_slot = key_slot + 1) begin
      if (first_slot == key_slot[5:0]) begin
        slot_key[key_slot*10 +: 10] <= first_key;
      end else if (second_slot == key_slot[5:0]) begin
        slot_key[key_slot*10 +: 10] <= key1;
      end
    end
  end

  // Compare both channels with every waiting request
  reg [63:0] slot_hit0;
  reg [63:0] slot_hit1;

  integer compare_slot;

  always @(*) begin
    for (compare_slot = 0; compare_slot < 64; compare_slot = compare_slot + 1) begin
      slot_hit0[compare_slot] = slot_valid[compare_slot] & (slot_key[compare_slot*10 +: 10] == key0);
      slot_hit1[compare_slot] = slot_valid[compare_slot] & (slot_key[compare_slot*10 +: 10] == key1);
    end
  end

  assign wait_hit[0] = (|slot_hit0) | (head_q_valid & (head_q[52:43] == key0));
  assign wait_hit[1] = (|slot_hit1) | (head_q_valid & (head_q[52:43] == key1));

  assign room_one     = (waiting_q <= 7'd63);
  assign room_two     = (waiting_q <= 7'd62);
  assign head_valid   = head_q_valid;
  assign head_channel = head_q[53];
  assign head_key     = head_q[52:43];
  assign head_fields  = head_q[42:0];
  assign waiting      = waiting_q;

endmodule
