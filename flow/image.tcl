# Placement picture
read_db $::env(BUILD_DIR)/placed.odb

# Draw cells, macros, blockages and pins without the power grid
set view_script [file join [file dirname [info script]] image_view.tcl]
gui::show "source $view_script" false
