# frame store with the output read address raw against masked by out_read
read_slang --ignore-assertions @DEFINES@ @GOLDEN@/rs_pkg.sv @GOLDEN@/ram_512x64.sv @GOLDEN@/bank_if.sv @GOLDEN@/store_spine.sv @GOLDEN@/frame_store.sv @HERE@/store_view.sv @FORMAL@/macro_pins.sv --top frame_store --top store_view
read_verilog -formal -sv @FORMAL@/store_pair.sv
hierarchy -top store_pair
proc
flatten
@CONNECT@
setundef -undriven -anyseq
opt_clean
write_rtlil design.il
