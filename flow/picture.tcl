# ============================================================================
# picture.tcl  Layout picture of a stage from its DEF
# ============================================================================

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeram_256x128.lef
read_def $::env(PICTURE_DEF)

# Cells, macros and pins, with the supply wires hidden
# Microns a pixel: 0.1 for the build's picture, coarser for the run records
set resolution 0.1
if {[info exists ::env(PICTURE_RESOLUTION)]} {
    set resolution $::env(PICTURE_RESOLUTION)
}
# Signal and clock wires hide the cells of a routed layout unless asked for
set wires false
if {[info exists ::env(PICTURE_WIRES)]} {
    set wires $::env(PICTURE_WIRES)
}
save_image -resolution $resolution \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option [list Nets/Signal $wires] \
    -display_option [list Nets/Clock $wires] \
    $::env(PICTURE_FILE)
