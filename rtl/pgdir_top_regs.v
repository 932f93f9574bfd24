// Top configuration and status registers

module pgdir_top_regs (
  input  wire        clk,
  input  wire        rst_n,

  input  wire        reg_write,
  input  wire [7:0]  reg_addr,
  input  wire        reg_wdata,
  output reg  [31:0] reg_rdata,
  output reg         reg_mapped,

  output wire        half,
  input  wire [1:0]  format_done,
  input  wire        snoop_error,
  input  wire [5:0]  entries_used,
  input  wire [6:0]  waiting,
  input  wire [3:0]  credits
);

  localparam [7:0] ADDR_ID            = 8'h00;
  localparam [7:0] ADDR_CONTROL       = 8'h04;
  localparam [7:0] ADDR_FORMAT_ERRORS = 8'h08;
  localparam [7:0] ADDR_SNOOP_ERRORS  = 8'h0C;
  localparam [7:0] ADDR_STATUS        = 8'h10;

  reg        half_q;
  reg [15:0] format_errors;
  reg [15:0] snoop_errors;

  // Count events, saturating; a write clears and the same cycle's events count afresh
  wire [1:0]  format_events = {1'b0, format_done[0]} + {1'b0, format_done[1]};
  wire [16:0] format_sum = {1'b0, format_errors} + {15'd0, format_events};
  wire [16:0] snoop_sum = {1'b0, snoop_errors} + {16'd0, snoop_error};

  always @(posedge clk) begin
    if (!rst_n) begin
      half_q        <= 1'b0;
      format_errors <= 16'd0;
      snoop_errors  <= 16'd0;
    end else begin
      if (reg_write & (reg_addr == ADDR_CONTROL)) begin
        half_q <= reg_wdata;
      end
      if (reg_write & (reg_addr == ADDR_FORMAT_ERRORS)) begin
        format_errors <= {14'd0, format_events};
      end else if (format_sum[16]) begin
        format_errors <= 16'hFFFF;
      end else begin
        format_errors <= format_sum[15:0];
      end
      if (reg_write & (reg_addr == ADDR_SNOOP_ERRORS)) begin
        snoop_errors <= {15'd0, snoop_error};
      end else if (snoop_sum[16]) begin
        snoop_errors <= 16'hFFFF;
      end else begin
        snoop_errors <= snoop_sum[15:0];
      end
    end
  end

  // Return the addressed register
  always @(*) begin
    reg_mapped = 1'b1;
    case (reg_addr)
      ADDR_ID:            reg_rdata = 32'h5044_0100;
      ADDR_CONTROL:       reg_rdata = {31'd0, half_q};
      ADDR_FORMAT_ERRORS: reg_rdata = {16'd0, format_errors};
      ADDR_SNOOP_ERRORS:  reg_rdata = {16'd0, snoop_errors};
      ADDR_STATUS:        reg_rdata = {12'd0, credits, 1'b0, waiting, 2'd0, entries_used};
      default: begin
        reg_mapped = 1'b0;
        reg_rdata  = 32'd0;
      end
    endcase
  end

  assign half = half_q;

endmodule
