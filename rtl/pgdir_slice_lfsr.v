// Victim LFSR

module pgdir_slice_lfsr (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        step,
  input  wire        load,
  input  wire [15:0] load_value,
  output reg  [15:0] value
);

  // Shift right with taps 16, 14, 13 and 11 on bits 0, 2, 3 and 5
  wire feedback = value[0] ^ value[2] ^ value[3] ^ value[5];

  always @(posedge clk) begin
    if (!rst_n) begin
      value <= 16'hACE1;
    end else if (load) begin
      value <= (load_value == 16'd0) ? 16'd1 : load_value;
    end else if (step) begin
      value <= {feedback, value[15:1]};
    end
  end

endmodule
