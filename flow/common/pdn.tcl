# Power grid, by the level's own script

set stage_input 2_floorplan
source flow/common/load.tcl

source $flow_dir/pdn.tcl
pdngen
global_connect

check_power_grid -net VDD
check_power_grid -net VSS

save_stage 3_pdn
