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
set die [[ord::get_db_block] getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set height [ord::dbu_to_microns [$die dy]]
set longer [expr {max($width, $height)}]
save_image -area [list 0 0 $width $height] -resolution [expr {$longer / 1200.0}] $::env(IMAGE)
puts "layout_png: wrote $::env(IMAGE)"
exit
