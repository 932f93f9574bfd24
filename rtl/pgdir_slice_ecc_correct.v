// SEC-DED correction of a way

module pgdir_slice_ecc_correct (
  input  wire [25:0] word_data,
  input  wire [4:0]  syndrome,
  input  wire        parity_error,
  output wire [25:0] data,
  output wire        corrected,
  output wire        uncorrectable
);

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

  wire [25:0] flip;

  // Flip the data bit that the syndrome names
  genvar i;
  generate
    for (i = 0; i < 26; i = i + 1) begin : g_flip
      assign flip[i] = parity_error & (syndrome == data_position(i));
    end
  endgenerate

  assign data = word_data ^ flip;

  // Odd parity is a single error, which may sit in a check bit
  assign corrected = parity_error;

  assign uncorrectable = ~parity_error & (syndrome != 5'd0);

endmodule
