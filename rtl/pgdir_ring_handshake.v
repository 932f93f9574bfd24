// Ring stop reset handshake

module pgdir_ring_handshake (
  input  wire       clk,
  input  wire       rst_n,
  input  wire [1:0] far_phase,
  output wire [1:0] phase,
  output wire       clear_pointers,
  output wire       run
);

  // Both sides step through the same Gray-coded phases and never get more
  // than one phase apart: run, stop, clear, done.
  localparam [1:0] RUN = 2'b00;
  localparam [1:0] STOP = 2'b01;
  localparam [1:0] CLEAR = 2'b11;
  localparam [1:0] DONE = 2'b10;

  reg [1:0] state;
  reg       cleared;
  wire [1:0] far;

  // Keep sampling the far side while the own reset is held
  pgdir_sync #(.WIDTH(2)) u_far_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (far_phase),
    .q     (far)
  );

  wire far_stopped = (far == STOP) || (far == CLEAR);
  wire far_cleared = (far == CLEAR) || (far == DONE);
  wire clear_now = (state == STOP) && far_stopped && !cleared;

  // Step the phase. A far side two phases away is seen only after an
  // arbitrary power-up state, and the side then takes one step that clears
  // nothing, so the two sides fall back into step.
  always @(posedge clk) begin
    case (state)
      RUN: begin
        if ((far == STOP) || (far == CLEAR) || (!rst_n && (far == RUN))) begin
          state <= STOP;
        end
        cleared <= 1'b0;
      end
      STOP: begin
        if (far_stopped && cleared) begin
          state <= CLEAR;
        end
        if (clear_now) begin
          cleared <= 1'b1;
        end
      end
      // Hold CLEAR while the own reset is held, so that a brief RUN of the far
      // side cannot take this side out of it. With both clocks at one rate the
      // two sides could otherwise keep stepping round the phases.
      CLEAR: begin
        if ((far_cleared || (far == RUN)) && rst_n) begin
          state <= DONE;
        end
        cleared <= 1'b0;
      end
      // Leave DONE while the own reset is held. From a power-up state in DONE
      // against a far side in CLEAR, neither side would move until the
      // release, and this side's pointers would never be cleared.
      DONE: begin
        if ((far == DONE) || (far == RUN) || (far == STOP) || !rst_n) begin
          state <= RUN;
        end
        cleared <= 1'b0;
      end
      default: begin
        state <= STOP;
        cleared <= 1'b0;
      end
    endcase
  end

  // Clear the pointers one cycle before the phase says so, because the far
  // side may see the phase one cycle before it sees the pointers
  assign clear_pointers = clear_now || (!rst_n && (state == CLEAR));

  assign run = rst_n && ((state == RUN) || (state == DONE) || ((state == CLEAR) && far_cleared));
  assign phase = state;

endmodule
