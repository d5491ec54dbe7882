source [file join [file dirname [info script]] common.tcl]
open_stage 2_pdn

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# flops to scan twins
# The twin has two more pins, so each flop is made anew under its own name
# with its nets, and its scan enable on scan_en. Scan inputs are joined
# once the chains are stitched by location.
set swapped 0
foreach inst [$block getInsts] {
  set twin [scan_twin [[$inst getMaster] getName]]
  if {$twin eq "" || [unscanned [$inst getName]]} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [[$term getMTerm] getSigType] ni {POWER GROUND}} {
      dict set nets [[$term getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [$db findMaster $twin] $name]
  dict for {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan flops: $swapped"

# clock gate test pins
# Gates that synthesis inferred have their test pin tied low. Each goes to
# scan_en, so that shift reaches every flop behind a gate.
set tied 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test [$inst findITerm SE]
  set net [$test getNet]
  set constant 1
  if {$net ne "NULL"} {
    foreach term [$net getITerms] {
      if {[$term isOutputSignal] && ![string match TIE* [[[$term getInst] getMaster] getName]]} {
        set constant 0
      }
    }
    if {[llength [$net getBTerms]]} {
      set constant 0
    }
  }
  if {$constant} {
    if {$net ne "NULL"} {
      $test disconnect
    }
    $test connect $scan_enable
    incr tied
  }
}
puts "clock gates tied to scan_en: $tied"

# ties left without loads
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set loads 0
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$term isOutputSignal]} {
      set loads [expr {[$net getITermCount] - 1 + [$net getBTermCount]}]
    }
  }
  if {$loads == 0} {
    odb::dbInst_destroy $inst
  }
}

global_connect
save_stage
