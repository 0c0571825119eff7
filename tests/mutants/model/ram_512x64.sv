// Proof model of the 512 x 64 bank wrapper: as rtl/ram_512x64.sv, but the
// macro sees address 0 while it is not enabled. The kit's model of the macro
// reads A_ADDR only in a cycle with A_MEN high, so a proof with this model
// holds for the macro too.

module ram_512x64 (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        enable,
  input  logic        write,
  input  logic        read,
  input  logic [8:0]  address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask,
  output logic [63:0] read_data
);

  logic [63:0] macro_data;

  // macro
  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (enable),
    .A_WEN       (write),
    .A_REN       (read),
    .A_ADDR      (enable ? address : 9'd0),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_data),
    .A_BM        (write_mask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  assign read_data = macro_data & {64{~test_mode}};

endmodule
