source [file join [file dirname [info script]] setup.tcl]
load_stage $::env(INPUT)

# TRIAL SWAPS
# Base cells that the metal-only change's trial found on its changed paths
# take the flavour that the trial gave them, at their present size. The
# outline stays, so no wire moves.
set block [ord::get_db_block]
set db [ord::get_db]
set applied 0
set missing {}
set handle [open $::env(TRIAL_SWAPS)]
while {[gets $handle line] >= 0} {
  set line [string trim [lindex [split $line "#"] 0]]
  if {$line eq ""} {
    continue
  }
  lassign $line name old_master new_master
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend missing $name
    continue
  }
  regexp {_ASAP7_75t_(L|R|SL)$} $new_master -> flavour
  set master [$inst getMaster]
  set target [$db findMaster [regsub {_ASAP7_75t_(L|R|SL)$} [$master getName] "_ASAP7_75t_$flavour"]]
  if {$target eq "NULL" || [$target getWidth] != [$master getWidth]} {
    error "no $flavour flavour of [$master getName] with its outline for $name"
  }
  if {$target ne $master} {
    $inst swapMaster $target
    puts "swapped $name: [$master getName] to [$target getName]"
    incr applied
  }
}
close $handle
puts "trial swaps: $applied applied, [llength $missing] cells not in the database: $missing"
set report [open $::env(FLOW_REPORTS)/5_3_trial.txt w]
puts $report "cells swapped $applied"
puts $report "cells not found [llength $missing] $missing"
close $report
save_stage $::env(OUTPUT)
