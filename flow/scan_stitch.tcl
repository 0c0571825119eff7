# Scan chains stitched by location after a first global placement, with the broadcast and serial codec

source flow/kit.tcl
read_db $build/2_5_spares.odb
read_sdc constraints/func.sdc
source $platform/setRC.tcl

# First placement, to order the chains. Synthesis buffers go first: they
# were chosen before the cells had places, and repair builds them anew.
remove_buffers
global_placement -density uniform

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_root {net} {
  global clock_roots
  if {[info exists clock_roots($net)]} {
    return $clock_roots($net)
  }
  set root ""
  set port [$net get1stBTerm]
  if {$port ne "NULL"} {
    set root [$port getName]
  } else {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      set inst [$driver getInst]
      foreach input {A CLK} {
        set iterm [$inst findITerm $input]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
          set root [clock_root [$iterm getNet]]
          break
        }
      }
    }
  }
  set clock_roots($net) $root
  return $root
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc is_register {inst} {
  string match sg13g2_*df* [[$inst getMaster] getName]
}

# scan cells and their clock domains
set cells {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} continue
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {$root ni {core_clk demod_clk}} {
    error "scan: [$inst getName] is clocked from '$root'"
  }
  dict set domain $inst $root
  lappend cells $inst
}

# Sources of a net through at most four gates: the clock domains of the
# registers, "port" or "constant".
proc sources {net {depth 4}} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return [expr {[llength [$net getBTerms]] ? "port" : "constant"}]
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_tie* $master]} {
    return constant
  }
  set clock [$inst findITerm CLK]
  if {$clock ne "NULL" && [$clock getNet] ne "NULL"} {
    return [clock_root [$clock getNet]]
  }
  if {$depth == 0} {
    return {}
  }
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend found {*}[sources [$iterm getNet] [expr {$depth - 1}]]
    }
  }
  lsort -unique $found
}

# A synchroniser's first stage loads from another domain, a port or a
# constant alone, and only the next stage reads it, scan paths aside. No
# chain may end on one.
proc first_stage {inst} {
  global domain
  set q [[$inst findITerm Q] getNet]
  if {$q eq "NULL"} {
    return 0
  }
  set readers [lmap iterm [$q getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SCD" && ![string match scan_* [[$iterm getInst] getName]]} {
      set iterm
    } else continue
  }]
  if {[llength $readers] != 1} {
    return 0
  }
  set d [[$inst findITerm D] getNet]
  if {$d eq "NULL"} {
    return 1
  }
  set found [sources $d]
  set own [dict get $domain $inst]
  expr {[llength $found] && ([lsearch -exact $found $own] < 0 || [lsort -unique $found] in {constant port})}
}

# Sixteen chains of equal length: four strips from west to east, demod_clk
# cells first so that they all fall in the westmost strip, which sits under
# the input unit; each strip cut into four bands from south to north. Chain
# 4g + s is band g of strip s, so the four chains of group g come from four
# different strips.
set count [llength $cells]
set ranked [lsort -integer -index 1 [lsort -integer -index 2 [lmap inst $cells {
  list $inst [expr {[dict get $domain $inst] eq "demod_clk" ? 0 : 1}] [lindex [centre $inst] 0]
}]]]
proc share {list part parts} {
  set size [llength $list]
  lrange $list [expr {$part * $size / $parts}] [expr {($part + 1) * $size / $parts - 1}]
}
array set chain {}
for {set strip 0} {$strip < 4} {incr strip} {
  set in_strip [lmap entry [share $ranked $strip 4] { lindex $entry 0 }]
  set by_height [lsort -integer -index 1 [lmap inst $in_strip { list $inst [lindex [centre $inst] 1] }]]
  for {set band 0} {$band < 4} {incr band} {
    set chain([expr {4 * $band + $strip}]) [lmap entry [share $by_height $band 4] { lindex $entry 0 }]
  }
}

# Order along a chain: demod_clk cells, then core_clk cells, each in columns
# 60 um wide, up one column and down the next.
set column [expr {60 * $dbu}]
proc snake {insts column} {
  set keyed [lmap inst $insts {
    lassign [centre $inst] x y
    set band [expr {$x / $column}]
    list $inst $band [expr {$band % 2 ? -$y : $y}]
  }]
  lmap entry [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] { lindex $entry 0 }
}
for {set c 0} {$c < 16} {incr c} {
  set demod [lmap inst $chain($c) { if {[dict get $domain $inst] eq "demod_clk"} { set inst } else continue }]
  set core [lmap inst $chain($c) { if {[dict get $domain $inst] eq "core_clk"} { set inst } else continue }]
  set order [concat [snake $demod $column] [snake $core $column]]
  set last [expr {[llength $order] - 1}]
  for {set i $last} {$i > 0 && [first_stage [lindex $order $i]]} {incr i -1} {}
  if {$i != $last} {
    set order [concat [lreplace $order $i $i] [list [lindex $order $i]]]
  }
  set chain($c) $order
  set demod_cells($c) [llength $demod]
}

