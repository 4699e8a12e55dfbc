source flow/common.tcl
read_db $out/final.odb

# The SDC sources the sign-off helper to find the register nearest its clock's mean arrival, and
# an integrator has no such helper. The SDC is read here on the routed tree, as sign-off reads
# it, and written again with each of those registers named in place of the call, and with the
# clocks propagated, as the helper leaves them once the tree is built.
set ::clock_tree_built 1
read_spef $out/final.spef
set mode $::env(MODE)
set sdc constraints/$level.$mode.sdc
tee -variable log [list read_sdc $sdc]
if {[regexp -line {^\[(WARNING|ERROR) STA-\d+\].*} $log miss]} { fail "$sdc: $miss" }

set file [open $sdc]
set lines [split [read $file] \n]
close $file
set written {}
set resolved 0
foreach line $lines {
    if {[regexp {^\s*source\s+/opt/signoff/sdc.tcl\s*$} $line]} {
        lappend written "# The routed clock tree"
        lappend written "set_propagated_clock \[all_clocks\]"
        continue
    }
    if {[regexp {^(\s*)set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> indent name clock]} {
        lassign [set ::$name] clock_flag clock_name pin_flag pin
        if {$clock_flag ne "-clock" || $clock_name ne $clock || $pin_flag ne "-reference_pin"} {
            fail "$sdc: $name is '[set ::$name]', not a clock and a reference pin"
        }
        set pin_name [get_full_name $pin]
        lappend written "# The register nearest the mean arrival of $clock on the routed tree"
        lappend written "${indent}set $name \[list -clock $clock -reference_pin \[get_pins {$pin_name}\]\]"
        incr resolved
        continue
    }
    if {[regexp {at_mean_arrival|mean_clock_arrival|clock_arrival::} $line]} { fail "$sdc: no rule for '$line'" }
    lappend written $line
}
if {!$resolved} { fail "$sdc: no at_mean_arrival call to resolve" }
set file [open $::env(SDC_OUT) w]
puts -nonewline $file [join $written \n]
close $file
puts "$level $mode: $resolved reference registers named in $::env(SDC_OUT)"
