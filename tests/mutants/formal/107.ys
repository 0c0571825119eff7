# write-back arbiter against its mutant. Registers and memories without a
# reset power up at 0 in both designs, and an index out of range reads 0.
read_slang --ignore-assertions -G ENGINES=2 @GOLDEN@/rs_pkg.sv @GOLDEN@/wb_arbiter.sv --top wb_arbiter
rename wb_arbiter wb_arbiter_golden
read_slang --ignore-assertions -G ENGINES=2 @MUTANT@/rs_pkg.sv @MUTANT@/wb_arbiter.sv --top wb_arbiter
rename wb_arbiter wb_arbiter_mutant
read_verilog -formal -sv @DEFINES@ @FORMAL@/arbiter_pair.sv
hierarchy -top arbiter_pair
proc
flatten
memory_collect
memory_map
techmap
opt -fast
setundef -zero
setundef -init -zero
write_rtlil design.il
