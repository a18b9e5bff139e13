# Layout picture from a DEF, for openroad with an offscreen display
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $platform/lef/fakeram_256x64.lef
read_def $::env(PICTURE_DEF)

# The supply grid and the wires over the macros (M4 to M7) would cover the floorplan, so
# the picture shows cells, macros, pins and the wires up to M3.
set resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 0.25}]
save_image -resolution $resolution -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Layers/M4 false} -display_option {Layers/M5 false} \
  -display_option {Layers/M6 false} -display_option {Layers/M7 false} \
  $::env(PICTURE_PNG)
