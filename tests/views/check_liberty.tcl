# Liberty view of the block at one corner against the flat timing of its routed database
#
# Environment: VIEWS (the views folder), DATABASE (the routed .odb),
# CORNER (slow, typ or fast), SIDE (flat, model or compare) and WORK (a
# scratch folder for the derived SDC, the wrapper and the slack tables).
# Each side runs in its own session, one corner a session: with several
# corners loaded, the model takes the slow corner's delays. The compare
# side reads the two tables and prints the 'views:' line.

foreach name {VIEWS DATABASE CORNER SIDE WORK} {
  if {![info exists ::env($name)]} {
    puts "views: check_liberty FAIL: $name is not set"
    exit 2
  }
}
set views $::env(VIEWS)
set corner $::env(CORNER)
set side $::env(SIDE)
set work $::env(WORK)
set_thread_count 4
file mkdir $work

set library $views/rs_frame_dec_$corner.lib
set func_sdc $views/rs_frame_dec_func.sdc
set flat_table $work/flat_$corner.txt
set model_table $work/model_$corner.txt
set reference_file $work/reference_$corner.txt

proc fail {message} {
  puts "views: [file tail $::library] FAIL: $message"
  exit 1
}

# Tolerance on each port's slack, ns
#
# Both sides see ideal ports: the derived SDCs leave out set_driving_cell,
# as timing_model.tcl did, so every input and clock port has a slew of 0,
# the first index of the model's slew axes. Those lookups fall on a
# characterised point and add only the rounding of the table values to
# five decimals (0.01 ps).
# The output loads (0.010 and 0.020 pF) fall between the model's first two
# load indices, 0.0024 and 0.0936 pF, and are interpolated linearly. Every
# output port is driven by sg13g2_buf_4 (the flat side fails otherwise),
# whose own delay tables at all three corners are linear in load from 0.001
# to 0.0936 pF, so the model's chord reproduces the driver exactly. What bends is the
# port wire: at about 50 ohms (the SPEF's port nets) its whole Elmore term
# at 0.020 pF is 1 ps, and only its departure from a straight line enters.
# The reference pins' arrivals are carried over to six decimals (0.001 ps).
# Clock reconvergence pessimism removal is off on the flat side, because
# the model has no common clock path to credit (the flat output paths get
# up to 0.22 ns of it).
# The terms add to about 1 ps; the tolerance is five times that, and a
# hundredth of the 0.5 ns fault that the damaged-copy test plants.
set tolerance 0.005

# Deriving the SDCs
#
# Both sides take the func SDC without its set_driving_cell lines, and time
# the reset pins with set_max_delay counting clock latency: the model folds
# the latency of each register's clock into its setup arcs, so a bound that
# ignores latency would compare the flat path with a different figure. The
# model side also leaves out what has no meaning at a lone instance: the
# design name and the exceptions between inner cells. It keeps the derates:
# the model's clock-to-output arcs are written without them (5% optimistic
# at both ends when they are left out) and its setup and hold arcs with
# them, which set_timing_derate does not touch. A -reference_pin becomes that pin's flat
# clock arrival, added to an input delay and taken off an output delay:
# the late arrival for -max input delays and -min output delays, the early
# one otherwise, as the timer takes them.
proc sdc_commands {file} {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
  set commands {}
  set command ""
  set in [open $file]
  while {[gets $in line] >= 0} {
    if {$command eq "" && ([string trim $line] eq "" || [string match "#*" [string trim $line]])} {
      continue
    }
    append command $line \n
    if {[info complete $command] && ![string match {*\\} [string trimright $line]]} {
      lappend commands [string map [list "\\\n" " "] [string trim $command]]
      set command ""
    }
  }
  close $in
  if {$command ne ""} {
    fail "$file ends inside a command"
  }
  return $commands
}

