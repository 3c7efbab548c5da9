# Layout picture

foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# Leave out the rails and lower wiring, which hide the cells
set hidden {}
foreach layer {M1 M2 M3 V1 V2 V3 V4 V5} {
  lappend hidden -display_option [list Layers/$layer false]
}
save_image -width $::env(LAYOUT_WIDTH) {*}$hidden $::env(LAYOUT_PNG)
puts "layout: wrote $::env(LAYOUT_PNG)"
