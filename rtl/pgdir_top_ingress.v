// Request channel input stage

module pgdir_top_ingress (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        enable,
  input  wire        half,

  input  wire        req_valid,
  output wire        req_ready,
  input  wire [95:0] req_data,

  input  wire        consume,
  output wire        out_valid,
  output wire [9:0]  out_key,
  output wire [42:0] out_fields,
  output wire        out_format_error
);

  reg        ready_q;
  reg        main_valid;
  reg [95:0] main_data;
  reg        skid_valid;
  reg [95:0] skid_data;
  wire       skid_clk;

  wire transfer = req_valid & ready_q;
  wire main_free = ~main_valid | consume;
  wire skid_load = transfer & ~main_free;
  wire skid_valid_next = skid_valid ? ~main_free : skid_load;

  // Hold the flow control state
  always @(posedge clk) begin
    if (!rst_n) begin
      ready_q    <= 1'b0;
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      ready_q    <= enable & ~skid_valid_next;
      skid_valid <= skid_valid_next;
      if (main_free) begin
        main_valid <= skid_valid | transfer;
      end
    end
  end

  // Load the input register from the skid buffer first. The format check of the half-independent
  // fields is made on the loaded word and held beside it, so that the transaction table's consume
  // decision, which feeds back into main_free, does not wait for it.
  wire [95:0] load_data = skid_valid ? skid_data : req_data;
  wire        load_format_error = (load_data[21:20] == 2'd3) | (|load_data[31:22]) | (|load_data[95:63]);
  reg         format_error_q;

  always @(posedge clk) begin
    if (main_free) begin
      main_data      <= load_data;
      format_error_q <= load_format_error;
    end
  end

  // Skid buffer loads only under back-pressure
  pgdir_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always @(posedge skid_clk) begin
    skid_data <= req_data;
  end

  // Check the format: the held check, and the page's half against the control register, which
  // software may change while a request waits
  wire [30:0] page = main_data[62:32];

  assign out_format_error = format_error_q | (page[30] != half);

  assign req_ready  = ready_q;
  assign out_valid  = main_valid;
  assign out_key    = page[9:0];
  assign out_fields = {page[30:10], main_data[21:0]};

endmodule
