source [file join [file dirname [info script]] setup.tcl]
load_stage $::env(INPUT)
set ::clock_tree_built 1
read_constraints

# LAST SETUP MISSES BY FLAVOUR SWAP
# The repair rounds end on an extraction of the routed layout. Setup misses
# left there are repaired by swapping cells on the failing paths to a faster
# flavour of the same cell: the same outline and pins, so the placement and
# every wire stay as routed, and the round's extraction still holds. Any
# other change, or a cell that changes its outline, stops the stage.
# The choice runs in a session of its own (VT_SWAP_STEP=choose) and writes
# the swaps to VT_SWAP_LIST: repair needs the global router set up, and
# global routing on the routed layout opened 31 nets in run R9. The apply
# step (VT_SWAP_STEP=apply) makes the listed swaps on the database as it was
# and writes it.
if {$::env(VT_SWAP_STEP) eq "apply"} {
  set handle [open $::env(VT_SWAP_LIST)]
  set swapped 0
  foreach line [split [read $handle] "\n"] {
    if {$line eq ""} {
      continue
    }
    lassign $line name old_master new_master
    set inst [[ord::get_db_block] findInst $name]
    set master [[ord::get_db] findMaster $new_master]
    if {$inst eq "NULL" || $master eq "NULL" || [[$inst getMaster] getName] ne $old_master} {
      error "$::env(VT_SWAP_LIST): $line does not match the database"
    }
    if {[$master getWidth] != [[$inst getMaster] getWidth] || [$master getHeight] != [[$inst getMaster] getHeight]} {
      error "$name: $new_master has another outline than $old_master"
    }
    if {![$inst swapMaster $master]} {
      error "$name: swap to $new_master failed"
    }
    incr swapped
  }
  close $handle
  puts "cells swapped: $swapped"
  save_stage $::env(OUTPUT)
  exit
}

read_spef -corner slow $::env(SPEF)
read_spef -corner fast $::env(SPEF)

# A cell swap tells the global router of its nets, which crashes unless the
# router has routed this session (signal 11 in addDirtyNet). This session
# writes no database.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -congestion_iterations 100 -allow_congestion

set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [[$inst getMaster] getWidth] [$inst getLocation]]
}
puts [format "before: setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]

repair_timing -setup -setup_margin $::env(VT_SWAP_MARGIN_PS) -sequence vt_swap -skip_pin_swap \
  -skip_gate_cloning -skip_buffering -skip_buffer_removal -skip_size_down -skip_last_gasp

set swapped 0
set swaps {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    error "the swap added $name"
  }
  lassign [dict get $before $name] master width location
  if {[[$inst getMaster] getName] ne $master} {
    if {[[$inst getMaster] getWidth] != $width || [$inst getLocation] ne $location} {
      error "$name changed its outline or place ($master to [[$inst getMaster] getName])"
    }
    puts "swapped $name: $master to [[$inst getMaster] getName]"
    lappend swaps [list $name $master [[$inst getMaster] getName]]
    incr swapped
  }
}
if {[llength [$block getInsts]] != [dict size $before]} {
  error "the swap removed cells"
}
set setup [worst_slack -max]
set hold [worst_slack -min]
puts [format "after: setup %.1f ps, hold %.1f ps, %d cells swapped" $setup $hold $swapped]
set handle [open $::env(FLOW_REPORTS)/5_4_vt_swap.txt w]
puts $handle [format "cells swapped %d\nsetup_ps %.1f\nhold_ps %.1f" $swapped $setup $hold]
close $handle
set handle [open $::env(VT_SWAP_LIST) w]
foreach swap $swaps {
  puts $handle $swap
}
close $handle
