# Spare cells for metal-only changes, placed before the logic
#
# A later functional fix on the released block is made in the metal layers
# alone from these cells. Each group holds the gates that a fix in this
# design is likely to need: a 2-input NAND, NOR, XOR and XNOR, an inverter,
# a buffer, a 2:1 mux and a flip-flop with reset, and two tie-low cells that
# hold every input, eight loads each, the Liberty fanout limit. Outputs are
# left unloaded. A fix cuts an input from its tie and joins the gate to the
# logic on the upper metals only.
#
# The groups stand at one pitch over the core's logic area: the centre band
# with the key-equation fences, and the two south corners below the bank
# stacks, beside the input unit (west) and the write-back and output side
# (east), so that their number follows the logic of each region. Each bank
# channel and the column-buffer channel hold one group beside the SRAM pin
# registers. No group lies in a spine, within 4 um of an SRAM, or across a
# fence's edge; a group inside a fence joins it.
#
# Every spare instance and net is named spare_<region>_<group>_<role>, so
# that a sign-off entry or a later frozen exception can find them all by
# the one prefix spare_. The cells are FIRM: the placers, the clock-tree
# builder and revision B's ECO leave them where they are, and the repairs
# leave them and their tie nets alone (dont_touch). They are no scan cells
# and stand in no chain.

source flow/kit.tcl
read_db $build/2_4_grid.odb

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# one group in a row, left to right; each tie beside the gates that it holds
set group_cells {
  tie_a sg13g2_tielo
  nand2 sg13g2_nand2_1
  nor2 sg13g2_nor2_1
  xor2 sg13g2_xor2_1
  xnor2 sg13g2_xnor2_1
  tie_b sg13g2_tielo
  inv sg13g2_inv_2
  buf sg13g2_buf_2
  mux2 sg13g2_mux2_1
  dff sg13g2_dfrbp_1
}
set tied_inputs {
  tie_a {nand2 A nand2 B nor2 A nor2 B xor2 A xor2 B xnor2 A xnor2 B}
  tie_b {inv A buf A mux2 A0 mux2 A1 mux2 S dff D dff CLK dff RESET_B}
}
set pitch 140.0
set halo 4.0

set group_width 0
dict for {role master} $group_cells {
  incr group_width [[$db findMaster $master] getWidth]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# rows by their lower edge, for the orientation and extent at a place
set rows_at {}
foreach row [$block getRows] {
  dict lappend rows_at [[$row getBBox] yMin] $row
}
proc row_under {x y width} {
  global rows_at
  if {![dict exists $rows_at $y]} {
    return NULL
  }
  foreach row [dict get $rows_at $y] {
    set box [$row getBBox]
    if {$x >= [$box xMin] && $x + $width <= [$box xMax]} {
      return $row
    }
  }
  return NULL
}

# what a group must keep clear of, and the fences that it may join
set keep_out {}
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    set box [$inst getBBox]
    set margin [expr {round($halo * $dbu)}]
    lappend keep_out [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
}
set fences {}
foreach region [$block getRegions] {
  set box [lindex [$region getBoundaries] 0]
  set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[string match spine_* [$region getName]]} {
    lappend keep_out $corners
  } else {
    lappend fences [$region getName] $corners
  }
}
proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  expr {$ax1 < $bx2 && $ax2 > $bx1 && $ay1 < $by2 && $ay2 > $by1}
}
proc contains {outer inner} {
  lassign $outer ox1 oy1 ox2 oy2
  lassign $inner ix1 iy1 ix2 iy2
  expr {$ix1 >= $ox1 && $iy1 >= $oy1 && $ix2 <= $ox2 && $iy2 <= $oy2}
}

