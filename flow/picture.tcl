# a picture of a placed stage, drawn from its DEF

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

save_image -resolution 0.2 $::env(PICTURE_FILE)
