# result stage of one trial engine
read_slang --ignore-assertions @GOLDEN@/rs_pkg.sv @GOLDEN@/cg_wrap.sv @GOLDEN@/gf_inverse.sv @GOLDEN@/chien_forney.sv @FORMAL@/clock_gate_model.sv --top chien_forney
read_verilog -formal -sv @DEFINES@ @FORMAL@/result_lemma.sv
hierarchy -top result_lemma
proc
flatten
write_rtlil design.il
