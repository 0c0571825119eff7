# Release 1.1, frame-good flag: the patched layout as a database, its
# wiring and antenna checks, and its timing on extracted wires, with the
# slack of every path through the fix's spares.
#
# Inputs (environment): BUILD (revision A's flow folder, for the kit),
# FIX_OUTPUT (this level's folder, with 7_1_metal_fix.def and
# reports/spares_used.tsv), REVISION (a or b: b times with revision B's
# hold uncertainty and transition limit).
# Writes $FIX_OUTPUT/7_1_metal_fix.odb, its SPEF at three corners and
# reports/{slack.txt,patch_paths.tsv,electrical.txt,antennas.txt}.

source flow/kit.tcl
set output $::env(FIX_OUTPUT)
set revision $::env(REVISION)
set reports $output/reports
foreach lef $lefs {
  read_lef $lef
}
read_def $output/7_1_metal_fix.def
set block [ord::get_db_block]
write_db $output/7_1_metal_fix.odb

set antennas [check_antennas -report_file $reports/antennas.txt]
puts "metal_check: $antennas antenna violations"
set faults [check_wiring]
puts "metal_check: $faults wiring faults"

source $platform/setRC.tcl
source flow/timing_classes.tcl
source flow/scenes.tcl
source flow/parasitics.tcl
if {$revision eq "b"} {
  foreach mode {func shift_bcast} {
    set_mode $mode
    source eco/constraints/revision_b.sdc
  }
  set_mode func
  set hold_uncertainty 0.06
} else {
  set hold_uncertainty 0.04
}
write_corner_spefs $output/7_1_metal_fix
read_corner_spefs $output/7_1_metal_fix
foreach mode {func shift_bcast} {
  set_mode $mode
  set_clock_uncertainty -hold $hold_uncertainty $::sram_clock_pins
}
set_mode func
report_slack_table $reports/slack.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt

# Worst setup and hold slack through the output of each spare of the fix,
# and of 1.0's w31 gate, in each scene.
proc path_slack {pin scene delay} {
  sta::redirect_string_begin
  report_checks -through [get_pins $pin] -path_delay $delay -scenes $scene -digits 3
  set text [sta::redirect_string_end]
  if {![regexp {(-?[0-9.]+)\s+slack} $text -> slack]} {
    error "metal_check: no $delay path through $pin in $scene"
  }
  return $slack
}
set out [open $reports/patch_paths.tsv w]
puts $out "# worst slack in ns through each spare of the frame-good fix (eco/metal_check.tcl)"
puts $out "gate\tspare\tpin\t[join [lmap scene $scenes {format "%s_setup\t%s_hold" $scene $scene}] \t]"
foreach line [lrange [split [string trim [read [open $reports/spares_used.tsv]]] \n] 2 end] {
  lassign [split $line \t] gate spare master
  set pin [expr {[string match *mux2* $master] || [string match *buf* $master] ? "X" : "Y"}]
  set row [list $gate $spare $pin]
  foreach scene $scenes {
    lappend row [path_slack $spare/$pin $scene max] [path_slack $spare/$pin $scene min]
  }
  puts $out [join $row \t]
}
# and through 1.0's w31 gate, whose inputs the fix moved
set row [list w31_gate _27412_ Y]
foreach scene $scenes {
  lappend row [path_slack _27412_/Y $scene max] [path_slack _27412_/Y $scene min]
}
puts $out [join $row \t]
close $out
puts [read [open $reports/slack.txt]]
puts [read [open $reports/patch_paths.tsv]]
if {$antennas > 0 || $faults > 0} {
  puts "metal_check: FAIL"
  exit 3
}
