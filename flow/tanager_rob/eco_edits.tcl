# The edits of an ECO plan (flow/tanager_rob/eco_plan.tcl). flow/tanager_rob/eco.tcl makes them
# as it plans, and flow/tanager_rob/detail_route.tcl makes them again, in the same order, on the
# global route database ahead of detailed routing.
#
#   eco_swap NAME MASTER               the cell takes another master of the same outline and pins
#   eco_buffer NAME CELL PINS X Y      a buffer at X Y (um) in front of PINS; the tool adds a
#                                      number to NAME, which is the same in every replay
#   eco_delay NAME CELL PIN            a delay cell in front of PIN, named as eco_buffer's
#   eco_insert NAME CELL PINS X Y      as eco_buffer, but the cell is named NAME exactly and its
#                                      output net NAME_net, so that later edits can name its pins
#   eco_insert_delay NAME CELL PIN     as eco_delay, named as eco_insert's

proc eco_plan_pins {names} {
    set pins {}
    foreach pin_name $names {
        set pin [get_pins -quiet $pin_name]
        if {$pin eq ""} { fail "the plan names $pin_name, which the database lacks" }
        lappend pins $pin
    }
    return $pins
}

proc eco_swap {name master} {
    set inst [get_cells -quiet $name]
    if {$inst eq ""} { fail "the plan names $name, which the database lacks" }
    replace_cell $inst $master
}

proc eco_buffer {name cell names x y} {
    insert_buffer -buffer_cell $cell -load_pins [eco_plan_pins $names] -location [list $x $y] \
        -buffer_name $name -net_name ${name}_net
}

proc eco_delay {name cell pin_name} {
    insert_buffer -buffer_cell $cell -load_pins [eco_plan_pins [list $pin_name]] -buffer_name $name \
        -net_name ${name}_net
}

# The new cell and its output net take the names asked for, in the module that the tool put the
# cell in. The cell's full name is returned.
proc eco_rename {inst name} {
    set db_inst [sta::sta_to_db_inst $inst]
    set output [get_pins -of_objects $inst -filter "direction == output"]
    set db_net [sta::sta_to_db_net [get_nets -of_objects $output]]
    set full [$db_inst getName]
    set cell_name [string range $full 0 [string last / $full]]$name
    set net_full [$db_net getName]
    set net_name [string range $net_full 0 [string last / $net_full]]${name}_net
    if {[get_cells -quiet $cell_name] ne ""} { fail "a cell named $cell_name exists already" }
    if {![$db_inst rename $cell_name] || ![$db_net rename $net_name]} { fail "could not name the new cell $cell_name" }
    return $cell_name
}

proc eco_insert {name cell names x y} {
    return [eco_rename [insert_buffer -buffer_cell $cell -load_pins [eco_plan_pins $names] \
        -location [list $x $y] -buffer_name $name -net_name ${name}_net] $name]
}

proc eco_insert_delay {name cell pin_name} {
    return [eco_rename [insert_buffer -buffer_cell $cell -load_pins [eco_plan_pins [list $pin_name]] \
        -buffer_name $name -net_name ${name}_net] $name]
}
