# Layout picture of a placed DEF

# Views and layout
read_lef $env(TECH_LEF)
foreach lef [concat $env(CELL_LEFS) $env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $env(PICTURE_DEF)

# Picture of the whole die without the supply straps, so that cells and macros show
save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} $env(PICTURE_PNG)
puts "layout_picture: wrote $env(PICTURE_PNG)"
