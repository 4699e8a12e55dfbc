set corners {SS TT FF}
set ::clock_tree_built 1
source flow/common.tcl
source flow/corners.tcl
source flow/tanager_rob/clocks.tcl
load_stage $::env(FINAL_SOURCE)
check_grid

# LAYOUT
# Written before extraction, which drops the router's patches.
write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v -remove_cells [get_lib_cells -quiet {FILLER* TAPCELL*}]

# GDS
# The partitions take the partition's own GDS. The staging macros, and the header table inside
# each partition, have no layout in the kit and stay black boxes of their LEF's size.
set vault_gds $::env(VAULT_GDS)
if {![file exists $vault_gds]} { fail "$vault_gds does not exist" }
set lefs [concat [list $tech_lef] [lmap vt $place_vts { cell_lef $vt }] [lmap macro $macro_masters { macro_lef $macro }]]
set gds_files [concat [lmap vt $place_vts { string cat $platform/gds/asap7sc7p5t_28_ $vt _220121a.gds }] [list $vault_gds]]
set black_boxes {fakeregfile_128x64 fakeregfile_64x64}
exec klayout -zz -r flow/stream.py -rd tech=$platform/KLayout/asap7.lyt -rd lefs=[join [lmap lef $lefs { file normalize $lef }]] \
    -rd def_file=$out/final.def -rd gds_files=[join [lmap file $gds_files { file normalize $file }]] -rd top=$top \
    -rd black_boxes=[join $black_boxes] -rd out=$out/final.gds >@ stdout 2>@ stderr

# PARASITICS
# The kit has one set of extraction rules. Each corner reads the SPEF by itself, since a single
# read left fast-corner hold a few ps away from sign-off's. The SDC is read again once they are
# in, so that its reference pins are the registers nearest the mean as sign-off finds them.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/final.spef
foreach corner $corners { read_spef -corner $corner $out/final.spef }
read_constraints
foreach corner $corners { read_spef -corner $corner $out/final.spef }

report_corners
set misses [report_top_clocks]
if {[llength $misses]} { puts "WARNING: [join $misses {; }]" }
