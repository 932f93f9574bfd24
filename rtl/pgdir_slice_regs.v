// Slice registers

module pgdir_slice_regs (
  input  wire        clk,
  input  wire        rst_n,

  input  wire        reg_write,
  input  wire [7:0]  reg_addr,
  input  wire [31:0] reg_wdata,
  output reg  [31:0] reg_rdata,
  output reg         reg_mapped,

  input  wire [15:0] lfsr_value,
  output wire        lfsr_load,
  output wire [15:0] lfsr_load_value,

  input  wire        ecc_corrected,
  input  wire        ecc_uncorrected,
  input  wire [7:0]  ecc_set,
  input  wire [2:0]  ecc_way,

  output wire        inject_arm,
  output wire        inject_double,
  output wire [4:0]  inject_first,
  output wire [4:0]  inject_second,
  output wire [2:0]  inject_way,
  input  wire        inject_done
);

  localparam [7:0] ADDR_ID              = 8'h00;
  localparam [7:0] ADDR_LFSR            = 8'h04;
  localparam [7:0] ADDR_ECC_CORRECTED   = 8'h08;
  localparam [7:0] ADDR_ECC_UNCORRECTED = 8'h0C;
  localparam [7:0] ADDR_ECC_LOG         = 8'h10;
  localparam [7:0] ADDR_ECC_INJECT      = 8'h14;

  localparam [31:0] SLICE_ID = 32'h50440200;

  reg [15:0] corrected_count;
  reg [15:0] uncorrected_count;
  reg        log_valid;
  reg        log_uncorrectable;
  reg [2:0]  log_way;
  reg [7:0]  log_set;
  reg [14:0] inject;

  wire write_corrected   = reg_write & (reg_addr == ADDR_ECC_CORRECTED);
  wire write_uncorrected = reg_write & (reg_addr == ADDR_ECC_UNCORRECTED);
  wire write_log         = reg_write & (reg_addr == ADDR_ECC_LOG);
  wire write_inject      = reg_write & (reg_addr == ADDR_ECC_INJECT);

  // Count lookups with errors
  // A write clears a counter, but an event in the same cycle still counts.
  always @(posedge clk) begin
    if (!rst_n) begin
      corrected_count   <= 16'd0;
      uncorrected_count <= 16'd0;
    end else begin
      if (write_corrected) begin
        corrected_count <= {15'd0, ecc_corrected};
      end else if (ecc_corrected && corrected_count != 16'hFFFF) begin
        corrected_count <= corrected_count + 16'd1;
      end
      if (write_uncorrected) begin
        uncorrected_count <= {15'd0, ecc_uncorrected};
      end else if (ecc_uncorrected && uncorrected_count != 16'hFFFF) begin
        uncorrected_count <= uncorrected_count + 16'd1;
      end
    end
  end

  // Log the last failing lookup
  always @(posedge clk) begin
    if (!rst_n) begin
      log_valid         <= 1'b0;
      log_uncorrectable <= 1'b0;
      log_way           <= 3'd0;
      log_set           <= 8'd0;
    end else if (ecc_corrected || ecc_uncorrected) begin
      log_valid         <= 1'b1;
      log_uncorrectable <= ecc_uncorrected;
      log_way           <= ecc_way;
      log_set           <= ecc_set;
    end else if (write_log) begin
      log_valid         <= 1'b0;
      log_uncorrectable <= 1'b0;
      log_way           <= 3'd0;
      log_set           <= 8'd0;
    end
  end

  // Hold the error injection request
  always @(posedge clk) begin
    if (!rst_n) begin
      inject <= 15'd0;
    end else if (write_inject) begin
      inject <= reg_wdata[14:0];
    end else if (inject_done) begin
      inject[0] <= 1'b0;
    end
  end

  assign inject_arm    = inject[0];
  assign inject_double = inject[1];
  assign inject_first  = inject[6:2];
  assign inject_second = inject[11:7];
  assign inject_way    = inject[14:12];

  // Load the LFSR
  assign lfsr_load       = reg_write & (reg_addr == ADDR_LFSR);
  assign lfsr_load_value = reg_wdata[15:0];

  // Only the low half of a write carries register bits
  wire unused_wdata = ^reg_wdata[31:16];

  // Read back
  always @(*) begin
    reg_mapped = 1'b1;
    case (reg_addr)
      ADDR_ID:              reg_rdata = SLICE_ID;
      ADDR_LFSR:            reg_rdata = {16'd0, lfsr_value};
      ADDR_ECC_CORRECTED:   reg_rdata = {16'd0, corrected_count};
      ADDR_ECC_UNCORRECTED: reg_rdata = {16'd0, uncorrected_count};
      ADDR_ECC_LOG:         reg_rdata = {15'd0, log_valid, log_uncorrectable, 4'd0, log_way, log_set};
      ADDR_ECC_INJECT:      reg_rdata = {17'd0, inject};
      default: begin
        reg_rdata  = 32'd0;
        reg_mapped = 1'b0;
      end
    endcase
  end

endmodule
