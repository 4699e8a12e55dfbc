source flow/common.tcl
load_stage $out/2_floorplan.odb

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# CORE GRID
# Straps stop at M6, the partition's top layer, which also carries the supply pins.
define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing \
    -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# MACRO GRID
# The macros' supply pins are M4 bars across their width. Denser M5 straps cross them so that
# every macro gets several vias on each rail.
define_pdn_grid -name macros -macro -cells $macro_masters -orient {R0 MY} \
    -halo [lrepeat 4 [lindex $macro_halo 0]]
add_pdn_stripe -grid macros -layer M5 -width $strap_width -spacing $strap_spacing \
    -pitch [expr {$strap_pitch / 2}] -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

finish_stage $out/3_pdn.odb
