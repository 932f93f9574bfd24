// Back-invalidation snoop engine

module pgdir_top_snoop (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         half,

  input  wire [3:0]   response_valid,
  input  wire [191:0] response_data,
  input  wire [319:0] entry_key,

  output wire         snp_valid,
  output wire [63:0]  snp_data,
  input  wire         snp_credit,
  input  wire         snp_rsp_valid,
  input  wire [31:0]  snp_rsp_data,

  output wire [31:0]  snoop_done,
  output wire         snoop_error,
  output wire [3:0]   credits
);

  reg [31:0]  wanted;
  reg [31:0]  snooping;
  reg [159:0] outstanding;
  reg [511:0] hosts;
  reg [31:0]  kind;
  reg [639:0] snoop_tag;
  reg [3:0]   credit_count;
  reg         credit_q;
  reg         rsp_valid_q;
  reg [4:0]   rsp_entry_q;
  reg         busy;
  reg [4:0]   current_entry;
  reg [15:0]  current_hosts;
  reg         current_kind;
  reg [29:0]  current_page;
  reg [31:0]  pick_start;
  reg         snp_valid_q;
  reg [63:0]  snp_data_q;
  wire        field_clk;

  // Decode the responses that ask for snoops
  reg [31:0] write;
  reg [15:0] write_hosts [0:31];
  reg [31:0] write_kind;
  reg [19:0] write_tag [0:31];

  integer decode_entry;
  integer decode_slice;

  always @(*) begin
    for (decode_entry = 0; decode_entry < 32; decode_entry = decode_entry + 1) begin
      write[decode_entry] = 1'b0;
      write_hosts[decode_entry] = 16'd0;
      write_kind[decode_entry] = 1'b0;
      write_tag[decode_entry] = 20'd0;
      for (decode_slice = 0; decode_slice < 4; decode_slice = decode_slice + 1) begin
        if (response_valid[decode_slice] & (response_data[decode_slice*48 + 10 +: 2] != 2'd0) & (response_data[decode_slice*48 +: 5] == decode_entry[4:0])) begin
          write[decode_entry] = 1'b1;
          write_hosts[decode_entry] = write_hosts[decode_entry] | response_data[decode_slice*48 + 12 +: 16];
          write_kind[decode_entry] = write_kind[decode_entry] | (response_data[decode_slice*48 + 10 +: 2] == 2'd2);
          write_tag[decode_entry] = write_tag[decode_entry] | response_data[decode_slice*48 + 28 +: 20];
        end
      end
    end
  end

  // Snoop fields load only when a response asks for snoops
  pgdir_clock_gate u_field_gate (
    .clk         (clk),
    .enable      (|write),
    .test_enable (scan_en),
    .gated_clk   (field_clk)
  );

  integer field_entry;

  always @(posedge field_clk) begin
    for (field_entry = 0; field_entry < 32; field_entry = field_entry + 1) begin
      if (write[field_entry]) begin
        hosts[field_entry*16 +: 16]     <= write_hosts[field_entry];
        kind[field_entry]               <= write_kind[field_entry];
        snoop_tag[field_entry*20 +: 20] <= write_tag[field_entry];
      end
    end
  end

  // Pick the next entry to snoop
  wire        pick_found;
  wire [4:0]  pick_index;
  wire [31:0] pick_after;

  pgdir_top_round_robin u_pick (
    .request   (wanted),
    .preferred (pick_start),
    .found     (pick_found),
    .index     (pick_index),
    .after     (pick_after)
  );

  wire pick = ~busy & pick_found;

  // Send one snoop per cycle to the lowest host left while a credit is held
  reg [3:0] host_index;

  integer lowest_host;

  always @(*) begin
    host_index = 4'd0;
    for (lowest_host = 15; lowest_host >= 0; lowest_host = lowest_host - 1) begin
      if (current_hosts[lowest_host]) begin
        host_index = lowest_host[3:0];
      end
    end
  end

  wire        issue = busy & (current_hosts != 16'd0) & (credit_count != 4'd0);
  wire [15:0] hosts_left = current_hosts & ~(issue ? (16'd1 << host_index) : 16'd0);

  always @(posedge clk) begin
    if (!rst_n) begin
      busy        <= 1'b0;
      pick_start  <= {32{1'b1}};
      snp_valid_q <= 1'b0;
    end else begin
      if (pick) begin
        busy       <= 1'b1;
        pick_start <= pick_after;
      end else if (busy & (hosts_left == 16'd0)) begin
        busy <= 1'b0;
      end
      snp_valid_q <= issue;
    end
  end

  always @(posedge clk) begin
    if (pick) begin
      current_entry <= pick_index;
      current_hosts <= hosts[pick_index*16 +: 16];
      current_kind  <= kind[pick_index];
      current_page  <= {snoop_tag[pick_index*20 +: 20], entry_key[pick_index*10 +: 10]};
    end else begin
      current_hosts <= hosts_left;
    end
    if (issue) begin
      snp_data_q <= {17'd0, half, current_page, 5'd0, current_entry, 1'b0, current_kind, host_index};
    end
  end

  // Register the credit and response inputs
  always @(posedge clk) begin
    if (!rst_n) begin
      credit_q    <= 1'b0;
      rsp_valid_q <= 1'b0;
    end else begin
      credit_q    <= snp_credit;
      rsp_valid_q <= snp_rsp_valid;
    end
  end

  // Only the entry of a response is used; the host field is informational
  wire unused_rsp = |snp_rsp_data[31:5];

  always @(posedge clk) begin
    if (snp_rsp_valid) begin
      rsp_entry_q <= snp_rsp_data[4:0];
    end
  end

  // Count credits, saturating at 15
  always @(posedge clk) begin
    if (!rst_n) begin
      credit_count <= 4'd8;
    end else if (credit_q & ~issue) begin
      if (credit_count != 4'd15) begin
        credit_count <= credit_count + 4'd1;
      end
    end else if (~credit_q & issue) begin
      credit_count <= credit_count - 4'd1;
    end
  end

  // Count snoops outstanding per entry
  wire [4:0] rsp_outstanding = outstanding[rsp_entry_q*5 +: 5];
  wire       rsp_accept = rsp_valid_q & (rsp_outstanding != 5'd0);

  reg [31:0] done;

  integer done_entry;

  always @(*) begin
    for (done_entry = 0; done_entry < 32; done_entry = done_entry + 1) begin
      done[done_entry] = snooping[done_entry] & ~wanted[done_entry] & ~(busy & (current_entry == done_entry[4:0])) & (outstanding[done_entry*5 +: 5] == 5'd0);
    end
  end

  integer state_entry;

  always @(posedge clk) begin
    if (!rst_n) begin
      wanted      <= 32'd0;
      snooping    <= 32'd0;
      outstanding <= 160'd0;
    end else begin
      for (state_entry = 0; state_entry < 32; state_entry = state_entry + 1) begin
        if (write[state_entry]) begin
          wanted[state_entry]   <= 1'b1;
          snooping[state_entry] <= 1'b1;
        end else begin
          if (pick & (pick_index == state_entry[4:0])) begin
            wanted[state_entry] <= 1'b0;
          end
          if (done[state_entry]) begin
            snooping[state_entry] <= 1'b0;
          end
        end
        if ((issue & (current_entry == state_entry[4:0])) & ~(rsp_accept & (rsp_entry_q == state_entry[4:0]))) begin
          outstanding[state_entry*5 +: 5] <= outstanding[state_entry*5 +: 5] + 5'd1;
        end else if (~(issue & (current_entry == state_entry[4:0])) & (rsp_accept & (rsp_entry_q == state_entry[4:0]))) begin
          outstanding[state_entry*5 +: 5] <= outstanding[state_entry*5 +: 5] - 5'd1;
        end
      end
    end
  end

  assign snp_valid   = snp_valid_q;
  assign snp_data    = snp_data_q;
  assign snoop_done  = done;
  assign snoop_error = rsp_valid_q & ~rsp_accept;
  assign credits     = credit_count;

endmodule
