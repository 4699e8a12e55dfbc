source flow/common.tcl
source flow/report.tcl
load_stage $out/7_repair.odb

# LEGALIZE
detailed_placement
optimize_mirroring
tee -variable log [list check_placement -verbose]
if {[regexp {\[(WARNING|ERROR) DPL-} $log]} { fail "placement is not legal" }

check_constrained
finish_stage $out/8_dpl.odb
check_grid
report_stage
