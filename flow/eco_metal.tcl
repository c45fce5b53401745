source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] eco_netlist.tcl]
source [file join [file dirname [info script]] metal_apply.tcl]
load_stage $::env(INPUT)

set block [ord::get_db_block]
set work $::env(METAL_WORK)
set reports $::env(METAL_REPORTS)
file mkdir $work $reports

# STATE BEFORE
proc cell_state {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend nets [[$iterm getMTerm] getName]=[$net getName]
    }
  }
  return [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient] [lsort $nets]]
}

proc net_loads {} {
  set loads {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      }
    }
    dict set loads [$net getName] [lsort $pins]
  }
  return $loads
}

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [cell_state $inst]
}
set loads_before [net_loads]

# CHANGE
set touched [apply_metal_change $work $reports]

# Every cell keeps its master, place and orientation.
set added 0
set removed 0
set moved 0
set resized 0
set after {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set after $name 1
  if {![dict exists $before $name]} {
    incr added
    continue
  }
  lassign [dict get $before $name] location master orient
  if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
    incr moved
  }
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
  }
}
dict for {name state} $before {
  if {![dict exists $after $name]} {
    incr removed
  }
}
if {$added || $removed || $moved || $resized} {
  error "metal: cells added $added, removed $removed, moved $moved, resized $resized"
}

# PROOF
# The controller of the database as it now stands, against the netlist of the
# patched RTL, with the spare flops under their registers' names.
write_eco_netlist $work/patched.netlist
exec $::env(PYTHON) scripts/eco_patch.py check --dump $work/patched.netlist --netlist $::env(ECO_NETLIST) \
  --names $work/flop_names.txt --liberty {*}$::env(SLOW_LIBS) --work $work/check >@ stdout 2>@ stderr

# DRIVERS WATCHED
# Drivers whose nets gained or lost loads, with their loads.
set loads_after [net_loads]
set watch [open $reports/eco_drivers.txt w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set net_name [$net getName]
    set old_loads [expr {[dict exists $loads_before $net_name] ? [dict get $loads_before $net_name] : {}}]
    set now [dict get $loads_after $net_name]
    if {$old_loads eq $now || [string match spare_*_lo $net_name]} {
      continue
    }
    foreach load $now {
      if {![string match spare_* $load]} {
        puts $watch "loads\t$name/[[$iterm getMTerm] getName]\t$load"
      }
    }
  }
}
close $watch

set summary [open $reports/eco_changes.txt w]
puts $summary "cells_added 0"
puts $summary "cells_removed 0"
puts $summary "cells_moved 0"
puts $summary "cells_resized 0"
puts $summary "nets_changed [dict size $touched]"
close $summary

# WIRES
# The changed nets lose their wires and are routed in calls of their own.
set rerouted {}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {$net ne "NULL"} {
    lappend rerouted $name
  }
}
set handle [open $reports/metal_nets.txt w]
puts $handle [join [lsort $rerouted] "\n"]
close $handle

save_stage $::env(OUTPUT)
