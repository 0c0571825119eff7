// Frame store whose output read address is forced to zero while out_read is
// low

module store_view (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic [6:0]  cfg_column_base,
  input  logic        load_write,
  input  logic [6:0]  load_column,
  input  logic [7:0]  load_row,
  input  logic [15:0] load_entry,
  input  logic        wb_write,
  input  logic [6:0]  wb_column,
  input  logic [7:0]  wb_row,
  input  logic [7:0]  wb_byte,
  input  logic        stream_read,
  input  logic [6:0]  stream_column,
  input  logic [5:0]  stream_word,
  output logic        stream_valid,
  output logic [63:0] stream_data,
  input  logic        recheck_read,
  input  logic [2:0]  recheck_group,
  input  logic [5:0]  recheck_word,
  output logic        recheck_valid,
  output logic [63:0] recheck_west,
  output logic [63:0] recheck_east,
  input  logic        out_read,
  input  logic [7:0]  out_row,
  input  logic [6:0]  out_column,
  output logic        out_valid,
  output logic [31:0] out_data
);

  logic [7:0] read_row;
  logic [6:0] read_column;

  assign read_row = out_read ? out_row : 8'd0;
  assign read_column = out_read ? out_column : 7'd0;

  frame_store u_frame_store (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .cfg_column_base (cfg_column_base),
    .load_write      (load_write),
    .load_column     (load_column),
    .load_row        (load_row),
    .load_entry      (load_entry),
    .wb_write        (wb_write),
    .wb_column       (wb_column),
    .wb_row          (wb_row),
    .wb_byte         (wb_byte),
    .stream_read     (stream_read),
    .stream_column   (stream_column),
    .stream_word     (stream_word),
    .stream_valid    (stream_valid),
    .stream_data     (stream_data),
    .recheck_read    (recheck_read),
    .recheck_group   (recheck_group),
    .recheck_word    (recheck_word),
    .recheck_valid   (recheck_valid),
    .recheck_west    (recheck_west),
    .recheck_east    (recheck_east),
    .out_read        (out_read),
    .out_row         (read_row),
    .out_column      (read_column),
    .out_valid       (out_valid),
    .out_data        (out_data)
  );

endmodule
