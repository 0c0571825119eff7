# Floorplan, spare-cell and scan targets of a placed or routed design:
# DATABASE, an .odb or a .def; SPARES_USED, a metal fix's list of the spares
# it uses, or empty; BUILD, the flow's folder, for reports/fences.txt;
# CHECKS, the folder for row_fill.txt. One line a target, 'TARGETS PASS' or
# 'TARGETS FAIL' at the end, and exit 1 on a failure.

source flow/kit.tcl
set_thread_count 3
set database $::env(DATABASE)
if {[string match *.def $database]} {
  foreach lef $lefs {
    read_lef $lef
  }
  read_def $database
} else {
  read_db $database
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc result {name value limit pass} {
  global failures
  puts [format "targets: %-34s %-26s %-26s %s" $name $value $limit [expr {$pass ? "pass" : "FAIL"}]]
  if {!$pass} {
    incr failures
  }
}

proc microns {value} {
  global dbu
  expr {$value / double($dbu)}
}

set core [$block getCoreArea]
set core_left [$core xMin]
set core_bottom [$core yMin]
set core_right [$core xMax]
set core_top [$core yMax]
set core_width [microns [expr {$core_right - $core_left}]]
set core_height [microns [expr {$core_top - $core_bottom}]]

# utilisation
# The die is sized for 66% at the start. Scan flops and repair then add
# about a third to the cell area, as the floorplan allows for, so the placed
# design may reach 66% plus a third of the cells' 66% share; more than that
# eats the room left for clock buffers, hold cells and revision B.
# A routed database fills every gap of its rows with the flow's filler
# cells (sg13g2_fill_*, class CORE SPACER, flow/eco.tcl); they are left out
# of the cell area, and the line says so.
set cell_area 0.0
set sram_area 0.0
set fillers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
  } elseif {[$master getType] eq "CORE_SPACER" && [string match sg13g2_fill_* [$master getName]]} {
    lappend fillers $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {$core_width * $core_height}]
set utilisation [expr {($cell_area + $sram_area) / $core_area}]
set start_setting [regexp -inline {set utilisation ([0-9.]+)} [read [open flow/floorplan.tcl]]]
set start [lindex $start_setting 1]
result "start utilisation setting" [expr {$start eq "" ? "none" : $start}] "0.66" [expr {$start ne "" && abs($start - 0.66) < 0.005}]
set bound [expr {0.66 + (0.66 - $sram_area / $core_area) / 3.0}]
set value [format "%.1f%%" [expr {100 * $utilisation}]]
if {[llength $fillers]} {
  append value ", [llength $fillers] fillers left out"
}
result "placed utilisation" $value [format "at most %.1f%%" [expr {100 * $bound}]] \
  [expr {$utilisation <= $bound}]

# core outline
set aspect [expr {$core_width / $core_height}]
result "core aspect" [format "%.3f (%.0f x %.0f um)" $aspect $core_width $core_height] "4:3 within 10%" \
  [expr {abs($aspect / (4.0 / 3.0) - 1.0) <= 0.10}]

