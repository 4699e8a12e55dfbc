source flow/common.tcl
load_stage $out/2_floorplan.odb

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

source flow/tanager_rob/grid.tcl
pdngen

finish_stage $out/3_pdn.odb
