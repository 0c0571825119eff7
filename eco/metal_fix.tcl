# Release 1.1, frame-good flag: the metal fix's connections on a release 1.0
# routed database, made from spare cells only.
#
# Reference: the netlist synthesised from the patched RTL differs from
# release 1.0's in the next-state logic of the eight reorder-buffer entries'
# bit 37 (data bit 31) alone (make frame-good-compare). There, bit 31 of the
# trailer word is written when a trailer word is pushed:
#   1.0:  w31 = push & (trailer_index == 1) & trailer_dropped[15]
#   1.1:  w31 = push & ((trailer_index == 1) & trailer_dropped[15]
#                     | (trailer_index == 0) & frame_good)
#   frame_good = (failed_count == 0) & !(passes_run != 0 & unsolved_columns != 0)
# so the fix keeps 1.0's w31 and its buffer tree to the eight entries, and
# ORs in the new term ahead of that tree:
#   w31_new = w31_old | (push_index0 & frame_good)
# with unsolved_columns != 0, passes_run != 0, the AND and the OR built from
# spare gates. A spare mux2 serves as OR (A0 = b, A1 = a, S = a) and as AND
# (A0 = a, A1 = b, S = a); a spare xnor2 with B left on its tie net serves as
# an inverter. The last OR is a nor2 and that inverter, so the cluster that
# sits beside the output unit needs no mux2, whose A0 pin is the hardest to
# reach among held wires. A net that runs more than 250 um from its driver
# to a cluster gets a spare buffer beside the driver (tap_<n>) where one is
# free within 100 um of it.
#
# Inputs (environment): BUILD (revision A's flow folder, for the kit),
# FIX_INPUT (the release 1.0 database of the revision, .odb), FIX_OUTPUT
# (this level's folder). Writes $FIX_OUTPUT/7_0_edit.def (connections made,
# the changed nets unrouted), patch_nets.txt (the nets to route) and
# reports/spares_used.tsv.

source flow/kit.tcl
set input $::env(FIX_INPUT)
set output $::env(FIX_OUTPUT)
file mkdir $output/reports
read_db $input
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# --- objects of the 1.0 netlist that the fix joins ---------------------------

# An instance by its name with the escapes taken out, or by the register
# name that comes before the '$' of a mapped flip-flop.
proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}
set registers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential]} {
    dict set registers [regsub {\$.*} [plain_name $inst] {}] $inst
  }
}
proc register_inst {register} {
  if {![dict exists $::registers $register]} {
    error "metal_fix: no register $register"
  }
  return [dict get $::registers $register]
}
proc output_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "metal_fix: [plain_name $inst]/$pin drives no net"
  }
  return $net
}
proc net_by_name {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "metal_fix: no net $name"
  }
  return $net
}

# Registers reached backwards from a net through at most `depth` gates.
proc net_support {net depth} {
  set found {}
  set front [list $net]
  for {set level 0} {$level <= $depth} {incr level} {
    set next {}
    foreach item $front {
      foreach iterm [$item getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential]} {
          lappend found [regsub {\$.*} [plain_name $inst] {}]
          continue
        }
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend next [$input getNet]
          }
        }
      }
    }
    set front $next
  }
  return [lsort -unique $found]
}
proc expect_support {net depth patterns} {
  set support [net_support $net $depth]
  foreach pattern $patterns {
    if {[lsearch -glob $support $pattern] < 0} {
      error "metal_fix: net [plain_name $net] does not read $pattern (reads $support)"
    }
  }
}

# failed_count == 0 (row_status's all-pass flag), from the row-status registers
set failed_zero [net_by_name _05662_]
expect_support $failed_zero 4 {u_row_status.failed_count?0? u_row_status.failed_count?7?}
# a trailer push with trailer_index == 0
set push_index0 [net_by_name _03564_]
expect_support $push_index0 6 {u_out_unit.trailer_index?0? u_out_unit.trailer_index?1? u_out_unit.alloc_pointer*}
# 1.0's w31: its driver and the buffered net that reaches the eight entries
set w31_driver [$block findInst _27412_]
set w31_net [output_net $w31_driver Y]
if {[plain_name $w31_net] ne "_04303_"} {
  error "metal_fix: _27412_ drives [plain_name $w31_net], not _04303_"
}
expect_support $w31_net 5 {u_in_ctrl.trailer_dropped?15? u_out_unit.trailer_index?1?}

