// Output FIFO behind the core reset synchronizer, as the top level connects it.
module fifo_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic         word_valid,
  input  logic [511:0] word_data,
  input  logic [6:0]   word_bytes,
  input  logic         word_end,
  input  logic [19:0]  word_handle,
  input  logic         reserve_valid,
  input  logic [3:0]   reserve_words,
  output logic [7:0]   free_words,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [511:0] out_data,
  output logic [6:0]   out_bytes,
  output logic         out_end,
  output logic [19:0]  out_handle,
  output logic         ev_word_out,
  output logic         ev_head_out
);

  logic rst_sync_n;
  logic fifo_out_valid;

  prw_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_sync_n)
  );

  prw_out_fifo u_out_fifo (
    .clk           (clk),
    .rst_n         (rst_sync_n),
    .scan_en       (scan_en),
    .word_valid    (word_valid),
    .word_data     (word_data),
    .word_bytes    (word_bytes),
    .word_end      (word_end),
    .word_handle   (word_handle),
    .reserve_valid (reserve_valid),
    .reserve_words (reserve_words),
    .free_words    (free_words),
    .out_valid     (fifo_out_valid),
    .out_ready     (out_ready),
    .out_data      (out_data),
    .out_bytes     (out_bytes),
    .out_end       (out_end),
    .out_handle    (out_handle),
    .ev_word_out   (ev_word_out),
    .ev_head_out   (ev_head_out)
  );

  assign out_valid = fifo_out_valid & rst_sync_n;

endmodule
