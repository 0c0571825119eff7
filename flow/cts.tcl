# Clock trees from the south-centre pins, SRAM clocks on an early branch, repair at both corners

source flow/kit.tcl
read_db $build/3_2_place.odb
read_sdc constraints/func.sdc
source $platform/setRC.tcl
source flow/timing_classes.tcl
source flow/row_fill.tcl
set reports $build/reports
file mkdir $reports

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal Metal1-Metal5 -clock Metal2-Metal5
set_dont_use {
  sg13g2_sdf* sg13g2_dlh* sg13g2_dll* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold
  sg13g2_ebufn_* sg13g2_einvn_* sg13g2_dlygate* sg13g2_dfrbp_2
  sg13g2_buf_1 sg13g2_inv_1
}

# The fences end here. The legal placer keeps every other cell out of a
# fence, so the tree's buffers for the channel and key-equation registers,
# and the delay cells at the SRAM inputs, would stand hundreds of um from
# their loads. Their boxes stay, in a file too, for the row fill reports.
set fences {}
set out [open $reports/fences.txt w]
foreach region [$block getRegions] {
  set box [lindex [$region getBoundaries] 0]
  lappend fences [$region getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  puts $out [lrange $fences end-1 end]
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}
close $out

# Tie cells beside their loads
# Registers without a reset have it tied high, and placement's repair
# merged their ties into buffer trees across the die: one tie drove 4,888
# reset pins through 1,192 buffers and inverters, on wires that ran round
# the SRAM stacks. The trees go, and each load gets a tie cell of its own.
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}
set tie_trees 0
set tree_cells 0
set ties [lmap inst [$block getInsts] {
  if {[string match sg13g2_tie* [[$inst getMaster] getName]]} { set inst } else continue
}]
foreach tie $ties {
  # the spare cells' ties hold unloaded gates and stay as placed
  if {[$tie isDoNotTouch]} continue
  set master [[$tie getMaster] getName]
  set tie_net [output_net $tie]
  if {$tie_net eq "NULL"} continue
  set pending [list $tie_net 0]
  set cells {}
  set leaves {}
  while {[llength $pending]} {
    set pending [lassign $pending net inverted]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set kind [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $kind] || [string match sg13g2_inv_* $kind]} {
        lappend cells $inst
        lappend pending [output_net $inst] [expr {$inverted ^ [string match sg13g2_inv_* $kind]}]
      } else {
        lappend leaves $iterm $inverted
      }
    }
  }
  if {![llength $cells]} continue
  set opposite_net ""
  foreach {iterm inverted} $leaves {
    if {$inverted && $opposite_net eq ""} {
      set high [expr {$master eq "sg13g2_tielo"}]
      set opposite [odb::dbInst_create $block [$db findMaster [expr {$high ? "sg13g2_tiehi" : "sg13g2_tielo"}]] [$tie getName]_opposite]
      $opposite setLocation {*}[$tie getLocation]
      $opposite setPlacementStatus PLACED
      set opposite_net [odb::dbNet_create $block [$tie getName]_opposite_output]
      [$opposite findITerm [expr {$high ? "L_HI" : "L_LO"}]] connect $opposite_net
    }
    $iterm disconnect
    $iterm connect [expr {$inverted ? $opposite_net : $tie_net}]
  }
  foreach inst $cells {
    set net [output_net $inst]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
  incr tie_trees
  incr tree_cells [llength $cells]
}
puts "cts: $tree_cells buffers and inverters removed behind $tie_trees tie cells"
repair_tie_fanout -separation 1

# A buffer at each signal port, where placement's repair left none: the
# scan inputs and outputs, and in_ready straight from its register.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set port_buffers 0
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$port getName] in $clock_ports} continue
  set iterms [$net getITerms]
  set kinds [lmap iterm $iterms { string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName] }]
  if {[llength $iterms] == 1 && [lindex $kinds 0]} continue
  set name port_buffer_[string map {[ _ ] {}} [$port getName]]
  set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_4] $name]
  set box [[lindex [$port getBPins] 0] getBBox]
  $buffer setLocation [expr {max([[$block getCoreArea] xMin], min([$box xMin], [[$block getCoreArea] xMax] - 5000))}] \
    [expr {max([[$block getCoreArea] yMin], min([$box yMin], [[$block getCoreArea] yMax] - 5000))}]
  $buffer setPlacementStatus PLACED
  # The port keeps its net, which bears its name: the netlist would join
  # an inner net of that name to the port.
  set inner [odb::dbNet_create $block ${name}_inner]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $inner
  }
  if {[$port getIoType] eq "OUTPUT"} {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm X] connect $net
  } else {
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $inner
  }
  incr port_buffers
}
puts "cts: $port_buffers port buffers added"
detailed_placement

