// Victim choice

module pgdir_slice_victim #(
  parameter WAYS = 8
) (
  input  wire [WAYS-1:0]      way_valid,
  input  wire [WAYS*WAYS-1:0] not_more,
  input  wire [WAYS-1:0]      start_mask,
  output wire [WAYS-1:0]      victim,
  output wire                 set_full
);

  reg [WAYS-1:0] first_free;
  reg [WAYS-1:0] fewest;
  reg [WAYS-1:0] from_start;
  reg [WAYS-1:0] first_after;
  reg [WAYS-1:0] first_any;
  reg            found_free;
  reg            found_after;
  reg            found_any;

  integer way;
  integer other;

  always @(*) begin

    // Find the lowest invalid way
    first_free = {WAYS{1'b0}};
    found_free = 1'b0;
    for (way = 0; way < WAYS; way = way + 1) begin
      first_free[way] = ~way_valid[way] & ~found_free;
      found_free = found_free | ~way_valid[way];
    end

    // Mark the ways with the fewest sharers
    for (way = 0; way < WAYS; way = way + 1) begin
      fewest[way] = 1'b1;
      for (other = 0; other < WAYS; other = other + 1) begin
        fewest[way] = fewest[way] & not_more[WAYS*way+other];
      end
      from_start[way] = fewest[way] & start_mask[way];
    end

    // Take the first tied way at or after the start, wrapping around
    first_after = {WAYS{1'b0}};
    first_any   = {WAYS{1'b0}};
    found_after = 1'b0;
    found_any   = 1'b0;
    for (way = 0; way < WAYS; way = way + 1) begin
      first_after[way] = from_start[way] & ~found_after;
      found_after = found_after | from_start[way];
      first_any[way] = fewest[way] & ~found_any;
      found_any = found_any | fewest[way];
    end

  end

  assign set_full = ~found_free;

  assign victim = found_free ? first_free : (found_after ? first_after : first_any);

endmodule
