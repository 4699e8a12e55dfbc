set corners {SS TT FF}
source flow/common.tcl
source flow/corners.tcl
load_clocked $::env(FINAL_SOURCE)
check_grid

# LAYOUT
write_db $out/final.odb
write_def $out/final.def

# GDS
# The macros have no layout in the kit and stay black boxes of their LEF's size.
set lefs [concat [list $tech_lef] [lmap vt $place_vts { cell_lef $vt }] [lmap macro $macro_masters { macro_lef $macro }]]
set gds_files [lmap vt $place_vts { string cat $platform/gds/asap7sc7p5t_28_ $vt _220121a.gds }]
file delete $out/final.gds
exec klayout -zz -r flow/stream.py -rd tech=$platform/KLayout/asap7.lyt -rd lefs=[join [lmap lef $lefs { file normalize $lef }]] \
    -rd def_file=$out/final.def -rd gds_files=[join $gds_files] -rd top=$top \
    -rd black_boxes=[join $macro_masters] -rd out=$out/final.gds >@ stdout 2>@ stderr

# PARASITICS
# The SDC is read again once the parasitics are in, so that its reference pins are the
# registers nearest the mean as sign-off finds them, then the parasitics once more for its loads.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/final.spef
foreach corner $corners { read_spef -corner $corner $out/final.spef }
read_constraints
foreach corner $corners { read_spef -corner $corner $out/final.spef }

report_corners
check_electrical
set misses [report_clock_tree]
if {[llength $misses]} { fail [join $misses "; "] }