# the region that a group at a box belongs to: a fence that holds it whole,
# "" where it crosses a fence's edge, or band, west or east outside them
set core [$block getCoreArea]
set key_boxes [lmap {name box} $fences { if {[string match key_equation_* $name]} { set box } else continue }]
set west_edge [tcl::mathfunc::min {*}[lmap box $key_boxes { lindex $box 0 }]]
set east_edge [tcl::mathfunc::max {*}[lmap box $key_boxes { lindex $box 2 }]]
proc region_of {box} {
  global fences west_edge east_edge
  foreach {name fence} $fences {
    if {[contains $fence $box]} {
      return $name
    }
    if {[overlaps $fence $box]} {
      return ""
    }
  }
  set middle [expr {([lindex $box 0] + [lindex $box 2]) / 2}]
  if {$middle < $west_edge} {
    return west
  } elseif {$middle > $east_edge} {
    return east
  }
  return band
}

# a group at the nearest legal place to (x, y), on the site and row grid,
# or "" if none within a few rows
proc legal_place {x y} {
  global core site_width row_height group_width keep_out
  set x [expr {[$core xMin] + round(($x - [$core xMin]) / double($site_width)) * $site_width}]
  set y0 [expr {[$core yMin] + round(($y - [$core yMin]) / double($row_height)) * $row_height}]
  foreach step {0 1 -1 2 -2 3 -3} {
    set y [expr {$y0 + $step * $row_height}]
    set row [row_under $x $y $group_width]
    if {$row eq "NULL"} continue
    set box [list $x $y [expr {$x + $group_width}] [expr {$y + $row_height}]]
    if {[llength [lmap out $keep_out { if {[overlaps $out $box]} { set out } else continue }]]} continue
    set region [region_of $box]
    if {$region eq ""} continue
    return [list $x $y [$row getOrient] $region]
  }
  return ""
}

proc make_group {region index x y orient} {
  global block db group_cells tied_inputs
  set prefix spare_${region}_$index
  set group NULL
  set fence [$block findRegion $region]
  if {$fence ne "NULL"} {
    set group [lindex [$fence getGroups] 0]
  }
  foreach {role master} $group_cells {
    set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_$role]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    if {$group ne "NULL"} {
      $group addInst $inst
    }
    dict set cells $role $inst
    incr x [[$db findMaster $master] getWidth]
  }
  foreach {tie loads} $tied_inputs {
    set net [odb::dbNet_create $block ${prefix}_${tie}_low]
    [[dict get $cells $tie] findITerm L_LO] connect $net
    foreach {role pin} $loads {
      [[dict get $cells $role] findITerm $pin] connect $net
    }
  }
}

# groups at one pitch over the logic area, the channels aside
set pitch_dbu [expr {round($pitch * $dbu)}]
set counts {}
for {set y [expr {[$core yMin] + $pitch_dbu / 2}]} {$y + $row_height <= [$core yMax]} {incr y $pitch_dbu} {
  for {set x [expr {[$core xMin] + $pitch_dbu / 2}]} {$x + $group_width <= [$core xMax]} {incr x $pitch_dbu} {
    set place [legal_place $x $y]
    if {$place eq "" || [string match *channel* [lindex $place 3]]} continue
    lassign $place gx gy orient region
    dict incr counts $region
    make_group $region [dict get $counts $region] $gx $gy $orient
  }
}

# one group in the middle of each channel
foreach {name box} $fences {
  if {![string match *channel* $name]} continue
  lassign $box x1 y1 x2 y2
  set place [legal_place [expr {($x1 + $x2 - $group_width) / 2}] [expr {($y1 + $y2) / 2}]]
  if {$place eq "" || [lindex $place 3] ne $name} {
    error "spares: no legal place for a group in $name"
  }
  lassign $place gx gy orient region
  dict incr counts $region
  make_group $region [dict get $counts $region] $gx $gy $orient
}

# the grid and supply pins of the new cells; then the repairs leave the
# cells and their tie nets alone
global_connect
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} {
    $net setDoNotTouch 1
  }
}

set groups [tcl::mathop::+ {*}[dict values $counts]]
set cells [expr {$groups * [dict size $group_cells]}]
set area 0.0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
puts [format "spares: %d groups of %d cells, %d cells, %.0f um2, pitch %.0f um" $groups [dict size $group_cells] $cells $area $pitch]
dict for {region count} [lsort -stride 2 -dictionary $counts] {
  puts "spares: $region $count"
}

write_db $build/2_5_spares.odb
write_def $build/2_5_spares.def
