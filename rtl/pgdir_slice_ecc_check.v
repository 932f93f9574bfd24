// SEC-DED syndrome of a way word

module pgdir_slice_ecc_check (
  input  wire [31:0] word,
  output wire [4:0]  syndrome,
  output wire        parity_error
);

  wire [5:0] expected;

  pgdir_slice_ecc_encode u_encode (
    .data  (word[25:0]),
    .check (expected)
  );

  assign syndrome = expected[4:0] ^ word[30:26];

  // Compare the stored parity with the parity that the data and stored
  // check bits would give
  assign parity_error = expected[5] ^ word[31] ^ (^syndrome);

endmodule
