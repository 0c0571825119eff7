# Worst paths of a routed stage in the flow's own timing, for comparison with sign-off
# TIMING_INPUT names the stage (5_4_eco), TIMING_OUT the folder of the reports, and
# TIMING_ENDPOINTS, if set, a file of further endpoints, one a line as "max PIN" or "min PIN".

source flow/kit.tcl
set_thread_count 4
set input $::env(TIMING_INPUT)
set out $::env(TIMING_OUT)
file mkdir $out
read_db $build/$input.odb
source $platform/setRC.tcl
source flow/scenes.tcl
source flow/parasitics.tcl
read_corner_spefs $build/$input
sram_hold_margin 0.0

report_slack_table $out/slack.txt
puts [read [open $out/slack.txt]]

# clock sources and latencies as the timer sees them in each scene
set stream [open $out/clocks.txt w]
foreach mode {func shift_bcast} {
  set_mode $mode
  foreach clock [all_clocks] {
    puts $stream "$mode [get_name $clock] period [get_property $clock period] propagated [get_property $clock is_propagated]"
  }
}
set_mode func
close $stream

# worst ten endpoints: setup at the slow corner, hold at the fast one
set fields {slew cap input_pins}
foreach {side scene} {max func_slow min func_fast max shift_slow min shift_fast} {
  set name [expr {$side eq "max" ? "setup" : "hold"}]
  set_mode [expr {[string match func_* $scene] ? "func" : "shift_bcast"}]
  set ends [sta::find_timing_paths -path_delay $side -scenes [list $scene] -group_path_count 10 \
    -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]
  set ranked [lrange [lsort -real -index 0 [lmap end $ends { list [$end slack] [$end pin] }]] 0 9]
  set table [open $out/${name}_${scene}_endpoints.txt w]
  set paths [open $out/${name}_${scene}_paths.txt w]
  close $paths
  foreach entry $ranked {
    lassign $entry slack pin
    puts $table [format "%-90s %8.4f" [get_full_name $pin] [sta::time_sta_ui $slack]]
    report_checks -path_delay $side -scenes $scene -to $pin -format full_clock_expanded \
      -fields $fields -digits 4 >> $out/${name}_${scene}_paths.txt
  }
  close $table
}
set_mode func

# sign-off's worst endpoints, if given
if {[info exists ::env(TIMING_ENDPOINTS)]} {
  set stream [open $out/listed_paths.txt w]
  close $stream
  foreach line [split [string trim [read [open $::env(TIMING_ENDPOINTS)]]] \n] {
    lassign $line side pin
    set scene [expr {$side eq "max" ? "func_slow" : "func_fast"}]
    set found [get_pins -quiet $pin]
    if {![llength $found]} {
      set found [get_ports -quiet $pin]
    }
    if {![llength $found]} {
      error "timing_compare: no pin or port $pin"
    }
    report_checks -path_delay $side -scenes $scene -to $found -format full_clock_expanded \
      -fields $fields -digits 4 >> $out/listed_paths.txt
  }
}

# Serial shift, which the flow does not repair, in a mode of its own beside
# broadcast shift: worst setup and hold of both at each corner.
set_mode shift_serial
define_scene serial_slow -mode shift_serial -liberty $slow_libs
define_scene serial_fast -mode shift_serial -liberty $fast_libs
read_sdc -mode shift_serial constraints/shift_serial.sdc
set_mode shift_serial
set_propagated_clock [all_clocks]
read_spef -corner serial_slow $build/${input}_slow.spef
read_spef -corner serial_fast $build/${input}_fast.spef
set stream [open $out/shift_modes.txt w]
puts $stream [format "%-12s %10s %10s" scene "setup WNS" "hold WNS"]
foreach scene {shift_slow serial_slow shift_fast serial_fast} {
  set found [sta::find_scene $scene]
  puts $stream [format "%-12s %10.3f %10.3f" $scene \
    [sta::time_sta_ui [sta::worst_slack_scene $found max]] [sta::time_sta_ui [sta::worst_slack_scene $found min]]]
}

# Endpoints whose slack in serial shift is below that in broadcast shift:
# the paths through the codec's muxes that the flow's repair does not see.
proc endpoint_slacks {side scene} {
  set slacks {}
  foreach end [sta::find_timing_paths -path_delay $side -scenes [list $scene] -group_path_count 10000000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint] {
    dict set slacks [get_full_name [$end pin]] [sta::time_sta_ui [$end slack]]
  }
  return $slacks
}
foreach {side broadcast serial} {max shift_slow serial_slow min shift_fast serial_fast} {
  set_mode shift_bcast
  set broadcast_slacks [endpoint_slacks $side $broadcast]
  set_mode shift_serial
  set serial_slacks [endpoint_slacks $side $serial]
  set worse {}
  dict for {pin slack} $serial_slacks {
    if {![dict exists $broadcast_slacks $pin] || $slack < [dict get $broadcast_slacks $pin] - 0.001} {
      set other [expr {[dict exists $broadcast_slacks $pin] ? [format %.3f [dict get $broadcast_slacks $pin]] : "untimed"}]
      lappend worse [list $slack $pin $other]
    }
  }
  puts $stream "$serial: [llength $worse] of [dict size $serial_slacks] endpoints below $broadcast, worst first (serial, broadcast slack)"
  foreach entry [lrange [lsort -real -index 0 $worse] 0 9] {
    lassign $entry slack pin other
    puts $stream [format "  %-80s %8.3f %8s" $pin $slack $other]
  }
}
close $stream
puts [read [open $out/shift_modes.txt]]
foreach {side scene} {max serial_slow min serial_fast} {
  set name [expr {$side eq "max" ? "setup" : "hold"}]
  report_checks -path_delay $side -scenes $scene -group_path_count 1 -format full_clock_expanded \
    -fields $fields -digits 4 > $out/${name}_${scene}_paths.txt
}
set_mode func
puts "timing_compare: reports in $out"
