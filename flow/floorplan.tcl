# Floorplan: die from the synthesised area, SRAM stacks, channels and regions

source flow/kit.tcl
foreach lef $lefs {
  read_lef $lef
}
read_verilog $build/synth/synth.v
link_design rs_frame_dec
read_sdc constraints/func.sdc
source $platform/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# measured cell and SRAM area
set cell_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "floorplan: cells %.0f um2, SRAMs %.0f um2" $cell_area $sram_area]

# core at 66% utilisation, width to height 4:3, on the site grid
set utilisation 0.66
set site_width 0.48
set row_height 3.78
set core_area [expr {($cell_area + $sram_area) / $utilisation}]
set rows [expr {round(sqrt($core_area * 3.0 / 4.0) / $row_height)}]
set sites [expr {round($rows * $row_height * 4.0 / 3.0 / $site_width)}]
initialize_floorplan -site CoreSite -rows $rows -sites $sites -core_space 10.0
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]
puts [format "floorplan: core %.2f x %.2f um, %.3f mm2" $core_width $core_height [expr {$core_width * $core_height / 1e6}]]

# Routing tracks on the cells' grid, 0.48 um in x and 0.42 um in y on
# Metal1 to Metal5 alike; the flow platform's track file misses that grid.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2
align_tracks

# frame-store banks
# Two stacks of eight against the north edge, stack 0 west and stack 1 east.
# Each stack is four facing pairs: the upper bank in R0 with its pins down,
# the lower bank mirrored with its pins up, and a channel between them for
# the pin registers. The backs of two pairs face each other across one row.
set bank_width 784.48
set bank_height 191.34
set channel 90.72
set back_gap 3.78
set stack_height [expr {8 * $bank_height + 4 * $channel + 3 * $back_gap}]
if {$stack_height > $core_height - 150.0} {
  error "floorplan: the bank stacks ($stack_height um) leave under 150 um of a $core_height um core"
}
set channel_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_512x64_c2_bm_bist"} continue
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp {g_stack\[(\d+)\]\.g_bank\[(\d+)\]} $name -> stack bank]} {
    error "floorplan: $name is no bank of a stack"
  }
  set pair [expr {$bank / 2}]
  set x [expr {$stack == 0 ? $core_left : $core_right - $bank_width}]
  set pair_top [expr {$core_top - $pair * (2 * $bank_height + $channel + $back_gap)}]
  if {$bank % 2 == 0} {
    place_macro -macro_name [$inst getName] -orientation R0 -location [list $x [expr {$pair_top - $bank_height}]]
  } else {
    place_macro -macro_name [$inst getName] -orientation MX \
      -location [list $x [expr {$pair_top - 2 * $bank_height - $channel}]]
    set channel_bottom [expr {$pair_top - $bank_height - $channel}]
    dict set channel_boxes $stack,$pair [list $x $channel_bottom [expr {$x + $bank_width}] [expr {$channel_bottom + $channel}]]
  }
  $inst setPlacementStatus FIRM
}
set stack_bottom [expr {$core_top - $stack_height}]

# column buffers
# A facing pair at the north centre, the first in R0 against the north edge.
set buffers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_64x64_c2_bm_bist"} {
    lappend buffers [$inst getName]
  }
}
if {[llength $buffers] != 2} {
  error "floorplan: [llength $buffers] column buffers, not 2"
}
set buffers [lsort -dictionary $buffers]
set buffer_height 64.36
set buffer_left [expr {round(($core_left + $core_right - $bank_width) / 2.0 / $site_width) * $site_width}]
place_macro -macro_name [lindex $buffers 0] -orientation R0 -location [list $buffer_left [expr {$core_top - $buffer_height}]]
place_macro -macro_name [lindex $buffers 1] -orientation MX \
  -location [list $buffer_left [expr {$core_top - 2 * $buffer_height - $channel}]]
foreach name $buffers {
  [$block findInst $name] setPlacementStatus FIRM
}
set buffer_channel [list $buffer_left [expr {$core_top - $buffer_height - $channel}] \
  [expr {$buffer_left + $bank_width}] [expr {$core_top - $buffer_height}]]

# rows clear of the SRAMs
cut_rows -halo_width_x 2.0 -halo_width_y 2.0

# placement regions
# Each region fences the cells whose names match a pattern of the RTL's
# hierarchy; other cells may still use its room.
proc fence {name box pattern} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  lassign [lmap value $box { expr {round($value * $dbu)} }] x1 y1 x2 y2
  odb::dbBox_create $region $x1 $y1 $x2 $y2
  set group [odb::dbGroup_create $region $name]
  set area 0.0
  foreach inst [$block getInsts] {
    if {[$inst isBlock] || ![regexp $pattern [string map {\\ {}} [$inst getName]]]} continue
    $group addInst $inst
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  set count [llength [$group getInsts]]
  puts [format "floorplan: region %s, %d cells, %.0f um2 in %.0f um2" $name $count $area \
    [expr {($x2 - $x1) * ($y2 - $y1) / double($dbu * $dbu)}]]
  if {!$count} {
    error "floorplan: no cell matches $pattern"
  }
}

