# Liberty view of the routed block at one corner: CORNER=slow|typ|fast
# DATABASE names another revision's database.

set build $::env(BUILD)
set corner $::env(CORNER)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set views $build/views
set_thread_count 8

# One corner a session: with several loaded, the fast view takes the slow
# corner's clock-to-output.
set files [dict get {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  typ {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
} $corner]
read_liberty $kit/sg13g2_stdcell/lib/[lindex $files 0].lib
foreach sram {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${sram}_[lindex $files 1].lib
}
read_db [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$build/5_4_eco.odb"}]
read_spef $views/rs_frame_dec_$corner.spef

# The functional constraints without their port drivers, which the model
# would count into every arc, and which name the slow library.
set source [open $views/rs_frame_dec_func.sdc]
set model_sdc $views/model_$corner.sdc
set out [open $model_sdc w]
while {[gets $source line] >= 0} {
  if {![string match set_driving_cell* $line]} {
    puts $out $line
  }
}
close $source
close $out
read_sdc $model_sdc
write_timing_model -library_name rs_frame_dec_$corner $views/rs_frame_dec_$corner.lib
