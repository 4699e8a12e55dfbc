source flow/common.tcl

# NETLIST
read_lefs
read_verilog $out/1_synth.v
link_design $top
read_constraints
check_constrained

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.27
set track 0.048                         ;# M5 pitch, and M4 pitch for the staging macros' pins
set grid 0.432                          ;# common multiple of the site and the M5 pitch

proc um {value} { return [expr {double($value) / $::dbu}] }
proc snap {value step} { return [expr {round($value / $step) * $step}] }
proc snap_up {value step} { return [expr {ceil($value / $step - 1e-6) * $step}] }

proc instances_of {master} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master} { lappend found $inst }
    }
    return $found
}

# The top port on the net of an instance pin, or "".
proc port_of {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { return "" }
    foreach bterm [[$iterm getNet] getBTerms] { return [$bterm getName] }
    return ""
}

# PARTITIONS
# Each partition's number is that of the vault port on its vault_ready pin.
set partitions {}
foreach inst [instances_of rob_vault] {
    if {![regexp {^vault(\d+)_ready$} [port_of $inst vault_ready] -> number]} {
        fail "[$inst getName] has no vaultN_ready port on vault_ready"
    }
    dict set partitions $number $inst
}
if {[lsort [dict keys $partitions]] ne {0 1 2 3}} { fail "expected partitions 0 to 3" }
set partition_master [[dict get $partitions 0] getMaster]
set partition_width [um [$partition_master getWidth]]
set partition_height [um [$partition_master getHeight]]

# OUTLINE
# Bottom to top: a strip of rows for the vault port buffers, the partitions in one row, and
# the band. The strip exists because every switching port needs a buffer, and the vault ports
# would otherwise meet only partition pins. The partitions' pitch is on the grid so that their
# M5 pins land on the top's tracks.
set strip_rows 8
set partition_pitch [snap_up [expr {$partition_width + $partition_channel}] $grid]
if {$partition_pitch - $partition_width > 10.0} { fail "partition channel over 10 um" }
set core_left $core_margin
set core_bottom [snap_up $core_margin $row_height]
set strip_top [expr {$core_bottom + $strip_rows * $row_height}]
set partition_y [expr {$strip_top + $partition_gap}]
set band_bottom [expr {$core_bottom + [snap_up [expr {$partition_y + $partition_height + \
    $partition_gap - $core_bottom}] $row_height]}]
