// Lemma for mutant 107: a trial engine gives its result in the cycle after
// slot cycle 2, whatever its inputs
module result_lemma (
  input wire         rst_n,
  input wire         slot_start,
  input wire [5:0]   slot_cycle,
  input wire         load,
  input wire         run,
  input wire         exact,
  input wire [2:0]   pattern,
  input wire [5:0]   parity,
  input wire [391:0] lambda,
  input wire [383:0] omega,
  input wire [5:0]   length,
  input wire [5:0]   erasure_count,
  input wire [234:0] row_pass,
  input wire [63:0]  word_data
);
  // core clock, one edge every two solver steps
  reg clk = 1'b0;
  always @($global_clock) clk <= !clk;

  wire result_valid;

  chien_forney u_chien_forney (
    .clk(clk), .rst_n(rst_n), .test_enable(1'b0), .slot_start(slot_start), .slot_cycle(slot_cycle),
    .load(load), .run(run), .exact(exact), .pattern(pattern), .parity(parity), .lambda(lambda),
    .omega(omega), .length(length), .erasure_count(erasure_count), .row_pass(row_pass),
    .word_data(word_data), .result_valid(result_valid), .result_pattern(), .result_survive(),
    .result_count(), .result_rows(), .result_bytes());

  // slot cycle at the last clock edge
  reg [5:0] slot_cycle_before;
  always @(posedge clk) slot_cycle_before <= slot_cycle;

  reg [1:0] reset_count = 2'd0;
  always @(posedge clk) if (reset_count != 2'd2) reset_count <= reset_count + 2'd1;
  always @* if (reset_count != 2'd2) assume (!rst_n);

`ifdef WRONG
  // the check that must fail: results after slot cycle 3
  always @* if (reset_count == 2'd2 && result_valid) assert (slot_cycle_before == 6'd3);
`else
  always @* if (reset_count == 2'd2 && result_valid) assert (slot_cycle_before == 6'd2);
`endif
endmodule