# Bank pin registers in their pair's channel. Global placement leaves a
# region's room to its own cells, so the channels hold these alone and stay
# far under the 70% that leaves room for revision B's hold buffers.
dict for {key box} $channel_boxes {
  lassign [split $key ,] stack pair
  set banks [format {%d%d} [expr {2 * $pair}] [expr {2 * $pair + 1}]]
  fence channel_${stack}_$pair $box [format {g_stack\[%d\]\.g_bank\[[%s]\]\.u_bank_if\.} $stack $banks]
}

# Spines along the inner edge of each stack, for the column read mux, the
# recheck's partial CRCs and the write-bus registers, each as wide as its
# cells need at 45% over the stack's height, and no narrower than 50 um:
# scan flops and repair add about a third to the synthesised area.
proc cell_area {pattern} {
  set block [ord::get_db_block]
  set area 0
  foreach inst [$block getInsts] {
    if {![$inst isBlock] && [regexp $pattern [string map {\\ {}} [$inst getName]]]} {
      set master [$inst getMaster]
      incr area [expr {[$master getWidth] * [$master getHeight]}]
    }
  }
  expr {$area / double([$block getDbUnitsPerMicron]) ** 2}
}
set spine_pattern {g_stack\[%d\]\.u_spine\.}
set spine_width [expr {max(
  [cell_area [format $spine_pattern 0]], [cell_area [format $spine_pattern 1]]) / 0.45 / $stack_height}]
set spine_width [expr {ceil(max($spine_width, 50.0) / $site_width) * $site_width}]
set west_spine [list [expr {$core_left + $bank_width + 2.0}] $stack_bottom \
  [expr {$core_left + $bank_width + 2.0 + $spine_width}] $core_top]
set east_spine [list [expr {$core_right - $bank_width - 2.0 - $spine_width}] $stack_bottom \
  [expr {$core_right - $bank_width - 2.0}] $core_top]
fence spine_0 $west_spine [format $spine_pattern 0]
fence spine_1 $east_spine [format $spine_pattern 1]

# column buffer pin registers in their channel
fence buffer_channel $buffer_channel {g_buffer\[\d\]\.u_ram\.}

# Key equations: each engine's key_eq, which is nearly half of the logic,
# in a region of its own side by side in the centre band, below the column
# buffers and 150 um left for the column unit. A region gives its room to
# its own cells, so its size sets the fill of these rows, which must stay
# at most 70% full after revision A's repair for revision B's hold cells.
# In the routed layout of the a_full4 sign-off, the cells inside each fence
# after the last ECO (scan flops, repair, tree and hold cells, and the
# neighbours that joined) had 1.231 and 1.197 times its array's synthesised
# area, and the fullest 30 um bin of the two was 74.4% full, 1.32 times
# the fuller fence's mean of 56.5%. Each fence is therefore sized for the larger growth at a
# mean fill of 50%, so that its fullest bin ends near 66%, with the spare
# cells' 0.8% on top. The rest of each engine is left to the placer around
# its key equation.
set key_growth 1.231
set key_mean_fill 0.50
set key_pattern {g_engine\[(\d+)\]\.u_trial_engine\.u_key_eq\.}
set engines {}
foreach inst [$block getInsts] {
  if {[regexp $key_pattern [string map {\\ {}} [$inst getName]] -> engine] && $engine ni $engines} {
    lappend engines $engine
  }
}
if {![llength $engines]} {
  error "floorplan: no key equation matches $key_pattern"
}
set engines [lsort -integer $engines]
set band_left [lindex $west_spine 2]
set band_right [lindex $east_spine 0]
set key_width [expr {floor(($band_right - $band_left) / [llength $engines] / $site_width) * $site_width}]
set key_top [expr {$core_top - 2 * $buffer_height - $channel - 150.0}]
foreach engine $engines {
  set pattern [format {g_engine\[%d\]\.u_trial_engine\.u_key_eq\.} $engine]
  set height [expr {ceil([cell_area $pattern] * $key_growth / $key_mean_fill / $key_width / $row_height) * $row_height}]
  if {$key_top - $height < $core_bottom} {
    error "floorplan: key equation $engine needs $height um below $key_top"
  }
  set left [expr {$band_left + $engine * $key_width}]
  fence key_equation_$engine [list $left [expr {$key_top - $height}] [expr {$left + $key_width}] $key_top] $pattern
}

write_db $build/2_1_floorplan.odb
write_def $build/2_1_floorplan.def