set core_top [expr {$band_bottom + $band_height}]
set core_right [expr {$core_left + 3 * $partition_pitch + $partition_width}]
set die_width [expr {$core_right + $core_margin}]
set die_height [expr {$core_top + $core_bottom}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set center [expr {($core_left + $core_right) / 2}]

# ROWS
# No rows beside or between the partitions: only the strip and the band hold cells.
set removed 0
foreach row [$block getRows] {
    set y [um [[$row getBBox] yMin]]
    if {$y >= $strip_top - 1e-6 && $y < $band_bottom - 1e-6} {
        odb::dbRow_destroy $row
        incr removed
    }
}
if {$removed == 0} { fail "no rows removed beside the partitions" }

# PARTITION PLACEMENT
dict for {number inst} $partitions {
    set x [expr {$core_left + $number * $partition_pitch}]
    place_macro -macro_name [$inst getName] -location [list $x $partition_y] -orientation R0
    $inst setPlacementStatus FIRM
}

# STAGING MACROS
# Two facing pairs at the band's center, columns 0 to 3 from left to right: in each pair the
# left macro is mirrored so that both face the pin channel between them.
set staging {}
foreach inst [instances_of $staging_master] {
    if {![regexp $staging_regexp [$inst getName] -> column]} { fail "no column in [$inst getName]" }
    dict set staging $column $inst
}
if {[lsort [dict keys $staging]] ne {0 1 2 3}} { fail "expected staging columns 0 to 3" }
set staging_width [um [[[dict get $staging 0] getMaster] getWidth]]
set staging_height [um [[[dict get $staging 0] getMaster] getHeight]]
set pair_width [expr {2 * $staging_width + $staging_channel}]
set x [expr {$center - $pair_width - $staging_gap / 2}]
set staging_y [snap [expr {$band_bottom + ($band_height - $staging_height) / 2}] $track]
set staging_places {}
foreach column {0 1 2 3} orient {MY R0 MY R0} {
    set x [expr {$core_left + [snap [expr {$x - $core_left}] $site_width]}]
    lappend staging_places [list [dict get $staging $column] $x $staging_y $orient]
    set x [expr {$x + $staging_width + ($column % 2 ? $staging_gap : $staging_channel)}]
}
foreach place $staging_places {
    lassign $place inst x y orient
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
}

# MACRO CHECKS
set core [$block getCoreArea]
set manufacturing [[ord::get_db_tech] getManufacturingGrid]
set boxes {}
foreach inst [concat [dict values $partitions] [dict values $staging]] {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] ||
        [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
        fail "$name lies outside the core"
    }
    if {[$box xMin] % $manufacturing || [$box yMin] % $manufacturing} { fail "$name is off the manufacturing grid" }
    foreach other $boxes {
        lassign $other other_name x0 y0 x1 y1
        if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
            fail "$name overlaps $other_name"
        }
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [dict values $partitions] {
    if {[[$inst getBBox] xMin] % round($grid * $dbu)} { fail "[$inst getName] is off the M5 tracks" }
}
foreach place $staging_places {
    lassign $place inst x y orient
    set box [$inst getBBox]
    if {[$box yMin] % round($track * $dbu)} { fail "[$inst getName] has its pins off the M4 tracks" }
    if {([$box xMin] - [$core xMin]) % round($site_width * $dbu)} { fail "[$inst getName] is off the site grid" }
    if {[$inst getOrient] ne $orient} { fail "[$inst getName] is not $orient" }
}

# KEEP-OUTS
cut_rows -halo_width_x [lindex $macro_halo 0] -halo_width_y [lindex $macro_halo 1]

set file [open $reports/outline.txt w]
puts $file [format "partition %.3f x %.3f um, pitch %.3f um, channel %.3f um" $partition_width \
    $partition_height $partition_pitch [expr {$partition_pitch - $partition_width}]]
puts $file [format "core %.3f x %.3f um (%.1f um2), die %.3f x %.3f um" [expr {$core_right - $core_left}] \
    [expr {$core_top - $core_bottom}] [expr {($core_right - $core_left) * ($core_top - $core_bottom)}] \
    $die_width $die_height]
puts $file [format "strip %.3f to %.3f um, partitions %.3f to %.3f um, band %.3f to %.3f um" $core_bottom \
    $strip_top $partition_y [expr {$partition_y + $partition_height}] $band_bottom $core_top]
close $file

set file [open $reports/macros.txt w]
foreach inst [concat [dict values $partitions] [dict values $staging]] {
    set box [$inst getBBox]
    puts $file [format "%-45s %-3s %9.3f %9.3f %9.3f %9.3f" [$inst getName] [$inst getOrient] \
        [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
close $file

# PINS
# Top-edge pins take M5 slots clear of the band's supply straps, at least min_slots apart.
set slot_count [expr {int(floor(($die_width - 0.012) / $track)) + 1}]
set strap_end [expr {$strap_offset + 2 * $strap_width + $strap_spacing}]
set free {}
for {set index 0} {$index < $slot_count} {incr index} {
    set x [expr {0.012 + $index * $track}]
    set phase [expr {fmod($x - $core_left, $strap_pitch)}]
    set open [expr {$x > $core_left && $x < $core_right &&
        !($phase > $strap_offset - 0.1 && $phase < $strap_end + 0.1)}]
    lappend free $open
}
set min_slots [expr {round($pin_pitch / $track)}]

# Nearest slot to x that keeps min_slots from every pin placed so far; with a direction of 1 or
# -1, the nearest at or beyond x that way.
proc take_slot {x {direction 0}} {
    set ideal [expr {round(($x - 0.012) / $::track)}]
    for {set step 0} {$step < $::slot_count} {incr step} {
        switch -- $direction {
            1 { set tries [list [expr {$ideal + $step}]] }
            -1 { set tries [list [expr {$ideal - $step}]] }
            default { set tries [list [expr {$ideal + $step}] [expr {$ideal - $step}]] }
        }
        foreach index $tries {
            if {$index < 0 || $index >= $::slot_count || ![lindex $::free $index]} continue
            for {set near [expr {max(0, $index - $::min_slots + 1)}]} \
                {$near <= min($::slot_count - 1, $index + $::min_slots - 1)} {incr near} {
                if {[lindex $::free $near] == 2} { set index -1; break }
            }
            if {$index < 0} continue
            lset ::free $index 2
            return [expr {0.012 + $index * $::track}]
        }
    }
    fail "no pin slot left near $x"
}

proc place_top {name x {direction 0}} {
    set x [take_slot $x $direction]
    place_pin -pin_name $name -layer $::pin_layer -location [list $x [expr {$::die_height - 0.096}]] \
        -pin_size {0.024 0.192} -force_to_die_boundary
    return $x
}

# Places names one pitch apart, going from x in the direction given.
proc place_run {names x direction} {
    foreach name $names {
        set x [place_top $name [expr {$x + $direction * $::pin_pitch}] $direction]
        lappend ::placed $name
    }
}

# Vault ports sit on the bottom edge straight under their partition pins.
set placed {}
dict for {number inst} $partitions {
    foreach iterm [$inst getITerms] {
        set port [port_of $inst [[$iterm getMTerm] getName]]
        if {![regexp {^vault\d} $port]} continue
        set pins [[$iterm getMTerm] getMPins]
        set box [lindex [[lindex $pins 0] getGeometry] 0]
        set x [expr {[um [[$inst getBBox] xMin]] + ([um [$box xMin]] + [um [$box xMax]]) / 2}]
        set offset [expr {fmod($x - 0.012, $track)}]
        if {min($offset, $track - $offset) > 1e-4} { fail "$port at $x is off the M5 tracks" }
        place_pin -pin_name $port -layer $pin_layer -location [list $x 0.096] \
            -pin_size [list [expr {[um [$box xMax]] - [um [$box xMin]]}] 0.192] -force_to_die_boundary
        lappend placed $port
    }
}

# Partition chains come out of the top edge above their partition's scan pins.
dict for {number inst} $partitions {
    foreach iterm [$inst getITerms] {
        set port [port_of $inst [[$iterm getMTerm] getName]]
        if {![regexp {^scan_(in|out)\[} $port]} continue
        set x [expr {[um [[$inst getBBox] xMin]] + \
            [um [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] xMin]]}]
        place_top $port $x
        lappend placed $port
    }
}

# The middle of the top edge, left to right: the AHB port, response data of columns 0 and 1,
# the clock, resets, test inputs and the response's control and header, response data of
# columns 2 and 3, then the tag ports. core_clk lands on the edge's center.
proc ports_matching {pattern} {
    set names {}
    foreach bterm [$::block getBTerms] {
        if {[regexp $pattern [$bterm getName]]} { lappend names [$bterm getName] }
    }
    return [lsort -dictionary $names]
}
set data [ports_matching {^rsp_data\[}]
set middle [concat [ports_matching {^fabric_(clk|rst_n)$}] [ports_matching {^ahb_}] \
    [lrange $data 0 127] [ports_matching {^rsp_(valid|ready|first|last)$}] {core_clk core_rst_n} \
    [ports_matching {^(test_mode|scan_en)$}] [ports_matching {^rsp_header}] [lrange $data 128 end] \
    [ports_matching {^tag\d}]]
set clock_index [lsearch $middle $clock_port]
set clock_x [place_top $clock_port $center]
lappend placed $clock_port
place_run [lreverse [lrange $middle 0 [expr {$clock_index - 1}]]] $clock_x -1
place_run [lrange $middle [expr {$clock_index + 1}] end] $clock_x 1

# Top chains: the fabric chain beside the AHB port, core chains spread along the edge in the
# order of the strips that scan stitching walks.
set ahb_left [expr {$center - $clock_index * $pin_pitch}]
foreach {port range} $scan_chains {
    lassign $range first last
    for {set chain $first} {$chain <= $last} {incr chain} {
        if {$port eq "fabric_clk"} {
            set x [expr {$ahb_left - 2 * $pin_pitch}]
        } else {
            set x [expr {$core_left + ($chain - $first + 0.5) * ($core_right - $core_left) / ($last - $first + 1)}]
        }
        foreach name [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
            place_top $name $x
            lappend placed $name
        }
    }
}

set missing {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getName] ni $placed} { lappend missing [$bterm getName] }
}
if {[llength $missing]} { fail "[llength $missing] ports have no place, first [lrange $missing 0 4]" }

# TEST MODE BUFFER
# buffer_ports leaves out an input held by case analysis, and test_mode is held in both modes, so
# its port gets its buffer here.
insert_buffer -buffer_cell $port_buffer -net [get_nets test_mode] \
    -buffer_name test_mode_buffer -net_name test_mode_buffered

write_db $out/2_floorplan.odb
