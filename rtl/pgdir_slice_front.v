// Slice front end

module pgdir_slice_front (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        lookup_valid,
  input  wire [38:0] lookup_data,
  input  wire        write_enable,
  input  wire [7:0]  write_set,
  output reg         lkp_credit,
  output wire        read_start,
  output wire [38:0] read_lookup,
  output wire        array_enable,
  output wire        array_write,
  output wire [7:0]  array_set
);

  reg [38:0] queue_0;
  reg [38:0] queue_1;
  reg [38:0] queue_2;
  reg [2:0]  write_slot;
  reg [2:0]  read_slot;
  reg [1:0]  queue_count;
  reg [4:0]  read_history;
  reg        clearing;
  reg        cleared;
  reg [7:0]  clear_set;
  reg [1:0]  initial_credits;

  // Pick the oldest lookup, or the one just captured
  // The slot pointers are one-hot, so that the head select on the path to
  // the array address needs no decoder.
  wire queue_empty = (queue_count == 2'd0);

  wire [38:0] queue_head = ({39{read_slot[0]}} & queue_0) | ({39{read_slot[1]}} & queue_1) | ({39{read_slot[2]}} & queue_2);

  assign read_lookup = queue_empty ? lookup_data : queue_head;

  // Apply the read-slot rule
  // read_history[k] is set when a read started k+1 cycles ago. A read five
  // cycles ago owns this cycle for its write. With a write pending, a read is
  // refused three cycles after the last one, so reads stay an even number of
  // cycles apart and the write cycles between them stay free.
  wire write_due = read_history[4];
  wire slot_free = ~clearing & ~write_due & ~read_history[0] & ~(read_history[2] & ~read_history[1]);

  assign read_start = (lookup_valid | ~queue_empty) & slot_free;

  // Store every captured lookup
  // A lookup that reads at once is also written and popped in the same
  // cycle, so the entry enables depend on flops alone. The credits keep at
  // most three lookups in the slice, so no live entry is overwritten.
  always @(posedge clk) begin
    if (lookup_valid && write_slot[0]) begin
      queue_0 <= lookup_data;
    end
    if (lookup_valid && write_slot[1]) begin
      queue_1 <= lookup_data;
    end
    if (lookup_valid && write_slot[2]) begin
      queue_2 <= lookup_data;
    end
  end

  // Move the pointers
  always @(posedge clk) begin
    if (!rst_n) begin
      write_slot   <= 3'b001;
      read_slot    <= 3'b001;
      queue_count  <= 2'd0;
      read_history <= 5'd0;
    end else begin
      if (lookup_valid) begin
        write_slot <= {write_slot[1:0], write_slot[2]};
      end
      if (read_start) begin
        read_slot <= {read_slot[1:0], read_slot[2]};
      end
      queue_count  <= queue_count + {1'b0, lookup_valid} - {1'b0, read_start};
      read_history <= {read_history[3:0], read_start};
    end
  end

  // Clear every set after reset
  always @(posedge clk) begin
    if (!rst_n) begin
      clearing  <= 1'b0;
      cleared   <= 1'b0;
      clear_set <= 8'd0;
    end else begin
      if (!clearing && !cleared) begin
        clearing <= 1'b1;
      end
      if (clearing) begin
        clear_set <= clear_set + 8'd1;
      end
      if (clearing && clear_set == 8'hFF) begin
        clearing <= 1'b0;
        cleared  <= 1'b1;
      end
    end
  end

  // Return credits
  // The three initial credits go out in consecutive cycles. The first lookup
  // that they allow reads three cycles after the first pulse at the earliest,
  // so its credit never falls on an initial one.
  always @(posedge clk) begin
    if (!rst_n) begin
      initial_credits <= 2'd0;
      lkp_credit      <= 1'b0;
    end else begin
      if (clearing && clear_set == 8'hFF) begin
        initial_credits <= 2'd3;
      end else if (initial_credits != 2'd0) begin
        initial_credits <= initial_credits - 2'd1;
      end
      lkp_credit <= read_start | (initial_credits != 2'd0);
    end
  end

  // Drive the array controls
  assign array_enable = clearing | write_enable | read_start;
  assign array_write  = clearing | write_enable;
  assign array_set    = clearing ? clear_set : (write_enable ? write_set : read_lookup[7:0]);

endmodule
