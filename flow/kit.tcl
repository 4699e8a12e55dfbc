# KIT FILES
set platform $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform/lef/asap7_tech_1x_201209.lef

proc cell_lef {vt} {
    return $::platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# Liberty files of one threshold flavour (R, L or SL) at a corner (SS, TT or FF).
proc cell_libs {vt corner} {
    set files [lsort [glob $::platform/lib/NLDM/asap7sc7p5t_*_${vt}VT_${corner}_nldm_2*.lib*]]
    if {[llength $files] != 5} {
        error "expected five Liberty files for ${vt}VT $corner, found [llength $files]"
    }
    return $files
}

proc macro_lef {name} { return $::platform/lef/$name.lef }
proc macro_lib {name} { return $::platform/lib/NLDM/$name.lib }

# CELL CHOICES
set tie_high {TIEHIx1_ASAP7_75t_R H}
set tie_low {TIELOx1_ASAP7_75t_R L}
set port_buffer BUFx2_ASAP7_75t_R
set tap_cell TAPCELL_ASAP7_75t_R
set site asap7sc7p5t
set site_width 0.054
set row_height 0.27
set m4_pitch 0.048                      ;# the macros' pins lie on M4
set m5_pitch 0.048
set m5_offset 0.012

# The platform bars the x1p and xp cells, and DFFHQx4 has no scan twin. Synthesis also maps no
# scan flop or clock gate of its own, while repair may resize both.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*}
set synth_dont_use [concat $dont_use {SDF* ICG*}]
