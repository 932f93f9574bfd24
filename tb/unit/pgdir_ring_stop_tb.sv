// Ring stop power-up reset testbench

`timescale 1ns/1ps

// Power-ups of one ring stop from one pair of handshake phases
module pgdir_ring_stop_lane #(
  parameter int  SETUP = 0,
  parameter int  CORE_START = 0,
  parameter int  RING_START = 0,
  parameter real CLK_PERIOD = 1.0,
  parameter real RING_PERIOD = 4.0,
  parameter real RING_PHASE = 0.0
) (
  input  wire  clk,
  input  wire  ring_clk,
  output logic done
);

  // Handshake phase codes as its state flops hold them
  localparam bit [1:0] RUN = 2'b00;
  localparam bit [1:0] STOP = 2'b01;
  localparam bit [1:0] CLEAR = 2'b11;
  localparam bit [1:0] DONE = 2'b10;

  localparam int ORDERS = 3;
  localparam int VARIANTS = 4;
  localparam int ORDER_TOGETHER = 0;
  localparam int ORDER_CORE_FIRST = 1;
  localparam int ORDER_RING_FIRST = 2;

  localparam bit [31:0] ID_VALUE = 32'h5044_0100;
  localparam bit [7:0]  ID_ADDRESS = 8'h00;
  localparam bit [7:0]  CONTROL_ADDRESS = 8'h04;

  // Both resets need 32 clk and 8 ring_clk cycles at the pins
  localparam real RESET_LENGTH = (32.0 * CLK_PERIOD > 8.0 * RING_PERIOD) ? 32.0 * CLK_PERIOD : 8.0 * RING_PERIOD;

  // Bench's own bounds. From the edge that samples a request's last byte on ring_in to the
  // edge that samples the response's first byte on ring_out, the ring stop needs two whole
  // frames on the chain and the stand-in node's delay (14 + NODE_DELAY clk), a two-stage
  // synchronizer and a start edge in each direction (3 clk and 3 ring_clk), and one edge of
  // each clock for alignment. The limit adds one more edge of each clock.
  localparam int  NODE_DELAY = 8;
  localparam real RESPONSE_LIMIT = (17 + NODE_DELAY) * CLK_PERIOD + 5.0 * RING_PERIOD;
  localparam int  QUIET_CYCLES = 16;

  // Pins and ports
  logic       rst_n = 1'b0;
  logic       ring_rst_n = 1'b0;
  wire        core_rst_n;
  wire        ring_sync_rst_n;
  logic       ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = 8'd0;
  wire        ring_out_valid;
  wire  [7:0] ring_out_data;
  wire        chain_out_valid;
  wire  [7:0] chain_out_data;
  logic       chain_in_valid = 1'b0;
  logic [7:0] chain_in_data = 8'd0;

  // Synchronize the resets as the top does
  pgdir_reset_sync u_core_reset (
    .clk         (clk),
    .async_rst_n (rst_n),
    .sync_rst_n  (core_rst_n)
  );

  pgdir_reset_sync u_ring_reset (
    .clk         (ring_clk),
    .async_rst_n (ring_rst_n),
    .sync_rst_n  (ring_sync_rst_n)
  );

  pgdir_ring_stop u_stop (
    .clk             (clk),
    .core_rst_n      (core_rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_sync_rst_n),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .chain_out_valid (chain_out_valid),
    .chain_out_data  (chain_out_data),
    .chain_in_valid  (chain_in_valid),
    .chain_in_data   (chain_in_data)
  );

  // Case state
  string     name = "";
  bit [31:0] rng_state = 32'd1;
  int        variant = 0;
  int        base_seed = 1;
  real       start_at = 0.0;
  real       core_release_at = 0.0;
  real       ring_release_at = 0.0;
  bit        live = 1'b0;
  int        clk_edges = 0;
  int        ring_edges = 0;
  bit [47:0] chain_due [$];
  bit [47:0] node_answers [$];
  bit        awaiting = 1'b0;
  bit        ring_frame_due = 1'b0;
  bit [47:0] expected_response = 48'd0;
  string     access_name = "";
  real       last_byte_at = 0.0;
  real       ring_frame_at = 0.0;
  int        ring_count = 0;
  bit [47:0] ring_frame = 48'd0;
  int        chain_count = 0;
  bit [47:0] chain_frame = 48'd0;
  bit [31:0] node_control = 32'd0;
  int        answered = 0;
  real       longest = 0.0;

  // Draw random numbers
  function automatic bit [31:0] rnd();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic int urange(int low, int high);
    return low + int'(rnd() % (high - low + 1));
  endfunction

  function automatic bit [1:0] gray(bit [1:0] value);
    return value ^ (value >> 1);
  endfunction

  // Name phases, frames and moments
  function automatic string phase_name(bit [1:0] phase);
    case (phase)
      RUN: return "RUN";
      STOP: return "STOP";
      CLEAR: return "CLEAR";
      default: return "DONE";
    endcase
  endfunction

  function automatic string frame_text(bit [47:0] frame);
    string kind = frame[7] ? "response" : "request";
    string access = frame[6] ? "write" : "read";
    return $sformatf("%02h %02h %02h %02h %02h %02h (%s, %s, node %0d, ack %0d, hop %0d, address 0x%02h, data 0x%08h)",
                     frame[7:0], frame[15:8], frame[23:16], frame[31:24], frame[39:32], frame[47:40],
                     kind, access, frame[5:3], frame[2], frame[1:0], frame[15:8], frame[47:16]);
  endfunction

  function automatic bit [47:0] make_frame(bit response, bit write, bit ack, bit [7:0] address, bit [31:0] data);
    return {data, address, response, write, 3'd0, ack, 2'd0};
  endfunction

  function automatic string moment(real at);
    real later = (core_release_at > ring_release_at) ? core_release_at : ring_release_at;
    if (at < later)
      return $sformatf("with rst_n %s and ring_rst_n %s", (at < core_release_at) ? "low" : "released", (at < ring_release_at) ? "low" : "released");
    return $sformatf("%0.1f ring_clk cycles after the later release", (at - later) / RING_PERIOD);
  endfunction

  task automatic fail(string message);
    pgdir_ring_stop_tb.fail(name, message);
  endtask

  // Give every flop of the ring stop a power-up value. The reset synchronizers start
  // cleared, because their reset pins are low from power-up.
  task automatic power_up();
    bit [1:0] request_write;
    bit [1:0] request_read;
    bit [1:0] response_write;
    bit [1:0] response_read;

    u_core_reset.stage1 = 1'b0;
    u_core_reset.stage2 = 1'b0;
    u_ring_reset.stage1 = 1'b0;
    u_ring_reset.stage2 = 1'b0;

    // Set the handshake phases, in variant 0 with the synchronizers showing the far phase
    u_stop.u_core_handshake.state = CORE_START;
    u_stop.u_ring_handshake.state = RING_START;
    u_stop.u_core_handshake.cleared = rnd();
    u_stop.u_ring_handshake.cleared = rnd();
    if (variant == 0) begin
      u_stop.u_core_handshake.u_far_sync.stage1 = RING_START;
      u_stop.u_core_handshake.u_far_sync.stage2 = RING_START;
      u_stop.u_ring_handshake.u_far_sync.stage1 = CORE_START;
      u_stop.u_ring_handshake.u_far_sync.stage2 = CORE_START;
    end else begin
      u_stop.u_core_handshake.u_far_sync.stage1 = rnd();
      u_stop.u_core_handshake.u_far_sync.stage2 = rnd();
      u_stop.u_ring_handshake.u_far_sync.stage1 = rnd();
      u_stop.u_ring_handshake.u_far_sync.stage2 = rnd();
    end

    // Leave unequal pointers in both FIFOs, in variant 0 with no pointer at zero and every
    // Gray copy and synchronizer stage in agreement
    if (variant == 0) begin
      request_write = 2'(urange(1, 3));
      do request_read = 2'(urange(1, 3)); while (request_read == request_write);
      response_write = 2'(urange(1, 3));
      do response_read = 2'(urange(1, 3)); while (response_read == response_write);
    end else begin
      request_write = rnd();
      do request_read = rnd(); while (request_read == request_write);
      response_write = rnd();
      do response_read = rnd(); while (response_read == response_write);
    end
    u_stop.u_request_fifo.write_pointer = request_write;
    u_stop.u_request_fifo.read_pointer = request_read;
    u_stop.u_response_fifo.write_pointer = response_write;
    u_stop.u_response_fifo.read_pointer = response_read;
    if (variant == 0) begin
      u_stop.u_request_fifo.write_gray = gray(request_write);
      u_stop.u_request_fifo.read_gray = gray(request_read);
      u_stop.u_request_fifo.u_write_gray_sync.stage1 = gray(request_write);
      u_stop.u_request_fifo.u_write_gray_sync.stage2 = gray(request_write);
      u_stop.u_request_fifo.u_read_gray_sync.stage1 = gray(request_read);
      u_stop.u_request_fifo.u_read_gray_sync.stage2 = gray(request_read);
      u_stop.u_response_fifo.write_gray = gray(response_write);
      u_stop.u_response_fifo.read_gray = gray(response_read);
      u_stop.u_response_fifo.u_write_gray_sync.stage1 = gray(response_write);
      u_stop.u_response_fifo.u_write_gray_sync.stage2 = gray(response_write);
      u_stop.u_response_fifo.u_read_gray_sync.stage1 = gray(response_read);
      u_stop.u_response_fifo.u_read_gray_sync.stage2 = gray(response_read);
    end else begin
      u_stop.u_request_fifo.write_gray = rnd();
      u_stop.u_request_fifo.read_gray = rnd();
      u_stop.u_request_fifo.u_write_gray_sync.stage1 = rnd();
      u_stop.u_request_fifo.u_write_gray_sync.stage2 = rnd();
      u_stop.u_request_fifo.u_read_gray_sync.stage1 = rnd();
      u_stop.u_request_fifo.u_read_gray_sync.stage2 = rnd();
      u_stop.u_response_fifo.write_gray = rnd();
      u_stop.u_response_fifo.read_gray = rnd();
      u_stop.u_response_fifo.u_write_gray_sync.stage1 = rnd();
      u_stop.u_response_fifo.u_write_gray_sync.stage2 = rnd();
      u_stop.u_response_fifo.u_read_gray_sync.stage1 = rnd();
      u_stop.u_response_fifo.u_read_gray_sync.stage2 = rnd();
    end
    u_stop.u_request_fifo.entry0 = {rnd(), rnd()};
    u_stop.u_request_fifo.entry1 = {rnd(), rnd()};
    u_stop.u_response_fifo.entry0 = {rnd(), rnd()};
    u_stop.u_response_fifo.entry1 = {rnd(), rnd()};

    // Fill the ring and chain sides
    u_stop.u_link.idle_seen = rnd();
    u_stop.u_link.in_count = rnd();
    u_stop.u_link.forwarding = rnd();
    u_stop.u_link.taking = rnd();
    u_stop.u_link.out_valid = rnd();
    u_stop.u_link.out_data = rnd();
    u_stop.u_link.out_is_response = rnd();
    u_stop.u_link.sending = rnd();
    u_stop.u_link.send_count = rnd();
    u_stop.u_link.send_bytes = {rnd(), rnd()};
    u_stop.u_chain.sending = rnd();
    u_stop.u_chain.send_count = rnd();
    u_stop.u_chain.out_valid = rnd();
    u_stop.u_chain.out_data = rnd();
    u_stop.u_chain.outstanding = rnd();
    u_stop.u_chain.discard = rnd();
    u_stop.u_chain.idle_seen = rnd();
    u_stop.u_chain.in_count = rnd();
    u_stop.u_chain.accepting = rnd();
  endtask

  // Send one frame on ring_in, one byte per ring_clk cycle
  task automatic send_frame(bit [47:0] frame);
    for (int i = 0; i < 6; i++) begin
      @(posedge ring_clk);
      #(RING_PERIOD / 4.0);
      ring_in_valid = 1'b1;
      ring_in_data = frame[8*i +: 8];
      if (i == 0) chain_due.push_back(frame);
    end
    @(posedge ring_clk);
    last_byte_at = $realtime;
    #(RING_PERIOD / 4.0);
    ring_in_valid = 1'b0;
    ring_in_data = rnd();
  endtask

  // Make one access and wait for its response
  task automatic access(string text, bit [47:0] request, bit [47:0] response);
    access_name = text;
    expected_response = response;
    send_frame(request);
    awaiting = 1'b1;
    while (awaiting) begin
      @(posedge ring_clk);
      if (awaiting && ring_count == 0 && $realtime > last_byte_at + RESPONSE_LIMIT)
        fail($sformatf("no response to the %s within %0.1f ns of its last byte on ring_in, and ring_out stayed idle", access_name, RESPONSE_LIMIT));
    end
    repeat (urange(1, 4)) @(posedge ring_clk);
  endtask

  // Power up, release both resets and make three accesses
  task automatic run_case(int order);
    real length;
    real offset;
    real gap;
    bit [31:0] data;
    string order_text;
    string variant_text;

    // Power up with both reset pins low
    live = 1'b0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ring_in_valid = 1'b0;
    chain_in_valid = 1'b0;
    chain_due.delete();
    node_answers.delete();
    awaiting = 1'b0;
    ring_count = 0;
    chain_count = 0;
    node_control = 32'd0;
    power_up();
    start_at = $realtime;
    clk_edges = 0;
    ring_edges = 0;
    live = 1'b1;

    // Choose the release times. Variant 3 holds both resets four times as long.
    length = (variant == 3) ? 4.0 * RESET_LENGTH : RESET_LENGTH;
    offset = (variant == 0) ? 0.0 : RING_PERIOD * urange(0, 399) / 400.0;
    case (variant)
      0: gap = RING_PERIOD;
      3: gap = RING_PERIOD * urange(100, 800) / 100.0;
      default: gap = RING_PERIOD * urange(1, 300) / 100.0;
    endcase
    core_release_at = start_at + length + offset;
    ring_release_at = start_at + length + offset;
    if (order == ORDER_CORE_FIRST) ring_release_at += gap;
    if (order == ORDER_RING_FIRST) core_release_at += gap;
    case (order)
      ORDER_TOGETHER: order_text = $sformatf("both resets released together %0.3f ns after power-up", length + offset);
      ORDER_CORE_FIRST: order_text = $sformatf("rst_n released %0.3f ns after power-up and ring_rst_n %0.3f ns later", length + offset, gap);
      default: order_text = $sformatf("ring_rst_n released %0.3f ns after power-up and rst_n %0.3f ns later", length + offset, gap);
    endcase
    case (variant)
      0: variant_text = "synchronizers settled and no pointer at zero, access at once";
      1: variant_text = $sformatf("random contents, access after %0d quiet cycles", QUIET_CYCLES);
      2: variant_text = "random contents, access at once";
      default: variant_text = $sformatf("random contents and both resets four times as long, access after %0d quiet cycles", QUIET_CYCLES);
    endcase
    name = $sformatf("clocks %0.1f and %0.1f ns with ring phase %0.2f ns, power-up phases core %s ring %s, %s, %s, seed %0d",
                     CLK_PERIOD, RING_PERIOD, RING_PHASE, phase_name(CORE_START), phase_name(RING_START), order_text, variant_text, base_seed);
    fork
      begin
        #(core_release_at - start_at);
        rst_n = 1'b1;
      end
      begin
        #(ring_release_at - start_at);
        ring_rst_n = 1'b1;
      end
    join

    // Access at once or after a quiet spell. At once, the first byte is sampled at the third
    // ring_clk edge after the later release, the first edge at which the ring side is out of
    // reset behind its synchronizer.
    if (variant == 1 || variant == 3) begin
      repeat (QUIET_CYCLES) @(posedge ring_clk);
    end else begin
      @(posedge ring_clk);
    end
    data = rnd();
    access("read of ID", make_frame(1'b0, 1'b0, 1'b0, ID_ADDRESS, rnd()), make_frame(1'b1, 1'b0, 1'b1, ID_ADDRESS, ID_VALUE));
    access("write of CONTROL", make_frame(1'b0, 1'b1, 1'b0, CONTROL_ADDRESS, data), make_frame(1'b1, 1'b1, 1'b1, CONTROL_ADDRESS, data));
    access("read of CONTROL", make_frame(1'b0, 1'b0, 1'b0, CONTROL_ADDRESS, rnd()), make_frame(1'b1, 1'b0, 1'b1, CONTROL_ADDRESS, {31'd0, data[0]}));

    // Expect nothing more on either side
    repeat (QUIET_CYCLES) @(posedge ring_clk);
    if (chain_due.size() != 0) fail($sformatf("%0d requests sent on ring_in never reached chain_out", chain_due.size()));
    if (ring_count != 0 || chain_count != 0) fail("a frame was still in progress at the end of the case");
  endtask

  // Run the cases. The first powers up at time zero, and every later one powers up again
  // between clock edges: both pins fall and every flop takes a new value at one instant.
  initial begin
    done = 1'b0;
    void'($value$plusargs("seed=%d", base_seed));
    rng_state = 32'h9E37_79B9 ^ (32'(base_seed) * 32'h0101_0101) ^ (32'(SETUP) << 24) ^ (32'(CORE_START) << 20) ^ (32'(RING_START) << 16);
    repeat (8) void'(rnd());

    // Skip a setup that +setups leaves out
    if (pgdir_ring_stop_tb.chosen(SETUP)) begin
      for (int order = 0; order < ORDERS; order++) begin
        for (int k = 0; k < VARIANTS; k++) begin
          variant = k;
          if ($realtime > 0.0) begin
            @(posedge clk);
            #(CLK_PERIOD / 4.0);
          end
          run_case(order);
        end
        pgdir_ring_stop_tb.progress(SETUP, order);
      end
      live = 1'b0;
      pgdir_ring_stop_tb.record(SETUP, ORDERS * VARIANTS, answered, longest, RESPONSE_LIMIT);
    end
    done = 1'b1;
  end

  // Check frames on ring_out from the second ring_clk edge after power-up. At the first, the
  // reset synchronizer already holds the ring side in reset.
  always @(posedge ring_clk) begin
    if (live && ring_edges > 0) begin
      if (ring_out_valid !== 1'b0 && ring_out_valid !== 1'b1) fail($sformatf("ring_out_valid is %b %s", ring_out_valid, moment($realtime)));
      if (ring_out_valid) begin
        if ((^ring_out_data) === 1'bx) fail($sformatf("ring_out_data is %h while ring_out_valid is high", ring_out_data));
        if (ring_count == 0) begin
          ring_frame_at = $realtime;
          ring_frame_due = awaiting;
        end
        if (ring_count == 6) fail($sformatf("ring_out carried more than six bytes in one frame, starting %s", frame_text(ring_frame)));
        ring_frame[8*ring_count +: 8] = ring_out_data;
        ring_count++;
      end else if (ring_count > 0) begin
        check_ring_frame();
        ring_count = 0;
        ring_frame = 48'd0;
      end
    end
    ring_edges++;
  end

  task automatic check_ring_frame();
    if (ring_count != 6)
      fail($sformatf("ring_out carried a partial frame of %0d bytes, %s", ring_count, frame_text(ring_frame)));
    if (!ring_frame_due)
      fail($sformatf("ring_out carried frame %s, which answers no request, from %s", frame_text(ring_frame), moment(ring_frame_at)));
    if (ring_frame != expected_response)
      fail($sformatf("the %s was answered on ring_out with %s, expected %s", access_name, frame_text(ring_frame), frame_text(expected_response)));
    if (ring_frame_at - last_byte_at > RESPONSE_LIMIT)
      fail($sformatf("the response to the %s began %0.3f ns after its last byte, later than %0.1f ns", access_name, ring_frame_at - last_byte_at, RESPONSE_LIMIT));
    if (ring_frame_at - last_byte_at > longest) longest = ring_frame_at - last_byte_at;
    answered++;
    awaiting = 1'b0;
  endtask

  // Check frames on chain_out and answer them as register node 0
  always @(posedge clk) begin
    if (live && clk_edges > 0) begin
      if (chain_out_valid !== 1'b0 && chain_out_valid !== 1'b1) fail($sformatf("chain_out_valid is %b %s", chain_out_valid, moment($realtime)));
      if (chain_out_valid) begin
        if ((^chain_out_data) === 1'bx) fail($sformatf("chain_out_data is %h while chain_out_valid is high", chain_out_data));
        if (chain_count == 6) fail($sformatf("chain_out carried more than six bytes in one frame, starting %s", frame_text(chain_frame)));
        chain_frame[8*chain_count +: 8] = chain_out_data;
        chain_count++;
      end else if (chain_count > 0) begin
        check_chain_frame();
        chain_count = 0;
        chain_frame = 48'd0;
      end
    end
    clk_edges++;
  end

  task automatic check_chain_frame();
    bit [47:0] due;
    bit        mapped;
    bit [31:0] data;
    if (chain_count != 6)
      fail($sformatf("chain_out carried a partial frame of %0d bytes, %s", chain_count, frame_text(chain_frame)));
    if (chain_due.size() == 0) begin
      fail($sformatf("chain_out carried frame %s, which was never sent on ring_in, ending %s", frame_text(chain_frame), moment($realtime)));
      return;
    end
    due = chain_due.pop_front();
    if (chain_frame != due)
      fail($sformatf("chain_out carried frame %s where %s from ring_in was due", frame_text(chain_frame), frame_text(due)));

    // Answer as the top register node would
    mapped = (chain_frame[5:3] == 3'd0) && (chain_frame[15:8] == ID_ADDRESS || chain_frame[15:8] == CONTROL_ADDRESS);
    if (chain_frame[6]) begin
      data = chain_frame[47:16];
      if (mapped && chain_frame[15:8] == CONTROL_ADDRESS) node_control = {31'd0, data[0]};
    end else if (!mapped) begin
      data = 32'd0;
    end else begin
      data = (chain_frame[15:8] == ID_ADDRESS) ? ID_VALUE : node_control;
    end
    node_answers.push_back({data, chain_frame[15:8], 1'b1, chain_frame[6:3], mapped, chain_frame[1:0]});
  endtask

  // Drive the stand-in node's responses on chain_in. The queue is read between edges, so
  // that the delay does not depend on the order of processes at an edge.
  initial begin
    bit [47:0] frame;
    forever begin
      @(negedge clk);
      if (node_answers.size() > 0) begin
        frame = node_answers.pop_front();
        repeat (NODE_DELAY - 1) @(posedge clk);
        for (int i = 0; i < 6; i++) begin
          #(CLK_PERIOD / 4.0);
          chain_in_valid = 1'b1;
          chain_in_data = frame[8*i +: 8];
          @(posedge clk);
        end
        #(CLK_PERIOD / 4.0);
        chain_in_valid = 1'b0;
        chain_in_data = rnd();
      end
    end
  end

endmodule

module pgdir_ring_stop_tb;

  localparam int SETUPS = 3;
  localparam int STARTS = 16;
  localparam int CASES = 12;
  localparam int ACCESSES = 3;

  bit    failed = 1'b0;
  int    lanes_done [SETUPS] = '{0, 0, 0};
  int    cases [SETUPS] = '{0, 0, 0};
  int    answers [SETUPS] = '{0, 0, 0};
  real   longest [SETUPS] = '{0.0, 0.0, 0.0};
  real   limit [SETUPS] = '{0.0, 0.0, 0.0};
  string setup_name [SETUPS] = '{"clocks 1.0 and 4.0 ns in phase", "clocks 1.0 and 4.0 ns with ring phase 0.37 ns", "both clocks at 10.0 ns in phase"};
  int    setups_done = 0;
  int    order_lanes [SETUPS][3];

  // Stop with a nonzero exit
  task automatic fail(string where, string message);
    if (!failed) begin
      failed = 1'b1;
      $display("ring_stop: failure at %0.3f ns, %s: %s", $realtime, where, message);
      $display("RING STOP FAIL");
      $fatal(1, "ring stop bench stopped");
    end
  endtask

  // Read +setups, which is all, nominal or equal and defaults to all
  function automatic string choice();
    string text;
    if (!$value$plusargs("setups=%s", text)) text = "all";
    return text;
  endfunction

  function automatic bit chosen(int setup);
    string text;
    text = choice();
    if (text == "all") return 1'b1;
    if (setup == 2) return text == "equal";
    return text == "nominal";
  endfunction

  task automatic progress(int setup, int order);
    string order_text [3] = '{"both resets released together", "rst_n released first", "ring_rst_n released first"};
    order_lanes[setup][order]++;
    if (order_lanes[setup][order] == STARTS)
      $display("ring_stop: %s: %0d power-ups with %s passed", setup_name[setup], STARTS * CASES / 3, order_text[order]);
  endtask

  task automatic record(int setup, int count, int answered, real latency, real bound);
    lanes_done[setup]++;
    cases[setup] += count;
    answers[setup] += answered;
    if (latency > longest[setup]) longest[setup] = latency;
    limit[setup] = bound;
  endtask

  // Run the 16 phase pairs of one clock setup side by side on their own clocks
  for (genvar s = 0; s < SETUPS; s++) begin : g_setup
    localparam real CLK_PERIOD = (s == 2) ? 10.0 : 1.0;
    localparam real RING_PERIOD = (s == 2) ? 10.0 : 4.0;
    localparam real RING_PHASE = (s == 1) ? 0.37 : 0.0;

    logic clk = 1'b0;
    logic ring_clk = 1'b0;
    wire [STARTS-1:0] done;

    // Stop the clocks once every lane has ended, to keep the run short
    initial begin
      if (chosen(s))
        while (done !== {STARTS{1'b1}}) #(CLK_PERIOD / 2.0) clk = ~clk;
    end

    initial begin
      #(RING_PHASE);
      if (chosen(s))
        while (done !== {STARTS{1'b1}}) #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
    end

    for (genvar p = 0; p < STARTS; p++) begin : g_start
      pgdir_ring_stop_lane #(
        .SETUP       (s),
        .CORE_START  (p / 4),
        .RING_START  (p % 4),
        .CLK_PERIOD  (CLK_PERIOD),
        .RING_PERIOD (RING_PERIOD),
        .RING_PHASE  (RING_PHASE)
      ) u_lane (
        .clk      (clk),
        .ring_clk (ring_clk),
        .done     (done[p])
      );
    end

    // Report the setup
    initial begin
      wait (done === {STARTS{1'b1}});
      if (chosen(s))
        $display("ring_stop: %s: %0d power-ups, %0d accesses answered, longest response %0.3f ns against %0.1f ns",
                 setup_name[s], cases[s], answers[s], longest[s], limit[s]);
      setups_done++;
    end
  end

  initial begin
    int    ran;
    string names;

    // Check the choice of setups
    for (int s = 0; s < SETUPS; s++) for (int o = 0; o < 3; o++) order_lanes[s][o] = 0;
    if (choice() != "all" && choice() != "nominal" && choice() != "equal")
      fail("plusargs", $sformatf("+setups=%s names no setups; use all, nominal or equal", choice()));
    $display("ring_stop: setups %s, %0d power-ups per clock setup from the 16 pairs of handshake phases, released together and in both orders",
             choice(), STARTS * CASES);

    // Check the chosen setups once all have ended
    wait (setups_done == SETUPS);
    ran = 0;
    names = "";
    for (int s = 0; s < SETUPS; s++) begin
      if (chosen(s) && (lanes_done[s] != STARTS || cases[s] != STARTS * CASES || answers[s] != STARTS * CASES * ACCESSES))
        fail(setup_name[s], $sformatf("%0d power-ups ended and %0d accesses were answered, expected %0d and %0d",
                                      cases[s], answers[s], STARTS * CASES, STARTS * CASES * ACCESSES));
      if (!chosen(s) && lanes_done[s] != 0)
        fail(setup_name[s], "a setup that +setups leaves out ran");
      if (chosen(s)) begin
        if (ran > 0) names = $sformatf("%s; ", names);
        names = $sformatf("%s%s", names, setup_name[s]);
        ran++;
      end
    end
    $display("ring_stop: %0d power-ups in %0d setups, every access answered exactly and no frame left unasked", ran * STARTS * CASES, ran);
    $display("RING STOP PASS setups=%s (%s)", choice(), names);
    $finish;
  end

  // Watchdog
  initial begin
    #(100000.0);
    fail("watchdog", "the run did not finish within 100,000 ns");
  end

endmodule
