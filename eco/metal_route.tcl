# Release 1.1, frame-good flag: routes the metal fix's nets alone.
#
# The router moves the wires of neighbouring nets, clock trunks included,
# when it repairs its markers, whatever their wire type. So this session,
# read from the edited DEF, turns every net but the fix's into a special net
# whose special wires are its routed shapes, one for one: the router then
# takes them as fixed metal and routes the fix's nets around them. The fix's
# nets use Metal1 to Metal4; none of them carries Metal5 in 1.0
# (metal_fix.tcl checks it), so Metal5, TopMetal1, Via4 and TopVia1 keep
# their 1.0 shapes, and metal_fix.sh fails an attempt that changed one.
# With Metal5 in the range, the router took it for short jogs even with
# no global-route capacity there and the nets limited to Metal4. (With
# Metal1 to Metal3 alone the router left markers where a cluster's new nets
# meet the held wires around its spare group, in all six attempts of a run
# on revision B.) The session's DEF is a scratch copy: splice_nets.py takes
# the fix's nets' wiring from it into the edited
# DEF, whose other nets keep their regular wires.
#
# Inputs (environment): BUILD (revision A's flow folder, for the kit),
# FIX_OUTPUT (this level's folder, with 7_0_edit.def and patch_nets.txt).
# Writes $FIX_OUTPUT/7_0_route_scratch.def and reports/route_drc.rpt.

source flow/kit.tcl
set output $::env(FIX_OUTPUT)
foreach lef $lefs {
  read_lef $lef
}
read_def $output/7_0_edit.def
set block [ord::get_db_block]

set routed {}
foreach name [split [string trim [read [open $output/patch_nets.txt]]] "\n"] {
  if {[$block findNet $name] eq "NULL"} {
    error "metal_route: no net $name"
  }
  dict set routed $name 1
}

# every other net held as special wires of its own shapes
set shape [odb::new_dbShape]
set shapes [odb::new_dbWireShapeItr]
set held_nets {}
set held 0
set held_shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $routed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  $net setSpecial
  incr held
  if {$wire eq "NULL"} {
    continue
  }
  lappend held_nets $net
  set swire [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set box [$shape getBox]
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set via_box [$via getBBox]
      set x [expr {[$box xMin] - [$via_box xMin]}]
      set y [expr {[$box yMin] - [$via_box yMin]}]
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr held_shapes
  }
  odb::dbWire_destroy $wire
}
puts "metal_route: $held nets held as special wires, $held_shapes shapes"

# the fix's nets, on Metal1 to Metal4
set_routing_layers -signal Metal1-Metal4
global_route -congestion_report_file $output/reports/grt_congestion.rpt -verbose
detailed_route -output_drc $output/reports/route_drc.rpt -verbose 1
set violations [llength [regexp -all -inline {violation type} [read [open $output/reports/route_drc.rpt]]]]
puts "metal_route: $violations violations after detailed routing"
# A net of the fix with a ring of wire or another wiring fault is routed
# again on its own, up to three rounds.
proc wiring_faults {} {
  sta::redirect_string_begin
  set count [check_wiring -verbose]
  set text [sta::redirect_string_end]
  set nets {}
  foreach line [split $text \n] {
    if {[regexp {^(Loop|Open|Dead end|Joint)\S*\s+(\S+)} $line -> kind net]} {
      lappend nets $net
    }
  }
  puts "metal_route: $count wiring faults: [lsort -unique $nets]"
  return [list $count [lsort -unique $nets]]
}
for {set round 1} {$round <= 3} {incr round} {
  lassign [wiring_faults] faults nets
  if {$faults == 0 || $violations > 0} {
    break
  }
  if {[llength $nets] == 0} {
    error "metal_route: $faults wiring faults on no net that could be read"
  }
  global_route -start_incremental
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL" || ![dict exists $routed $name]} {
      error "metal_route: wiring fault on $name, which is not a net of the fix"
    }
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental
  detailed_route -output_drc $output/reports/route_drc.rpt -verbose 1
  set violations [llength [regexp -all -inline {violation type} [read [open $output/reports/route_drc.rpt]]]]
  puts "metal_route: round $round, [llength $nets] nets routed again, $violations violations"
}
lassign [wiring_faults] faults nets
set list [open $output/reports/wiring_faults.txt w]
foreach name $nets {
  puts $list $name
}
close $list
set violations [expr {$violations + $faults}]
# The scratch DEF carries the fix's nets' wiring only: the held shapes are
# dropped (DEF can't write some of the router's small patches as special
# wire), and the held nets stay special without wires.
foreach net $held_nets {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
}
write_def $output/7_0_route_scratch.def
if {$violations > 0} {
  puts "metal_route: FAIL, $violations routing violations (reports/route_drc.rpt)"
  exit 3
}
