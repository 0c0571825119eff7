// Lemma for mutant 102: input control and frame control as in the top, all
// other inputs free
module config_lemma (
  input wire        clk,
  input wire        rst_n,
  input wire        fifo_valid,
  input wire [15:0] fifo_data,
  input wire        demod_reset_request,
  input wire        all_pass,
  input wire        pass_done,
  input wire        recheck_done,
  input wire        out_done
);
  wire        load_enable;
  wire        frame_start;
  wire        frame_loaded;
  wire        frame_aborted;
  wire [2:0]  cfg_passes;
  wire [7:0]  cfg_rows;
  wire        pass_start;
  wire        columns_active;

  in_ctrl u_in_ctrl (
    .clk                 (clk),
    .rst_n               (rst_n),
    .fifo_valid          (fifo_valid),
    .fifo_data           (fifo_data),
    .fifo_pop            (),
    .load_enable         (load_enable),
    .demod_reset_request (demod_reset_request),
    .frame_start         (frame_start),
    .frame_loaded        (frame_loaded),
    .frame_aborted       (frame_aborted),
    .cfg_columns         (),
    .cfg_parity          (),
    .cfg_rows            (cfg_rows),
    .cfg_passes          (cfg_passes),
    .cfg_patterns        (),
    .cfg_erasures        (),
    .cfg_column_base     (),
    .trailer_dropped     (),
    .trailer_length_errors (),
    .load_write          (),
    .load_column         (),
    .load_row            (),
    .load_entry          (),
    .status_write        (),
    .status_row          (),
    .status_pass         ()
  );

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
    .recheck_start  (),
    .out_start      (),
    .passes_run     (),
    .columns_active (columns_active),
    .recheck_active (),
    .out_active     ()
  );

  reg [1:0] reset_count = 2'd0;
  reg [7:0] cfg_rows_before;
  always @(posedge clk) begin
    if (reset_count != 2'd2) reset_count <= reset_count + 2'd1;
    cfg_rows_before <= cfg_rows;
  end
  always @* if (reset_count != 2'd2) assume (!rst_n);

  // lemma: the row count holds through a column pass after its first cycle
`ifdef WRONG
  // the check that must fail: the row count also holds outside column passes
  always @* if (reset_count == 2'd2 && !columns_active) assert (cfg_rows == cfg_rows_before);
`else
  always @* if (reset_count == 2'd2 && columns_active && !pass_start) assert (cfg_rows == cfg_rows_before);
`endif
endmodule
