# Picture of the placed layout
foreach lef $::env(MXE_LEFS) {
  read_lef $lef
}
read_def $::env(MXE_PICTURE_DEF)

# Hide the grid above M4 and the supply nets, which would cover the cells
set options {}
if {[info exists ::env(MXE_PICTURE_AREA)]} {
  # Show one layer of an area with its supply straps and blockages
  foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
    if {$layer ni $::env(MXE_PICTURE_LAYERS)} {
      lappend options -display_option [list Layers/$layer false]
    }
  }
  lappend options -area $::env(MXE_PICTURE_AREA)
} else {
  foreach layer {M5 M6 M7 M8 M9} {
    lappend options -display_option [list Layers/$layer false]
  }
  lappend options -display_option {Nets/Power false} -display_option {Nets/Ground false}
}
set width 1200
if {[info exists ::env(MXE_PICTURE_WIDTH)]} {
  set width $::env(MXE_PICTURE_WIDTH)
}
save_image -width $width {*}$options $::env(MXE_PICTURE)
puts "picture: wrote $::env(MXE_PICTURE)"
