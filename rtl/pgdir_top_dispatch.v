// Lookup dispatch for one slice

module pgdir_top_dispatch (
  input  wire        clk,
  input  wire        rst_n,

  input  wire [1:0]  alloc_valid,
  input  wire [38:0] alloc_word0,
  input  wire [38:0] alloc_word1,
  output wire        room,
  output wire        ready,

  output wire        lkp_valid,
  output wire [38:0] lkp_data,
  input  wire        lkp_credit,
  input  wire        rsp_valid,
  input  wire [47:0] rsp_data,

  output wire        response_valid,
  output wire [47:0] response_data,
  output wire        next_channel
);

  reg        credit_q;
  reg [2:0]  credits;
  reg        credit_seen;
  reg [1:0]  count;
  reg [39:0] queue0;
  reg [39:0] queue1;
  reg [39:0] queue2;
  reg [7:0]  order_channel;
  reg [2:0]  order_write;
  reg [2:0]  order_read;
  reg        lkp_valid_q;
  reg [38:0] lkp_data_q;
  reg        response_valid_q;
  reg [47:0] response_data_q;

  // Send the oldest waiting lookup while a credit is held
  wire can_send = (credits != 3'd0) | credit_q;
  wire queued = (count != 2'd0);
  wire send = can_send & (queued | alloc_valid[0] | alloc_valid[1]);
  wire direct = send & ~queued;
  wire [39:0] word0 = {1'b0, alloc_word0};
  wire [39:0] word1 = {1'b1, alloc_word1};
  wire [39:0] send_word = queued ? queue0 : (alloc_valid[0] ? word0 : word1);

  // Queue the allocations that cannot leave at once
  wire push0 = alloc_valid[0] & ~direct;
  wire push1 = alloc_valid[1] & ~(direct & ~alloc_valid[0]);
  wire pop = send & queued;
  wire [1:0] base = count - {1'b0, pop};
  wire [1:0] second = base + {1'b0, push0};

  wire [39:0] shifted0 = pop ? queue1 : queue0;
  wire [39:0] shifted1 = pop ? queue2 : queue1;

  always @(posedge clk) begin
    if (push0 & (base == 2'd0)) begin
      queue0 <= word0;
    end else if (push1 & (second == 2'd0)) begin
      queue0 <= word1;
    end else begin
      queue0 <= shifted0;
    end
    if (push0 & (base == 2'd1)) begin
      queue1 <= word0;
    end else if (push1 & (second == 2'd1)) begin
      queue1 <= word1;
    end else begin
      queue1 <= shifted1;
    end
    if (push0 & (base == 2'd2)) begin
      queue2 <= word0;
    end else if (push1 & (second == 2'd2)) begin
      queue2 <= word1;
    end
  end

  // Count credits and queued lookups
  always @(posedge clk) begin
    if (!rst_n) begin
      credit_q    <= 1'b0;
      credits     <= 3'd0;
      credit_seen <= 1'b0;
      count       <= 2'd0;
      lkp_valid_q <= 1'b0;
    end else begin
      credit_q    <= lkp_credit;
      credits     <= credits + {2'd0, credit_q} - {2'd0, send};
      credit_seen <= credit_seen | credit_q;
      count       <= second + {1'b0, push1};
      lkp_valid_q <= send;
    end
  end

  always @(posedge clk) begin
    if (send) begin
      lkp_data_q <= send_word[38:0];
    end
  end

  // Remember the channel of every lookup in flight, so that the channel of the next response is known from a flop.
  // The slice answers in order; the completion unit checks the guess and recovers if it is wrong.
  always @(posedge clk) begin
    if (!rst_n) begin
      order_write <= 3'd0;
      order_read  <= 3'd0;
    end else begin
      if (send) begin
        order_write <= order_write + 3'd1;
      end
      if (rsp_valid) begin
        order_read <= order_read + 3'd1;
      end
    end
  end

  always @(posedge clk) begin
    if (send) begin
      order_channel[order_write] <= send_word[39];
    end
  end

  // Register the response at the boundary
  always @(posedge clk) begin
    if (!rst_n) begin
      response_valid_q <= 1'b0;
    end else begin
      response_valid_q <= rsp_valid;
    end
  end

  always @(posedge clk) begin
    response_data_q <= rsp_data;
  end

  // Admit new allocations only while two more fit behind those already queued
  wire [2:0] reserved = {1'b0, count} + {2'd0, alloc_valid[0]} + {2'd0, alloc_valid[1]};

  assign room           = (reserved <= 3'd1);
  assign ready          = credit_seen;
  assign lkp_valid      = lkp_valid_q;
  assign lkp_data       = lkp_data_q;
  assign response_valid = response_valid_q;
  assign response_data  = response_data_q;
  assign next_channel   = order_channel[order_read];

endmodule
