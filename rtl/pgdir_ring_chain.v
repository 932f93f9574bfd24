// Chain side of the ring stop

module pgdir_ring_chain (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        run,
  output wire        chain_out_valid,
  output wire [7:0]  chain_out_data,
  input  wire        chain_in_valid,
  input  wire [7:0]  chain_in_data,
  input  wire [47:0] request_frame,
  output wire        request_done,
  input  wire        request_empty,
  output wire        return_enable,
  output wire [2:0]  return_byte,
  output wire [7:0]  return_data,
  output wire        return_commit,
  input  wire        return_full
);

  reg       sending;
  reg [2:0] send_count;
  reg       out_valid;
  reg [7:0] out_data;
  reg       outstanding;
  reg       discard;
  reg       idle_seen;
  reg [2:0] in_count;
  reg       accepting;

  // One frame is in the chain at a time, so a frame that returns after a
  // ring reset is known to be stale and is dropped
  wire send_start = run && !request_empty && !sending && !out_valid && !outstanding;
  wire send_byte = send_start || (sending && run);
  wire last_sent = sending && run && (send_count == 3'd5);

  // Byte of the request frame to send next
  wire [2:0] request_byte = sending ? send_count : 3'd0;
  wire [7:0] request_data = request_frame[8*request_byte +: 8];

  // Returning frame, with a request that no node took turned into a response
  wire       start = chain_in_valid && idle_seen;
  wire       accept_start = start && run && outstanding && !discard && !return_full;
  wire [7:0] first_byte = {1'b1, chain_in_data[6:3], chain_in_data[2] && chain_in_data[7], chain_in_data[1:0]};

  // Send a frame down the chain
  always @(posedge clk) begin
    if (!rst_n) begin
      sending <= 1'b0;
      send_count <= 3'd0;
    end else if (send_start) begin
      sending <= 1'b1;
      send_count <= 3'd1;
    end else if (sending) begin
      if (!run || (send_count == 3'd5)) begin
        sending <= 1'b0;
      end
      send_count <= send_count + 3'd1;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_data <= 8'd0;
    end else if (send_byte) begin
      out_valid <= 1'b1;
      out_data <= request_data;
    end else begin
      out_valid <= 1'b0;
    end
  end

  // Track the frame in the chain
  always @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= 1'b0;
      discard <= 1'b0;
    end else if (start) begin
      outstanding <= 1'b0;
      discard <= 1'b0;
    end else if (last_sent) begin
      outstanding <= 1'b1;
    end else if (!run && outstanding) begin
      discard <= 1'b1;
    end
  end

  // Collect the returning frame
  always @(posedge clk) begin
    if (!rst_n) begin
      idle_seen <= !chain_in_valid;
      in_count <= 3'd0;
      accepting <= 1'b0;
    end else if (!chain_in_valid) begin
      idle_seen <= 1'b1;
      in_count <= 3'd0;
      accepting <= 1'b0;
    end else if (start) begin
      idle_seen <= 1'b0;
      in_count <= 3'd1;
      accepting <= accept_start;
    end else begin
      if (in_count != 3'd6) begin
        in_count <= in_count + 3'd1;
      end
      if ((in_count == 3'd5) || !run) begin
        accepting <= 1'b0;
      end
    end
  end

  assign chain_out_valid = out_valid;
  assign chain_out_data = out_data;

  assign request_done = last_sent;

  assign return_enable = accept_start || (accepting && chain_in_valid && run);
  assign return_byte = start ? 3'd0 : in_count;
  assign return_data = start ? first_byte : chain_in_data;
  assign return_commit = accepting && chain_in_valid && run && (in_count == 3'd5);

endmodule
