# frame store against its bank read registers with free fill flags
read_slang --ignore-assertions @DEFINES@ @GOLDEN@/rs_pkg.sv @GOLDEN@/ram_512x64.sv @GOLDEN@/bank_if.sv @GOLDEN@/store_spine.sv @GOLDEN@/frame_store.sv @MUTANT@/bank_if.sv @MUTANT@/frame_store.sv @FORMAL@/macro_pins.sv --top frame_store --top frame_store_mutant
read_verilog -formal -sv @DEFINES@ @FORMAL@/fill_pair.sv
hierarchy -top fill_pair
proc
flatten
@CONNECT@
setundef -undriven -anyseq
opt_clean
write_rtlil design.il
