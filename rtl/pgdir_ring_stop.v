// Register ring stop

module pgdir_ring_stop (
  input  wire       clk,
  input  wire       core_rst_n,
  input  wire       ring_clk,
  input  wire       ring_rst_n,
  input  wire       ring_in_valid,
  input  wire [7:0] ring_in_data,
  output wire       ring_out_valid,
  output wire [7:0] ring_out_data,
  output wire       chain_out_valid,
  output wire [7:0] chain_out_data,
  input  wire       chain_in_valid,
  input  wire [7:0] chain_in_data
);

  wire [1:0] ring_phase;
  wire [1:0] core_phase;
  wire       ring_clear;
  wire       core_clear;
  wire       ring_run;
  wire       core_run;

  wire        take_enable;
  wire [2:0]  take_byte;
  wire [7:0]  take_data;
  wire        take_commit;
  wire        take_full;
  wire [47:0] request_frame;
  wire        request_done;
  wire        request_empty;

  wire        return_enable;
  wire [2:0]  return_byte;
  wire [7:0]  return_data;
  wire        return_commit;
  wire        return_full;
  wire [47:0] response_frame;
  wire        response_done;
  wire        response_empty;

  // Reset handshake, one per clock domain
  pgdir_ring_handshake u_ring_handshake (
    .clk            (ring_clk),
    .rst_n          (ring_rst_n),
    .far_phase      (core_phase),
    .phase          (ring_phase),
    .clear_pointers (ring_clear),
    .run            (ring_run)
  );

  pgdir_ring_handshake u_core_handshake (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .far_phase      (ring_phase),
    .phase          (core_phase),
    .clear_pointers (core_clear),
    .run            (core_run)
  );

  // Ring side
  pgdir_ring_link u_link (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .run            (ring_run),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .take_enable    (take_enable),
    .take_byte      (take_byte),
    .take_data      (take_data),
    .take_commit    (take_commit),
    .take_full      (take_full),
    .response_frame (response_frame),
    .response_done  (response_done),
    .response_empty (response_empty)
  );

  // Requests from the ring to the core
  pgdir_ring_fifo u_request_fifo (
    .write_clk    (ring_clk),
    .write_rst_n  (ring_rst_n),
    .write_clear  (ring_clear),
    .write_enable (take_enable),
    .write_byte   (take_byte),
    .write_data   (take_data),
    .write_commit (take_commit),
    .write_full   (take_full),
    .read_clk     (clk),
    .read_rst_n   (core_rst_n),
    .read_clear   (core_clear),
    .read_frame   (request_frame),
    .read_done    (request_done),
    .read_empty   (request_empty)
  );

  // Responses from the core to the ring
  pgdir_ring_fifo u_response_fifo (
    .write_clk    (clk),
    .write_rst_n  (core_rst_n),
    .write_clear  (core_clear),
    .write_enable (return_enable),
    .write_byte   (return_byte),
    .write_data   (return_data),
    .write_commit (return_commit),
    .write_full   (return_full),
    .read_clk     (ring_clk),
    .read_rst_n   (ring_rst_n),
    .read_clear   (ring_clear),
    .read_frame   (response_frame),
    .read_done    (response_done),
    .read_empty   (response_empty)
  );

  // Chain side
  pgdir_ring_chain u_chain (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .run             (core_run),
    .chain_out_valid (chain_out_valid),
    .chain_out_data  (chain_out_data),
    .chain_in_valid  (chain_in_valid),
    .chain_in_data   (chain_in_data),
    .request_frame   (request_frame),
    .request_done    (request_done),
    .request_empty   (request_empty),
    .return_enable   (return_enable),
    .return_byte     (return_byte),
    .return_data     (return_data),
    .return_commit   (return_commit),
    .return_full     (return_full)
  );

endmodule
