# ============================================================================
# congestion_picture.tcl -- global-route congestion map of a placed DEF
# ============================================================================
# openroad -no_init -exit scripts/congestion_picture.tcl, with DEF and PNG
# set in the environment and the display offscreen (QT_QPA_PLATFORM).

set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
foreach lef [list asap7_tech_1x_201209.lef \
                  asap7sc7p5t_28_L_1x_220121a.lef \
                  asap7sc7p5t_28_R_1x_220121a.lef \
                  asap7sc7p5t_28_SL_1x_220121a.lef \
                  fakeram_256x64.lef \
                  fakeregfile_64x64.lef] {
  read_lef $lef_dir/$lef
}
read_def $::env(DEF)

# ---- global route ----
# The DEF carries the tracks. The flow's layers and capacity adjustments
# are set, then the global router runs.
source [file dirname [info script]]/../flow/route.tcl
global_route -allow_congestion -verbose

# ---- picture ----
gui::show {
  gui::fit
  gui::set_display_controls {Layers/*} visible false
  gui::set_display_controls {Instances/StdCells/*} visible false
  gui::set_display_controls {Nets/*} visible false
  gui::set_display_controls {Heat Maps/Routing Congestion} visible true
  gui::set_heatmap Routing ShowLegend 1
  gui::set_heatmap Routing rebuild
  save_image -resolution 0.3 $::env(PNG)
  exit
} false
