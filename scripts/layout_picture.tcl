# Layout picture

# Stop with an error code on any failure, since the viewer exits with 0
# after a script error.
if {[catch {
    set platform_dir $::env(PLATFORM_DIR)
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach vt $::env(VT_FLAVOURS) {
        read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro {fakeram_256x128 fakeregfile_64x64} {
        read_lef $platform_dir/lef/$macro.lef
    }
    read_def $::env(PICTURE_DEF)
    puts "Read $::env(PICTURE_DEF)"

    # Show cells and macros without the grid, with the signal layers asked for
    set shown {}
    if {[info exists ::env(PICTURE_LAYERS)]} {
        set shown $::env(PICTURE_LAYERS)
    }
    foreach layer {M1 M2 M3 M4 M5 M6 M7 M8} {
        gui::set_display_controls "Layers/$layer" visible [expr {$layer in $shown}]
    }
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Instances/Physical/*" visible false

    # Give the area, since an offscreen window has no size of its own
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set dbu [$block getDbUnitsPerMicron]
    set area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
    save_image -area $area -width $::env(PICTURE_WIDTH) $::env(PICTURE_FILE)
    puts "Wrote $::env(PICTURE_FILE)"
    exit
} message]} {
    puts "layout_picture: cannot run: $message"
    exit 1
}
