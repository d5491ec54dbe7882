foreach lef $::env(EQUIV_LEFS) {
  read_lef $lef
}
read_def $::env(EQUIV_DEF)

# Taps, fillers and decaps carry no logic, and the equivalence checker has no
# model for them.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach cell [$library getMasters] {
    set name [$cell getName]
    if {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
      lappend physical $name
    }
  }
}
write_verilog -remove_cells $physical $::env(EQUIV_NETLIST)