# Macros
# Banks stand in two stacks against the west and east edges from the north
# edge, and the column buffers at the north centre. Each stack is read from
# the north as facing pairs: the upper macro in R0 with its pins at its
# bottom edge, the lower in MX with its pins at its top edge, and a channel
# of 80 to 100 um between them.
set tolerance [expr {round(1.0 * $dbu)}]
proc pin_edge {inst} {
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} && [llength [[$iterm getMTerm] getMPins]]} {
      set box [$iterm getBBox]
      set sum [expr {$sum + ([$box yMin] + [$box yMax]) / 2.0}]
      incr count
    }
  }
  set box [$inst getBBox]
  set middle [expr {$sum / $count}]
  expr {$middle < ([$box yMin] + [$box yMax]) / 2.0 ? "bottom" : "top"}
}
set stacks {west {} east {} centre {}}
foreach inst [$block getInsts] {
  if {![$inst isBlock]} continue
  set box [$inst getBBox]
  set master [[$inst getMaster] getName]
  if {$master eq "RM_IHPSG13_1P_64x64_c2_bm_bist"} {
    set side centre
  } elseif {([$box xMin] + [$box xMax]) / 2 < ($core_left + $core_right) / 2} {
    set side west
  } else {
    set side east
  }
  dict lappend stacks $side [list $inst [$box yMax]]
}
foreach {side count} {west 8 east 8 centre 2} {
  set macros [lmap entry [lsort -integer -decreasing -index 1 [dict get $stacks $side]] { lindex $entry 0 }]
  result "$side macros" [llength $macros] $count [expr {[llength $macros] == $count}]
  set wrong {}
  set channels {}
  foreach {upper lower} $macros {
    if {[$upper getOrient] ne "R0" || [pin_edge $upper] ne "bottom"} {
      lappend wrong "[$upper getName] [$upper getOrient] pins [pin_edge $upper]"
    }
    if {$lower eq "" || [$lower getOrient] ne "MX" || [pin_edge $lower] ne "top"} {
      lappend wrong [expr {$lower eq "" ? "no lower macro" : "[$lower getName] [$lower getOrient] pins [pin_edge $lower]"}]
      continue
    }
    lappend channels [microns [expr {[[$upper getBBox] yMin] - [[$lower getBBox] yMax]}]]
  }
  result "$side pairs face their channel" [expr {[llength $wrong] ? [lindex $wrong 0] : "R0 over MX"}] \
    "R0 pins down, MX pins up" [expr {![llength $wrong]}]
  set narrow [lmap width $channels { if {$width < 80.0 || $width > 100.0} { set width } else continue }]
  result "$side channels" [join [lmap width [lsort -unique -real $channels] { format %.1f $width }] ,] "80 to 100 um" \
    [expr {[llength $channels] && ![llength $narrow]}]
  if {![llength $macros]} continue
  set top [[[lindex $macros 0] getBBox] yMax]
  result "$side macros against north" [format "%.2f um" [microns [expr {$core_top - $top}]]] "within 1 um" \
    [expr {abs($core_top - $top) <= $tolerance}]
  set offsets {}
  foreach inst $macros {
    set box [$inst getBBox]
    switch $side {
      west { lappend offsets [expr {[$box xMin] - $core_left}] }
      east { lappend offsets [expr {[$box xMax] - $core_right}] }
      centre { lappend offsets [expr {([$box xMin] + [$box xMax]) / 2 - ($core_left + $core_right) / 2}] }
    }
  }
  set worst [lindex [lsort -integer -decreasing -command {apply {{a b} { expr {abs($a) - abs($b)} }}} $offsets] 0]
  set edge [dict get {west "from west edge" east "from east edge" centre "off centre"} $side]
  result "$side macros $edge" [format "%+.2f um" [microns $worst]] \
    [expr {$side eq "centre" ? "within 5 um" : "within 1 um"}] \
    [expr {abs($worst) <= ($side eq "centre" ? 5 : 1) * $tolerance}]
}

# Keep-outs: no row and no cell within 2 um of a macro.
set halo [expr {round(2.0 * $dbu)}]
set macro_boxes [lmap inst [$block getInsts] { if {[$inst isBlock]} { $inst getBBox } else continue }]
proc inside_halo {box boxes halo} {
  foreach macro $boxes {
    if {[$box xMax] > [$macro xMin] - $halo && [$box xMin] < [$macro xMax] + $halo &&
        [$box yMax] > [$macro yMin] - $halo && [$box yMin] < [$macro yMax] + $halo} {
      return 1
    }
  }
  return 0
}
set rows_in 0
foreach row [$block getRows] {
  incr rows_in [inside_halo [$row getBBox] $macro_boxes $halo]
}
result "rows inside macro keep-outs" $rows_in "none within 2 um" [expr {$rows_in == 0 && [llength $macro_boxes]}]
set cells_in 0
foreach inst [$block getInsts] {
  if {![$inst isBlock]} {
    incr cells_in [inside_halo [$inst getBBox] $macro_boxes $halo]
  }
}
result "cells inside macro keep-outs" $cells_in "none within 2 um" [expr {$cells_in == 0}]

