# Clock insertion delay of a routed revision at one corner, for the chip's
# clock balancing: CORNER=slow|typ|fast, VIEWS the revision's view folder
# (its SPEF of that corner), DATABASE the routed database, REPORT the table.
# One corner a session, since with several loaded a corner's arrivals can
# take another's delays. It reports and does not judge.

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

# late arrival of a pin's rising clock edge
proc latency {pin clock} {
  with_output_to_variable text { report_arrival -digits 4 $pin }
  if {![regexp "\\($clock \\^\\) r \[-0-9.\]+:(\[-0-9.\]+)" $text -> late]} {
    error "insertion delay: no rising $clock arrival at [get_full_name $pin]: $text"
  }
  return $late
}

set out [open $::env(REPORT) w]
puts $out "Clock insertion delay of $::env(DATABASE) at the $corner corner, extracted wires,"
puts $out "from the clock pin to each sink's clock pin, rising edge, ns"
puts $out ""
puts $out [format "%-10s %-10s %6s %8s %8s %8s" clock sinks count least mean most]
foreach clock {core_clk demod_clk} {
  set pins [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins]
  foreach kind {registers SRAMs} {
    set latencies {}
    foreach pin $pins {
      set sram [string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]
      if {$sram == ($kind eq "SRAMs")} {
        lappend latencies [latency $pin $clock]
      }
    }
    if {![llength $latencies]} {
      if {$kind eq "registers"} {
        error "insertion delay: no $clock registers"
      }
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    puts $out [format "%-10s %-10s %6d %8.3f %8.3f %8.3f" $clock $kind [llength $latencies] \
      [tcl::mathfunc::min {*}$latencies] $mean [tcl::mathfunc::max {*}$latencies]]
  }
}
close $out
puts [read [open $::env(REPORT)]]
