# Revision B: hold and transition ECO on a routed database
# ECO_INPUT is the input database and parasitics without their endings (revision
# A's 5_4_eco first), ECO_OUTPUT the stage written to BUILD, REVISION_A the
# folder of revision A's flow.

source flow/kit.tcl
set input $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)
set revision_a $::env(REVISION_A)
read_db $input.odb
source $platform/setRC.tcl
source flow/timing_classes.tcl
source flow/row_fill.tcl
source flow/scenes.tcl
source flow/parasitics.tcl
source eco/clock_cells.tcl
set reports $build/reports
file mkdir $reports
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set dont_use {
  sg13g2_sdf* sg13g2_dlh* sg13g2_dll* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold
  sg13g2_ebufn_* sg13g2_einvn_* sg13g2_dfrbp_2 sg13g2_buf_1 sg13g2_inv_1
}
set_dont_use $dont_use

# revision B's limits in both timed modes
foreach mode {func shift_bcast} {
  set_mode $mode
  source eco/constraints/revision_b.sdc
}
set_mode func

# The SRAMs' extra hold margin sits on revision B's 60 ps.
proc sram_hold_margin {margin} {
  foreach mode {func shift_bcast} {
    set_mode $mode
    set_clock_uncertainty -hold [expr {0.06 + $margin}] $::sram_clock_pins
  }
  set_mode func
}

# Transition on every net, those that case analysis holds constant
# included: the test-mode and scan-control trees switch on the way into
# and out of test, and sign-off holds them to the limit too, while the
# timer gives a constant net no transition. The ports' case values in each
# mode are lifted for the report and set again after it.
proc case_free_report {file args} {
  set held {}
  foreach mode {func shift_bcast} {
    set_mode $mode
    foreach port [get_ports *] {
      set value [sta::pin_case_logic_value [sta::get_port_pin $port]]
      if {$value eq "0" || $value eq "1"} {
        lappend held $mode $port $value
      }
    }
  }
  foreach {mode port value} $held {
    set_mode $mode
    unset_case_analysis $port
  }
  set_mode func
  report_check_types {*}$args -violators > $file
  foreach {mode port value} $held {
    set_mode $mode
    set_case_analysis $value $port
  }
  set_mode func
}

# timing as routed, at the corners' parasitics
read_corner_spefs $input
sram_hold_margin 0.0
report_slack_table $reports/${output}_before.txt
case_free_report $reports/${output}_before_electrical.txt -max_slew -max_capacitance -max_fanout
sram_hold_margin 0.05

# Frozen: every clock net and the cells that drive them, so that the
# repairs neither size nor buffer the trees.
lassign [clock_nets_and_cells $block] clock_nets clock_cells
if {[llength $clock_nets] == 0} {
  error "eco: no clock net in $input.odb"
}
set_dont_touch [get_nets $clock_nets]
set_dont_touch [get_cells $clock_cells]
set held_cells [dict create {*}[concat {*}[lmap name $clock_cells {list $name 1}]]]
puts "eco: $output, [llength $clock_nets] clock nets and [llength $clock_cells] clock cells held"

