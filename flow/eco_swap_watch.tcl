source [file join [file dirname [info script]] setup.tcl]
load_stage $::env(INPUT)

# LOADS OF THE SWAPPED CELLS
# The ECO's flavour swap changes the speed of the cells it lists; each of
# their loads is watched before and after, as the repair pass's drivers are.
set block [ord::get_db_block]
set handle [open $::env(VT_SWAP_LIST)]
set swaps [split [string trim [read $handle]] "\n"]
close $handle
set out [open $::env(WATCH_OUT) w]
foreach line $swaps {
  if {$line eq ""} {
    continue
  }
  set name [lindex $line 0]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "$::env(VT_SWAP_LIST) names $name, which the block does not have"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] eq "CLOCK"} {
      continue
    }
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        puts $out "swapped\t$name/[[$iterm getMTerm] getName]\t[[$load getInst] getName]/[[$load getMTerm] getName]"
      }
    }
  }
}
close $out
