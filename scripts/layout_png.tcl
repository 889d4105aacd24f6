# Layout picture

# Read the database named by DATABASE and draw it coloured by module
foreach name {DATABASE IMAGE} {
    if {![info exists ::env($name)]} {
        puts "layout_png: $name is not set"
        exit 1
    }
}
if {![file readable $::env(DATABASE)]} {
    puts "layout_png: $::env(DATABASE) is missing"
    exit 1
}
read_db $::env(DATABASE)

# Hide wires and layers, show cells by module
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Misc/Module view" visible true
# Fill and tap cells would cover every row in the colour of the top module
gui::set_display_controls "Instances/Physical/*" visible false
# The spine fences
gui::set_display_controls "Misc/Regions" visible true

# Fit about 1200 pixels along the longer side
# AREA (x0 y0 x1 y1 in um) draws that window with its wires instead.
set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]]
if {[info exists ::env(AREA)] && $::env(AREA) ne ""} {
    set area $::env(AREA)
    if {[llength $area] != 4} {
        puts "layout_png: AREA must be x0 y0 x1 y1, not $area"
        exit 1
    }
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Nets/*" visible true
}
lassign $area x0 y0 x1 y1
set longer [expr {max($x1 - $x0, $y1 - $y0)}]
save_image -area $area -resolution [expr {$longer / 1200.0}] $::env(IMAGE)
puts "layout_png: wrote $::env(IMAGE)"
exit
