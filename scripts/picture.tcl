# Layout picture

set platform $::env(PLATFORM_DIR)
set build $::env(BUILD_DIR)
set layout [expr {[info exists ::env(PICTURE_DEF)] ? $::env(PICTURE_DEF) : "$build/3_place.def"}]
set picture [expr {[info exists ::env(PICTURE)] ? $::env(PICTURE) : "$build/3_place.png"}]

# Read the views and the layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach master {fakeram7_256x32 fakeregfile_64x64} {
  read_lef $platform/lef/$master.lef
}
read_def $layout

# Show macros, pins and the density of the cells, which are too small to
# draw one by one at this size
set options {}
foreach control {Nets/Power Nets/Ground Blockages/Routing Misc/Instances/Names} {
  lappend options -display_option [list $control false]
}
lappend options -display_option [list "Heat Maps/Placement Density" true]
gui::set_heatmap Placement GridX 2
gui::set_heatmap Placement GridY 2
gui::set_heatmap Placement rebuild

puts "picture: $layout to $picture"
save_image -width 800 {*}$options $picture
