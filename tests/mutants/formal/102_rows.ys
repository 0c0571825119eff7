# input control and frame control as wired in the top
read_slang --ignore-assertions @GOLDEN@/rs_pkg.sv @GOLDEN@/in_ctrl.sv @GOLDEN@/frame_ctrl.sv --top in_ctrl --top frame_ctrl
read_verilog -formal -sv @DEFINES@ @FORMAL@/config_lemma.sv
hierarchy -top config_lemma
proc
flatten
write_rtlil design.il
