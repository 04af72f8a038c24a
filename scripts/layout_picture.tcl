# ============================================================================
# layout_picture.tcl -- PNG picture of a layout DEF
# ============================================================================
# openroad -no_init -exit scripts/layout_picture.tcl, with DEF, PNG and
# optionally RESOLUTION (um per pixel), CELLS_ONLY (1: hide metal),
# NO_SUPPLY (1: hide the supply nets), MARK (instance name patterns to
# highlight), MARK_NETS (net name patterns to highlight) and AREA (x0 y0 x1
# y1 in um, the window drawn) set in the environment; the display must be
# offscreen (QT_QPA_PLATFORM).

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

set resolution 0.3
if {[info exists ::env(RESOLUTION)]} {
  set resolution $::env(RESOLUTION)
}

gui::show {
  gui::fit
  if {[info exists ::env(CELLS_ONLY)] && $::env(CELLS_ONLY)} {
    gui::set_display_controls {Layers/*} visible false
    gui::set_display_controls {Instances/StdCells/*} visible true
  }
  if {[info exists ::env(NO_SUPPLY)] && $::env(NO_SUPPLY)} {
    gui::set_display_controls {Nets/Power} visible false
    gui::set_display_controls {Nets/Ground} visible false
  }
  if {[info exists ::env(MARK)]} {
    foreach pattern $::env(MARK) {
      select -type Inst -name $pattern -highlight 0
    }
  }
  if {[info exists ::env(MARK_NETS)]} {
    foreach pattern $::env(MARK_NETS) {
      select -type Net -name $pattern -highlight 1
    }
  }
  if {[info exists ::env(AREA)]} {
    save_image -area $::env(AREA) -resolution $resolution $::env(PNG)
  } else {
    save_image -resolution $resolution $::env(PNG)
  }
  exit
} false
