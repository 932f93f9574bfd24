// Passing bus stages

module pgdir_pass_bus (
  input  wire         clk,
  input  wire         scan_en,
  input  wire         in_valid,
  input  wire [527:0] in_data,
  output wire         out_valid,
  output wire [527:0] out_data
);

  // None of the stages is reset, so the bus keeps running through a core reset
  reg         stage_west_valid;
  reg         stage_middle_valid;
  reg         stage_east_valid;
  reg [527:0] stage_west_data;
  reg [527:0] stage_middle_data;
  reg [527:0] stage_east_data;

  wire west_clk;
  wire middle_clk;
  wire east_clk;

  // Gate each stage on the valid bit of the stage before it
  pgdir_clock_gate u_gate_west (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (west_clk)
  );

  pgdir_clock_gate u_gate_middle (
    .clk         (clk),
    .enable      (stage_west_valid),
    .test_enable (scan_en),
    .gated_clk   (middle_clk)
  );

  pgdir_clock_gate u_gate_east (
    .clk         (clk),
    .enable      (stage_middle_valid),
    .test_enable (scan_en),
    .gated_clk   (east_clk)
  );

  // Move the valid bits every cycle
  always @(posedge clk) begin
    stage_west_valid <= in_valid;
    stage_middle_valid <= stage_west_valid;
    stage_east_valid <= stage_middle_valid;
  end

  // Load the data stages
  always @(posedge west_clk) begin
    stage_west_data <= in_data;
  end

  always @(posedge middle_clk) begin
    stage_middle_data <= stage_west_data;
  end

  always @(posedge east_clk) begin
    stage_east_data <= stage_middle_data;
  end

  assign out_valid = stage_east_valid;
  assign out_data = stage_east_data;

endmodule