proc derive_sdc {source target side references} {
  set known {current_design create_clock set_clock_uncertainty set_propagated_clock
    set_input_delay set_output_delay set_max_delay set_false_path set_load
    set_driving_cell set_case_analysis set_timing_derate set_max_transition}
  set out [open $target w]
  foreach command [sdc_commands $source] {
    set name [lindex [split $command] 0]
    if {$name ni $known} {
      fail "unparsed SDC command: [string range $command 0 120]"
    }
    if {$name eq "set_driving_cell"} {
      continue
    }
    if {$name eq "set_max_delay" && [string match "*-ignore_clock_latency*" $command]
        && ![string match "*get_cells*" $command] && ![string match "*get_pins*" $command]} {
      set command [string map {"-ignore_clock_latency" ""} $command]
    }
    if {$side eq "model"} {
      if {$name eq "current_design"} {
        continue
      }
      if {$name in {set_input_delay set_output_delay}} {
        set command [move_reference $command $references]
      }
      if {[string match "*get_cells*" $command] || [string match "*get_pins*" $command]} {
        if {$name ni {set_max_delay set_false_path}} {
          fail "inner object in a port constraint: [string range $command 0 120]"
        }
        continue
      }
    }
    puts $out $command
  }
  close $out
}

proc move_reference {command references} {
  if {![regexp {^(set_(?:input|output)_delay) ([-0-9.]+) (.*)$} $command -> name delay rest]} {
    fail "unparsed port delay: [string range $command 0 120]"
  }
  if {![regexp {^(.*)-reference_pin \[get_pins \{([^\}]+)\}\](.*)$} $rest -> before pin after]} {
    return $command
  }
  if {![dict exists $references $pin]} {
    fail "no flat arrival for reference pin $pin"
  }
  set late [expr {$name eq "set_input_delay" ? "-max" : "-min"}]
  set arrival [dict get $references $pin [expr {[string match "*$late *" $rest] ? "late" : "early"}]]
  # an input's data leaves the pin at its delay after the reference
  # clock; an output's data is captured by the reference clock, which
  # comes its arrival later than the edge at the model's clock pin
  set sign [expr {$name eq "set_input_delay" ? 1 : -1}]
  return "$name [format %.6f [expr {$delay + $sign * $arrival}]] $before$after"
}

# Worst slack at each port
#
# Inputs are timed from the port and outputs to it. A path counts where it
# ends at a timing check or at an output delay; paths that a set_max_delay
# ends at an inner pin with no check (the reset pins reach muxes that case
# analysis shuts) are no arc of the model and are left out on both sides.
proc worst_slack {port min_max} {
  set direction [get_property $port direction]
  set option [expr {$direction eq "input" ? "-from" : "-to"}]
  set worst ""
  foreach end [find_timing_paths $option $port -path_delay $min_max \
                 -group_path_count 1000000 -endpoint_path_count 1] {
    if {[$end is_unconstrained]} {
      continue
    }
    if {!([$end is_check] || [$end is_output_delay] || [$end is_latch_check]
          || [$end is_data_check] || [$end is_gated_clock]
          || ([$end is_path_delay] && [port_check_end $end]))} {
      continue
    }
    set slack [sta::time_sta_ui [$end slack]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# a set_max_delay path counts where a check against a clock or an output port ends it
proc port_check_end {end} {
  if {[[$end pin] is_top_level_port]} {
    return 1
  }
  return [expr {[$end target_clk] ne "NULL" && [$end target_clk] ne ""}]
}

proc write_slack_table {file} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set out [open $file w]
  puts $out "# port direction setup_ns hold_ns (- untimed)"
  foreach port [lsort -command compare_names [get_ports *]] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$direction in {power ground}} {
      continue
    }
    if {$name in $clock_ports} {
      puts $out "$name $direction clock clock"
      continue
    }
    set value [sta::pin_sim_logic_value [sta::get_port_pin $port]]
    if {$value in {0 1}} {
      puts $out "$name $direction constant constant"
      continue
    }
    set setup [worst_slack $port max]
    set hold [worst_slack $port min]
    puts $out [format "%s %s %s %s" $name $direction \
      [expr {$setup eq "" ? "-" : [format %.4f $setup]}] \
      [expr {$hold eq "" ? "-" : [format %.4f $hold]}]]
  }
  close $out
}

proc compare_names {a b} {
  string compare [get_full_name $a] [get_full_name $b]
}