# pin sides and layers
set die [$block getDieArea]
set wrong {}
set count 0
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} continue
  set name [$port getName]
  set pins [$port getBPins]
  if {![llength $pins]} {
    lappend wrong "$name unplaced"
    continue
  }
  set box [[lindex $pins 0] getBBox]
  set layer [[[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer] getName]
  if {[$box xMin] == [$die xMin]} {
    set side west
  } elseif {[$box xMax] == [$die xMax]} {
    set side east
  } elseif {[$box yMin] == [$die yMin]} {
    set side south
  } else {
    set side north
  }
  if {[string match in_* $name]} {
    set wanted west
  } elseif {[string match out_* $name]} {
    set wanted east
  } else {
    set wanted south
  }
  if {$side ne $wanted || $layer ni {Metal1 Metal2 Metal3 Metal4 Metal5}} {
    lappend wrong "$name $side $layer"
  }
  incr count
}
result "pin sides" [expr {[llength $wrong] ? [lindex $wrong 0] : "$count pins"}] \
  "in west, out east, rest south" [expr {$count && ![llength $wrong]}]

# Routing layers: the database's limit, where it holds one, and every
# set_routing_layers and routing-layer option of the flow's scripts.
set layers {Metal1 Metal2 Metal3 Metal4 Metal5}
if {[string match *.def $database]} {
  puts "targets: database top routing layer skipped: a DEF holds no routing-layer limit"
} else {
  set top_layer [$block getMaxRoutingLayer]
  set name [expr {$top_layer > 0 ? [[[$block getTech] findRoutingLayer $top_layer] getName] : "none"}]
  result "database top routing layer" $name "Metal5 or below" [expr {$name in $layers}]
}
set settings {}
foreach script [glob flow/*.tcl] {
  foreach line [split [read [open $script]] \n] {
    if {[regexp {^\s*set_routing_layers\s} $line]} {
      foreach {option range} [regexp -all -inline -- {-(?:signal|clock)\s+(\S+)} $line] {
        lappend settings "[file tail $script] $range"
      }
    }
    foreach {option layer} [regexp -all -inline -- {-(?:top|bottom)_routing_layer\s+(\S+)} $line] {
      lappend settings "[file tail $script] $layer-$layer"
    }
  }
}
set wrong [lmap setting $settings {
  lassign [split [lindex $setting 1] -] low high
  if {$low in $layers && $high in $layers} continue
  set setting
}]
result "flow routing layers" [expr {[llength $wrong] ? [lindex $wrong 0] : "[llength $settings] settings"}] \
  "Metal1 to Metal5" [expr {[llength $settings] && ![llength $wrong]}]

# Spare cells
# Groups named spare_<region>_<n>_<role> by flow/spares.tcl: each of the ten
# cells below, held at its place, every input on a tie cell of its own
# group, every output unloaded, and so in no scan chain. Counted by region:
# the key-equation fences, the rest of the centre band, the south-west and
# south-east corners, and one group in each SRAM channel.
set spare_mix {
  sg13g2_tielo 2 sg13g2_nand2_1 1 sg13g2_nor2_1 1 sg13g2_xor2_1 1 sg13g2_xnor2_1 1
  sg13g2_inv_2 1 sg13g2_buf_2 1 sg13g2_mux2_1 1 sg13g2_dfrbp_1 1
}
set spare_roles {nand2 nor2 xor2 xnor2 inv buf mux2 dff}

# A metal fix's list of the spares it uses (SPARES_USED, a TSV file):
# gate, spare, master, region, x_um and y_um of its centre, role, and pins
# as PIN=net for every pin that the fix connects. A pin left out of the
# list stays on its tie or unloaded, such as the B input of an xnor2 used
# as an inverter.
set spares_used [expr {[info exists ::env(SPARES_USED)] ? $::env(SPARES_USED) : ""}]
set listed {}
set list_faults {}
if {$spares_used ne ""} {
  if {![file readable $spares_used]} {
    lappend list_faults "cannot read $spares_used"
  } else {
    set header 0
    set number 0
    set file [open $spares_used]
    set lines [split [read $file] \n]
    close $file
    foreach line $lines {
      incr number
      if {[string trim $line] eq "" || [string match #* $line]} continue
      set fields [split $line \t]
      if {!$header} {
        if {$fields ne {gate spare master region x_um y_um role pins}} {
          lappend list_faults "line $number is no header"
          break
        }
        set header 1
        continue
      }
      if {[llength $fields] != 8} {
        lappend list_faults "line $number has [llength $fields] fields"
        continue
      }
      lassign $fields gate spare master region x y role pins
      if {![string is double -strict $x] || ![string is double -strict $y]} {
        lappend list_faults "line $number: place $x $y"
        continue
      }
      set connections {}
      foreach pin [split $pins " "] {
        if {![regexp {^([A-Za-z0-9_]+)=(\S+)$} $pin -> name net] || [dict exists $connections $name]} {
          lappend list_faults "line $number: pin '$pin'"
          continue
        }
        dict set connections $name $net
      }
      if {[dict exists $listed $spare]} {
        lappend list_faults "line $number: $spare listed again"
        continue
      }
      dict set listed $spare [dict create gate $gate master $master region $region x $x y $y role $role pins $connections]
    }
    if {!$header} {
      lappend list_faults "no header line"
    } elseif {![dict size $listed]} {
      lappend list_faults "no spare listed"
    }
  }
}

set spare_groups {}
set logic_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$inst isBlock] || [$master getType] ne "CORE"} continue
  incr logic_cells
  if {[regexp {^spare_(.+)_(\d+)_[a-z0-9_]+$} [$inst getName] -> region index]} {
    dict lappend spare_groups $region,$index $inst
  }
}

# The fences end at the clock tree, which keeps their boxes in
# reports/fences.txt (flow/cts.tcl). A database from then on holds none,
# and its spares are held to the boxes of that file.
set fence_boxes {}
foreach region [$block getRegions] {
  set box [lindex [$region getBoundaries] 0]
  dict set fence_boxes [$region getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set fence_file $build/reports/fences.txt
if {![dict size $fence_boxes] && [file readable $fence_file]} {
  set file [open $fence_file]
  foreach line [split [string trim [read $file]] \n] {
    if {[llength $line] != 2 || [llength [lindex $line 1]] != 4 ||
        [llength [lmap value [lindex $line 1] { if {[string is integer -strict $value]} { set value } else continue }]] != 4} {
      error "targets: unparsed line in $fence_file: $line"
    }
    dict set fence_boxes {*}$line
  }
  close $file
  puts "targets: spare regions from $fence_file, as the database holds no fences"
}
set key_edges [lmap name [dict keys $fence_boxes] {
  if {[string match key_equation_* $name]} { lmap index {0 2} { lindex [dict get $fence_boxes $name] $index } } else continue
}]
proc region_kind {region} {
  if {[string match key_equation* $region]} {
    return key_equation
  }
  if {[string match *channel* $region]} {
    return channel
  }
  return $region
}
proc plain_name {object} {
  string map {\\ {}} [$object getName]
}
set bad_groups {}
set untied {}
set loaded {}
set loose {}
set unlisted {}
set mismatched {}
set found {}
set idle_ties {}
set use {}
set spare_cells 0
set by_region {}
dict for {key cells} $spare_groups {
  lassign [split $key ,] region index
  dict incr by_region $region
  incr spare_cells [llength $cells]
  set mix {}
  foreach inst $cells {
    dict incr mix [[$inst getMaster] getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} {
      lappend loose "[$inst getName] [$inst getPlacementStatus]"
    }
  }
  if {[lsort -stride 2 $mix] ne [lsort -stride 2 $spare_mix]} {
    lappend bad_groups "$key: $mix"
  }
  # its place against its region
  set box [[lindex $cells 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[dict exists $fence_boxes $region]} {
    lassign [dict get $fence_boxes $region] fence_left fence_bottom fence_right fence_top
    set placed [expr {$x > $fence_left && $x < $fence_right && $y > $fence_bottom && $y < $fence_top}]
  } elseif {[llength $key_edges]} {
    set west [tcl::mathfunc::min {*}[lmap edge $key_edges { lindex $edge 0 }]]
    set east [tcl::mathfunc::max {*}[lmap edge $key_edges { lindex $edge 1 }]]
    set placed [expr {$region eq "west" ? $x < $west : $region eq "east" ? $x > $east : $x > $west && $x < $east}]
  } else {
    set placed 0
  }
  if {!$placed} {
    lappend bad_groups "$key lies outside its region"
  }

  # Each cell's connections, and the pins that leave the unused state: an
  # input off its group's ties, a gate's loaded output, or a tie that
  # drives a cell outside its group.
  foreach inst $cells {
    set name [$inst getName]
    regexp {_([a-z0-9]+|tie_[ab])$} $name -> role
    set is_tie [string match sg13g2_tie* [[$inst getMaster] getName]]
    set nets {}
    set changed {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      dict set nets $pin [expr {$net eq "NULL" ? "" : [plain_name $net]}]
      if {[$iterm isInputSignal]} {
        set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
        if {$driver eq "NULL" || [lsearch -exact $cells [$driver getInst]] < 0 ||
            ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
          dict set changed $pin input
        }
      } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
        set loads [lmap load [$net getITerms] { if {[$load getInst] ne $inst} { set load } else continue }]
        if {!$is_tie && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
          dict set changed $pin output
        } elseif {$is_tie} {
          set outside [lmap load $loads { if {[lsearch -exact $cells [$load getInst]] < 0} { set load } else continue }]
          if {[llength $outside] || [llength [$net getBTerms]]} {
            dict set changed $pin output
          } elseif {![llength $loads]} {
            lappend idle_ties "$name [$inst getPlacementStatus]"
          }
        }
      } elseif {[$iterm isOutputSignal] && $is_tie} {
        lappend idle_ties "$name [$inst getPlacementStatus]"
      }
    }
    if {!$is_tie} {
      dict incr use [region_kind $region],$role,[expr {[dict size $changed] ? "used" : "left"}]
    }

    # a listed spare: connected exactly as listed, and in use
    if {[dict exists $listed $name]} {
      dict set found $name 1
      set entry [dict get $listed $name]
      set faults {}
      foreach {field value} [list master [[$inst getMaster] getName] region $region role $role] {
        if {[dict get $entry $field] ne $value} {
          lappend faults "$field $value, listed [dict get $entry $field]"
        }
      }
      set box [$inst getBBox]
      set centre_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set centre_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      if {abs($centre_x - [dict get $entry x]) > 0.01 || abs($centre_y - [dict get $entry y]) > 0.01} {
        lappend faults [format "centre %.2f %.2f, listed %s %s" $centre_x $centre_y [dict get $entry x] [dict get $entry y]]
      }
      dict for {pin net} [dict get $entry pins] {
        if {![dict exists $nets $pin]} {
          lappend faults "no pin $pin"
        } elseif {[dict get $nets $pin] ne $net} {
          lappend faults "$pin on '[dict get $nets $pin]', listed $net"
        }
      }
      dict for {pin kind} $changed {
        if {![dict exists $entry pins $pin]} {
          lappend faults [expr {$kind eq "input" ? "$pin off its tie, not listed" : "$pin loaded, not listed"}]
        }
      }
      if {![dict size $changed]} {
        lappend faults "not in use"
      }
      if {[llength $faults]} {
        lappend mismatched "$name: [join $faults {; }]"
      }
      continue
    }

    # any other spare: unused
    dict for {pin kind} $changed {
      if {$kind eq "input"} {
        lappend untied "$name/$pin"
      } else {
        lappend loaded "$name/$pin"
      }
    }
    if {[dict size $changed]} {
      lappend unlisted $name
    }
  }
}
dict for {name entry} $listed {
  if {![dict exists $found $name]} {
    lappend mismatched "$name: no such spare"
  }
}

set share [expr {$logic_cells ? 100.0 * $spare_cells / $logic_cells : 0}]
result "spare cells" [format "%d in %d groups, %.2f%%" $spare_cells [dict size $spare_groups] $share] \
  "0.8 to 1.5% of the cells" [expr {$share >= 0.8 && $share <= 1.5}]
result "spare group make-up and place" [expr {[llength $bad_groups] ? [lindex $bad_groups 0] : "as listed"}] \
  "ten cells in their region" [expr {[dict size $spare_groups] && ![llength $bad_groups]}]
result "spare cells held" [expr {[llength $loose] ? [lindex $loose 0] : "all fixed"}] "FIRM, or FIXED in a DEF" [expr {![llength $loose]}]
result "spare inputs tied" [expr {[llength $untied] ? "[llength $untied]: [lindex $untied 0]" : "all"}] \
  "on their group's ties" [expr {![llength $untied]}]
result "spare outputs unloaded" [expr {[llength $loaded] ? "[llength $loaded]: [lindex $loaded 0]" : "all"}] \
  "none loaded, in no chain" [expr {![llength $loaded]}]
if {$spares_used eq ""} {
  puts "targets: no list of spares used (SPARES_USED empty), so every spare must be unused"
} else {
  result "spare list" [expr {[llength $list_faults] ? [lindex $list_faults 0] : "[dict size $listed] spares"}] \
    "read whole" [expr {![llength $list_faults]}]
  result "spares used outside the list" [expr {[llength $unlisted] ? "[llength $unlisted]: [lindex $unlisted 0]" : "none"}] \
    "none" [expr {![llength $unlisted]}]
  result "listed spares as connected" [expr {[llength $mismatched] ? "[llength $mismatched]: [lindex $mismatched 0]" : "[dict size $found] of [dict size $listed]"}] \
    "pins, master and place as listed" [expr {[dict size $listed] && ![llength $mismatched]}]
  foreach fault [lrange $list_faults 1 end] {
    puts "targets: spare list: $fault"
  }
  foreach fault [lrange $mismatched 1 end] {
    puts "targets: listed spare $fault"
  }
  foreach name [lrange $unlisted 1 end] {
    puts "targets: spare used outside the list: $name"
  }
}
if {[llength $idle_ties]} {
  puts "targets: spare ties left without loads, kept in place: [llength $idle_ties]: [join $idle_ties {, }]"
}
set channels [lmap name [dict keys $fence_boxes] { if {[string match *channel* $name]} { set name } else continue }]
set missing {}
foreach region [concat band west east [lmap name [dict keys $fence_boxes] { if {[string match key_equation_* $name]} { set name } else continue }]] {
  if {![dict exists $by_region $region]} {
    lappend missing $region
  }
}
foreach region $channels {
  if {![dict exists $by_region $region] || [dict get $by_region $region] != 1} {
    lappend missing "$region (one group)"
  }
}
set summary [list]
foreach kind {key_equation band west east channel} {
  set count 0
  dict for {region groups} $by_region {
    if {[string match ${kind}* $region] || ($kind eq "channel" && [string match *channel* $region])} {
      incr count $groups
    }
  }
  lappend summary "$kind $count"
}
result "spare groups by region" [join $summary ", "] "each region, one a channel" \
  [expr {[llength $channels] && ![llength $missing]}]
if {[llength $missing]} {
  puts "targets: spare groups missing in [join $missing {, }]"
}

# spares used and left, by region and role
puts "targets: [format %-22s {spares used/left}][join [lmap role $spare_roles { format %7s $role }] {}]    total"
set totals {}
foreach kind {key_equation band west east channel all} {
  set row {}
  set used 0
  set left 0
  foreach role $spare_roles {
    set counts {}
    foreach state {used left} {
      set count 0
      dict for {entry number} $use {
        lassign [split $entry ,] entry_kind entry_role entry_state
        if {($kind eq "all" || $entry_kind eq $kind) && $entry_role eq $role && $entry_state eq $state} {
          incr count $number
        }
      }
      lappend counts $count
      incr $state $count
    }
    append row [format %7s [join $counts /]]
  }
  puts [format "targets:   %-20s%s %8s" $kind $row $used/$left]
}

# Scan chains
# Each chain is traced back from its cells' scan inputs through buffers, the
# hold repair's delay cells (sg13g2_dlygate4sd*, which pass their input as a
# buffer does) and inverter pairs: to the cell before it, to a lockup latch
# (sg13g2_dllrq_*, the latch that flow/scan_stitch.tcl puts in) and the cell
# before that, or to its head, fed from scan_in[g] directly or through a
# serial mux.
set passed {buffer 0 delay 0 inverter 0}
proc driver {net} {
  global passed
  set inversions 0
  while {1} {
    set output [$net getFirstOutput]
    if {$output eq "NULL"} {
      set ports [$net getBTerms]
      return [list [expr {[llength $ports] ? "port:[[lindex $ports 0] getName]" : "none"}] $inversions]
    }
    set inst [$output getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
      set net [[$inst findITerm A] getNet]
      dict incr passed buffer
    } elseif {[string match sg13g2_dlygate4sd* $master]} {
      set net [[$inst findITerm A] getNet]
      dict incr passed delay
    } elseif {[string match sg13g2_inv_* $master]} {
      dict incr passed inverter
      set net [[$inst findITerm A] getNet]
      incr inversions
    } else {
      return [list $inst $inversions]
    }
  }
}
proc master {source} {
  expr {[string match port:* $source] || $source eq "none" ? $source : [[$source getMaster] getName]}
}
proc clock_root {net} {
  global clock_roots
  if {[info exists clock_roots($net)]} {
    return $clock_roots($net)
  }
  set output [$net getFirstOutput]
  set root none
  if {$output eq "NULL"} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      set root [[lindex $ports 0] getName]
    }
  } else {
    set inst [$output getInst]
    foreach input {A CLK} {
      set iterm [$inst findITerm $input]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        set root [clock_root [$iterm getNet]]
        break
      }
    }
  }
  set clock_roots($net) $root
}

set scan_cells [lmap inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} { set inst } else continue
}]
foreach inst $scan_cells {
  set domain($inst) [clock_root [[$inst findITerm CLK] getNet]]
}
set heads {}
set inverted {}
set unlatched {}
set latches 0
foreach inst $scan_cells {
  lassign [driver [[$inst findITerm SCD] getNet]] source inversions
  set latch ""
  if {[string match sg13g2_dllrq_* [master $source]]} {
    set latch $source
    lassign [driver [[$latch findITerm D] getNet]] source more
    incr inversions $more
    incr latches
  }
  if {$inversions % 2} {
    lappend inverted [$inst getName]
  }
  if {[string match port:scan_in* $source]} {
    dict set heads $inst [list $source ""]
  } elseif {[string match sg13g2_mux2* [master $source]]} {
    dict set heads $inst [list [lindex [driver [[$source findITerm A0] getNet]] 0] [lindex [driver [[$source findITerm A1] getNet]] 0]]
  } elseif {[string match sg13g2_sdf* [master $source]]} {
    if {[info exists next($source)]} {
      lappend unlatched "[$source getName] feeds two cells"
    }
    set next($source) $inst
    set handover [expr {$domain($source) ne $domain($inst)}]
    if {$handover != ($latch ne "")} {
      lappend unlatched "[$source getName] ($domain($source)) to [$inst getName] ($domain($inst)), latch '$latch'"
    } elseif {$latch ne "" && ($domain($source) ne "demod_clk" || [clock_root [[$latch findITerm GATE_N] getNet]] ne "demod_clk")} {
      lappend unlatched "latch [$latch getName] after a $domain($source) cell, gated by [clock_root [[$latch findITerm GATE_N] getNet]]"
    }
  } else {
    lappend unlatched "[$inst getName] takes scan data from [master $source]"
  }
}
puts "targets: scan data traced through [dict get $passed buffer] buffers, [dict get $passed delay] delay cells and [dict get $passed inverter] inverters"
result "scan data inverted" [llength $inverted] "none" [expr {![llength $inverted]}]
result "lockup latches at hand-overs" [expr {[llength $unlatched] ? [lindex $unlatched 0] : "$latches latches"}] \
  "one at each demod-to-core step" [expr {![llength $unlatched]}]

# chains from their heads, ordered in each group by the serial muxes
foreach {head source} $heads {
  set chain [list $head]
  set inst $head
  while {[info exists next($inst)] && [llength $chain] <= [llength $scan_cells]} {
    set inst $next($inst)
    lappend chain $inst
  }
  set end_of($head) $inst
  set cells_of($head) $chain
}
set order {}
set wrong {}
proc head_after {port previous} {
  global heads
  dict for {head source} $heads {
    if {[lindex $source 0] eq $port && [lindex $source 1] eq $previous} {
      return $head
    }
  }
  return ""
}
for {set g 0} {$g < 4} {incr g} {
  set head [head_after "port:scan_in\[$g\]" ""]
  for {set k 0} {$k < 4} {incr k} {
    if {$head eq ""} {
      lappend wrong "chain [expr {4 * $g + $k}] has no head"
      break
    }
    lappend order $head
    set head [head_after "port:scan_in\[$g\]" $end_of($head)]
  }
}
set lengths [lmap head $order { llength $cells_of($head) }]
set chained [tcl::mathop::+ 0 {*}$lengths]
result "chains" "[llength $order] of [llength [dict keys $heads]] heads" "16" \
  [expr {[llength $order] == 16 && [dict size $heads] == 16 && ![llength $wrong]}]
result "scan cells in chains" "$chained of [llength $scan_cells]" "all" [expr {$chained == [llength $scan_cells]}]
if {[llength $lengths]} {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  result "chain lengths" "$shortest to $longest" "equal within one" [expr {$longest - $shortest <= 1}]
}

# Regions: the core's scan cells split into four strips from west to east
# at the quartiles of their x. Each chain lies mostly in one, and the four
# chains of a group in four different strips.
set xs [lsort -integer [lmap inst $scan_cells { lindex [$inst getLocation] 0 }]]
set cuts [lmap quarter {1 2 3} { lindex $xs [expr {$quarter * [llength $xs] / 4}] }]
set spread {}
set share_least 1.0
foreach head $order {
  set counts {0 0 0 0}
  foreach inst $cells_of($head) {
    set x [lindex [$inst getLocation] 0]
    set strip [llength [lmap cut $cuts { if {$x >= $cut} { set cut } else continue }]]
    lset counts $strip [expr {[lindex $counts $strip] + 1}]
  }
  set most [tcl::mathfunc::max {*}$counts]
  lappend spread [lsearch $counts $most]
  set share_least [expr {min($share_least, $most / double([llength $cells_of($head)]))}]
}
set mixed {}
for {set g 0} {$g < [llength $spread] / 4} {incr g} {
  set strips [lrange $spread [expr {4 * $g}] [expr {4 * $g + 3}]]
  if {[llength [lsort -unique $strips]] != 4} {
    lappend mixed "group $g strips $strips"
  }
}
result "group chains by strip" [expr {[llength $mixed] ? [lindex $mixed 0] : $spread}] "four strips a group" \
  [expr {[llength $spread] == 16 && ![llength $mixed]}]
result "chain cells in their strip" [format "at least %.0f%%" [expr {100 * $share_least}]] "over 50%" \
  [expr {$share_least > 0.5}]

# Headroom rows: key-equation fences and SRAM channels, by the flow's own
# measure of fill in bins of 8 rows by 30 um (flow/row_fill.tcl), taken as
# the flow takes it after its ECOs (flow/eco.tcl): in the fence boxes,
# before the filler cells go in. A database from the clock tree on holds no
# fences, so the boxes of reports/fences.txt, read for the spares above,
# become regions of this session's copy of the database, and the fillers
# leave that copy. The check writes no database.
source flow/row_fill.tcl
set fill_report $::env(CHECKS)/row_fill.txt
file delete $fill_report
if {![llength [$block getRegions]]} {
  dict for {name box} $fence_boxes {
    odb::dbBox_create [odb::dbRegion_create $block $name] {*}$box
  }
  if {[dict size $fence_boxes]} {
    puts "targets: row fill in [dict size $fence_boxes] fence boxes from $fence_file, as the database holds no fences"
  } else {
    puts "targets: row fill has no fence boxes: none in the database, none read from $fence_file"
  }
}
if {[llength $fillers]} {
  foreach inst $fillers {
    odb::dbInst_destroy $inst
  }
  puts "targets: row fill leaves out the [llength $fillers] fillers"
}
set fills {}
if {[catch {report_row_fill $fill_report} message]} {
  puts "targets: row fill not measured: $message"
} else {
  foreach line [split [read [open $fill_report]] \n] {
    if {[regexp {^(key_equation|channel)\s+(\d+)\s+([0-9.]+)\s+([0-9.]+)\s+(\d+)} $line -> kind bins mean most over]} {
      dict set fills $kind $most
    }
  }
}
foreach kind {key_equation channel} {
  set most [expr {[dict exists $fills $kind] ? [dict get $fills $kind] : "none"}]
  result "$kind rows fill" [expr {$most eq "none" ? "not measured" : "$most%"}] "at most 70%" \
    [expr {$most ne "none" && $most <= 70.0}]
}

if {$failures} {
  puts "targets: $failures FAIL"
  puts "TARGETS FAIL"
  exit 1
}
puts "TARGETS PASS"
