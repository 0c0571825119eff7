# Pins to move in a copy of a routed DEF so that the targets check's scan
# trace meets a fault behind a cell that a placed database does not hold.
# Reads DATABASE (a DEF) and prints two lines for tests/spares/move_pins.py:
#   delay_break INSTANCE A NET   a hold delay cell that drives a scan cell's
#                                SCD, and a net driven by a logic NAND gate
#                                outside the spares, to move its input to
#   latch_bypass INSTANCE PIN NET  the load of a lockup latch's Q and its
#                                input pin, and the latch's D net, to move it
#                                to, so that the latch is left out
# Names are printed without DEF escapes; a case it cannot find stops it.

source flow/kit.tcl
set_thread_count 1
foreach lef $lefs {
  read_lef $lef
}
read_def $::env(DATABASE)
set block [ord::get_db_block]

proc plain {object} {
  string map {\\ {}} [$object getName]
}

# the first delay cell, by name, whose output net holds a scan input
set delay ""
foreach inst [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} [$block getInsts]] {
  if {![string match sg13g2_dlygate4sd* [[$inst getMaster] getName]] || [plain $inst] ne [$inst getName]} continue
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD" && [string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
      set delay $inst
      break
    }
  }
  if {$delay ne ""} break
}
if {$delay eq ""} {
  error "scan_damage: no delay cell drives a scan input"
}

# a logic NAND gate's output net, away from the spares and the scan path
set donor ""
foreach inst [$block getInsts] {
  if {![string match sg13g2_nand2_* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
  set net [[$inst findITerm Y] getNet]
  if {$net ne "NULL" && [plain $net] eq [$net getName]} {
    set donor $net
    break
  }
}
if {$donor eq ""} {
  error "scan_damage: no NAND gate with a plain output net"
}
puts "delay_break [$delay getName] A [plain $donor]"

# the first lockup latch, by name, and the one load of its output
set latch ""
foreach inst [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} [$block getInsts]] {
  if {[string match sg13g2_dllrq_* [[$inst getMaster] getName]]} {
    set latch $inst
    break
  }
}
if {$latch eq ""} {
  error "scan_damage: no lockup latch"
}
set loads [lmap iterm [[[$latch findITerm Q] getNet] getITerms] { if {[$iterm getInst] ne $latch} { set iterm } else continue }]
if {[llength $loads] != 1} {
  error "scan_damage: lockup latch [$latch getName] has [llength $loads] loads"
}
set load [lindex $loads 0]
puts "latch_bypass [[$load getInst] getName] [[$load getMTerm] getName] [plain [[$latch findITerm D] getNet]]"
