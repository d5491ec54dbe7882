# Picture of a stage's DEF, drawn by OpenROAD.
set level $::env(LEVEL)
set build [file join $::env(BUILD_DIR) $level]
set stage $::env(IMAGE_STAGE)

read_lef $::env(KIT_TECH_LEF)
foreach lef $::env(KIT_CELL_LEFS) {
  read_lef $lef
}
if {$level eq "chest"} {
  foreach lef $::env(SRAM_LEFS) {
    read_lef $lef
  }
  read_lef [file join $::env(BUILD_DIR) chest_lane chest_lane.lef]
}
read_def [file join $build $stage.def]
save_image -width 1600 [file join $::env(BUILD_DIR) ${level}_$stage.png]
