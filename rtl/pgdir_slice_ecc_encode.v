// SEC-DED check bits

module pgdir_slice_ecc_encode (
  input  wire [25:0] data,
  output wire [5:0]  check
);

  // Place data bit i at the i-th codeword position that is not a power of two
  function [4:0] data_position;
    input integer index;
    integer position;
    integer found;
    begin
      data_position = 5'd0;
      found = 0;
      for (position = 3; position < 32; position = position + 1) begin
        if ((position & (position - 1)) != 0) begin
          if (found == index) begin
            data_position = position[4:0];
          end
          found = found + 1;
        end
      end
    end
  endfunction

  function [25:0] check_mask;
    input [2:0] bit_index;
    integer index;
    reg [4:0] position;
    begin
      check_mask = 26'd0;
      for (index = 0; index < 26; index = index + 1) begin
        position = data_position(index);
        if (bit_index == 3'd5) begin
          check_mask[index] = ~^position;
        end else begin
          check_mask[index] = position[bit_index];
        end
      end
    end
  endfunction

  // Check bit 5 is the overall parity, which takes in a data bit once for
  // itself and once for each Hamming bit that covers it
  genvar k;
  generate
    for (k = 0; k < 6; k = k + 1) begin : g_check
      assign check[k] = ^(data & check_mask(k));
    end
  endgenerate

endmodule
