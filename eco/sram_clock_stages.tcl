# Late arrival of the rising core clock at each stage of the SRAM clock
# branch (the output of each sram_clock_* buffer and each SRAM's clock pin)
# of one routed revision at one corner, from its hand-off SPEF of that
# corner: CORNER=slow|typ|fast, VIEWS, DATABASE, REPORT. One corner a
# session. It reports and does not judge; eco/compare_stages.py sets two
# revisions' tables side by side.

set corner $::env(CORNER)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set_thread_count 4
set files [dict get {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  typ {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
} $corner]
read_liberty $kit/sg13g2_stdcell/lib/[lindex $files 0].lib
foreach sram {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${sram}_[lindex $files 1].lib
}
read_db $::env(DATABASE)
read_spef $::env(VIEWS)/rs_frame_dec_$corner.spef
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# late arrival and slew of a pin's rising core clock edge
proc stage {pin} {
  with_output_to_variable text { report_arrival -digits 4 $pin }
  if {![regexp {\(core_clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
    error "SRAM clock stages: no rising core_clk arrival at [get_full_name $pin]: $text"
  }
  set slew [get_property $pin slew_max]
  return [list $late $slew]
}

# each stage's clock input: the net among its inputs on the branch or the clock port
proc fed_by {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL"} {
      set name [$net getName]
      if {[string match sram_clock_* $name] || $name eq "core_clk"} {
        return $name
      }
    }
  }
  error "SRAM clock stages: [$inst getName] has no clock input on the branch"
}

set block [ord::get_db_block]
set pins {}
set inputs {}
foreach net [$block getNets] {
  if {[string match sram_clock_* [$net getName]]} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        lappend inputs [fed_by [$iterm getInst]]
      }
    }
  }
}
set sram_pins [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -filter "name == A_CLK"]
if {[llength $pins] == 0 || [llength $sram_pins] == 0} {
  error "SRAM clock stages: no sram_clock_* driver or no SRAM clock pin"
}

set out [open $::env(REPORT) w]
puts $out "# SRAM clock branch of $::env(DATABASE), $corner corner, extracted wires:"
puts $out "# pin, the net it drives (an SRAM's own), the net that feeds its stage, late arrival (ns), slew (ns)"
foreach pin [concat $pins $sram_pins] input [concat $inputs [lmap pin $sram_pins {get_full_name [get_nets -of_objects $pin]}]] {
  lassign [stage $pin] late slew
  set net [get_full_name [get_nets -of_objects $pin]]
  puts $out [format "%s\t%s\t%s\t%.4f\t%.4f" [get_full_name $pin] $net $input $late $slew]
}
close $out
puts "SRAM clock stages: [expr {[llength $pins] + [llength $sram_pins]}] pins written to $::env(REPORT)"
