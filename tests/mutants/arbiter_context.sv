// Write-back arbiter with the units that time its results: the frame control
// and the clock gate that run the slot schedule, and the last stage of both
// trial engines; all other inputs are free

module arbiter_context
  import rs_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,
  input  logic           frame_start,
  input  logic           frame_loaded,
  input  logic           frame_aborted,
  input  logic           all_pass,
  input  logic [2:0]     cfg_passes,
  input  logic           recheck_done,
  input  logic           out_done,
  input  logic [7:0]     cfg_columns,
  input  logic [6:0]     cfg_column_base,
  input  logic [7:0]     cfg_rows,
  input  logic [3:0]     cfg_patterns,
  input  logic [5:0]     cfg_parity,
  input  logic [234:0]   row_pass,
  input  logic [1:0]     load,
  input  logic [1:0]     run,
  input  logic [1:0]     exact,
  input  logic [5:0]     pattern,
  input  logic [783:0]   lambda,
  input  logic [767:0]   omega,
  input  logic [11:0]    length,
  input  logic [11:0]    erasure_count,
  input  logic [127:0]   word_data,

  output logic           load_enable,
  output logic           pass_start,
  output logic           recheck_start,
  output logic           out_start,
  output logic [2:0]     passes_run,
  output logic           columns_active,
  output logic           recheck_active,
  output logic           out_active,
  output logic           running,
  output logic           pass_done,
  output logic           slot_start,
  output logic [5:0]     slot_cycle,
  output logic [5:0]     word_count,
  output logic           stream_read,
  output logic [6:0]     stream_column,
  output logic [5:0]     stream_word,
  output logic           stream_buffer,
  output logic           s1_compute,
  output logic [2:0]     s1_group,
  output logic           s1_buffer,
  output logic [1:0]     buffer_read,
  output logic [5:0]     buffer_address,
  output logic [1:0]     buffer_valid,
  output logic [5:0]     buffer_word,
  output logic           s3_active,
  output logic [6:0]     s3_column,
  output logic           s3_first_group,
  output logic           s3_last_group,
  output logic [1:0]     result_valid,
  output logic [5:0]     result_pattern,
  output logic [1:0]     result_survive,
  output logic [11:0]    result_count,
  output logic [767:0]   result_rows,
  output logic [767:0]   result_bytes,
  output logic           wb_write,
  output logic [6:0]     wb_column,
  output logic [7:0]     wb_row,
  output logic [7:0]     wb_byte,
  output logic           wb_busy,
  output logic [15:0]    corrected_bytes,
  output logic [15:0]    unsolved_columns
);

  logic columns_clk;

  frame_ctrl u_frame_ctrl (
    .clk            (clk),
    .rst_n          (rst_n),
    .frame_start    (frame_start),
    .frame_loaded   (frame_loaded),
    .frame_aborted  (frame_aborted),
    .all_pass       (all_pass),
    .cfg_passes     (cfg_passes),
    .pass_done      (pass_done),
    .recheck_done   (recheck_done),
    .out_done       (out_done),
    .load_enable    (load_enable),
    .pass_start     (pass_start),
    .recheck_start  (recheck_start),
    .out_start      (out_start),
    .passes_run     (passes_run),
    .columns_active (columns_active),
    .recheck_active (recheck_active),
    .out_active     (out_active)
  );

  // functional mode: the gate's test enable is low
  cg_wrap u_columns_gate (
    .clk         (clk),
    .enable      (columns_active),
    .test_enable (1'b0),
    .gated_clk   (columns_clk)
  );

  slot_schedule #(
    .ENGINES (2)
  ) u_schedule (
    .clk             (columns_clk),
    .rst_n           (rst_n),
    .pass_start      (pass_start),
    .cfg_columns     (cfg_columns),
    .cfg_column_base (cfg_column_base),
    .cfg_rows        (cfg_rows),
    .cfg_patterns    (cfg_patterns),
    .wb_busy         (wb_busy),
    .running         (running),
    .pass_done       (pass_done),
    .slot_start      (slot_start),
    .slot_cycle      (slot_cycle),
    .word_count      (word_count),
    .stream_read     (stream_read),
    .stream_column   (stream_column),
    .stream_word     (stream_word),
    .stream_buffer   (stream_buffer),
    .s1_compute      (s1_compute),
    .s1_group        (s1_group),
    .s1_buffer       (s1_buffer),
    .buffer_read     (buffer_read),
    .buffer_address  (buffer_address),
    .buffer_valid    (buffer_valid),
    .buffer_word     (buffer_word),
    .s3_active       (s3_active),
    .s3_column       (s3_column),
    .s3_first_group  (s3_first_group),
    .s3_last_group   (s3_last_group)
  );

  for (genvar engine = 0; engine < 2; engine++) begin : g_engine
    chien_forney u_chien_forney (
      .clk            (clk),
      .rst_n          (rst_n),
      .test_enable    (1'b0),
      .slot_start     (slot_start),
      .slot_cycle     (slot_cycle),
      .load           (load[engine]),
      .run            (run[engine]),
      .exact          (exact[engine]),
      .pattern        (pattern[3*engine +: 3]),
      .parity         (cfg_parity),
      .lambda         (lambda[392*engine +: 392]),
      .omega          (omega[384*engine +: 384]),
      .length         (length[6*engine +: 6]),
      .erasure_count  (erasure_count[6*engine +: 6]),
      .row_pass       (row_pass),
      .word_data      (word_data[64*engine +: 64]),
      .result_valid   (result_valid[engine]),
      .result_pattern (result_pattern[3*engine +: 3]),
      .result_survive (result_survive[engine]),
      .result_count   (result_count[6*engine +: 6]),
      .result_rows    (result_rows[384*engine +: 384]),
      .result_bytes   (result_bytes[384*engine +: 384])
    );
  end

  wb_arbiter #(
    .ENGINES (2)
  ) u_wb_arbiter (
    .clk              (clk),
    .rst_n            (rst_n),
    .frame_start      (frame_start),
    .pass_start       (pass_start),
    .s3_active        (s3_active),
    .s3_column        (s3_column),
    .s3_first_group   (s3_first_group),
    .s3_last_group    (s3_last_group),
    .result_valid     (result_valid),
    .result_survive   (result_survive),
    .result_count     (result_count),
    .result_rows      (result_rows),
    .result_bytes     (result_bytes),
    .stream_read      (stream_read),
    .stream_column    (stream_column),
    .wb_write         (wb_write),
    .wb_column        (wb_column),
    .wb_row           (wb_row),
    .wb_byte          (wb_byte),
    .busy             (wb_busy),
    .corrected_bytes  (corrected_bytes),
    .unsolved_columns (unsolved_columns)
  );

endmodule
