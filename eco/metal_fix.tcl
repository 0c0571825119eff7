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
# 1.0's w31 is made by one gate, _27412_ (nor2b: Y = !A & B_N, with
# A = !(push & trailer_index == 1) from an inverter and B_N =
# trailer_dropped[15]), whose net _04303_ reaches the eight entries through a
# buffer and carries Metal5. The fix keeps that gate, its net and every wire
# of it, and moves only the gate's two inputs to new nets:
#   A'   = A & !term
#   B_N' = trailer_dropped[15] | term
#   term = push_index0 & frame_good
# so that !A' & B_N' = (!A & trailer_dropped[15]) | term = w31 of 1.1,
# with unsolved_columns != 0, passes_run != 0 and these gates built from
# spare gates. A spare mux2 serves as OR (A0 = b, A1 = a, S = a), as AND
# (A0 = a, A1 = b, S = a) and, with A1 left on its group's tie-low cell, as
# A0 & !S. The mux2 is the role that most clusters need, so failed rows
# not zero (z_nz = a | b | c of the nor3's inputs a, b, c) is remade from a
# nor2, an inverter and a nand2, and frame_good = f_g1 & !z_nz takes a mux2
# with A1 on its tie; of the nor3's inputs, c comes from the weakest driver
# (a nand4_1) and takes a nor2 input, the smallest load.
# A net that runs more than 150 um from its driver to a cluster (100 um
# from a driver of the 1.0 netlist) gets a spare buffer near the driver
# (tap_<n>): the free one nearest to the driver, if it lies within half
# the run.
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