# Drivers of nets over the transition limit less a margin, each sized up
# one step in its own family a pass. A larger driver keeps its net's wire,
# where a buffer needs new wires: along the spines and the key-equation
# fences' edges these found no free vertical track and were led round for
# up to six times their length.
proc upsize_slew_drivers {fraction passes} {
  set resized 0
  for {set pass 1} {$pass <= $passes} {incr pass} {
    foreach mode {func shift_bcast} {
      set_mode $mode
      set_max_transition [expr {0.75 * $fraction}] [current_design]
    }
    set_mode func
    case_free_report $::reports/upsize.txt -max_slew
    set report [read [open $::reports/upsize.txt]]
    foreach mode {func shift_bcast} {
      set_mode $mode
      source eco/constraints/revision_b.sdc
    }
    set_mode func

    set drivers {}
    foreach line [split $report \n] {
      if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} continue
      set pin [get_pins -quiet $name]
      if {$pin eq ""} continue
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} continue
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
      }
    }

    set changed 0
    foreach name [dict keys $drivers] {
      if {[dict exists $::held_cells $name]} continue
      set cell [get_cells $name]
      set master [get_property $cell ref_name]
      if {![regexp {^(sg13g2_.+)_([0-9]+)$} $master -> family drive]} continue
      set larger {}
      foreach candidate [get_lib_cells ${family}_*] {
        set candidate_name [get_name $candidate]
        set usable [expr {[regexp "^${family}_(\[0-9\]+)\$" $candidate_name -> size] && $size > $drive}]
        foreach pattern $::dont_use {
          if {[string match $pattern $candidate_name]} {
            set usable 0
          }
        }
        if {$usable} {
          lappend larger [list $size $candidate_name]
        }
      }
      if {[llength $larger] == 0} continue
      replace_cell $cell [lindex [lsort -integer -index 0 $larger] 0 1]
      incr changed
    }
    puts "eco: upsize pass $pass, [dict size $drivers] drivers over [expr {0.75 * $fraction}] ns, $changed sized up"
    incr resized $changed
    if {$changed == 0} break
  }
  return $resized
}

# each net's pins and each cell's place and size before the repair, and
# the clock cells' orientation as well
remove_fillers
foreach inst [$block getInsts] {
  dict set places [$inst getName] [concat [$inst getLocation] [[$inst getMaster] getName]]
}
set clock_places [record_clock_places $block $clock_cells]
proc net_terms {net} {
  lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
}
foreach net [$block getNets] {
  dict set terms [$net getName] [net_terms $net]
}

# Repair. Slew and load keep a tenth in hand for the wires that routing
# lays anew. Hold is repaired 20 ps past revision B's uncertainty, and the
# hold cells are capped at 1.5% of the instances, inside the 2% that
# revision B may add. Setup repair, if any is needed, only sizes, buffers
# and swaps pins: the logic and registers are frozen, and the last-gasp
# moves would touch the clock tree.
# The incremental global route takes the full track capacity of each
# layer: with the cuts used for the first route, it saw the key-equation
# rows as full and led new nets up to 13 times their length round them,
# though the router found free tracks there.
set_routing_layers -signal Metal1-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal1-Metal5 0.0
global_route -start_incremental
upsize_slew_drivers 0.9 3
repair_design -slew_margin 10 -cap_margin 10
repair_timing -hold -hold_margin 0.02 -max_buffer_percent 1.5 -copy_registers off
repair_timing -setup -setup_margin 0.0 -sequence {size buffer unbuffer swap} -skip_last_gasp -copy_registers off

# The repair makes room for a new or larger cell by shifting its
# neighbours, clock buffers among them. The clock cells go back to their
# places, and the cells that took those places are legalised away from them.
set restored [restore_clock_places $block $clock_places]
puts "eco: $output, $restored clock cells put back where they were"

