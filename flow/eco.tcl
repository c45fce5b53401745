source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] eco_netlist.tcl]
load_stage $::env(INPUT)
set ::clock_tree_built 1
read_constraints

set block [ord::get_db_block]
set db [ord::get_db]
set work $::env(ECO_WORK)
set reports $::env(ECO_REPORTS)
set pass $::env(ECO_PASS)
file mkdir $work $reports

# EXTRACTED PARASITICS
# The input database's wires, extracted in a session of its own. Nets that a
# pass adds or changes have none and are timed by their pins' load, so the
# patch pass underrates its new wires. The repair pass, on the extracted ECO
# database, mends what they cost.
read_spef -corner slow $::env(SPEF)
read_spef -corner fast $::env(SPEF)

remove_fillers

# STATE BEFORE
proc cell_state {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend nets [[$iterm getMTerm] getName]=[$net getName]
    }
  }
  return [list [$inst getLocation] [[$inst getMaster] getName] [lsort $nets]]
}

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [cell_state $inst]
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
set loads_before [net_loads]

# Changes are counted against the base database, whose state the patch pass
# keeps for the repair pass.
if {$pass eq "patch"} {
  file delete {*}[glob -nocomplain $work/rerouted_*.txt]
  set base_cells $before
  set base_loads $loads_before
  set handle [open $work/base_state.tcl w]
  puts $handle [list set base_cells $base_cells]
  puts $handle [list set base_loads $base_loads]
  close $handle
} else {
  source $work/base_state.tcl
}

# Cells that a pass does not add or widen stay where routing left them. A
# swap of flavour keeps the footprint.
proc lock_unchanged {before} {
  set db [ord::get_db]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [$inst isFixed]} {
      continue
    }
    set old_master [$db findMaster [lindex [dict get $before $name] 1]]
    if {[$old_master getWidth] == [[$inst getMaster] getWidth]} {
      $inst setPlacementStatus LOCKED
    }
  }
}

proc unlock {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
      $inst setPlacementStatus PLACED
    }
  }
}

set touched {}
if {$pass eq "patch"} {
  # PATCH
  # The change is derived from this database's netlist and the netlist of the
  # patched RTL, and proved before it is applied. The script finds every cell
  # and net by the names that this database gives them.
  write_eco_netlist $work/base.netlist
  exec $::env(PYTHON) scripts/eco_patch.py patch --dump $work/base.netlist --netlist $::env(ECO_NETLIST) \
    --liberty {*}$::env(SLOW_LIBS) --work $work/patch --chains $::env(BASE_CHAINS) \
    --chains-out $reports/scan_chains.txt --patch $work/eco.patch --report $reports/eco_logic.txt \
    >@ stdout 2>@ stderr

  set group [$block findGroup inject_ctrl]
  if {$group eq "NULL"} {
    error "no group inject_ctrl in the database"
  }

  proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
      error "eco patch names an unknown instance $name"
    }
    return $inst
  }

  proc find_iterm {inst_name pin} {
    set iterm [[find_inst $inst_name] findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco patch names an unknown pin $inst_name/$pin"
    }
    return $iterm
  }

  set touched {}
  set handle [open $work/eco.patch]
  set lines [split [string trimright [read $handle] "\n"] "\n"]
  close $handle
  foreach line $lines {
    set fields [split $line "\t"]
    lassign $fields kind first second third
    switch $kind {
      net {
        odb::dbNet_create $block $first
      }
      cell {
        set master [$db findMaster $second]
        if {$master eq "NULL"} {
          error "eco patch names an unknown master $second"
        }
        set inst [odb::dbInst_create $block $master $first]
        $group addInst $inst
      }
      disconnect {
        set iterm [find_iterm $first $second]
        if {[$iterm getNet] ne "NULL"} {
          dict set touched [[$iterm getNet] getName] 1
          $iterm disconnect
        }
      }
      connect {
        set iterm [find_iterm $first $second]
        set net [$block findNet $third]
        if {$net eq "NULL"} {
          error "eco patch names an unknown net $third"
        }
        if {[$iterm getNet] ne "NULL"} {
          dict set touched [[$iterm getNet] getName] 1
          $iterm disconnect
        }
        $iterm connect $net
        dict set touched $third 1
      }
      master {
        set master [$db findMaster $second]
        if {$master eq "NULL"} {
          error "eco patch names an unknown master $second"
        }
        [find_inst $first] swapMaster $master
      }
      remove {
        set inst [find_inst $first]
        foreach iterm [$inst getITerms] {
          if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
            dict set touched [[$iterm getNet] getName] 1
          }
        }
        odb::dbInst_destroy $inst
      }
      place {
        set inst [find_inst $first]
        $inst setLocation $second $third
        $inst setPlacementStatus PLACED
      }
      default {
        error "eco patch line not understood: $line"
      }
    }
  }

  # Nets that the sweep left without pins go.
  set emptied 0
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
      odb::dbNet_destroy $net
      dict unset touched $name
      incr emptied
    }
  }
  puts "eco: patch applied, [llength $lines] lines, $emptied empty nets removed"

  # CHECK
  # The database as it now stands, against the netlist of the patched RTL.
  write_eco_netlist $work/patched.netlist
  exec $::env(PYTHON) scripts/eco_patch.py check --dump $work/patched.netlist --netlist $::env(ECO_NETLIST) \
    --liberty {*}$::env(SLOW_LIBS) --work $work/check >@ stdout 2>@ stderr

  # PLACEMENT
  lock_unchanged $before
  adopt_region_cells
  detailed_placement
  unlock
  check_placement -verbose
} else {
  # The nets that the passes before changed may be buffered again.
  file delete $work/rerouted_$pass.txt
  foreach file [lsort [glob $work/rerouted_*.txt]] {
    set handle [open $file]
    foreach name [split [string trim [read $handle]] "\n"] {
      dict set touched $name 1
    }
    close $handle
  }
}

