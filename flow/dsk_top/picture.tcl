# picture of the top from its DEF, the supply nets hidden
set kit $::env(KIT_DIR)
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $kit/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $kit/lef/fakeram_256x64.lef
read_lef $::env(SLICE_LEF)
read_def $::env(PICTURE_DEF)

save_image -resolution 0.6 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE)
