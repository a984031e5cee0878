# ============================================================================
# layout_image.tcl
# PNG picture of a placed DEF
# ============================================================================

source flow/settings.tcl
source flow/libraries.tcl

read_def $::env(LAYOUT_DEF)

# The picture is drawn by the GUI, offscreen, which runs the script below and
# returns.
set view_script $flow_dir/layout_view.tcl
set view [open $view_script w]
puts $view {
    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Layers/TopMetal2" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible true
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Misc/Instances/*" visible false
    gui::set_display_controls "Blockages/*" visible true
    gui::set_display_controls "Heat Maps/Placement Density" visible true
    save_image -resolution 5.0 $::env(LAYOUT_PNG)
}
close $view
gui::show "source $view_script" false
