# Layout picture

# Read the layout as DEF
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Draw cells, macros and pins without the supply nets
save_image -resolution $::env(PICTURE_RESOLUTION) \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(PICTURE_PNG)
