# ============================================================================
# layout_picture.tcl    Picture of the final layout for the README
# ============================================================================

set root [file normalize [file join [file dirname [info script]] ..]]
source $root/flow/settings.tcl

set layout_def $::env(PICTURE_DEF)
set picture    $::env(PICTURE_FILE)
set width      800

read_lef $common(pdk)/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $common(pdk)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach master $common(sram_masters) {
    read_lef $common(pdk)/sg13g2_sram/lef/$master.lef
}
read_def $layout_def

# Cells and signal wires only, so the macros and the logic stay readable
# under the grid.
save_image -width $width \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Instances/Physical/Fill\ cell false} \
    -display_option {Layers/TopMetal1 false} \
    -display_option {Layers/TopMetal2 false} \
    $picture
puts "picture: $picture, $width pixels wide"