set unsolved {}
for {set bit 0} {$bit < 16} {incr bit} {
  lappend unsolved [output_net [register_inst "u_wb_arbiter.unsolved_columns\[$bit\]"] Q]
}
set passes {}
for {set bit 0} {$bit < 3} {incr bit} {
  lappend passes [output_net [register_inst "u_frame_ctrl.passes_run\[$bit\]"] Q]
}

# --- the patch: gates in order, each as name, spare role, inputs, output ----
# An input is a net object of the 1.0 netlist or the output of an earlier
# gate (by its name); each output is a new net frame_good_<gate>, but for the
# last gate, which drives 1.0's w31 net.
set patch {}
for {set group 0} {$group < 4} {incr group} {
  set bits [lrange $unsolved [expr {4 * $group}] [expr {4 * $group + 3}]]
  lappend patch [list u${group}_z01 nor2 [list A [lindex $bits 0] B [lindex $bits 1]]]
  lappend patch [list u${group}_o23 mux2 [list A0 [lindex $bits 3] A1 [lindex $bits 2] S [lindex $bits 2]]]
  lappend patch [list u${group}_z23 inv [list A u${group}_o23]]
  lappend patch [list u${group}_nz nand2 [list A u${group}_z01 B u${group}_z23]]
}
lappend patch {u_z8a nor2 {A u0_nz B u1_nz}}
lappend patch {u_o8b mux2 {A0 u3_nz A1 u2_nz S u2_nz}}
lappend patch {u_z8b inv {A u_o8b}}
lappend patch {u_nz16 nand2 {A u_z8a B u_z8b}}
lappend patch [list p_z01 nor2 [list A [lindex $passes 0] B [lindex $passes 1]]]
lappend patch [list p_n2 inv [list A [lindex $passes 2]]]
lappend patch {p_nz nand2 {A p_z01 B p_n2}}
lappend patch {f_g1 nand2 {A p_nz B u_nz16}}
lappend patch [list f_good mux2 [list A0 $failed_zero A1 f_g1 S $failed_zero]]
lappend patch [list w_term_n nand2 [list A $push_index0 B f_good]]
lappend patch {w_term inv {A w_term_n}}
lappend patch {w_nor nor2 {A w31_old B w_term}}
lappend patch {w_or xnor2 {A w_nor}}

set output_pin {nand2 Y nor2 Y inv Y mux2 X buf X xnor2 Y}

# --- spares: free ones by role, and a place for each gate ---------------------
# A spare is free while no input of it is on a net other than its group's
# tie nets and its output drives nothing.
proc spare_role {inst} {
  regexp {^spare_.*_([a-z0-9]+)$} [$inst getName] -> role
  return $role
}
proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
# Spares that an earlier attempt could not route to (metal_fix.sh) are left
# out.
set excluded {}
if {[file exists $output/excluded_spares.txt]} {
  set excluded [split [string trim [read [open $output/excluded_spares.txt]]] "\n"]
}
set free {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || [$inst getName] in $excluded} {
    continue
  }
  set role [spare_role $inst]
  if {$role in {tie_a tie_b dff}} {
    continue
  }
  set used 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[$iterm isOutputSignal] || ![string match spare_*_tie_?_low [$net getName]]} {
      set used 1
    }
  }
  if {!$used} {
    dict lappend free $role $inst
  }
}

# where a net's driver sits
proc driver_place {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [inst_center [$iterm getInst]]
    }
  }
  error "metal_fix: net [plain_name $net] has no driver"
}

