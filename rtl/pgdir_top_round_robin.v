// Round-robin pick of 32 requests

module pgdir_top_round_robin (
  input  wire [31:0] request,
  input  wire [31:0] preferred,
  output wire        found,
  output wire [4:0]  index,
  output wire [31:0] after
);

  integer i;

  // Mark every bit that has a request below it, in five doubling steps
  wire [31:0] upper = request & preferred;

  wire [31:0] upper_below0 = {upper[30:0], 1'b0};
  wire [31:0] upper_below1 = upper_below0 | {upper_below0[30:0], 1'b0};
  wire [31:0] upper_below2 = upper_below1 | {upper_below1[29:0], 2'b0};
  wire [31:0] upper_below3 = upper_below2 | {upper_below2[27:0], 4'b0};
  wire [31:0] upper_below4 = upper_below3 | {upper_below3[23:0], 8'b0};
  wire [31:0] upper_below  = upper_below4 | {upper_below4[15:0], 16'b0};

  wire [31:0] all_below0 = {request[30:0], 1'b0};
  wire [31:0] all_below1 = all_below0 | {all_below0[30:0], 1'b0};
  wire [31:0] all_below2 = all_below1 | {all_below1[29:0], 2'b0};
  wire [31:0] all_below3 = all_below2 | {all_below2[27:0], 4'b0};
  wire [31:0] all_below4 = all_below3 | {all_below3[23:0], 8'b0};
  wire [31:0] all_below  = all_below4 | {all_below4[15:0], 16'b0};

  // Take the lowest preferred request, else the lowest of all
  wire        wrap = ~(|upper);
  wire [31:0] first = wrap ? (request & ~all_below) : (upper & ~upper_below);

  // Prefer the bits above the pick next time, which are those with a request at or below them
  assign after = wrap ? all_below : upper_below;

  // Encode the one-hot pick
  reg [4:0] encoded;

  always @(*) begin
    encoded = 5'd0;
    for (i = 0; i < 32; i = i + 1) begin
      encoded = encoded | ({5{first[i]}} & i[4:0]);
    end
  end

  assign found = |request;
  assign index = encoded;

endmodule
