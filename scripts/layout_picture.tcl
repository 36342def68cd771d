# Layout picture of a placed DEF

# Read the views and the layout
read_lef $env(TECH_LEF)
foreach lef [concat $env(CELL_LEFS) $env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $env(PICTURE_DEF)

# Draw the whole die without the supply nets, so that cells and macros show
save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} $env(PICTURE_PNG)
puts "layout_picture: wrote $env(PICTURE_PNG)"
