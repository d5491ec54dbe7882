# Small picture of a stage for runs/, with the supply grid hidden so that the
# cells, macros and signal wires show.
read_lef $::env(KIT_TECH_LEF)
foreach lef $::env(KIT_CELL_LEFS) {
  read_lef $lef
}
if {$::env(LEVEL) eq "chest"} {
  foreach lef $::env(SRAM_LEFS) {
    read_lef $lef
  }
  read_lef [file join $::env(BUILD_DIR) chest_lane chest_lane.lef]
}
read_def [file join $::env(BUILD_DIR) $::env(LEVEL) $::env(IMAGE_STAGE).def]
save_image -width $::env(IMAGE_WIDTH) -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(OUT)
