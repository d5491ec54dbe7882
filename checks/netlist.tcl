set database $::env(CHECK_DB)
set folder $::env(CHECK_OUT)
file mkdir $folder

foreach lib $::env(KIT_LIBS_TT) {
  read_liberty $lib
}
if {$::env(CHECK_LEVEL) eq "chest"} {
  foreach lib $::env(SRAM_LIBS) {
    read_liberty $lib
  }
}
read_db $database
write_verilog [file join $folder final.v]

set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
# parasitics, from a routed database only
# A layout stage writes the extraction of its own DEF beside it, in the
# manner of sign-off, and that one is taken where it exists.
file delete -force [file join $folder final.spef]
set stage_spef [file rootname $database].spef
if {$routed && [file exists $stage_spef]} {
  file copy $stage_spef [file join $folder final.spef]
} elseif {$routed} {
  source $::env(KIT_RC)
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(KIT_RCX_RULES)
  write_spef [file join $folder final.spef]
}

set file [open [file join $folder source.txt] w]
puts $file "$database routed $routed"
close $file
