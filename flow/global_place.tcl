source flow/common.tcl
source flow/report.tcl
load_stage $out/5_scan.odb

# PLACEMENT
# Synthesis buffers go first, so that repair can buffer by the placement.
remove_buffers
global_placement -timing_driven -density $place_density

check_constrained
finish_stage $out/6_gpl.odb
report_stage
