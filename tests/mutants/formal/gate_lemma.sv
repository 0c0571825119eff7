// Lemmas for mutant 102: frame control, column clock gate and slot schedule
// as in the top, all other inputs free
module gate_lemma (
  input wire       rst_n,
  input wire       frame_start_next,
  input wire       frame_loaded_next,
  input wire       frame_aborted_next,
  input wire       all_pass_next,
  input wire [2:0] cfg_passes_next,
  input wire       recheck_done_next,
  input wire       out_done_next,
  input wire [7:0] cfg_columns_next,
  input wire [6:0] cfg_column_base_next,
  input wire [7:0] cfg_rows_next,
  input wire [3:0] cfg_patterns_next,
  input wire       wb_busy_next
);
  // core clock, one edge every two solver steps
  reg clk = 1'b0;
  always @($global_clock) clk <= !clk;

  // inputs change at the rising edge only, as the registers that drive them in the top
  reg       frame_start;
  reg       frame_loaded;
  reg       frame_aborted;
  reg       all_pass;
  reg [2:0] cfg_passes;
  reg       recheck_done;
  reg       out_done;
  reg [7:0] cfg_columns;
  reg [6:0] cfg_column_base;
  reg [7:0] cfg_rows;
  reg [3:0] cfg_patterns;
  reg       wb_busy;
  always @(posedge clk) begin
    frame_start <= frame_start_next;
    frame_loaded <= frame_loaded_next;
    frame_aborted <= frame_aborted_next;
    all_pass <= all_pass_next;
    cfg_passes <= cfg_passes_next;
    recheck_done <= recheck_done_next;
    out_done <= out_done_next;
    cfg_columns <= cfg_columns_next;
    cfg_column_base <= cfg_column_base_next;
    cfg_rows <= cfg_rows_next;
    cfg_patterns <= cfg_patterns_next;
    wb_busy <= wb_busy_next;
  end

  wire       pass_start;
  wire       pass_done;
  wire       columns_active;
  wire       columns_clk;
  wire [5:0] slot_cycle;
  wire       running;

  frame_ctrl u_frame_ctrl (
    .clk(clk), .rst_n(rst_n), .frame_start(frame_start), .frame_loaded(frame_loaded),
    .frame_aborted(frame_aborted), .all_pass(all_pass), .cfg_passes(cfg_passes),
    .pass_done(pass_done), .recheck_done(recheck_done), .out_done(out_done),
    .load_enable(), .pass_start(pass_start), .recheck_start(), .out_start(), .passes_run(),
    .columns_active(columns_active), .recheck_active(), .out_active());
  cg_wrap u_columns_gate (.clk(clk), .enable(columns_active), .test_enable(1'b0), .gated_clk(columns_clk));
  slot_schedule u_schedule (
    .clk(columns_clk), .rst_n(rst_n), .pass_start(pass_start), .cfg_columns(cfg_columns),
    .cfg_column_base(cfg_column_base), .cfg_rows(cfg_rows), .cfg_patterns(cfg_patterns), .wb_busy(wb_busy),
    .running(running), .pass_done(pass_done), .slot_start(), .slot_cycle(slot_cycle), .word_count(),
    .stream_read(), .stream_column(), .stream_word(), .stream_buffer(), .s1_compute(), .s1_group(), .s1_buffer(),
    .buffer_read(), .buffer_address(), .buffer_valid(), .buffer_word(), .s3_active(), .s3_column(),
    .s3_first_group(), .s3_last_group());

  reg columns_active_before;
  always @(posedge clk) columns_active_before <= columns_active;

  reg [1:0] reset_count = 2'd0;
  always @(posedge clk) if (reset_count != 2'd2) reset_count <= reset_count + 2'd1;
  always @* if (reset_count != 2'd2) assume (!rst_n);

  // lemmas: a pass starts with the schedule stopped, and the column clock
  // runs without a gap from pass_start to the end of the pass
`ifdef WRONG
  // the check that must fail: the schedule is stopped one cycle after pass_start
  always @* if (reset_count == 2'd2 && columns_active && !pass_start) assert (!running);
`else
  always @* if (reset_count == 2'd2 && pass_start) assert (!running);
  always @* if (reset_count == 2'd2 && columns_active && !pass_start) assert (columns_active_before);
`endif
endmodule
