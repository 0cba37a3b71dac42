# a picture of a placed stage, drawn from its DEF

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# cells, macros and blockages only; the grid hides the placement
save_image -resolution 0.25 \
  -display_option {Layers/* false} \
  -display_option {Nets/* false} \
  -display_option {Instances/Physical/* false} \
  $::env(PICTURE_FILE)
