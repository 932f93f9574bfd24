// Sharer path

module pgdir_slice_sharer #(
  parameter WAYS = 8
) (
  input  wire                   clk_p6,
  input  wire                   clk_p7,
  input  wire [16*WAYS-1:0]     read_sharers,
  output reg  [16*WAYS-1:0]     way_sharers,
  output wire [WAYS*WAYS-1:0]   not_more
);

  wire [8*WAYS-1:0]    half_count;
  reg  [8*WAYS-1:0]    half_count_p6;
  wire [5*WAYS-1:0]    count;

  genvar i;
  genvar j;
  generate
    for (i = 0; i < WAYS; i = i + 1) begin : g_way

      // Count each half of the vector on the array output
      pgdir_slice_popcount u_count_low (
        .sharers (read_sharers[16*i +: 8]),
        .count   (half_count[8*i +: 4])
      );

      pgdir_slice_popcount u_count_high (
        .sharers (read_sharers[16*i+8 +: 8]),
        .count   (half_count[8*i+4 +: 4])
      );

      // Add the halves
      assign count[5*i +: 5] = {1'b0, half_count_p6[8*i +: 4]} + {1'b0, half_count_p6[8*i+4 +: 4]};

      // Register the order of every pair of counts
      // A count never exceeds its own, so the diagonal is tied high. A
      // register there would hold a constant, which synthesis removes and the
      // comparison with the RTL then cannot pair.
      for (j = 0; j < WAYS; j = j + 1) begin : g_pair
        if (j == i) begin : g_self
          assign not_more[WAYS*i+j] = 1'b1;
        end else begin : g_other
          reg order;

          always @(posedge clk_p7) begin
            order <= (count[5*i +: 5] <= count[5*j +: 5]);
          end

          assign not_more[WAYS*i+j] = order;
        end
      end

    end
  endgenerate

  // Capture the sharer vectors and half counts
  // The count is split over cycles 5 and 6 to keep the array output path
  // short. way_sharers is read in cycle 7 as well, because the next lookup
  // loads these registers two cycles later at the earliest.
  always @(posedge clk_p6) begin
    way_sharers   <= read_sharers;
    half_count_p6 <= half_count;
  end

endmodule