# the kit's Liberty of the corner, cells and SRAMs
proc read_kit_liberty {corner} {
  set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
  if {![dict exists {slow 1 typ 1 fast 1} $corner]} {
    fail "unknown corner $corner"
  }
  set files [dict get {
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
    typ {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
  } $corner]
  read_liberty $kit/sg13g2_stdcell/lib/[lindex $files 0].lib
  foreach sram {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
    read_liberty $kit/sg13g2_sram/lib/${sram}_[lindex $files 1].lib
  }
}

# Flat side
if {$side eq "flat"} {
  if {[catch {
    foreach file [list $::env(DATABASE) $views/rs_frame_dec_$corner.spef $func_sdc] {
      if {![file readable $file]} {
        fail "cannot read $file"
      }
    }
    file delete $flat_table $reference_file
    read_kit_liberty $corner
    read_db $::env(DATABASE)
    read_spef $views/rs_frame_dec_$corner.spef
    derive_sdc $func_sdc $work/flat_$corner.sdc flat {}
    read_sdc $work/flat_$corner.sdc
    set ::sta_crpr_enabled 0

    # clock arrivals at the reference pins of the port delays
    set out [open $reference_file w]
    foreach command [sdc_commands $func_sdc] {
      if {[regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} $command -> pin]} {
        dict set references $pin 1
      }
    }
    foreach pin [dict keys $references] {
      set vertex [lindex [[get_pins $pin] vertices] 0]
      set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
      set late [sta::vertex_worst_arrival_path_rf $vertex rise max]
      if {$early eq "NULL" || $late eq "NULL"} {
        fail "no clock arrival at reference pin $pin"
      }
      puts $out [list $pin [format %.6f [sta::time_sta_ui [$early arrival]]] [format %.6f [sta::time_sta_ui [$late arrival]]]]
    }
    close $out

    # the tolerance below rests on these drivers' linear first load segment
    foreach port [get_ports -filter "direction == output"] {
      foreach pin [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == output"] {
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {$master ne "sg13g2_buf_4"} {
          fail "[get_full_name $port] is driven by $master, for which the tolerance was not derived"
        }
      }
    }

    write_slack_table $flat_table
  } error]} {
    fail "flat side stopped: $error"
  }
  puts "flat $corner: wrote $flat_table"
  exit 0
}

# Model side: one instance of the block in a wrapper with the same ports
if {$side eq "model"} {
  if {[catch {
    file delete $model_table
    if {![file readable $library]} {
      fail "cannot read $library"
    }
    if {![file readable $reference_file]} {
      fail "no reference arrivals: run the flat side first"
    }
    set references {}
    set in [open $reference_file]
    while {[gets $in line] >= 0} {
      if {[llength $line] != 3} {
        fail "unparsed line in $reference_file: $line"
      }
      lassign $line pin early late
      dict set references $pin early $early
      dict set references $pin late $late
    }
    close $in

    read_liberty $library
    set cells [get_lib_cells -quiet */rs_frame_dec]
    if {[llength $cells] != 1} {
      fail "no cell rs_frame_dec in $library"
    }
    set buses {}
    set scalars {}
    foreach port [get_lib_pins -of_objects $cells] {
      set direction [get_property $port direction]
      if {$direction ni {input output}} {
        fail "port [get_name $port] is $direction"
      }
      if {[$port is_bus_bit]} {
        if {![regexp {^(.+)\[([0-9]+)\]$} [get_name $port] -> bus bit]} {
          fail "unparsed bus bit [get_name $port]"
        }
        dict lappend buses $bus $bit
        dict set bus_direction $bus $direction
      } else {
        dict set scalars [get_name $port] $direction
      }
    }
    set wrapper $work/model_top_$corner.v
    set out [open $wrapper w]
    set names [concat [dict keys $scalars] [dict keys $buses]]
    puts $out "module rs_frame_dec_model_top ([join $names {, }]);"
    dict for {name direction} $scalars {
      puts $out "  $direction $name;"
    }
    set connections {}
    dict for {bus bits} $buses {
      set bits [lsort -integer -decreasing $bits]
      puts $out "  [dict get $bus_direction $bus] \[[lindex $bits 0]:[lindex $bits end]\] $bus;"
      lappend connections ".$bus\({[join [lmap bit $bits {string cat $bus \[ $bit \]}] {, }]})"
    }
    foreach name [dict keys $scalars] {
      lappend connections ".$name\($name\)"
    }
    puts $out "  rs_frame_dec u_block ([join $connections {, }]);"
    puts $out "endmodule"
    close $out
    read_verilog $wrapper
    link_design rs_frame_dec_model_top

    derive_sdc $func_sdc $work/model_$corner.sdc model $references
    read_sdc $work/model_$corner.sdc
    write_slack_table $model_table
  } error]} {
    fail "model side stopped: $error"
  }
  puts "model $corner: wrote $model_table"
  exit 0
}