# SRAM clock pins off their nets
# The tree builder balances every sink, and ignores latencies set on pins,
# so the SRAMs would be clocked with the registers. They leave the clock
# nets here and get a branch of their own once the register trees stand.
set sram_nets {}
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    set pin [$inst findITerm A_CLK]
    dict set sram_nets $inst [$pin getNet]
    $pin disconnect
  }
}

# register trees
# IHP's Liberty allows a fanout of 8, on clock nets too.
clock_tree_synthesis -sink_clustering_size 8 -max_skew 0.15
report_cts -out_file $reports/cts.txt

# new cells of the SRAM branch
set added {}
proc new_buffer {master name input x y} {
  global db block dbu added
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  set width [[$inst getMaster] getWidth]
  $inst setLocation [expr {round($x * $dbu) - $width / 2}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_output]
  $output setSigType CLOCK
  [$inst findITerm X] connect $output
  lappend added $inst
  return $output
}

# Repeaters from a point along a horizontal then a vertical run, evenly
# spaced at most step um apart; the last stands at the end point. Long
# steps of strong buffers give the least latency: a stage costs about
# 0.15 ns at the slow corner, wire or not.
proc repeaters {input from to step prefix} {
  lassign $from x0 y0
  lassign $to x1 y1
  set run_x [expr {abs($x1 - $x0)}]
  set length [expr {$run_x + abs($y1 - $y0)}]
  set count [expr {max(1, int(ceil($length / $step)))}]
  set net $input
  for {set k 1} {$k <= $count} {incr k} {
    set along [expr {$length * $k / $count}]
    if {$along <= $run_x} {
      set x [expr {$x0 + ($x1 > $x0 ? $along : -$along)}]
      set y $y0
    } else {
      set x $x1
      set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * ($along - $run_x)}]
    }
    set net [new_buffer sg13g2_buf_16 ${prefix}_$k $net $x $y]
  }
  return $net
}

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# SRAM pins by channel: the two SRAMs of a facing pair have their clock pins
# across one channel, on the same clock net.
set groups {}
dict for {inst net} $sram_nets {
  lassign [centre [[$inst findITerm A_CLK] getBBox]] x y
  set found -1
  for {set g 0} {$g < [llength $groups]} {incr g} {
    set group [lindex $groups $g]
    if {[dict get $group net] eq $net && abs([dict get $group x] - $x) < 20 && abs([dict get $group y] - $y) < 120} {
      set found $g
      break
    }
  }
  if {$found < 0} {
    lappend groups [dict create net $net x $x y $y insts [list $inst]]
  } else {
    set group [lindex $groups $found]
    dict lappend group insts $inst
    dict set group y [expr {([dict get $group y] + $y) / 2.0}]
    lset groups $found $group
  }
}

# The root stands at the core_clk pin, the clock of every SRAM net.
set port [$block findBTerm core_clk]
set port_net [$port getNet]
lassign [centre [[lindex [$port getBPins] 0] getBBox]] root_x root_y
set core [$block getCoreArea]
set root_y [expr {[$core yMin] / double($dbu) + 2.0}]
set root_net [new_buffer sg13g2_buf_8 sram_clock_root $port_net $root_x $root_y]

