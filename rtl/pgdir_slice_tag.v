// Tag path

module pgdir_slice_tag #(
  parameter WAYS = 8
) (
  input  wire                 clk_p6,
  input  wire                 clk_p7,
  input  wire [32*WAYS-1:0]   read_words,
  input  wire [19:0]          request_tag,
  output reg  [26*WAYS-1:0]   way_data,
  output reg  [WAYS-1:0]      way_valid,
  output reg  [WAYS-1:0]      way_hit,
  output reg  [WAYS-1:0]      way_corrected,
  output reg  [WAYS-1:0]      way_uncorrectable
);

  wire [26*WAYS-1:0] read_data;
  wire [5*WAYS-1:0]  syndrome;
  wire [WAYS-1:0]    parity_error;
  reg  [26*WAYS-1:0] word_p6;
  reg  [5*WAYS-1:0]  syndrome_p6;
  reg  [WAYS-1:0]    parity_error_p6;
  wire [26*WAYS-1:0] data;
  wire [WAYS-1:0]    corrected;
  wire [WAYS-1:0]    double_error;
  wire [WAYS-1:0]    valid;
  wire [WAYS-1:0]    illegal;
  wire [WAYS-1:0]    tag_match;
  reg  [WAYS-1:0]    lowest_match;

  genvar w;
  generate
    for (w = 0; w < WAYS; w = w + 1) begin : g_way

      // Compute syndromes on the array output
      pgdir_slice_ecc_check u_check (
        .word         (read_words[32*w +: 32]),
        .syndrome     (syndrome[5*w +: 5]),
        .parity_error (parity_error[w])
      );

      assign read_data[26*w +: 26] = read_words[32*w +: 26];

      // Correct and compare
      pgdir_slice_ecc_correct u_correct (
        .word_data     (word_p6[26*w +: 26]),
        .syndrome      (syndrome_p6[5*w +: 5]),
        .parity_error  (parity_error_p6[w]),
        .data          (data[26*w +: 26]),
        .corrected     (corrected[w]),
        .uncorrectable (double_error[w])
      );

      assign valid[w]   = (data[26*w+20 +: 2] == 2'd1) | (data[26*w+20 +: 2] == 2'd2);
      assign illegal[w] = (data[26*w+20 +: 2] == 2'd3);
      assign tag_match[w] = valid[w] & (data[26*w +: 20] == request_tag);

    end
  endgenerate

  // Capture the array words
  // The check bits are not kept, because every write encodes them again.
  always @(posedge clk_p6) begin
    word_p6         <= read_data;
    syndrome_p6     <= syndrome;
    parity_error_p6 <= parity_error;
  end

  // Keep the lowest matching way
  integer way;
  reg     found;

  always @(*) begin
    lowest_match = {WAYS{1'b0}};
    found = 1'b0;
    for (way = 0; way < WAYS; way = way + 1) begin
      lowest_match[way] = tag_match[way] & ~found;
      found = found | tag_match[way];
    end
  end

  // Register the corrected set
  // The illegal state code counts as an uncorrectable error.
  always @(posedge clk_p7) begin
    way_data          <= data;
    way_valid         <= valid;
    way_hit           <= lowest_match;
    way_corrected     <= corrected;
    way_uncorrectable <= double_error | illegal;
  end

endmodule
