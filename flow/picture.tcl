# Layout picture

source [file dirname [info script]]/views.tcl

# Read the layout
foreach lef $lef_files {
  read_lef $lef
}
read_def $::env(DEF)

# Draw cells, macros and pins
# The detailed view draws cells smaller than a pixel; the grid would hide them.
save_image -width 560 \
  -display_option {{Nets/Power} false} \
  -display_option {{Nets/Ground} false} \
  -display_option {{Misc/Detailed view} true} \
  -display_option {{Instances/StdCells/*} true} \
  $::env(IMAGE)
puts "picture: wrote $::env(IMAGE)"
