// Two frame stores on the same inputs, one given the output read address
// raw and one given it masked by out_read. The script drives the pin views
// below from the bank macros of each and gives both the same macro read data.
module store_pair (
  input wire        clk,
  input wire        rst_n,
  input wire        test_mode,
  input wire [6:0]  cfg_column_base,
  input wire        load_write,
  input wire [6:0]  load_column,
  input wire [7:0]  load_row,
  input wire [15:0] load_entry,
  input wire        wb_write,
  input wire [6:0]  wb_column,
  input wire [7:0]  wb_row,
  input wire [7:0]  wb_byte,
  input wire        stream_read,
  input wire [6:0]  stream_column,
  input wire [5:0]  stream_word,
  input wire        recheck_read,
  input wire [2:0]  recheck_group,
  input wire [5:0]  recheck_word,
  input wire        out_read,
  input wire [7:0]  out_row,
  input wire [6:0]  out_column
);
  wire [1+64+1+64+64+1+32-1:0] raw, masked;
  (* keep *) wire [16*228-1:0] pins_raw;
  (* keep *) wire [16*228-1:0] pins_masked;

  frame_store u_raw (.clk, .rst_n, .test_mode, .cfg_column_base, .load_write, .load_column, .load_row, .load_entry,
    .wb_write, .wb_column, .wb_row, .wb_byte, .stream_read, .stream_column, .stream_word,
    .stream_valid(raw[0]), .stream_data(raw[64:1]), .recheck_read, .recheck_group, .recheck_word,
    .recheck_valid(raw[65]), .recheck_west(raw[129:66]), .recheck_east(raw[193:130]),
    .out_read, .out_row(out_row), .out_column(out_column), .out_valid(raw[194]), .out_data(raw[226:195]));
  store_view u_masked (.clk, .rst_n, .test_mode, .cfg_column_base, .load_write, .load_column, .load_row, .load_entry,
    .wb_write, .wb_column, .wb_row, .wb_byte, .stream_read, .stream_column, .stream_word,
    .stream_valid(masked[0]), .stream_data(masked[64:1]), .recheck_read, .recheck_group, .recheck_word,
    .recheck_valid(masked[65]), .recheck_west(masked[129:66]), .recheck_east(masked[193:130]),
    .out_read, .out_row(out_row), .out_column(out_column), .out_valid(masked[194]), .out_data(masked[226:195]));

  // reset held for the first two cycles
  reg [1:0] reset_count = 2'd0;
  always @(posedge clk) if (reset_count != 2'd2) reset_count <= reset_count + 2'd1;
  always @* if (reset_count != 2'd2) assume (!rst_n);
  always @* begin
    if (reset_count == 2'd2) begin
      assert (raw == masked);
      assert (pins_raw == pins_masked);
    end
  end
endmodule
