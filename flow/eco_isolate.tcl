# LOAD ISOLATION AFTER THE ECO'S REPAIR PASSES
# On the last repair pass's routed database and extraction, the worst setup
# path's drivers that also drive other loads give those loads to one new
# buffer, so that the path's own net keeps the driver and one buffer input.
#
# Why: in run R9e's repair passes, repair_timing could not buffer a net
# (RSZ-0075, makeBufferedNet failed, on the nets of barrier_slot[*] and
# others), since no parasitic estimator runs beside the extraction; only
# sizing, pin swaps and clones were left. The worst paths that stayed start at
# an SDFHx1 (the only scan flop) with eight loads on its QN (151 ps) and pass
# an OAI21x1, the largest of its kind, with six loads (100 ps, 225 ps of slew).
#
# A candidate is kept only if the block's worst setup slack at the slow
# corner gets better; it is undone otherwise. Nets that the edit leaves alone
# are timed with the extraction. The driver's net keeps its extracted wire,
# now serving fewer loads. The buffer's new net has no wire yet: it gets the
# kit's wire capacitance per micron over the net's half-perimeter, times
# ISOLATE_WIRE_FACTOR. Timed by its pins alone, as in run R9f, the isolation
# counted +12.0 ps and came out at -77.1 ps once routed; the ten nets of its
# five buffers were routed at 0.9 to 4.4 times (2.26 in all) that wire.
# Edits stop at the ECO's budget of added and moved cells (ECO_INSTANCES, less
# what the passes before used, from ECO_CHANGES), at ISOLATE_MAX, or once the
# worst slack reaches ROUTE_SETUP_MARGIN_PS. Every
# other cell stays LOCKED where it is; the changed nets lose their wires and
# are routed by flow/eco_route.py.
source [file join [file dirname [info script]] setup.tcl]
load_stage $::env(INPUT)
set ::clock_tree_built 1
read_constraints
# The extraction. A trial that is undone leaves its driver's net with less
# than its extracted wire: reconnected, its loads hung on the net without
# their wire (on R9f's repair pass 2, one undone trial on _1371_/Y took 13 ps
# off the net's arrival and 27 ps off its slew). Each trial is therefore
# followed by a new reading of the extraction, and run R9f's isolation, which
# had none, counted on nets that it had tried and undone: +12.0 ps in its
# view, -77.1 ps once routed.
proc read_extraction {} {
  read_spef -corner slow $::env(SPEF)
  read_spef -corner fast $::env(SPEF)
}
read_extraction
remove_fillers

set block [ord::get_db_block]
set db [ord::get_db]

# Budget left.
set used 0
set handle [open $::env(ECO_CHANGES)]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^(cells_added|cells_moved)\s+(\d+)$} $line all key value]} {
    incr used $value
  }
}
close $handle
set budget [expr {$::env(ECO_INSTANCES) - $used}]
set limit [expr {min($budget, $::env(ISOLATE_MAX))}]
puts "isolate: $used of $::env(ECO_INSTANCES) cells of the budget used before, up to $limit buffers"

set master [$db findMaster $::env(ISOLATE_BUFFER)]
if {$master eq "NULL"} {
  error "no master $::env(ISOLATE_BUFFER)"
}
set margin $::env(ROUTE_SETUP_MARGIN_PS)
set group [$block findGroup inject_ctrl]

# Worst setup slack of the block, in ps.
proc worst {} {
  return [worst_slack -max]
}

# The kit's signal wire capacitance, from F/m to fF/um.
set wire_cap_per_um [expr {[est::wire_signal_capacitance [sta::cmd_scene]] * 1e9}]
if {$wire_cap_per_um <= 0} {
  error "no signal wire capacitance from the kit's RC"
}