# The gates come in clusters (u0 to u3: four unsolved bits each; u4: the
# sixteen; p: passes run; f: frame good; w: the trailer term and the OR),
# named by the start of each gate's name. Cluster by cluster, in the order
# above, all gates of a cluster take the spares of one group: the group,
# with every role the cluster needs still free, nearest to the mean place
# of the drivers of the cluster's inputs from outside it (the w cluster
# also counts the loads of 1.0's w31 net).
proc cluster_of {name} {
  if {[regexp {^(u[0-3])_} $name -> cluster]} {
    return $cluster
  }
  if {[regexp {^u_} $name]} {
    return u4
  }
  return [string index $name 0]
}
proc group_of {inst} {
  regsub {_[a-z0-9]+$} [$inst getName] {}
}
set groups {}
dict for {role insts} $free {
  foreach inst $insts {
    dict set groups [group_of $inst] $role $inst
  }
}
set chosen {}
set places {}
dict set places w31_old [inst_center $w31_driver]
set clusters {}
foreach gate $patch {
  dict lappend clusters [cluster_of [lindex $gate 0]] $gate
}
dict for {cluster gates} $clusters {
  set points {}
  set roles {}
  set names {}
  foreach gate $gates {
    lappend names [lindex $gate 0]
  }
  foreach gate $gates {
    lassign $gate name role inputs
    lappend roles $role
    foreach {pin source} $inputs {
      if {$source in $names} {
        continue
      }
      if {[dict exists $places $source]} {
        lappend points [dict get $places $source]
      } else {
        lappend points [driver_place $source]
      }
    }
  }
  if {$cluster eq "w"} {
    foreach iterm [$w31_net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend points [inst_center [$iterm getInst]]
      }
    }
  }
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  set x [expr {$x / [llength $points]}]
  set y [expr {$y / [llength $points]}]
  set best ""
  set best_distance 0
  dict for {group members} $groups {
    set complete 1
    foreach role [lsort -unique $roles] {
      if {![dict exists $members $role]} {
        set complete 0
      }
    }
    if {!$complete || [llength [lsort -unique $roles]] != [llength $roles]} {
      continue
    }
    lassign [inst_center [dict get $members [lindex $roles 0]]] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $group
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "metal_fix: no spare group with [lsort -unique $roles] free for cluster $cluster"
  }
  foreach gate $gates {
    lassign $gate name role inputs
    set inst [dict get $groups $best $role]
    dict set chosen $name $inst
    dict set places $name [inst_center $inst]
  }
  dict unset groups $best
}

# Taps: an input that comes from more than 250 um away (a 1.0 driver or a
# gate of another cluster) is taken through a free spare buffer within
# 100 um of its driver, one buffer for each source and cluster that reads
# it; and 1.0's w31 tree, if more than 250 um from the last gate, gets one
# at that gate.
set tap_reach [expr {250 * $dbu}]
set tap_near [expr {100 * $dbu}]
set free_buffers {}
foreach inst [dict get $free buf] {
  if {$inst ni [dict values $chosen]} {
    lappend free_buffers $inst
  }
}
proc take_buffer {place {within 0}} {
  lassign $place x y
  set best ""
  foreach inst $::free_buffers {
    lassign [inst_center $inst] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq "" || ($within > 0 && $best_distance > $within)} {
    return ""
  }
  set ::free_buffers [lsearch -all -inline -not -exact $::free_buffers $best]
  return $best
}
proc source_place {source} {
  if {[dict exists $::places $source]} {
    return [dict get $::places $source]
  }
  return [driver_place $source]
}
set taps {}
set tapped {}
set rewired {}
foreach gate $patch {
  lassign $gate name role inputs
  set cluster [cluster_of $name]
  lassign [dict get $places $name] x y
  set new_inputs {}
  foreach {pin source} $inputs {
    if {[dict exists $places $source] && $source ne "w31_old" && [cluster_of $source] eq $cluster} {
      lappend new_inputs $pin $source
      continue
    }
    lassign [source_place $source] sx sy
    if {abs($sx - $x) + abs($sy - $y) <= $tap_reach} {
      lappend new_inputs $pin $source
      continue
    }
    set key "$source@$cluster"
    if {![dict exists $tapped $key]} {
      set inst [take_buffer [list $sx $sy] $tap_near]
      if {$inst eq ""} {
        puts "metal_fix: no free buffer within 100 um of the driver of [expr {[dict exists $places $source] ? $source : [plain_name $source]}] for cluster $cluster; no tap"
        lappend new_inputs $pin $source
        continue
      }
      set tap tap_[expr {[llength $taps] + 1}]
      dict set chosen $tap $inst
      dict set places $tap [inst_center $inst]
      lappend taps [list $tap buf [list A $source]]
      dict set tapped $key $tap
    }
    lappend new_inputs $pin [dict get $tapped $key]
  }
  lappend rewired [list $name $role $new_inputs]
}
set patch [concat $taps $rewired]
set load_points {}
foreach iterm [$w31_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend load_points [inst_center [$iterm getInst]]
  }
}
lassign [dict get $places w_or] x y
set far 0
foreach point $load_points {
  if {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y) > $tap_reach} {
    set far 1
  }
}
set w31_tap 0
if {$far} {
  set inst [take_buffer [list $x $y] $tap_near]
}
if {$far && $inst eq ""} {
  puts "metal_fix: no free buffer within 100 um of the last gate; no tap"
} elseif {$far} {
  dict set chosen w31_tap $inst
  lappend patch {w31_tap buf {A w_or}}
  set w31_tap 1
}

