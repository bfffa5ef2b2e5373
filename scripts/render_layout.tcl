set platform $::env(FLOW_HOME)/platforms/asap7
source [file join [file dirname [info script]] level_macros.tcl]

# LIBRARIES
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_macro_lef $platform

read_def $::env(LAYOUT_DEF)

# PICTURE
# The display controls work only inside the viewer, which gui::show opens for the procedure and closes.
proc draw_layout { } {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Instances/Pins" visible true
  gui::set_display_controls "Misc/Instances/Names" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  foreach layer {M1 M2 V1 V2 M8 V8 M9} {
    gui::set_display_controls "Layers/$layer" visible false
  }
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  set pixels 1000
  if { [info exists ::env(LAYOUT_PIXELS)] } {
    set pixels $::env(LAYOUT_PIXELS)
  }
  set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
  save_image -resolution [expr {$height / double($pixels)}] $::env(LAYOUT_IMAGE)
}
gui::show draw_layout false
