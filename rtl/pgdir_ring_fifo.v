// Two-frame asynchronous FIFO

module pgdir_ring_fifo (
  input  wire        write_clk,
  input  wire        write_rst_n,
  input  wire        write_clear,
  input  wire        write_enable,
  input  wire [2:0]  write_byte,
  input  wire [7:0]  write_data,
  input  wire        write_commit,
  output wire        write_full,
  input  wire        read_clk,
  input  wire        read_rst_n,
  input  wire        read_clear,
  output wire [47:0] read_frame,
  input  wire        read_done,
  output wire        read_empty
);

  // The writer fills a frame in place and commits it with one pointer step,
  // so the reader never sees a partial frame. The pointers are cleared by the
  // reset handshake, not by the resets.
  reg [47:0] entry0;
  reg [47:0] entry1;
  reg [1:0]  write_pointer;
  reg [1:0]  write_gray;
  reg [1:0]  read_pointer;
  reg [1:0]  read_gray;

  wire [1:0] write_next = write_pointer + 2'd1;
  wire [1:0] read_next = read_pointer + 2'd1;
  wire [1:0] read_gray_synced;
  wire [1:0] write_gray_synced;

  // Writer side
  always @(posedge write_clk) begin
    if (write_clear) begin
      write_pointer <= 2'd0;
      write_gray <= 2'd0;
    end else if (write_commit) begin
      write_pointer <= write_next;
      write_gray <= write_next ^ {1'b0, write_next[1]};
    end
  end

  // Load one byte lane of the entry being filled
  // Every lane decodes write_byte itself, because Verilator misreads the
  // shifted form that Yosys writes for a part select with a variable base
  // on the left-hand side.
  genvar lane;
  generate
    for (lane = 0; lane < 6; lane = lane + 1) begin : g_lane
      localparam [2:0] LANE_INDEX = lane;

      wire load = write_enable && (write_byte == LANE_INDEX);

      always @(posedge write_clk) begin
        if (load && !write_pointer[0]) begin
          entry0[8*lane +: 8] <= write_data;
        end
        if (load && write_pointer[0]) begin
          entry1[8*lane +: 8] <= write_data;
        end
      end
    end
  endgenerate

  pgdir_sync #(.WIDTH(2)) u_read_gray_sync (
    .clk   (write_clk),
    .rst_n (write_rst_n),
    .d     (read_gray),
    .q     (read_gray_synced)
  );

  assign write_full = (write_gray == ~read_gray_synced);

  // Reader side
  always @(posedge read_clk) begin
    if (read_clear) begin
      read_pointer <= 2'd0;
      read_gray <= 2'd0;
    end else if (read_done) begin
      read_pointer <= read_next;
      read_gray <= read_next ^ {1'b0, read_next[1]};
    end
  end

  pgdir_sync #(.WIDTH(2)) u_write_gray_sync (
    .clk   (read_clk),
    .rst_n (read_rst_n),
    .d     (write_gray),
    .q     (write_gray_synced)
  );

  assign read_empty = (read_gray == write_gray_synced);

  // Entries are stable while the synchronized write pointer shows them
  assign read_frame = read_pointer[0] ? entry1 : entry0;

endmodule
