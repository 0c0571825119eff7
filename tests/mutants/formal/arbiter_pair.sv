// Mutant 107: the write-back arbiter against its mutant, with results only
// where the lemmas allow them
module arbiter_pair (
  input wire         clk,
  input wire         rst_n,
  input wire         frame_start,
  input wire         pass_start,
  input wire         s3_active,
  input wire [6:0]   s3_column,
  input wire         s3_first_group,
  input wire         s3_last_group,
  input wire [1:0]   result_valid,
  input wire [1:0]   result_survive,
  input wire [11:0]  result_count,
  input wire [767:0] result_rows,
  input wire [767:0] result_bytes,
  input wire         stream_read,
  input wire [6:0]   stream_column
);
  wire [57:0] golden_ports;
  wire [57:0] mutant_ports;

  wb_arbiter_golden u_golden (
    .clk(clk), .rst_n(rst_n), .frame_start(frame_start), .pass_start(pass_start),
    .s3_active(s3_active), .s3_column(s3_column), .s3_first_group(s3_first_group), .s3_last_group(s3_last_group),
    .result_valid(result_valid), .result_survive(result_survive), .result_count(result_count),
    .result_rows(result_rows), .result_bytes(result_bytes), .stream_read(stream_read), .stream_column(stream_column),
    .wb_write(golden_ports[0]), .wb_column(golden_ports[7:1]), .wb_row(golden_ports[15:8]), .wb_byte(golden_ports[23:16]),
    .busy(golden_ports[24]), .corrected_bytes(golden_ports[40:25]), .unsolved_columns(golden_ports[56:41]));
  wb_arbiter_mutant u_mutant (
    .clk(clk), .rst_n(rst_n), .frame_start(frame_start), .pass_start(pass_start),
    .s3_active(s3_active), .s3_column(s3_column), .s3_first_group(s3_first_group), .s3_last_group(s3_last_group),
    .result_valid(result_valid), .result_survive(result_survive), .result_count(result_count),
    .result_rows(result_rows), .result_bytes(result_bytes), .stream_read(stream_read), .stream_column(stream_column),
    .wb_write(mutant_ports[0]), .wb_column(mutant_ports[7:1]), .wb_row(mutant_ports[15:8]), .wb_byte(mutant_ports[23:16]),
    .busy(mutant_ports[24]), .corrected_bytes(mutant_ports[40:25]), .unsolved_columns(mutant_ports[56:41]));
  assign golden_ports[57] = 1'b0;
  assign mutant_ports[57] = 1'b0;

  // parity of the core cycles since the last pass_start or reset
  reg cycle_odd;
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) cycle_odd <= 1'b0;
    else cycle_odd <= pass_start ? 1'b0 : !cycle_odd;
  end

  reg [1:0] reset_count = 2'd0;
  always @(posedge clk) if (reset_count != 2'd2) reset_count <= reset_count + 2'd1;
  always @* if (reset_count != 2'd2) assume (!rst_n);

  // result timing, from the two lemmas
`ifndef NO_LEMMA
  always @* if (reset_count == 2'd2 && result_valid != 2'b00) assume (!cycle_odd);
`endif

  always @* if (reset_count == 2'd2) assert (golden_ports == mutant_ports);
endmodule
