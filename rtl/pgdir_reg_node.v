// Register chain node

module pgdir_reg_node (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        in_valid,
  input  wire [7:0]  in_data,
  output wire        out_valid,
  output wire [7:0]  out_data,
  output wire        reg_write,
  output wire        reg_read,
  output wire [7:0]  reg_addr,
  output wire [31:0] reg_wdata,
  input  wire [31:0] reg_rdata,
  input  wire        reg_mapped
);

  // The frame is one shift register. Bytes enter at the top and leave from
  // the bottom, so a frame can arrive while the previous one is sent.
  reg [47:0] frame;
  reg [2:0]  receive_count;
  reg        idle_seen;
  reg        frame_done;
  reg        write_pulse;
  reg        read_pulse;
  reg        send_valid;
  reg [2:0]  send_count;

  wire receive = in_valid && idle_seen;
  wire last_byte = receive && (receive_count == 3'd5);
  wire shift = receive || send_valid;

  // Header of the frame in its sixth receive cycle, before the last shift
  wire early_write = frame[14];
  wire early_access = !frame[15] && (frame[13:11] == 3'd0);

  // Header fields once the frame is complete
  wire [7:0]  header = frame[7:0];
  wire        is_request = !header[7];
  wire        is_write = header[6];
  wire [2:0]  node = header[5:3];
  wire [1:0]  hop = header[1:0];
  wire [31:0] data = frame[47:16];

  // Build the frame that leaves the node
  reg [7:0]  new_header;
  reg [31:0] new_data;

  always @(*) begin
    new_header = header;
    new_data = data;
    if (is_request && (node == 3'd0)) begin
      new_header = {1'b1, is_write, 3'd0, reg_mapped, hop};
      if (!is_write) begin
        new_data = reg_mapped ? reg_rdata : 32'd0;
      end
    end else if (is_request) begin
      new_header[5:3] = node - 3'd1;
    end
  end

  // Track frames; a frame starts only after an idle cycle, also across a reset
  always @(posedge clk) begin
    if (!rst_n) begin
      receive_count <= 3'd0;
      idle_seen <= !in_valid;
      frame_done <= 1'b0;
      write_pulse <= 1'b0;
      read_pulse <= 1'b0;
    end else begin
      frame_done <= last_byte;
      write_pulse <= last_byte && early_access && early_write;
      read_pulse <= last_byte && early_access && !early_write;
      if (!in_valid) begin
        receive_count <= 3'd0;
        idle_seen <= 1'b1;
      end else if (last_byte) begin
        receive_count <= 3'd0;
        idle_seen <= 1'b0;
      end else if (receive) begin
        receive_count <= receive_count + 3'd1;
      end
    end
  end

  // Shift, or carry out the access in the cycle after the last byte
  always @(posedge clk) begin
    if (!rst_n) begin
      frame <= 48'd0;
    end else if (frame_done) begin
      frame <= {new_data, frame[15:8], new_header};
    end else if (shift) begin
      frame <= {in_data, frame[47:8]};
    end
  end

  // Send six consecutive bytes
  always @(posedge clk) begin
    if (!rst_n) begin
      send_valid <= 1'b0;
      send_count <= 3'd0;
    end else if (frame_done) begin
      send_valid <= 1'b1;
      send_count <= 3'd0;
    end else if (send_valid) begin
      if (send_count == 3'd5) begin
        send_valid <= 1'b0;
      end
      send_count <= send_count + 3'd1;
    end
  end

  assign out_valid = send_valid;
  assign out_data = frame[7:0];
  assign reg_write = write_pulse;
  assign reg_read = read_pulse;
  assign reg_addr = frame[15:8];
  assign reg_wdata = frame[47:16];

endmodule
