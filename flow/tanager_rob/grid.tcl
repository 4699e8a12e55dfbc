# The top's grid definitions, sourced by the pdn stage and by the drop estimate (ir.tcl).

# CORE GRID
# Rails and M5 and M6 straps serve the rows of the band and the port strip. Dense M7 straps run
# over the whole core, leaving a quarter of its tracks to signals, and land on the partitions'
# M6 supply pins, which take most of the top's current. The M8 and M9 mesh takes the bumps,
# so its M9 straps are the supply pins.
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing \
    -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $upper_width -spacing $upper_spacing -pitch $upper_pitch -offset $upper_offset
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# V6 cuts at the default pitch break the deck's spacing, and so do V8 cuts.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# PARTITION GRID
define_pdn_grid -name partitions -macro -cells rob_vault -orient R0
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

# STAGING MACRO GRID
# The macros' supply pins are M4 bars across their width, crossed by denser M5 straps.
define_pdn_grid -name staging -macro -cells $staging_master -orient {R0 MY} \
    -halo [lrepeat 4 [lindex $macro_halo 0]]
add_pdn_stripe -grid staging -layer M5 -width $strap_width -spacing $strap_spacing \
    -pitch [expr {$strap_pitch / 2}] -offset 1.0
add_pdn_connect -grid staging -layers {M4 M5}
add_pdn_connect -grid staging -layers {M5 M6}
