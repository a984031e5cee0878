# ============================================================================
# routed_image.tcl
# PNG picture of a routed DEF
# ============================================================================

source flow/settings.tcl
source flow/libraries.tcl

read_def $::env(LAYOUT_DEF)

# Drawn by the GUI offscreen. Signal layers and the top grid layer are shown
# over the cells, the fill cells are left out.
set view_script $flow_dir/routed_view.tcl
set view [open $view_script w]
puts $view {
    gui::set_display_controls "Layers/*" visible false
    foreach layer {Metal2 Metal3 Metal4 Metal5 TopMetal2} {
        gui::set_display_controls "Layers/$layer" visible true
    }
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Misc/Instances/*" visible false
    save_image -resolution 5.0 $::env(LAYOUT_PNG)
}
close $view
gui::show "source $view_script" false
