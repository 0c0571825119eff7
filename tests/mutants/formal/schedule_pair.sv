// Mutant 102: the slot schedule against its mutant on the column clock, with
// the inputs that the lemmas allow
module schedule_pair (
  input wire       clk,
  input wire       rst_n,
  input wire       pass_start,
  input wire [7:0] cfg_columns,
  input wire [6:0] cfg_column_base,
  input wire [7:0] cfg_rows,
  input wire [3:0] cfg_patterns,
  input wire       wb_busy
);
  wire golden_running;
  wire golden_pass_done;
  wire golden_slot_start;
  wire [5:0] golden_slot_cycle;
  wire [5:0] golden_word_count;
  wire golden_stream_read;
  wire [6:0] golden_stream_column;
  wire [5:0] golden_stream_word;
  wire golden_stream_buffer;
  wire golden_s1_compute;
  wire [2:0] golden_s1_group;
  wire golden_s1_buffer;
  wire [1:0] golden_buffer_read;
  wire [5:0] golden_buffer_address;
  wire [1:0] golden_buffer_valid;
  wire [5:0] golden_buffer_word;
  wire golden_s3_active;
  wire [6:0] golden_s3_column;
  wire golden_s3_first_group;
  wire golden_s3_last_group;
  slot_schedule_golden u_golden (
    .clk(clk), .rst_n(rst_n), .pass_start(pass_start), .cfg_columns(cfg_columns),
    .cfg_column_base(cfg_column_base), .cfg_rows(cfg_rows), .cfg_patterns(cfg_patterns), .wb_busy(wb_busy),
    .running(golden_running), .pass_done(golden_pass_done), .slot_start(golden_slot_start), .slot_cycle(golden_slot_cycle), .word_count(golden_word_count), .stream_read(golden_stream_read), .stream_column(golden_stream_column), .stream_word(golden_stream_word), .stream_buffer(golden_stream_buffer), .s1_compute(golden_s1_compute), .s1_group(golden_s1_group), .s1_buffer(golden_s1_buffer), .buffer_read(golden_buffer_read), .buffer_address(golden_buffer_address), .buffer_valid(golden_buffer_valid), .buffer_word(golden_buffer_word), .s3_active(golden_s3_active), .s3_column(golden_s3_column), .s3_first_group(golden_s3_first_group), .s3_last_group(golden_s3_last_group));
  wire [60:0] golden_ports = {golden_running, golden_pass_done, golden_slot_start, golden_slot_cycle, golden_word_count, golden_stream_read, golden_stream_column, golden_stream_word, golden_stream_buffer, golden_s1_compute, golden_s1_group, golden_s1_buffer, golden_buffer_read, golden_buffer_address, golden_buffer_valid, golden_buffer_word, golden_s3_active, golden_s3_column, golden_s3_first_group, golden_s3_last_group};
  wire mutant_running;
  wire mutant_pass_done;
  wire mutant_slot_start;
  wire [5:0] mutant_slot_cycle;
  wire [5:0] mutant_word_count;
  wire mutant_stream_read;
  wire [6:0] mutant_stream_column;
  wire [5:0] mutant_stream_word;
  wire mutant_stream_buffer;
  wire mutant_s1_compute;
  wire [2:0] mutant_s1_group;
  wire mutant_s1_buffer;
  wire [1:0] mutant_buffer_read;
  wire [5:0] mutant_buffer_address;
  wire [1:0] mutant_buffer_valid;
  wire [5:0] mutant_buffer_word;
  wire mutant_s3_active;
  wire [6:0] mutant_s3_column;
  wire mutant_s3_first_group;
  wire mutant_s3_last_group;
  slot_schedule_mutant u_mutant (
    .clk(clk), .rst_n(rst_n), .pass_start(pass_start), .cfg_columns(cfg_columns),
    .cfg_column_base(cfg_column_base), .cfg_rows(cfg_rows), .cfg_patterns(cfg_patterns), .wb_busy(wb_busy),
    .running(mutant_running), .pass_done(mutant_pass_done), .slot_start(mutant_slot_start), .slot_cycle(mutant_slot_cycle), .word_count(mutant_word_count), .stream_read(mutant_stream_read), .stream_column(mutant_stream_column), .stream_word(mutant_stream_word), .stream_buffer(mutant_stream_buffer), .s1_compute(mutant_s1_compute), .s1_group(mutant_s1_group), .s1_buffer(mutant_s1_buffer), .buffer_read(mutant_buffer_read), .buffer_address(mutant_buffer_address), .buffer_valid(mutant_buffer_valid), .buffer_word(mutant_buffer_word), .s3_active(mutant_s3_active), .s3_column(mutant_s3_column), .s3_first_group(mutant_s3_first_group), .s3_last_group(mutant_s3_last_group));
  wire [60:0] mutant_ports = {mutant_running, mutant_pass_done, mutant_slot_start, mutant_slot_cycle, mutant_word_count, mutant_stream_read, mutant_stream_column, mutant_stream_word, mutant_stream_buffer, mutant_s1_compute, mutant_s1_group, mutant_s1_buffer, mutant_buffer_read, mutant_buffer_address, mutant_buffer_valid, mutant_buffer_word, mutant_s3_active, mutant_s3_column, mutant_s3_first_group, mutant_s3_last_group};

  // row count at the previous edge of the column clock
  reg [7:0] cfg_rows_before;
  always @(posedge clk) cfg_rows_before <= cfg_rows;

  // a pass_start has come since the reset
  reg started;
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) started <= 1'b0;
    else if (pass_start) started <= 1'b1;
  end

  reg [1:0] reset_count = 2'd0;
  always @(posedge clk) if (reset_count != 2'd2) reset_count <= reset_count + 2'd1;
  always @* if (reset_count != 2'd2) assume (!rst_n);

  // the column clock as the top drives it, from the lemmas
`ifndef NO_LEMMA
  always @* if (reset_count == 2'd2 && rst_n && !started) assume (pass_start);
  always @* if (reset_count == 2'd2 && pass_start) assume (!golden_running);
  always @* if (reset_count == 2'd2 && !pass_start) assume (cfg_rows == cfg_rows_before);
`endif

  always @* if (reset_count == 2'd2) assert (golden_ports == mutant_ports);
endmodule
