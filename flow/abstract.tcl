# Hand-off views of the routed block: abstract, netlist, parasitics and the constraints of each mode
# DATABASE and CONSTRAINTS name another revision's database and SDC folder.

source flow/kit.tcl
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$build/5_4_eco.odb"}]
set constraints [expr {[info exists ::env(CONSTRAINTS)] ? $::env(CONSTRAINTS) : "constraints"}]
read_db $database
set views $build/views
file mkdir $views

write_abstract_lef $views/rs_frame_dec.lef

# The die's lower-left corner lies off the coordinate origin, on the site
# grid, and the writer gives SIZE as the die's upper-right corner, with no
# ORIGIN. The abstract takes the die's width and height as its SIZE and an
# ORIGIN that brings the lower-left corner to the placement point; shapes,
# and the GDS (FOREIGN at 0 0), keep the layout's own coordinates.
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set origin [format "ORIGIN %.3f %.3f ;" [expr {-[$die xMin] / double($dbu)}] [expr {-[$die yMin] / double($dbu)}]]
set size [format "SIZE %.3f BY %.3f ;" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
set file [open $views/rs_frame_dec.lef]
set text [read $file]
close $file
if {[regexp {\n\s*ORIGIN } $text] || [regsub -all {\n(\s*)SIZE [0-9.]+ BY [0-9.]+ ;} $text "\n\\1$origin\n\\1$size" text] != 1} {
  error "abstract: the LEF has an ORIGIN already, or not one SIZE line"
}
set file [open $views/rs_frame_dec.lef w]
puts -nonewline $file $text
close $file
write_verilog -remove_cells [get_lib_cells sg13g2_fill_*] $views/rs_frame_dec.v

# parasitics at the typical, slow and fast corners
source flow/parasitics.tcl
write_corner_spefs $views/rs_frame_dec

# Constraints of each mode, written flat with the tree's port references
# at the slow corner
read_spef $views/rs_frame_dec_slow.spef
set slow_libs [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
foreach sram $srams {
  lappend slow_libs $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
}
set ::clock_tree_built 1
foreach mode {func shift_bcast shift_serial} {
  set_mode $mode
  define_scene $mode -mode $mode -liberty $slow_libs
  read_sdc -mode $mode $constraints/$mode.sdc
  write_sdc -mode $mode $views/rs_frame_dec_$mode.sdc
}
