source flow/common.tcl
load_stage $out/3_pdn.odb

# TAPS
# The kit's pitch of 25 um keeps every cell inside the 30 um well-tap distance. Short rows in
# the macro channels get an end cap, which is also a tap, at both ends.
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x [lindex $macro_halo 0] -halo_width_y [lindex $macro_halo 1]

finish_stage $out/4_tap.odb
