read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# ROUTED LAYOUT
# The supply straps on TopMetal1 are hidden, so that the cells and the signal routes show.
save_image -width 1600 -display_option {{Layers/TopMetal1} false} $::env(PICTURE_DIR)/final.png
save_image -width 900 -display_option {{Layers/TopMetal1} false} $::env(PICTURE_DIR)/final_small.png
puts "PICTURE routed layout in $::env(PICTURE_DIR)/final.png"
