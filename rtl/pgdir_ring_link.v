// Ring side of the ring stop

module pgdir_ring_link (
  input  wire        ring_clk,
  input  wire        ring_rst_n,
  input  wire        run,
  input  wire        ring_in_valid,
  input  wire [7:0]  ring_in_data,
  output wire        ring_out_valid,
  output wire [7:0]  ring_out_data,
  output wire        take_enable,
  output wire [2:0]  take_byte,
  output wire [7:0]  take_data,
  output wire        take_commit,
  input  wire        take_full,
  input  wire [47:0] response_frame,
  output wire        response_done,
  input  wire        response_empty
);

  reg        idle_seen;
  reg [2:0]  in_count;
  reg        forwarding;
  reg        taking;
  reg        out_valid;
  reg [7:0]  out_data;
  reg        out_is_response;
  reg        sending;
  reg [2:0]  send_count;
  reg [39:0] send_bytes;

  // Decide at the first byte of a frame what happens to it
  wire       start = ring_in_valid && idle_seen;
  wire [7:0] header = ring_in_data;
  wire       is_request = !header[7];
  wire       for_this_stop = is_request && (header[1:0] == 2'd0);
  wire       output_busy = sending || (out_valid && out_is_response);
  wire       take_start = start && for_this_stop && run && !take_full && !output_busy;
  wire       forward_start = start && !for_this_stop && !output_busy;
  wire       forward_byte = forward_start || (forwarding && ring_in_valid);
  wire [7:0] forward_data = (start && is_request) ? {header[7:2], header[1:0] - 2'd1} : ring_in_data;

  // A response goes out only into an idle ring, and a frame that arrives
  // while it is sent is dropped whole. The response leaves the FIFO as it
  // starts, so a core reset cannot cut it short.
  wire send_start = run && !response_empty && !sending && !ring_in_valid && !out_valid;

  // Track the frame on ring_in
  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      idle_seen <= !ring_in_valid;
      in_count <= 3'd0;
      forwarding <= 1'b0;
      taking <= 1'b0;
    end else if (!ring_in_valid) begin
      idle_seen <= 1'b1;
      in_count <= 3'd0;
      forwarding <= 1'b0;
      taking <= 1'b0;
    end else if (start) begin
      idle_seen <= 1'b0;
      in_count <= 3'd1;
      forwarding <= forward_start;
      taking <= take_start;
    end else begin
      if (in_count != 3'd6) begin
        in_count <= in_count + 3'd1;
      end
      if ((in_count == 3'd5) || !run) begin
        taking <= 1'b0;
      end
    end
  end

  // Drive ring_out from a forwarded byte or a response byte
  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      out_valid <= 1'b0;
      out_data <= 8'd0;
      out_is_response <= 1'b0;
    end else if (forward_byte) begin
      out_valid <= 1'b1;
      out_data <= forward_data;
      out_is_response <= 1'b0;
    end else if (send_start) begin
      out_valid <= 1'b1;
      out_data <= response_frame[7:0];
      out_is_response <= 1'b1;
    end else if (sending) begin
      out_valid <= 1'b1;
      out_data <= send_bytes[7:0];
      out_is_response <= 1'b1;
    end else begin
      out_valid <= 1'b0;
      out_is_response <= 1'b0;
    end
  end

  // Send a collected response as six consecutive bytes
  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      sending <= 1'b0;
      send_count <= 3'd0;
    end else if (send_start) begin
      sending <= 1'b1;
      send_count <= 3'd1;
    end else if (sending) begin
      if (send_count == 3'd5) begin
        sending <= 1'b0;
      end
      send_count <= send_count + 3'd1;
    end
  end

  always @(posedge ring_clk) begin
    if (send_start) begin
      send_bytes <= response_frame[47:8];
    end else if (sending) begin
      send_bytes <= {8'd0, send_bytes[39:8]};
    end
  end

  assign ring_out_valid = out_valid;
  assign ring_out_data = out_data;

  assign take_enable = take_start || (taking && ring_in_valid && run);
  assign take_byte = start ? 3'd0 : in_count;
  assign take_data = ring_in_data;
  assign take_commit = taking && ring_in_valid && run && (in_count == 3'd5);

  assign response_done = send_start;

endmodule
