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
save_image -resolution 0.1 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(PICTURE_FILE)