# Estimated wire capacitance of a net (fF), from its pins' half-perimeter.
proc wire_estimate {net} {
  global wire_cap_per_um
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    lappend xs $x
    lappend ys $y
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set length [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                           [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
  return [expr {$length * $wire_cap_per_um * $::env(ISOLATE_WIRE_FACTOR)}]
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# One trial: the loads of the driver's net other than keep move to a new
# buffer's net. Returns the edit, to be undone if it does not pay.
proc isolate {driver_iterm keep name} {
  global block master
  set net [$driver_iterm getNet]
  set moved {}
  set sum_x 0
  set sum_y 0
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver_iterm || $iterm eq $keep || ![$iterm isInputSignal]} {
      continue
    }
    lappend moved $iterm
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  set buffer [odb::dbInst_create $block $master $name]
  set count [llength $moved]
  $buffer setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  $buffer setPlacementStatus PLACED
  set new_net [odb::dbNet_create $block ${name}_net]
  [$buffer findITerm A] connect $net
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $new_net
  }
  [$buffer findITerm Y] connect $new_net
  set_load [wire_estimate $new_net] [get_nets [$new_net getName]]
  return [list $buffer $new_net $net $moved]
}

proc undo {edit} {
  lassign $edit buffer new_net net moved
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $net
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $new_net
}

set kept {}
set tried {}
set index 0
set start [worst]
puts "isolate: worst setup slack before [format %.1f $start] ps"
while {[llength $kept] < $limit && [worst] < $margin} {
  # The path's pins are read out at once: a later timing query frees it.
  set before [worst]
  set path ""
  foreach candidate_path [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] {
    if {$path eq "" || [get_property $candidate_path slack] < [get_property $path slack]} {
      set path $candidate_path
    }
  }
  set pin_names [lmap point [get_property $path points] {get_full_name [get_property $point pin]}]
  set candidates {}
  for {set i 0} {$i + 1 < [llength $pin_names]} {incr i} {
    set iterm [$block findITerm [lindex $pin_names $i]]
    set next_iterm [$block findITerm [lindex $pin_names [expr {$i + 1}]]]
    if {$iterm eq "NULL" || $next_iterm eq "NULL" || ![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
      continue
    }
    set loads 0
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        incr loads
      }
    }
    if {$loads < 3 || [dict exists $tried [iterm_name $iterm]]} {
      continue
    }
    lappend candidates [list $iterm $next_iterm]
  }
  if {![llength $candidates]} {
    puts "isolate: no candidate left on the worst path"
    break
  }
  set best ""
  set best_slack $before
  foreach candidate $candidates {
    lassign $candidate iterm next_iterm
    set name [expr {[string match u_inject_ctrl/* [[$iterm getInst] getName]] ? "u_inject_ctrl/eco_iso_$index" : "eco_iso_$index"}]
    set edit [isolate $iterm $next_iterm $name]
    set slack [worst]
    undo $edit
    read_extraction
    if {$slack > $best_slack} {
      set best $candidate
      set best_slack $slack
    }
  }
  if {$best eq ""} {
    puts "isolate: no candidate on the worst path improves it"
    break
  }
  lassign $best iterm next_iterm
  dict set tried [iterm_name $iterm] 1
  set name [expr {[string match u_inject_ctrl/* [[$iterm getInst] getName]] ? "u_inject_ctrl/eco_iso_$index" : "eco_iso_$index"}]
  set edit [isolate $iterm $next_iterm $name]
  incr index
  lappend kept [list $edit [iterm_name $iterm] [iterm_name $next_iterm]]
  if {$group ne "NULL" && [string match u_inject_ctrl/* $name]} {
    $group addInst [lindex $edit 0]
  }
  puts "isolate: [iterm_name $iterm] keeps [iterm_name $next_iterm], [llength [lindex $edit 3]] loads to $name:\
    [format %.1f $before] to [format %.1f [worst]] ps"
}
puts "isolate: [llength $kept] buffers, worst setup slack [format %.1f [worst]] ps in this view"

# PLACEMENT
# Only the new buffers move.
foreach inst [$block getInsts] {
  if {![$inst isFixed]} {
    $inst setPlacementStatus LOCKED
  }
}
foreach entry $kept {
  [lindex $entry 0 0] setPlacementStatus PLACED
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# RECORDS AND WIRES
set cells [open $::env(ISOLATE_CELLS) w]
set watch [open $::env(ISOLATE_DRIVERS) w]
set changes [open $::env(ISOLATE_CHANGES) w]
foreach entry $kept {
  lassign $entry edit driver keep
  lassign $edit buffer new_net net moved
  puts $cells "added\t[$buffer getName]\t[[$buffer getMaster] getName]"
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      puts $watch "loads\t$driver\t[iterm_name $iterm]"
    }
  }
  foreach iterm $moved {
    puts $watch "loads\t$driver\t[iterm_name $iterm]"
  }
  foreach changed [list $net $new_net] {
    if {[$changed getWire] ne "NULL"} {
      odb::dbWire_destroy [$changed getWire]
    }
  }
}
puts $changes "cells_added [llength $kept]"
puts $changes "nets_changed [expr {2 * [llength $kept]}]"
close $cells
close $watch
close $changes
save_stage $::env(OUTPUT)