# Each channel is entered from its end nearer the clock pin, where a tap
# buffer drives a leaf buffer between the two clock pins; a gated pair gets
# a copy of its clock gate ahead of the leaf. Taps on one side share a
# vertical run of repeaters just outside the macros, one at the height of
# each channel.
set branches {}
foreach group $groups {
  set box [[lindex [dict get $group insts] 0] getBBox]
  set left [expr {[$box xMin] / double($dbu)}]
  set right [expr {[$box xMax] / double($dbu)}]
  if {abs($left - $root_x) < abs($right - $root_x)} {
    set run_x [expr {$left - 8.0}]
    set tap_x [expr {$left + 8.0}]
  } else {
    set run_x [expr {$right + 8.0}]
    set tap_x [expr {$right - 8.0}]
  }
  dict set group tap_x $tap_x
  dict lappend branches [expr {round($run_x)}] $group
}
set gates 0
dict for {run_x members} $branches {
  set members [lsort -real -index [expr {[lsearch [lindex $members 0] y] + 1}] $members]
  set net $root_net
  set at [list $root_x $root_y]
  set side [expr {$run_x < $root_x ? "west" : "east"}]
  foreach group $members {
    set y [dict get $group y]
    set prefix sram_clock_${side}_[expr {round($y)}]
    set net [repeaters $net $at [list $run_x $y] 800.0 $prefix]
    set at [list $run_x $y]
    set leaf [new_buffer sg13g2_buf_8 ${prefix}_tap $net [dict get $group tap_x] $y]
    set driver [[dict get $group net] getFirstOutput]
    if {$driver ne "NULL"} {
      set gate [$driver getInst]
      set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_sram]
      foreach pin {GATE SCE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set width [[$copy getMaster] getWidth]
      $copy setLocation [expr {round([dict get $group x] * $dbu) - 2 * $width}] [expr {round($y * $dbu)}]
      $copy setPlacementStatus PLACED
      [$copy findITerm CLK] connect $leaf
      set leaf [odb::dbNet_create $block ${prefix}_gated]
      $leaf setSigType CLOCK
      [$copy findITerm GCLK] connect $leaf
      lappend added $copy
      incr gates
    }
    set leaf [new_buffer sg13g2_buf_8 ${prefix}_leaf $leaf [dict get $group x] $y]
    foreach inst [dict get $group insts] {
      [$inst findITerm A_CLK] connect $leaf
    }
  }
}
puts "cts: SRAM branch of [llength $added] cells ($gates clock gate copies) for [dict size $sram_nets] SRAMs in [llength $groups] channels"

detailed_placement
estimate_parasitics -placement

# Delays before a tree: a cell between a clock pin's net and all its loads
# but the SRAM branch, placed at the pin.
proc delay_tree {port master} {
  global db block dbu added root_y
  set port_net [[$block findBTerm $port] getNet]
  set loads [lmap iterm [$port_net getITerms] {
    if {[[$iterm getInst] getName] ne "sram_clock_root"} { set iterm } else continue
  }]
  set name ${port}_delay_[llength [lsearch -all [lmap inst $added { $inst getName }] ${port}_delay_*]]
  set delayed [odb::dbNet_create $block ${name}_output]
  $delayed setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $delayed
  }
  set cell [odb::dbInst_create $block [$db findMaster $master] $name]
  set pin [lindex [[$block findBTerm $port] getBPins] 0]
  lassign [centre [$pin getBBox]] x
  $cell setLocation [expr {round($x * $dbu)}] [expr {round($root_y * $dbu)}]
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $port_net
  [$cell findITerm X] connect $delayed
  lappend added $cell
  detailed_placement
  estimate_parasitics -placement
}

# Lead of the SRAM clocks over the registers at the slow corner, against the
# registers' mean latency. Where it falls short of 1.0 ns, buffers go in
# front of the register tree's root, one at a time.
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
proc sram_latency {} {
  set latest 0.0
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -filter "name == A_CLK"] {
    set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
  }
  return $latest
}
for {set delays 0} {1} {incr delays} {
  set lead [expr {[mean_clock_arrival core_clk] - [sram_latency]}]
  puts [format "cts: SRAM clocks lead the registers' mean by %.3f ns, %d buffers before the register tree" $lead $delays]
  if {$lead >= 1.0 || $delays == 12} break
  delay_tree core_clk sg13g2_buf_8
}

# In the shift modes one tester clock drives both pins, and the crossings
# are timed for hold: demod_clk's tree is delayed to within 0.3 ns of
# core_clk's, so that hold repair pads no crossing by the trees' difference.
for {set delays 0} {1} {incr delays} {
  set gap [expr {[mean_clock_arrival core_clk] - [mean_clock_arrival demod_clk]}]
  puts [format "cts: demod_clk registers %.3f ns before core_clk's, %d cells before the tree" $gap $delays]
  if {$gap <= 0.3 || $delays == 12} break
  delay_tree demod_clk [expr {$gap > 0.9 ? "sg13g2_dlygate4sd3_1" : "sg13g2_buf_8"}]
}

