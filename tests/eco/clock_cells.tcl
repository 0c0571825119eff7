# The clock-cell guard of revision B's ECO (eco/clock_cells.tcl) on a
# routed database: it must find no change on the database as read, find a
# cell moved by one site, a cell turned, and nothing once both are put back.
# DATABASE names the database.

source eco/clock_cells.tcl
read_db $::env(DATABASE)
set block [ord::get_db_block]
lassign [clock_nets_and_cells $block] nets cells
if {[llength $cells] < 2} {
  error "clock cells: fewer than two clock cells in $::env(DATABASE)"
}
set places [record_clock_places $block $cells]

proc expect {what got want} {
  if {$got ne $want} {
    error "clock cells: $what: got {$got}, expected {$want}"
  }
  puts "clock cells: $what: {$got} as expected"
}

expect "as read" [changed_clock_cells $block $places] {}

set site [[lindex [$block getRows] 0] getSpacing]
set moved [$block findInst [lindex $cells 0]]
lassign [$moved getLocation] x y
$moved setLocation [expr {$x + $site}] $y
set turned [$block findInst [lindex $cells end]]
$turned setOrient [expr {[$turned getOrient] eq "R0" ? "MX" : "R0"}]
expect "one moved, one turned" [changed_clock_cells $block $places] [lsort [list [lindex $cells 0] [lindex $cells end]]]

expect "put back" [restore_clock_places $block $places] 2
expect "after putting back" [changed_clock_cells $block $places] {}
puts "clock cells: PASS, [llength $cells] clock cells on [llength $nets] clock nets"
