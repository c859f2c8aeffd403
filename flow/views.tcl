# Hand-off views of the final block at the one corner that FLOW_CORNERS names
source flow/common.tcl
set corner [lindex $corners 0]
set views $build/views
file mkdir $views

set ::flow_scan_free 0
set ::flow_views 1
open_stage 9_final 1
read_spef -corner $corner $build/9_final_$corner.spef

write_timing_model -scene $corner -library_name sorong_pcl_$corner $views/sorong_pcl_$corner.lib
file copy -force $build/9_final_$corner.spef $views/sorong_pcl_$corner.spef

# Corner-free views from the slow session
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/sorong_pcl.lef
    file copy -force $build/9_final.v $views/sorong_pcl.v
    file copy -force $build/9_final.gds $views/sorong_pcl.gds
}
