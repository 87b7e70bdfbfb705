# =============================================================================
# congestion_image.tcl : routing congestion map of a placed DEF
# =============================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# The map is that of the flow's own global routing settings.
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -verbose

gui::show {
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  gui::fit
  save_image -width $::env(IMAGE_WIDTH) $::env(IMAGE_FILE)
} false
