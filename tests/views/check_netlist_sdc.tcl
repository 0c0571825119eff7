# Hand-off netlist with each mode's SDC, and the netlist against the layout that sign-off judged
#
# Environment: VIEWS (the views folder) and MODE, one a session:
#   func, shift_bcast or shift_serial: the netlist at the slow corner with
#     that mode's SDC; every name must match and every endpoint be timed
#   netlist: the netlist of DEF (the routed DEF) without its fill cells is
#     written to WORK and compared with the view by compare_netlists.py

foreach name {VIEWS MODE} {
  if {![info exists ::env($name)]} {
    puts "views: check_netlist_sdc FAIL: $name is not set"
    exit 2
  }
}
set views $::env(VIEWS)
set mode $::env(MODE)
set netlist $views/rs_frame_dec.v
set_thread_count 4

proc fail {view message} {
  puts "views: $view FAIL: $message"
  exit 1
}

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set srams {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}
proc read_slow_liberty {} {
  global kit srams
  read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  foreach sram $srams {
    read_liberty $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
  }
}

# Netlist against the layout's
if {$mode eq "netlist"} {
  foreach name {DEF WORK} {
    if {![info exists ::env($name)]} {
      fail rs_frame_dec.v "$name is not set"
    }
  }
  foreach file [list $netlist $::env(DEF)] {
    if {![file readable $file]} {
      fail rs_frame_dec.v "cannot read $file"
    }
  }
  file mkdir $::env(WORK)
  set layout_netlist $::env(WORK)/layout_netlist.v
  file delete $layout_netlist

  # the flow platform's LEF, as the layout was made and is judged with
  set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  foreach sram $srams {
    read_lef $platform/lef/$sram.lef
  }
  read_slow_liberty
  if {[catch {read_def $::env(DEF)} error]} {
    fail rs_frame_dec.v "read_def stopped: $error"
  }

  # Fill cells have no pins, and the view leaves them out as well. Every
  # other cell, antenna diodes and tie cells included, is compared.
  if {[catch {write_verilog -remove_cells [get_lib_cells sg13g2_fill_*] $layout_netlist} error]} {
    fail rs_frame_dec.v "write_verilog stopped: $error"
  }
  set python [expr {[info exists ::env(PYTHON)] ? $::env(PYTHON) : "python3"}]
  set compare [file join [file dirname [info script]] compare_netlists.py]
  set status [catch {exec $python $compare $netlist $layout_netlist 2>@1} output options]
  puts $output
  if {$status} {
    if {![string match "*views: *" $output]} {
      fail rs_frame_dec.v "compare_netlists.py ended without a result"
    }
    exit 1
  }
  exit 0
}

# One mode's SDC on the netlist
if {$mode ni {func shift_bcast shift_serial}} {
  puts "views: check_netlist_sdc FAIL: MODE is $mode, not func, shift_bcast, shift_serial or netlist"
  exit 2
}
set sdc $views/rs_frame_dec_$mode.sdc
set view [file tail $sdc]
foreach file [list $netlist $sdc] {
  if {![file readable $file]} {
    fail $view "cannot read $file"
  }
}
read_slow_liberty
if {[catch {read_verilog $netlist; link_design rs_frame_dec} error]} {
  fail $view "the netlist does not link: $error"
}

# Every message of read_sdc is caught: a name that matches nothing gives a
# warning (STA-0366 and its kind) and the command goes on without it, so
# any warning or error fails here.
sta::redirect_string_begin
set status [catch {read_sdc $sdc} error]
set messages [sta::redirect_string_end]
if {$status} {
  fail $view "read_sdc stopped: $error"
}
set unmatched {}
foreach line [split $messages \n] {
  if {[string trim $line] eq "" || [string match "read *generated-by:*" $line]} {
    continue
  }
  lappend unmatched [string trim $line]
}

# Unconstrained endpoints, as check_setup counts them: output ports with no
# output delay and register or macro data pins that no clocked path reaches,
# those of registers on a constant clock too. Pins held constant by case
# analysis are not endpoints, and pins with only recovery or removal checks
# are skipped. Output ports that lack a -max or a -min delay are found too.
# Input ports without a delay are not looked for: the reset pins have none
# and are bounded by set_max_delay. Any line of the report fails.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_output_delay
set report [sta::redirect_string_end]
set unconstrained {}
foreach line [split $report \n] {
  if {[string trim $line] ne ""} {
    lappend unconstrained [string trim $line]
  }
}

foreach line $unmatched {
  puts "FAIL $mode read_sdc: $line"
}
foreach line $unconstrained {
  puts "FAIL $mode check_setup: $line"
}
set endpoints [llength [sta::endpoints]]
if {[llength $unmatched] || [llength $unconstrained]} {
  fail $view "[llength $unmatched] messages from read_sdc, [llength $unconstrained] lines from check_setup"
}
puts "views: $view pass: read on rs_frame_dec.v at slow with no message, no unconstrained endpoint among $endpoints"
exit 0
