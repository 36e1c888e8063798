# Stage picture

set stage $::env(STAGE)
read_db $::env(BUILD_DIR)/$stage/msc.odb

# Show cells, macros, blockages and pins
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Misc/Scale bar" visible true

# Hide the straps except on the grid itself
if { $stage != "pdn" } {
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
}

# Frame the die
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set area [list 0 0 [expr { double([$die xMax]) / $dbu }] [expr { double([$die yMax]) / $dbu }]]
file mkdir $::env(BUILD_DIR)/reports/$stage
set width [expr { [info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1600 }]
set file [expr { [info exists ::env(PICTURE_FILE)] ? $::env(PICTURE_FILE) : "$::env(BUILD_DIR)/reports/$stage/$stage.png" }]
save_image -area $area -width $width $file
puts "Saved $file"