# new cells and nets
proc new_cell {master name near} {
  global db block
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  lassign $near x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}
proc new_net {name} {
  global block
  odb::dbNet_create $block $name
}
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [new_net [$inst getName]_$pin]
    $iterm connect $net
  }
  return $net
}
proc port_net {name} {
  global block
  set port [$block findBTerm $name]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [new_net $name]
    $port connect $net
  }
  return $net
}

# stitch each chain, with a lockup latch where demod_clk hands over to core_clk
set latches 0
for {set c 0} {$c < 16} {incr c} {
  set previous ""
  foreach inst $chain($c) {
    if {$previous ne ""} {
      set data [output_net $previous Q]
      if {[dict get $domain $previous] eq "demod_clk" && [dict get $domain $inst] eq "core_clk"} {
        set latch [new_cell sg13g2_dllrq_1 scan_lockup_$c [centre $previous]]
        set tie [new_cell sg13g2_tiehi scan_lockup_tie_$c [centre $previous]]
        [$latch findITerm D] connect $data
        [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
        [$latch findITerm RESET_B] connect [output_net $tie L_HI]
        set data [output_net $latch Q]
        incr latches
      }
      [$inst findITerm SCD] connect $data
    }
    set previous $inst
  }
}

# Codec of group g: scan_in[g] feeds all four chains, or in serial mode the
# first only, with each next chain fed by the one before; scan_out[g] gives
# the XOR of the four ends, or the fourth end in serial mode, and stays low
# while test_mode is low.
set serial [port_net scan_serial]
set test_mode [port_net test_mode]
for {set g 0} {$g < 4} {incr g} {
  set scan_in [port_net scan_in\[$g\]]
  set ends {}
  for {set k 0} {$k < 4} {incr k} {
    set c [expr {4 * $g + $k}]
    set head [lindex $chain($c) 0]
    if {$k == 0} {
      [$head findITerm SCD] connect $scan_in
    } else {
      set mux [new_cell sg13g2_mux2_1 scan_serial_mux_$c [centre $head]]
      [$mux findITerm A0] connect $scan_in
      [$mux findITerm A1] connect [lindex $ends end]
      [$mux findITerm S] connect $serial
      [$head findITerm SCD] connect [output_net $mux X]
    }
    lappend ends [output_net [lindex $chain($c) end] Q]
  }
  set port [$block findBTerm scan_out\[$g\]]
  set near [centre [lindex $chain([expr {4 * $g + 3}]) end]]
  set pair {}
  foreach {a b} $ends k {0 1} {
    set xor [new_cell sg13g2_xor2_1 scan_xor_${g}_$k $near]
    [$xor findITerm A] connect $a
    [$xor findITerm B] connect $b
    lappend pair [output_net $xor X]
  }
  set xor [new_cell sg13g2_xor2_1 scan_xor_${g}_2 $near]
  [$xor findITerm A] connect [lindex $pair 0]
  [$xor findITerm B] connect [lindex $pair 1]
  set select [new_cell sg13g2_mux2_1 scan_out_select_$g $near]
  [$select findITerm A0] connect [output_net $xor X]
  [$select findITerm A1] connect [lindex $ends 3]
  [$select findITerm S] connect $serial
  set gate [new_cell sg13g2_and2_1 scan_out_gate_$g $near]
  [$gate findITerm A] connect [output_net $select X]
  [$gate findITerm B] connect $test_mode

  # the RTL's tie-off of the port, and any buffers after it, go
  set old [$port getNet]
  if {$old ne "NULL"} {
    $port disconnect
    while {$old ne "NULL" && [llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
      set driver [[lindex [$old getITerms] 0] getInst]
      set input [expr {[$driver findITerm A] ne "NULL" ? [[$driver findITerm A] getNet] : "NULL"}]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $old
      set old $input
    }
  }
  set out [new_net scan_out_$g]
  $port connect $out
  [$gate findITerm X] connect $out
}

# report
set lengths [lmap c [lsort -integer [array names chain]] { llength $chain($c) }]
puts "scan: $count cells in 16 chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths], $latches lockup latches"
for {set c 0} {$c < 16} {incr c} {
  puts [format "scan: chain %2d  group %d  %5d cells, %4d on demod_clk, ends on %s" $c [expr {$c / 4}] \
    [llength $chain($c)] $demod_cells($c) [[lindex $chain($c) end] getName]]
}
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  error "scan: chain lengths differ by more than one"
}
for {set c 0} {$c < 16} {incr c} {
  if {[first_stage [lindex $chain($c) end]]} {
    error "scan: chain $c ends on a synchroniser's first stage"
  }
}

write_db $build/3_1_stitched.odb
