# slot schedule against its mutant on the column clock
read_slang --ignore-assertions -G ENGINES=2 @GOLDEN@/rs_pkg.sv @GOLDEN@/slot_schedule.sv --top slot_schedule
rename slot_schedule slot_schedule_golden
read_slang --ignore-assertions -G ENGINES=2 @MUTANT@/rs_pkg.sv @MUTANT@/slot_schedule.sv --top slot_schedule
rename slot_schedule slot_schedule_mutant
read_verilog -formal -sv @DEFINES@ @FORMAL@/schedule_pair.sv
hierarchy -top schedule_pair
proc
flatten
write_rtlil design.il
