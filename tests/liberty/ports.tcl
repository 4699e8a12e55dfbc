# PORT GROUPS
set port_groups {
    rsp   rsp_*
    tag   tag*
    vault vault*
    ahb   ahb_*
}

# The worst setup and hold slack in ps of the paths from an input or to an output, - where none is
# constrained. Paths are searched rather than read from the port's slack, which is -1338 ps at SS
# on ahb_hwdata bits that reach no register.
proc port_slacks {port} {
    set where [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    set worst {max "" min ""}
    foreach path [find_timing_paths $where $port -path_delay min_max -group_path_count 1 -endpoint_path_count 1] {
        set side [$path min_max]
        set slack [$path slack]
        if {abs($slack) > 1e-6} { fail "[get_full_name $port]: $side slack of $slack s" }
        if {[dict get $worst $side] eq "" || $slack < [dict get $worst $side]} { dict set worst $side $slack }
    }
    return [lmap side {max min} {
        set slack [dict get $worst $side]
        if {$slack eq ""} { string cat - } else { format %.2f [expr {$slack * 1e12}] }
    }]
}

# Written under another name until complete, so that a session that stops leaves no table.
proc write_port_slacks {file} {
    set channel [open $file.part w]
    set count 0
    foreach {group pattern} $::port_groups {
        foreach direction {input output} {
            set ports [get_ports -quiet -filter "direction == $direction" $pattern]
            if {![llength $ports]} { fail "no $direction ports $pattern" }
            set named {}
            foreach port $ports { dict set named [get_full_name $port] $port }
            foreach name [lsort -dictionary [dict keys $named]] {
                set port [dict get $named $name]
                puts $channel [format "port %-5s %-6s %-28s %9s %9s" $group $direction $name {*}[port_slacks $port]]
                incr count
            }
        }
    }
    puts $channel "ports $count"
    close $channel
    file rename -force $file.part $file
    return $count
}
