// Directory slice

module pgdir_slice #(
  parameter WAYS = 8
) (
  input  wire        lkp_valid,
  input  wire [38:0] lkp_data,
  output wire        lkp_credit,
  output wire        rsp_valid,
  output wire [47:0] rsp_data,
  input  wire        reg_in_valid,
  input  wire [7:0]  reg_in_data,
  output wire        reg_out_valid,
  output wire [7:0]  reg_out_data,
  input  wire        scan_en,
  input  wire [7:0]  scan_in,
  output wire [7:0]  scan_out,
  input  wire        clk,
  input  wire        rst_n
);

  localparam TAG_ARRAYS = (WAYS + 1) / 2;

  // Register the reset and the inputs
  reg        slice_rst_n;
  reg        lkp_valid_q;
  reg [38:0] lkp_data_q;
  reg        reg_in_valid_q;
  reg [7:0]  reg_in_data_q;

  always @(posedge clk) begin
    slice_rst_n <= rst_n;
  end

  always @(posedge clk) begin
    if (!slice_rst_n) begin
      lkp_valid_q    <= 1'b0;
      reg_in_valid_q <= 1'b0;
    end else begin
      lkp_valid_q    <= lkp_valid;
      reg_in_valid_q <= reg_in_valid;
    end
  end

  always @(posedge clk) begin
    lkp_data_q    <= lkp_data;
    reg_in_data_q <= reg_in_data;
  end

  // Front end
  wire        read_start;
  wire [38:0] read_lookup;
  wire        array_enable;
  wire        array_write;
  wire [7:0]  array_set;
  wire        write_enable;
  wire [7:0]  write_set;

  pgdir_slice_front u_front (
    .clk          (clk),
    .rst_n        (slice_rst_n),
    .lookup_valid (lkp_valid_q),
    .lookup_data  (lkp_data_q),
    .write_enable (write_enable),
    .write_set    (write_set),
    .lkp_credit   (lkp_credit),
    .read_start   (read_start),
    .read_lookup  (read_lookup),
    .array_enable (array_enable),
    .array_write  (array_write),
    .array_set    (array_set)
  );

  // Victim LFSR
  wire [15:0] lfsr_value;
  wire        lfsr_load;
  wire [15:0] lfsr_load_value;

  pgdir_slice_lfsr u_lfsr (
    .clk        (clk),
    .rst_n      (slice_rst_n),
    .step       (read_start),
    .load       (lfsr_load),
    .load_value (lfsr_load_value),
    .value      (lfsr_value)
  );

  // Lookup pipeline
  reg            p5_valid;
  reg            p6_valid;
  reg            p7_valid;
  reg            p8_valid;
  reg [38:0]     p5_lookup;
  reg [2:0]      p5_lfsr;
  reg [38:0]     p6_lookup;
  reg [2:0]      p6_lfsr;
  reg [38:0]     p7_lookup;
  reg [WAYS-2:0] p7_start_mask;
  reg [15:0]     p7_host_onehot;

  always @(posedge clk) begin
    if (!slice_rst_n) begin
      p5_valid <= 1'b0;
      p6_valid <= 1'b0;
      p7_valid <= 1'b0;
      p8_valid <= 1'b0;
    end else begin
      p5_valid <= read_start;
      p6_valid <= p5_valid;
      p7_valid <= p6_valid;
      p8_valid <= p7_valid;
    end
  end

  // Load p5 in every cycle, because the gated p6 registers take it only
  // behind a read
  always @(posedge clk) begin
    p5_lookup <= read_lookup;
    p5_lfsr   <= lfsr_value[2:0];
  end

  // Gate the wide stage registers
  // Each stage loads only behind a valid lookup. The update stages also load
  // in reset, so that the array clear writes zeros.
  wire clk_p6;
  wire clk_p7;
  wire clk_p8;
  wire clk_write;

  pgdir_clock_gate u_gate_p6 (
    .clk         (clk),
    .enable      (p5_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_p6)
  );

  pgdir_clock_gate u_gate_p7 (
    .clk         (clk),
    .enable      (p6_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_p7)
  );

  pgdir_clock_gate u_gate_p8 (
    .clk         (clk),
    .enable      (p7_valid | ~slice_rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_p8)
  );

  pgdir_clock_gate u_gate_write (
    .clk         (clk),
    .enable      (p8_valid | ~slice_rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_write)
  );

  always @(posedge clk_p6) begin
    p6_lookup <= p5_lookup;
    p6_lfsr   <= p5_lfsr;
  end

  // Mark the ways at or after LFSR[2:0] modulo WAYS
  // The last way is always at or after the start, so its bit is tied high at
  // the victim choice. A register for it would hold a constant, which
  // synthesis removes and the comparison with the RTL then cannot pair.
  localparam [3:0] WAY_COUNT = WAYS[3:0];

  wire [3:0]      lfsr_wide = {1'b0, p6_lfsr};
  wire [3:0]      tie_start = (lfsr_wide >= WAY_COUNT) ? lfsr_wide - WAY_COUNT : lfsr_wide;
  reg  [WAYS-2:0] start_mask;

  integer way;

  always @(*) begin
    for (way = 0; way < WAYS - 1; way = way + 1) begin
      start_mask[way] = (way[3:0] >= tie_start);
    end
  end

  // Decode the host for the sharer update and the victim stage
  always @(posedge clk_p7) begin
    p7_lookup      <= p6_lookup;
    p7_start_mask  <= start_mask;
    p7_host_onehot <= 16'd1 << p6_lookup[31:28];
  end

  // Tag arrays
  wire [64*TAG_ARRAYS-1:0] tag_read;
  wire [64*TAG_ARRAYS-1:0] tag_write_wide;
  wire [32*WAYS-1:0]       tag_write;

  generate
    if (WAYS % 2 == 1) begin : g_odd
      assign tag_write_wide = {32'd0, tag_write};
      wire unused_tag_half = ^tag_read[64*TAG_ARRAYS-1 -: 32];
    end else begin : g_even
      assign tag_write_wide = tag_write;
    end
  endgenerate

  genvar array;
  generate
    for (array = 0; array < TAG_ARRAYS; array = array + 1) begin : g_tag_array
      pgdir_sram_256x64 u_sram (
        .clk        (clk),
        .enable     (array_enable),
        .write      (array_write),
        .address    (array_set),
        .write_data (tag_write_wide[64*array +: 64]),
        .read_data  (tag_read[64*array +: 64])
      );
    end
  endgenerate

  // Sharer array
  wire [127:0]       sharer_read;
  wire [127:0]       sharer_write_wide;
  wire [16*WAYS-1:0] sharer_write;

  generate
    if (WAYS < 8) begin : g_sharer_pad
      assign sharer_write_wide = {{(128-16*WAYS){1'b0}}, sharer_write};
      wire unused_sharer_read = ^sharer_read[127:16*WAYS];
    end else begin : g_sharer_full
      assign sharer_write_wide = sharer_write;
    end
  endgenerate

  pgdir_sram_256x128 u_sharer_array (
    .clk        (clk),
    .enable     (array_enable),
    .write      (array_write),
    .address    (array_set),
    .write_data (sharer_write_wide),
    .read_data  (sharer_read)
  );

  // Tag path
  wire [26*WAYS-1:0] way_data;
  wire [WAYS-1:0]    way_valid;
  wire [WAYS-1:0]    way_hit;
  wire [WAYS-1:0]    way_corrected;
  wire [WAYS-1:0]    way_uncorrectable;

  pgdir_slice_tag #(
    .WAYS (WAYS)
  ) u_tag (
    .clk_p6            (clk_p6),
    .clk_p7            (clk_p7),
    .read_words        (tag_read[32*WAYS-1:0]),
    .request_tag       (p6_lookup[27:8]),
    .way_data          (way_data),
    .way_valid         (way_valid),
    .way_hit           (way_hit),
    .way_corrected     (way_corrected),
    .way_uncorrectable (way_uncorrectable)
  );

  // Sharer path
  wire [16*WAYS-1:0]   way_sharers;
  wire [WAYS*WAYS-1:0] not_more;

  pgdir_slice_sharer #(
    .WAYS (WAYS)
  ) u_sharer (
    .clk_p6       (clk_p6),
    .clk_p7       (clk_p7),
    .read_sharers (sharer_read[16*WAYS-1:0]),
    .way_sharers  (way_sharers),
    .not_more     (not_more)
  );

  // Victim choice
  wire [WAYS-1:0] victim;
  wire            set_full;

  pgdir_slice_victim #(
    .WAYS (WAYS)
  ) u_victim (
    .way_valid  (way_valid),
    .not_more   (not_more),
    .start_mask ({1'b1, p7_start_mask}),
    .victim     (victim),
    .set_full   (set_full)
  );

  // Update and response
  wire       inject_arm;
  wire       inject_double;
  wire [4:0] inject_first;
  wire [4:0] inject_second;
  wire [2:0] inject_way;
  wire       inject_done;
  wire       ecc_corrected;
  wire       ecc_uncorrected;
  wire [7:0] ecc_set;
  wire [2:0] ecc_way;

  pgdir_slice_update #(
    .WAYS (WAYS)
  ) u_update (
    .clk               (clk),
    .clk_p8            (clk_p8),
    .clk_write         (clk_write),
    .rst_n             (slice_rst_n),
    .p7_opcode         (p7_lookup[33:32]),
    .p7_host           (p7_lookup[31:28]),
    .p7_host_onehot    (p7_host_onehot),
    .p7_tag            (p7_lookup[27:8]),
    .p7_set            (p7_lookup[7:0]),
    .p7_entry          (p7_lookup[38:34]),
    .p8_valid          (p8_valid),
    .way_data          (way_data),
    .way_hit           (way_hit),
    .way_corrected     (way_corrected),
    .way_uncorrectable (way_uncorrectable),
    .way_sharers       (way_sharers),
    .victim            (victim),
    .set_full          (set_full),
    .inject_arm        (inject_arm),
    .inject_double     (inject_double),
    .inject_first      (inject_first),
    .inject_second     (inject_second),
    .inject_way        (inject_way),
    .inject_done       (inject_done),
    .ecc_corrected     (ecc_corrected),
    .ecc_uncorrected   (ecc_uncorrected),
    .ecc_set           (ecc_set),
    .ecc_way           (ecc_way),
    .write_enable      (write_enable),
    .write_set         (write_set),
    .tag_write         (tag_write),
    .sharer_write      (sharer_write),
    .rsp_valid         (rsp_valid),
    .rsp_data          (rsp_data)
  );

  // Register chain
  // Reads have no side effect, so reg_read is left open.
  wire        reg_write;
  wire        unused_reg_read;
  wire [7:0]  reg_addr;
  wire [31:0] reg_wdata;
  wire [31:0] reg_rdata;
  wire        reg_mapped;

  pgdir_reg_node u_reg_node (
    .clk        (clk),
    .rst_n      (slice_rst_n),
    .in_valid   (reg_in_valid_q),
    .in_data    (reg_in_data_q),
    .out_valid  (reg_out_valid),
    .out_data   (reg_out_data),
    .reg_write  (reg_write),
    .reg_read   (unused_reg_read),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata),
    .reg_mapped (reg_mapped)
  );

  pgdir_slice_regs u_regs (
    .clk             (clk),
    .rst_n           (slice_rst_n),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_rdata       (reg_rdata),
    .reg_mapped      (reg_mapped),
    .lfsr_value      (lfsr_value),
    .lfsr_load       (lfsr_load),
    .lfsr_load_value (lfsr_load_value),
    .ecc_corrected   (ecc_corrected),
    .ecc_uncorrected (ecc_uncorrected),
    .ecc_set         (ecc_set),
    .ecc_way         (ecc_way),
    .inject_arm      (inject_arm),
    .inject_double   (inject_double),
    .inject_first    (inject_first),
    .inject_second   (inject_second),
    .inject_way      (inject_way),
    .inject_done     (inject_done)
  );

  // Scan chains are stitched in the flow
  wire unused_scan_in = ^scan_in;

  assign scan_out = 8'd0;

endmodule
