// Reset synchronizer

module pgdir_reset_sync (
  input  wire clk,
  input  wire async_rst_n,
  output wire sync_rst_n
);

  reg stage1;
  reg stage2;

  // Assert at once, release on the second clock edge
  always @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  assign sync_rst_n = stage2;

endmodule
