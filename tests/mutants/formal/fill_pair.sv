// A frame store against one whose bank read registers take free values in
// every fill flag (bits 14, 30, 46 and 62 of each bank's word), on the same
// inputs. The script gives both the same macro read data and shows the bank
// macros' pins of each. Outside the fill flags of the stream data, each
// result must be equal whenever its valid is high, and the valids, the
// stream data's other bits and the macro pins always (with STREAM_ALL, the
// check that must fail, the stream data's fill flags too). It takes the
// frame store's assertion that reads of two kinds never meet as an
// assumption.
module fill_pair (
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
  localparam [63:0] FILL = 64'h4000_4000_4000_4000;
  wire        stream_valid_g, stream_valid_m, recheck_valid_g, recheck_valid_m, out_valid_g, out_valid_m;
  wire [63:0] stream_data_g, stream_data_m, west_g, west_m, east_g, east_m;
  wire [31:0] out_data_g, out_data_m;
  (* keep *) wire [16*228-1:0] pins_golden;
  (* keep *) wire [16*228-1:0] pins_mutant;

  frame_store u_golden (.clk, .rst_n, .test_mode, .cfg_column_base, .load_write, .load_column, .load_row, .load_entry,
    .wb_write, .wb_column, .wb_row, .wb_byte, .stream_read, .stream_column, .stream_word,
    .stream_valid(stream_valid_g), .stream_data(stream_data_g), .recheck_read, .recheck_group, .recheck_word,
    .recheck_valid(recheck_valid_g), .recheck_west(west_g), .recheck_east(east_g),
    .out_read, .out_row(out_row), .out_column(out_column), .out_valid(out_valid_g), .out_data(out_data_g));
  frame_store_mutant u_mutant (.clk, .rst_n, .test_mode, .cfg_column_base, .load_write, .load_column, .load_row, .load_entry,
    .wb_write, .wb_column, .wb_row, .wb_byte, .stream_read, .stream_column, .stream_word,
    .stream_valid(stream_valid_m), .stream_data(stream_data_m), .recheck_read, .recheck_group, .recheck_word,
    .recheck_valid(recheck_valid_m), .recheck_west(west_m), .recheck_east(east_m),
    .out_read, .out_row(out_row), .out_column(out_column), .out_valid(out_valid_m), .out_data(out_data_m));

  // reset held for the first two cycles
  reg [1:0] reset_count = 2'd0;
  always @(posedge clk) if (reset_count != 2'd2) reset_count <= reset_count + 2'd1;
  always @* if (reset_count != 2'd2) assume (!rst_n);

  // The frame store's own assertion a_one_read_port, which every bench run
  // checks: at most one kind of read in a cycle (without it, NO_ASSUME, the
  // check must fail).
`ifndef NO_ASSUME
  always @* if (rst_n) assume ($onehot0({stream_read, recheck_read, out_read}));
`endif
  always @* begin
    if (reset_count == 2'd2) begin
      assert (stream_valid_g == stream_valid_m);
      assert (recheck_valid_g == recheck_valid_m);
      assert (out_valid_g == out_valid_m);
`ifdef STREAM_ALL
      assert (stream_data_g == stream_data_m);
`else
      assert ((stream_data_g & ~FILL) == (stream_data_m & ~FILL));
`endif
      if (recheck_valid_g) begin
        assert (west_g == west_m);
        assert (east_g == east_m);
      end
      if (out_valid_g) begin
        assert (out_data_g == out_data_m);
      end
      assert (pins_golden == pins_mutant);
    end
  end
endmodule