# The SRAM branch and the delays before the register tree stay as built.
set_dont_touch $added
foreach inst $added {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set_dont_touch [$iterm getNet]
    }
  }
}

# SRAM clock arrivals at the slow corner, against the registers' mean
set mean [mean_clock_arrival core_clk]
set out [open $reports/cts_sram_clocks.txt w]
puts $out [format "%-62s %8s %8s %8s" "SRAM clock pin, slow corner" "latency" "lead" "slew"]
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -filter "name == A_CLK"] {
  puts $out [format "%-62s %8.3f %8.3f %8.3f" [get_full_name $pin] [get_property $pin arrival_max_rise] \
    [expr {$mean - [get_property $pin arrival_max_rise]}] [get_property $pin slew_max_rise]]
}
puts $out [format "%-62s %8.3f" "core_clk registers, mean latency" $mean]
close $out

# repair at both corners, in func and shift_bcast
source flow/scenes.tcl

estimate_parasitics -placement

# Electrical repair: in the shift modes scan_en is free and gets its tree.
repair_design -case_ports
puts "cts: scan_en drives [llength [[[$block findBTerm scan_en] getNet] getITerms]] pins"

# Setup repair only where a scene misses the margin: with nothing to mend,
# the repair still resizes thousands of cells, which fills the key-equation
# rows kept for revision B.
set worst [tcl::mathfunc::min {*}[lmap scene $scenes { sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] max] }]]
puts [format "cts: worst setup slack %.3f ns before repair" $worst]
if {$worst < 0.05} {
  repair_timing -setup -setup_margin 0.05
}

# Hold repair may use delay cells.
set_dont_use {
  sg13g2_sdf* sg13g2_dlh* sg13g2_dll* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold
  sg13g2_ebufn_* sg13g2_einvn_* sg13g2_dfrbp_2 sg13g2_buf_1 sg13g2_inv_1
}
set existing {}
foreach inst [$block getInsts] {
  dict set existing [$inst getName] 1
}
repair_timing -hold -hold_margin 0.05
detailed_placement
check_placement
estimate_parasitics -placement

# Cells of hold repair, and those whose output reaches an SRAM pin through
# hold cells alone
set hold_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $existing [$inst getName]]} {
    dict set hold_cells $inst [[$inst getMaster] getName]
  }
}
proc reaches_sram {inst} {
  global hold_cells
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      set next [$load getInst]
      if {[$next isBlock] || ($next ne $inst && [dict exists $hold_cells $next] && [reaches_sram $next])} {
        return 1
      }
    }
  }
  return 0
}
set at_srams {}
dict for {inst master} $hold_cells {
  dict incr by_master $master
  if {[reaches_sram $inst]} {
    dict incr at_srams $master
  }
}
set out [open $reports/cts_hold_cells.txt w]
puts $out [format "%-24s %8s %12s" cell "hold" "at SRAMs"]
dict for {master count} [lsort -stride 2 $by_master] {
  puts $out [format "%-24s %8d %12d" $master $count [expr {[dict exists $at_srams $master] ? [dict get $at_srams $master] : 0}]]
}
puts $out [format "%-24s %8d %12d" total [dict size $hold_cells] [tcl::mathop::+ 0 {*}[dict values $at_srams]]]
close $out

# reports at the modes' own constraints
sram_hold_margin 0.0
report_slack_table $reports/cts_slack.txt
foreach {name box} $fences {
  odb::dbBox_create [odb::dbRegion_create $block $name] {*}$box
}
report_row_fill $reports/cts_row_fill.txt
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
report_path_classes $reports/cts_classes.txt
report_clock_latency > $reports/cts_latency.txt
report_checks -path_delay max -scenes func_slow -fields {slew cap fanout} -digits 3 > $reports/cts_worst_setup.txt
report_checks -path_delay min -scenes func_fast -fields {slew cap fanout} -digits 3 > $reports/cts_worst_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.txt
report_design_area
foreach file {cts_sram_clocks cts_hold_cells cts_slack cts_row_fill cts_classes} {
  puts [read [open $reports/$file.txt]]
}

write_db $build/4_1_cts.odb
write_def $build/4_1_cts.def