# TIMING REPAIR
# The clock tree and the SRAMs stay as they are.
set kept {}
foreach inst [$block getInsts] {
  set clock_driver [[$inst getMaster] isBlock]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      set clock_driver 1
    }
  }
  if {$clock_driver && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend kept $inst
  }
}

# Slew and hold repair may buffer only the nets that the ECO added or changed
# and those of the controller. Left free, they buffered some 110 endpoints
# across the block, and one of those nets stopped the router (DRT-1231).
# Setup repair stays free: its pin swaps fail on held nets (ODB-0372).
proc hold_other_nets {touched} {
  set held {}
  foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND CLOCK} || [dict exists $touched $name] || [string match u_inject_ctrl/* $name]} {
      continue
    }
    if {![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  return $held
}

proc release_nets {held} {
  foreach net $held {
    $net setDoNotTouch 0
  }
}

# Slew and load keep the base repair rounds' margin, which covers the gap
# between this extraction and sign-off's at the slow corner: the first ECO on
# R9's layout, repaired without it, left 109 scan-enable pins at 0.40 ns
# against 0.32 ns at sign-off.
set held [hold_other_nets $touched]
repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN_PCT) -cap_margin $::env(ROUTE_SLEW_MARGIN_PCT)
release_nets $held
repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN_PS) -repair_tns 100
set held [hold_other_nets $touched]
repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN_PS) -repair_tns 100
release_nets $held
foreach inst $kept {
  $inst setDoNotTouch 0
}

lock_unchanged $before
adopt_region_cells
detailed_placement
unlock
check_placement -verbose

# CHANGES
# Nets whose pins changed in this pass are routed again. A cell that only
# took another flavour of its master keeps its place, outline, pins and nets,
# so its wires stay as routed and as extracted. In the first run on R9's
# layout, the repair pass's 86 flavour swaps sent their nets to the router
# too; rerouted through the crowded controller region they came out longer
# than the wires that repair had been timed on, and setup at SS fell from
# the repair's +10.0 ps to -175.8 ps after routing.
proc flavour_only {old inst} {
  lassign $old location master nets
  set now [cell_state $inst]
  if {[lindex $now 0] ne $location || [lindex $now 2] ne $nets} {
    return 0
  }
  set pattern {_ASAP7_75t_(L|R|SL)$}
  set new_master [$inst getMaster]
  set old_master [[ord::get_db] findMaster $master]
  return [expr {$old_master ne "NULL" && [regsub $pattern $master ""] eq [regsub $pattern [$new_master getName] ""] &&
                [$old_master getWidth] == [$new_master getWidth] && [$old_master getHeight] == [$new_master getHeight]}]
}

set routed {}
set flavour_swaps 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [cell_state $inst]} {
    continue
  }
  if {[dict exists $before $name] && [flavour_only [dict get $before $name] $inst]} {
    incr flavour_swaps
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] 1
      dict set routed [$net getName] 1
    }
  }
}
if {$pass eq "patch"} {
  foreach name [dict keys $touched] {
    dict set routed $name 1
  }
}
set rerouted {}
foreach name [dict keys $routed] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    lappend rerouted $net
  }
}

# Cells added, moved, resized and removed against the base database, also by
# name.
set added 0
set moved 0
set resized 0
set after {}
set names [open $reports/eco_cells.txt w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  dict set after $name 1
  if {![dict exists $base_cells $name]} {
    incr added
    puts $names "added\t$name\t$master"
    continue
  }
  set old [dict get $base_cells $name]
  if {[lindex $old 0] ne [$inst getLocation]} {
    incr moved
    puts $names "moved\t$name\t$master"
  }
  if {[lindex $old 1] ne $master} {
    incr resized
    puts $names "resized\t$name\t$master"
  }
}
set removed 0
dict for {name state} $base_cells {
  if {![dict exists $after $name]} {
    incr removed
    puts $names "removed\t$name\t[lindex $state 1]"
  }
}
close $names

# Drivers that the ECO resized, or whose nets gained or lost loads, with
# their loads that the base had.
set loads_after [net_loads]
set watch [open $reports/eco_drivers.txt w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $base_cells $name]} {
    continue
  }
  set change [expr {[lindex [dict get $base_cells $name] 1] ne [[$inst getMaster] getName] ? "resized" : "loads"}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] eq "CLOCK"} {
      continue
    }
    set net_name [$net getName]
    set old_loads [expr {[dict exists $base_loads $net_name] ? [dict get $base_loads $net_name] : {}}]
    if {$change eq "loads" && $old_loads eq [dict get $loads_after $net_name]} {
      continue
    }
    foreach load [dict get $loads_after $net_name] {
      if {[dict exists $base_cells [file dirname $load]]} {
        puts $watch "$change\t$name/[[$iterm getMTerm] getName]\t$load"
      }
    }
  }
}
close $watch
puts "eco: $pass pass, added $added, removed $removed, moved $moved, resized $resized against the base,\
  $flavour_swaps flavour swaps in this pass keep their wires, nets to route [llength $rerouted]"

# WIRES
# The changed nets lose their wires here. They are routed by the router's
# calls in sessions of their own (flow/eco_route.py with flow/route_call.tcl,
# as in the base flow's repair rounds): in run R9, calls of the router made in
# the session in which it had stopped on pin access (DRT-1231) stalled.
foreach net $rerouted {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

set handle [open $work/rerouted_$pass.txt w]
puts $handle [join [lsort -unique [lmap net $rerouted {$net getName}]] "\n"]
close $handle
set all {}
foreach file [glob $work/rerouted_*.txt] {
  set handle [open $file]
  foreach name [split [string trim [read $handle]] "\n"] {
    dict set all $name 1
  }
  close $handle
}
# The nets that the router's calls release around a stop or a marker come on
# top of these; the final count of rerouted nets compares the routed DEFs.
set summary [open $reports/eco_changes.txt w]
puts $summary "cells_added $added"
puts $summary "cells_removed $removed"
puts $summary "cells_moved $moved"
puts $summary "cells_resized $resized"
puts $summary "nets_changed [dict size $all]"
close $summary

save_stage $::env(OUTPUT)
