// Output unit with the read address shown only while out_read is high, the
// only cycles in which the frame store uses it

module out_unit_view (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         out_start,
  input  logic [7:0]   cfg_columns,
  input  logic [5:0]   cfg_parity,
  input  logic [234:0] row_pass,
  input  logic [2:0]   passes_run,
  input  logic [7:0]   failed_count,
  input  logic [15:0]  unsolved_columns,
  input  logic [15:0]  corrected_bytes,
  input  logic [15:0]  trailer_dropped,
  input  logic [15:0]  trailer_length_errors,
  output logic         out_read,
  output logic [7:0]   read_row,
  output logic [6:0]   read_column,
  input  logic         store_valid,
  input  logic [31:0]  store_data,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [31:0]  out_data,
  output logic         out_sof,
  output logic         out_sor,
  output logic         out_eor,
  output logic         out_row_err,
  output logic         out_trailer,
  output logic         out_done
);

  logic [7:0] out_row;
  logic [6:0] out_column;

  out_unit u_out_unit (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .out_start             (out_start),
    .cfg_columns           (cfg_columns),
    .cfg_parity            (cfg_parity),
    .row_pass              (row_pass),
    .passes_run            (passes_run),
    .failed_count          (failed_count),
    .unsolved_columns      (unsolved_columns),
    .corrected_bytes       (corrected_bytes),
    .trailer_dropped       (trailer_dropped),
    .trailer_length_errors (trailer_length_errors),
    .out_read              (out_read),
    .out_row               (out_row),
    .out_column            (out_column),
    .store_valid           (store_valid),
    .store_data            (store_data),
    .out_valid             (out_valid),
    .out_ready             (out_ready),
    .out_data              (out_data),
    .out_sof               (out_sof),
    .out_sor               (out_sor),
    .out_eor               (out_eor),
    .out_row_err           (out_row_err),
    .out_trailer           (out_trailer),
    .out_done              (out_done)
  );

  assign read_row = out_read ? out_row : 8'd0;
  assign read_column = out_read ? out_column : 7'd0;

endmodule
