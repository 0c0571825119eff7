# Revision B limits over revision A's, in every mode

# hold uncertainty on both clocks: 60 ps in place of 40 ps
set_clock_uncertainty -hold 0.06 [get_clocks {core_clk demod_clk}]

# max transition on data nets: 0.75 ns in place of 1.2 ns; clock nets keep 0.5 ns
set_max_transition 0.75 [current_design]
