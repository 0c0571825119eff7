# frame control, column clock gate and slot schedule as wired in the top, with the parity of the cycles since pass_start
read_slang --ignore-assertions -G ENGINES=2 @GOLDEN@/rs_pkg.sv @GOLDEN@/slot_schedule.sv --top slot_schedule
read_slang --ignore-assertions @GOLDEN@/rs_pkg.sv @GOLDEN@/frame_ctrl.sv @GOLDEN@/cg_wrap.sv @FORMAL@/clock_gate_model.sv --top frame_ctrl --top cg_wrap
read_verilog -formal -sv @DEFINES@ @FORMAL@/slot_parity_lemma.sv
hierarchy -top slot_parity_lemma
proc
flatten
write_rtlil design.il