# --- connections --------------------------------------------------------------
# Nets whose pins change: the new nets, 1.0 nets that gain a load, 1.0's w31
# net (new driver), and the spares' tie nets that lose loads.
set changed {}
proc note_changed {net} {
  if {[lsearch -exact $::changed [$net getName]] < 0} {
    lappend ::changed [$net getName]
  }
}
# Spares and their tie nets are dont_touch: the mark is lifted for the edit
# and set again.
# 1.0 nets that gain a pin, and nets that lose one
set gained {}
set lost {}
proc attach {inst pin net} {
  set touch [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    note_changed $old
    lappend ::lost [$old getName]
    set old_touch [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_touch
  }
  $iterm connect $net
  if {[$net getWire] ne "NULL"} {
    lappend ::gained [$net getName]
  }
  note_changed $net
  $inst setDoNotTouch $touch
}

# 1.0's w31 gate now drives a net of its own, read by the OR
set w31_old [odb::dbNet_create $block frame_good_w31_old]
attach $w31_driver Y $w31_old
set nets [dict create w31_old $w31_old]
# the gate that drives 1.0's w31 net: the last OR, or its tap
set w31_source [expr {$w31_tap ? "w31_tap" : "w_or"}]
foreach gate $patch {
  lassign $gate name role inputs
  if {$name eq $w31_source} {
    dict set nets $name $w31_net
  } else {
    dict set nets $name [odb::dbNet_create $block frame_good_$name]
  }
}
set report [open $output/reports/spares_used.tsv w]
puts $report "# spares used by the frame-good metal fix (eco/metal_fix.tcl), written by its run"
puts $report "gate\tspare\tmaster\tregion\tx_um\ty_um\trole\tpins"
foreach gate $patch {
  lassign $gate name role inputs
  set inst [dict get $chosen $name]
  set pins {}
  foreach {pin source} $inputs {
    if {[dict exists $nets $source]} {
      set net [dict get $nets $source]
    } else {
      set net $source
    }
    attach $inst $pin $net
    lappend pins "$pin=[plain_name $net]"
  }
  set pin [dict get $output_pin $role]
  attach $inst $pin [dict get $nets $name]
  lappend pins "$pin=[plain_name [dict get $nets $name]]"
  regexp {^spare_(.*)_[0-9]+_[a-z0-9]+$} [$inst getName] -> region
  set role [spare_role $inst]
  lassign [inst_center $inst] x y
  puts $report [format "%s\t%s\t%s\t%s\t%.2f\t%.2f\t%s\t%s" $name [$inst getName] \
    [[$inst getMaster] getName] $region [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $role [join $pins " "]]
}
close $report

# The changed nets are routed again by metal_route.tcl. A 1.0 net that only
# gains a load keeps its wire, which the router extends to the new pin; the
# others lose theirs (a tie net left with its driver alone keeps none).
foreach name $changed {
  set net [$block findNet $name]
  if {$name in $gained && $name ni $lost} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set list [open $output/patch_nets.txt w]
foreach name [lsort $changed] {
  puts $list $name
}
close $list

write_def $output/7_0_edit.def
puts "metal_fix: [llength $patch] spare gates used, [llength $changed] nets to route"
puts [read [open $output/reports/spares_used.tsv]]
