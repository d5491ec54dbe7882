# Every setup path of a signed layout below a slack bound, worst path per
# endpoint, as the timer's JSON report, for scripts/endpoint_table.py. Reads
# the sign-off run's layout, parasitics and cell views (the libraries named
# in its timing script) and an SDC of the project, at one corner.
#   EP_RUN     a sign-off run folder (OUT of signoff run --only timing)
#   EP_CORNER  SS, TT or FF
#   EP_SDC     the SDC to time with
#   EP_SLACK   the bound in the libraries' time unit, ps on ASAP7 (paths with
#              less slack are written)
#   EP_OUT     the JSON file to write
set run $::env(EP_RUN)
set corner $::env(EP_CORNER)
set script [open $run/timing/func/$corner/sta.tcl]
set libs {}
while {[gets $script text] >= 0} {
  if {[regexp {^set ::so::libs \[list (.*)\]$} $text -> words]} { set libs [lmap word $words { string trim $word \" }] }
}
close $script
if {![llength $libs]} { puts "endpoint_table: no libraries in $run/timing/func/$corner/sta.tcl"; exit 1 }
suppress_message STA 1212
foreach lib $libs { read_liberty $lib }
read_db $run/layout/final.odb
set spef $run/parasitics/$corner.spef
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
set ::clock_tree_built 1
read_sdc $::env(EP_SDC)

sta::redirect_file_begin $::env(EP_OUT)
report_checks -path_delay max -group_path_count 10000000 -endpoint_path_count 1 -slack_max $::env(EP_SLACK) \
  -format json
sta::redirect_file_end
puts "endpoint_table: wrote $::env(EP_OUT)"