# failed_count == 0 (row_status's all-pass flag), from the row-status
# registers. Its net and one input net of its gate carry Metal5, and a new
# load on them would take a new Via4, so the fix remakes the flag from the
# gate's inputs (a nor3), reading a buffered input before its buffer.
set failed_zero [net_by_name _05662_]
expect_support $failed_zero 4 {u_row_status.failed_count?0? u_row_status.failed_count?7?}
set failed_zero_gate [[lindex [lmap iterm [$failed_zero getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getInst]
if {![string match sg13g2_nor3_* [[$failed_zero_gate getMaster] getName]]} {
  error "metal_fix: the failed-zero flag is not made by a nor3"
}
set failed_zero_inputs {}
foreach pin {A B C} {
  set net [[$failed_zero_gate findITerm $pin] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      set net [[[$iterm getInst] findITerm A] getNet]
    }
  }
  lappend failed_zero_inputs $net
}
set weakest ""
foreach iterm [[lindex $failed_zero_inputs 2] getITerms] {
  if {[$iterm isOutputSignal]} {
    set weakest [[$iterm getInst] getMaster]
  }
}
if {$weakest eq "" || [$weakest getName] ne "sg13g2_nand4_1"} {
  error "metal_fix: the failed-zero nor3's C input is not driven by an sg13g2_nand4_1"
}
# a trailer push with trailer_index == 0
set push_index0 [net_by_name _03564_]
expect_support $push_index0 6 {u_out_unit.trailer_index?0? u_out_unit.trailer_index?1? u_out_unit.alloc_pointer*}
# 1.0's w31 gate, its net to the eight entries, and the nets of its inputs
set w31_driver [$block findInst _27412_]
if {[[$w31_driver getMaster] getName] ne "sg13g2_nor2b_1"} {
  error "metal_fix: _27412_ is no sg13g2_nor2b_1"
}
set w31_net [output_net $w31_driver Y]
if {[plain_name $w31_net] ne "_04303_"} {
  error "metal_fix: _27412_ drives [plain_name $w31_net], not _04303_"
}
expect_support $w31_net 5 {u_in_ctrl.trailer_dropped?15? u_out_unit.trailer_index?1?}
set dropped15 [output_net [register_inst "u_in_ctrl.trailer_dropped\[15\]"] Q]
if {[[$w31_driver findITerm B_N] getNet] ne $dropped15} {
  error "metal_fix: _27412_/B_N is not on trailer_dropped\[15\]"
}
# A comes from an inverter, whose input is !A
set index1_inverter ""
foreach iterm [[[$w31_driver findITerm A] getNet] getITerms] {
  if {[$iterm isOutputSignal]} {
    set index1_inverter [$iterm getInst]
  }
}
if {$index1_inverter eq "" || ![string match sg13g2_inv_* [[$index1_inverter getMaster] getName]]} {
  error "metal_fix: _27412_/A is not driven by an inverter"
}
set index1_inverted [[$w31_driver findITerm A] getNet]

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
# gate (by its name); each output is a new net frame_good_<gate>. The last
# two gates' outputs then take 1.0's w31 gate's inputs.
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
lappend patch [list z_01 nor2 [list A [lindex $failed_zero_inputs 0] B [lindex $failed_zero_inputs 2]]]
lappend patch [list z_n1 inv [list A [lindex $failed_zero_inputs 1]]]
lappend patch {z_nz nand2 {A z_01 B z_n1}}
lappend patch {f_g1 nand2 {A p_nz B u_nz16}}
lappend patch {f_good mux2 {A0 f_g1 S z_nz}}
lappend patch [list w_term_n nand2 [list A $push_index0 B f_good]]
lappend patch {w_term inv {A w_term_n}}
lappend patch [list w_a mux2 [list A0 $index1_inverted A1 w_term_n S $index1_inverted]]
lappend patch [list v_b mux2 [list A0 w_term A1 $dropped15 S $dropped15]]

set output_pin {nand2 Y nor2 Y inv Y mux2 X buf X}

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
# sixteen; p: passes run; z: failed rows zero; f: frame good; w: the
# trailer term and the w31 gate's new A; v: its new B_N),
# named by the start of each gate's name. All gates of a cluster take the
# spares of one group: the group, with every role the cluster needs still
# free, nearest to the mean place of the drivers of the cluster's inputs
# from outside it and of the loads of its outputs, where those are placed
# already (the w and v clusters also count 1.0's w31 gate, which they
# feed). The clusters at the end of the cone take their groups first: w
# and v, whose place the w31 gate and its 1.0 inputs fix, and z, whose
# inputs are all 1.0 nets; then the unsolved and passes clusters; and last
# f, between its three sources and the w cluster.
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
set clusters {}
set patch_gates [lmap gate $patch {lindex $gate 0}]
foreach gate $patch {
  dict lappend clusters [cluster_of [lindex $gate 0]] $gate
}
set cluster_order {w v z u0 u1 u2 u3 u4 p f}
if {[lsort [dict keys $clusters]] ne [lsort $cluster_order]} {
  error "metal_fix: clusters [dict keys $clusters] are not those of the order $cluster_order"
}
foreach cluster $cluster_order {
  set gates [dict get $clusters $cluster]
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
      } elseif {$source ni $patch_gates} {
        lappend points [driver_place $source]
      }
    }
  }
  # loads of this cluster's outputs in clusters placed already
  foreach gate $patch {
    lassign $gate load role inputs
    if {![dict exists $places $load] || $load in $names} {
      continue
    }
    foreach {pin source} $inputs {
      if {$source in $names} {
        lappend points [dict get $places $load]
      }
    }
  }
  if {$cluster in {w v}} {
    lappend points [inst_center $w31_driver]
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

# Taps: an input that comes from more than 150 um away from a gate of
# another cluster, or more than 100 um from a 1.0 driver (which may be of
# the weakest size, with loads of its own), is taken through the free spare
# buffer nearest to its driver, if that lies within half the run, one
# buffer for each source and cluster that reads it.
set tap_reach [expr {150 * $dbu}]
set tap_reach_1p0 [expr {100 * $dbu}]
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
    if {[dict exists $places $source] && [cluster_of $source] eq $cluster} {
      lappend new_inputs $pin $source
      continue
    }
    lassign [source_place $source] sx sy
    set run [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$run <= ([dict exists $places $source] ? $tap_reach : $tap_reach_1p0)} {
      lappend new_inputs $pin $source
      continue
    }
    set key "$source@$cluster"
    if {![dict exists $tapped $key]} {
      set inst [take_buffer [list $sx $sy] [expr {$run / 2}]]
      if {$inst eq ""} {
        puts "metal_fix: no free buffer within half the run from the driver of [expr {[dict exists $places $source] ? $source : [plain_name $source]}] to cluster $cluster; no tap"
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

set nets {}
foreach gate $patch {
  lassign $gate name role inputs
  dict set nets $name [odb::dbNet_create $block frame_good_$name]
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

# 1.0's w31 gate takes the new A and B_N
attach $w31_driver A [dict get $nets w_a]
attach $w31_driver B_N [dict get $nets v_b]

# No 1.0 net that changes may carry Metal5 or Via4: the fix's wiring holds
# those masks.
proc held_layers {net} {
  set found {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $found
  }
  set shape [odb::new_dbShape]
  set shapes [odb::new_dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [[$shape getVia] getTechVia]
      }
      set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
    } else {
      set layers [list [[$shape getTechLayer] getName]]
    }
    foreach layer $layers {
      if {$layer in {Metal5 TopMetal1}} {
        lappend found $layer
      }
    }
  }
  return [lsort -unique $found]
}
foreach name $changed {
  set net [$block findNet $name]
  set layers [held_layers $net]
  if {[llength $layers]} {
    error "metal_fix: net [plain_name $net], which the fix changes, carries $layers"
  }
}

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
