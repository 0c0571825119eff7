// Proof stub of the 512 x 64 bank macro. Its read data is a free value that
// the proof script shares between the two frame stores, and its pins are
// shown for comparison. The kit's model of the macro reads A_ADDR only in a
// cycle with A_MEN high, so the address is shown only then (unless
// ADDRESS_ALWAYS, the check that must fail).
module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);
  (* keep *) logic [63:0] proof_data;
  (* keep *) logic [227:0] proof_pins;
  assign A_DOUT = proof_data;

`ifdef ADDRESS_ALWAYS
  assign proof_pins = {A_MEN, A_WEN, A_REN, A_ADDR, A_DIN, A_DLY, A_BM,
                       A_BIST_CLK, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN};
`else
  assign proof_pins = {A_MEN, A_WEN, A_REN, A_MEN ? A_ADDR : 9'd0, A_DIN, A_DLY, A_BM,
                       A_BIST_CLK, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN};
`endif
endmodule