# Cells that the repair left as they were are locked while the new and
# resized ones are legalised, so that only those move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst isBlock] || ![dict exists $places $name]} continue
  if {[dict get $places $name] eq [concat [$inst getLocation] [[$inst getMaster] getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# The wires of nets whose pins changed, or whose cells moved or were
# resized, go; the router lays them again from the new global routes. A
# net of two or more pins that the repair left without its wires (one of a
# clock cell that went back to its place) is routed again too.
set rerouted {}
foreach net [$block getNets] {
  set name [$net getName]
  set changed [expr {![dict exists $terms $name] || [dict get $terms $name] ne [net_terms $net]}]
  if {!$changed && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    set changed 1
  }
  foreach iterm [$net getITerms] {
    if {$changed} break
    set inst [$iterm getInst]
    set changed [expr {![dict exists $places [$inst getName]] ||
      [dict get $places [$inst getName]] ne [concat [$inst getLocation] [[$inst getMaster] getName]]}]
  }
  if {$changed && ![$net isSpecial]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend rerouted $net
  }
}
puts "eco: $output, [llength $rerouted] nets routed again"
global_route -end_incremental
detailed_route -output_drc $reports/${output}_drc.rpt -verbose 1

# Nets routed again at over three times their pins' half-perimeter and
# 200 um, longest first
proc report_detours {file nets} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set rows {}
  foreach net $nets {
    if {[$net getWire] eq "NULL"} continue
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
    if {[llength $xs] == 0} continue
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set span [expr {double([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / $dbu}]
    set length [expr {double([[$net getWire] getLength]) / $dbu}]
    if {$length > 200 && $length > 3 * $span} {
      lappend rows [list [$net getName] $length $span]
    }
  }
  set out [open $file w]
  puts $out [format "%-60s %10s %10s" net "wire um" "span um"]
  foreach row [lsort -real -decreasing -index 1 $rows] {
    puts $out [format "%-60s %10.1f %10.1f" {*}$row]
  }
  close $out
  return [llength $rows]
}
set markers [read [open $reports/${output}_drc.rpt]]
set violations [llength [regexp -all -inline {violation type} $markers]]

# A marker that the router cannot clear: the new or resized cells under it
# move two sites and their nets are routed again.
set site [[lindex [$block getRows] 0] getSpacing]
for {set attempt 1} {$violations > 0 && $attempt <= 2} {incr attempt} {
  set moved {}
  foreach {- x1 y1 x2 y2} [regexp -all -inline {bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} $markers] {
    set x [expr {round(($x1 + $x2) / 2.0 * $dbu)}]
    set y [expr {round(($y1 + $y2) / 2.0 * $dbu)}]
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {![$inst isBlock] && [$inst getPlacementStatus] eq "PLACED" && ![dict exists $held_cells [$inst getName]] &&
          $x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        lappend moved $inst
      }
    }
  }
  global_route -start_incremental
  foreach inst $moved {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + 2 * $site}] $y
  }
  detailed_placement
  foreach inst $moved {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $reports/${output}_drc.rpt -verbose 1
  set markers [read [open $reports/${output}_drc.rpt]]
  set violations [llength [regexp -all -inline {violation type} $markers]]
  puts "eco: $output, [llength $moved] cells moved off a marker, $violations violations left"
}
puts "eco: $output, $violations violations after detailed routing"
puts "eco: $output, [report_detours $reports/${output}_detours.txt $rerouted] nets routed at over three times their span"
set antennas [check_antennas -report_file $reports/${output}_antennas.txt]
puts "eco: $output, $antennas antenna violations"

# fill of the key-equation rows and SRAM channels, in revision A's fence boxes
foreach fence [split [string trim [read [open $revision_a/reports/fences.txt]]] \n] {
  lassign $fence name box
  odb::dbBox_create [odb::dbRegion_create $block $name] {*}$box
}
report_row_fill $reports/${output}_row_fill.txt
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

# the clock tree as it came in, or no database
set changed_clock_cells [changed_clock_cells $block $clock_places]
if {[llength $changed_clock_cells] > 0} {
  error "eco: $output, clock cells changed: [lrange $changed_clock_cells 0 9]"
}

write_db $build/$output.odb
write_def $build/$output.def

# timing on the new wires, after the database is written
write_corner_spefs $build/$output
read_corner_spefs $build/$output
sram_hold_margin 0.0
report_slack_table $reports/${output}_slack.txt
report_path_classes $reports/${output}_classes.txt
case_free_report $reports/${output}_electrical.txt -max_slew -max_capacitance -max_fanout
report_checks -path_delay max -scenes func_slow -fields {slew cap fanout} -digits 3 > $reports/${output}_worst_setup.txt
report_checks -path_delay min -scenes func_fast -fields {slew cap fanout} -digits 3 > $reports/${output}_worst_hold.txt
puts "eco: $output, [llength [regexp -all -inline VIOLATED [read [open $reports/${output}_electrical.txt]]]] slew, load or fanout violations"
report_design_area
foreach file [list ${output}_before ${output}_slack ${output}_classes ${output}_row_fill] {
  puts [read [open $reports/$file.txt]]
}
