foreach lef [list $::env(TECH_LEF) {*}$::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The view takes its display settings only inside a GUI session, which
# gui::show opens and closes again around these commands. Cells, macros,
# pins and fences are drawn, and the supply straps, which hide the cells,
# are left out.
set view {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Misc/Detailed view" visible true
  gui::set_display_controls "Misc/Regions" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
}
# The routed picture shows the signal and clock wires too, without supplies.
if {[info exists ::env(PICTURE_ROUTED)]} {
  append view {
    gui::set_display_controls "Shape Types/Routing/*" visible true
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
  }
}
# The grid picture shows the supply straps alone over an area.
if {[info exists ::env(PICTURE_GRID)]} {
  append view {
    gui::set_display_controls "Instances/*" visible false
    gui::set_display_controls "Instances/Macro" visible true
    gui::set_display_controls "Shape Types/Routing/*" visible true
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Nets/Power" visible true
    gui::set_display_controls "Nets/Ground" visible true
    gui::set_display_controls "Layers/*" visible false
    foreach layer {M4 M5 M6 M7 V4 V5 V6} {
      gui::set_display_controls "Layers/$layer" visible true
    }
  }
}
# Each engine and the bus stages get a colour of their own.
if {![info exists ::env(PICTURE_GRID)]} {
  append view {
    foreach engine {0 1 2 3} {
      select -type Inst -name "gen_engine??${engine}??.u_engine/*" -highlight $engine
    }
    select -type Inst -name "u_bus_stages/*" -highlight 4
  }
}
if {[info exists ::env(PICTURE_AREA)]} {
  append view "save_image -area {$::env(PICTURE_AREA)} -resolution 0.05 [file normalize $::env(PICTURE)]"
} else {
  append view "save_image -resolution 0.9 [file normalize $::env(PICTURE)]"
}
gui::show $view false
