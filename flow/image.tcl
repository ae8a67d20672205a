# Layout picture
read_db $::env(IMAGE_DB)

# Draw cells, macros, blockages, pins and, once routed, the signal wires, without the power grid
set view_script [file join [file dirname [info script]] image_view.tcl]
gui::show "source $view_script" false
