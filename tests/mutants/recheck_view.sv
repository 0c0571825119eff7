// Row recheck given the spines' results only while recheck_valid is high:
// equal to the recheck itself exactly when it reads them in no other cycle.

module recheck_view
  import rs_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        frame_start,
  input  logic        recheck_start,
  input  logic [7:0]  cfg_rows,
  input  logic [7:0]  cfg_columns,
  output logic        recheck_read,
  output logic [2:0]  recheck_group,
  output logic [5:0]  recheck_word,
  input  logic        recheck_valid,
  input  logic [63:0] recheck_west,
  input  logic [63:0] recheck_east,
  output logic        status_write,
  output logic [5:0]  status_word,
  output logic [3:0]  status_pass,
  output logic        recheck_done
);

  logic [63:0] shown_west;
  logic [63:0] shown_east;

  assign shown_west = recheck_west & {64{recheck_valid}};
  assign shown_east = recheck_east & {64{recheck_valid}};

  recheck u_recheck (
    .clk           (clk),
    .rst_n         (rst_n),
    .frame_start   (frame_start),
    .recheck_start (recheck_start),
    .cfg_rows      (cfg_rows),
    .cfg_columns   (cfg_columns),
    .recheck_read  (recheck_read),
    .recheck_group (recheck_group),
    .recheck_word  (recheck_word),
    .recheck_valid (recheck_valid),
    .recheck_west  (shown_west),
    .recheck_east  (shown_east),
    .status_write  (status_write),
    .status_word   (status_word),
    .status_pass   (status_pass),
    .recheck_done  (recheck_done)
  );

endmodule