# Comparison of the two tables
if {$side ne "compare"} {
  fail "SIDE is $side, not flat, model or compare"
}
proc read_table {file} {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
  set table {}
  set in [open $file]
  while {[gets $in line] >= 0} {
    if {[string match "#*" $line]} {
      continue
    }
    if {[llength $line] != 4 || [lindex $line 1] ni {input output}} {
      fail "unparsed line in $file: $line"
    }
    foreach value [lrange $line 2 3] {
      if {$value ni {- clock constant} && ![string is double -strict $value]} {
        fail "unparsed line in $file: $line"
      }
    }
    dict set table [lindex $line 0] [lrange $line 1 3]
  }
  close $in
  if {![dict size $table]} {
    fail "$file has no ports"
  }
  return $table
}
set flat [read_table $flat_table]
set model [read_table $model_table]

set faults {}
set worst_difference 0.0
set worst_port ""
set compared 0
dict for {port row} $flat {
  lassign $row direction flat_setup flat_hold
  if {![dict exists $model $port]} {
    lappend faults "$port: in the database, not in the Liberty view"
    continue
  }
  lassign [dict get $model $port] model_direction model_setup model_hold
  if {$direction ne $model_direction} {
    lappend faults "$port: $direction in the database, $model_direction in the Liberty view"
    continue
  }
  if {$flat_setup eq "clock"} {
    continue
  }
  # a constant port has no arc on the flat side and must have none in the model
  if {$flat_setup eq "constant"} {
    if {$model_setup ni {- constant} || $model_hold ni {- constant}} {
      lappend faults "$port: constant in the database, timed in the Liberty view"
    }
    continue
  }
  if {$flat_setup eq "-" && $flat_hold eq "-"} {
    lappend faults "$port: no arc in the database"
  }
  if {$model_setup eq "-" && $model_hold eq "-"} {
    lappend faults "$port: no arc in the Liberty view"
    continue
  }
  foreach check {setup hold} flat_slack [list $flat_setup $flat_hold] model_slack [list $model_setup $model_hold] {
    if {$flat_slack eq "-" && $model_slack eq "-"} {
      continue
    }
    if {$flat_slack eq "-" || $model_slack eq "-" || ![string is double -strict $model_slack]} {
      lappend faults "$port: $check slack $flat_slack in the database, $model_slack in the Liberty view"
      continue
    }
    incr compared
    set difference [expr {$model_slack - $flat_slack}]
    if {abs($difference) > abs($worst_difference)} {
      set worst_difference $difference
      set worst_port "$port $check"
    }
    if {abs($difference) > $tolerance} {
      lappend faults [format "%s: %s slack %.4f in the database, %.4f in the Liberty view (%+.4f ns)" \
        $port $check $flat_slack $model_slack $difference]
    }
  }
}
dict for {port row} $model {
  if {![dict exists $flat $port]} {
    lappend faults "$port: in the Liberty view, not in the database"
  }
}

foreach fault $faults {
  puts "FAIL $corner $fault"
}
set summary [format "%d slacks of %d ports, worst difference %+.4f ns at %s, tolerance %.3f ns" \
  $compared [dict size $flat] $worst_difference $worst_port $tolerance]
if {[llength $faults]} {
  puts "views: [file tail $library] FAIL: [llength $faults] faults; $summary"
  exit 1
}
puts "views: [file tail $library] pass: $summary"
exit 0
