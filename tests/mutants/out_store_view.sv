// Output unit given the frame store's data only while store_valid is high:
// equal to the output unit itself exactly when it reads them in no other
// cycle.

module out_store_view (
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
  output logic [7:0]   out_row,
  output logic [6:0]   out_column,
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

  logic [31:0] shown_data;

  assign shown_data = store_data & {32{store_valid}};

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
    .store_data            (shown_data),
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

endmodule
