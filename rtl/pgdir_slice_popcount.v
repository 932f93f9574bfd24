// Sharer count of half a vector

module pgdir_slice_popcount (
  input  wire [7:0] sharers,
  output wire [3:0] count
);

  wire [7:0] pair_sum;
  wire [5:0] quad_sum;

  genvar i;
  generate
    for (i = 0; i < 4; i = i + 1) begin : g_pair
      assign pair_sum[2*i +: 2] = {1'b0, sharers[2*i]} + {1'b0, sharers[2*i+1]};
    end
    for (i = 0; i < 2; i = i + 1) begin : g_quad
      assign quad_sum[3*i +: 3] = {1'b0, pair_sum[4*i +: 2]} + {1'b0, pair_sum[4*i+2 +: 2]};
    end
  endgenerate

  assign count = {1'b0, quad_sum[2:0]} + {1'b0, quad_sum[5:3]};

endmodule
