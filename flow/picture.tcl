source flow/kit.tcl
source flow/$::env(LEVEL)/settings.tcl
read_db $::env(ODB)

# VIEW
# Cells coloured by unit over the macros, without the supply grid.
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
set group 0
foreach unit $units {
    select -type Inst -name "$unit/*" -highlight [expr {$group % 8}]
    incr group
}

# The first save can fail while the window is still being laid out.
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {double($value) / $dbu} }]
file delete $::env(PNG)
for {set attempt 0} {$attempt < 5 && ![file exists $::env(PNG)]} {incr attempt} {
    gui::fit
    save_image -area $area -width 800 $::env(PNG)
}
if {![file exists $::env(PNG)]} {
    puts "no picture written"
    exit 1
}
exit
