source [file join [file dirname [info script]] setup.tcl]
load_stage $::env(INPUT)
set ::clock_tree_built 1
read_constraints
read_spef -corner slow $::env(SPEF)
read_spef -corner fast $::env(SPEF)

# CAPTURING REGISTERS IN A FASTER FLAVOUR
# repair_timing's flavour swap (flow/vt_swap.tcl) changes the cells that drive
# a failing path, never the register that ends it. A register at an endpoint
# short of VT_SWAP_MARGIN_PS takes the SLVT flavour of its master, with the
# same outline and pins, when that raises the endpoint's setup slack, lowers
# not the block's worst setup slack, and brings neither the block's worst hold
# slack nor the endpoint's own below ROUTE_HOLD_MARGIN_PS (nor lower, where it
# was below already); it is swapped back otherwise. No wire moves. On R9f's
# layout with the flops' swaps of flow/vt_swap.tcl, the SDFHx1 at ahead[7] and
# at oldest[0] in SLVT took 7.6 ps off their library setup time.
set block [ord::get_db_block]
set db [ord::get_db]
set margin $::env(VT_SWAP_MARGIN_PS)
set hold_margin $::env(ROUTE_HOLD_MARGIN_PS)

proc fastest {master} {
  set name [$master getName]
  if {![regsub {_ASAP7_75t_(L|R)$} $name _ASAP7_75t_SL fast]} {
    return NULL
  }
  return [[ord::get_db] findMaster $fast]
}

set before_setup [worst_slack -max]
set before_hold [worst_slack -min]
puts [format "endpoints: before, setup %.1f ps, hold %.1f ps" $before_setup $before_hold]
set swaps {}
set tried {}
while {[worst_slack -max] < $margin} {
  set changed 0
  foreach path [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
    if {[get_property $path slack] >= $margin} {
      continue
    }
    set pin [get_property $path endpoint]
    set cell [$pin instance]
    if {$cell eq "NULL"} {
      continue
    }
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL" || [dict exists $tried [$inst getName]]} {
      continue
    }
    dict set tried [$inst getName] 1
    set master [$inst getMaster]
    if {![$master isSequential]} {
      continue
    }
    set fast [fastest $master]
    if {$fast eq "NULL" || [$fast getWidth] != [$master getWidth] || [$fast getHeight] != [$master getHeight]} {
      continue
    }
    set setup [worst_slack -max]
    set hold [worst_slack -min]
    set end_pin [get_pins [get_full_name $pin]]
    set end_setup [get_property $end_pin slack_max]
    if {![$inst swapMaster $fast]} {
      error "[$inst getName]: swap to [$fast getName] failed"
    }
    set end_pin [get_pins [get_full_name $pin]]
    if {[get_property $end_pin slack_max] > $end_setup && [worst_slack -max] >= $setup &&
        [worst_slack -min] >= min($hold, $hold_margin) && [get_property $end_pin slack_min] >= $hold_margin} {
      puts [format "swapped %s: %s to %s, setup %.1f to %.1f ps" [$inst getName] [$master getName] [$fast getName] \
        $setup [worst_slack -max]]
      lappend swaps [list [$inst getName] [$master getName] [$fast getName]]
      set changed 1
      break
    }
    $inst swapMaster $master
  }
  if {!$changed} {
    break
  }
}

set setup [worst_slack -max]
set hold [worst_slack -min]
puts [format "endpoints: after, setup %.1f ps, hold %.1f ps, %d registers swapped" $setup $hold [llength $swaps]]
set handle [open $::env(ENDPOINT_SUMMARY) w]
puts $handle [format "cells swapped %d\nsetup_ps %.1f\nhold_ps %.1f" [llength $swaps] $setup $hold]
close $handle
set handle [open $::env(ENDPOINT_LIST) w]
foreach swap $swaps {
  puts $handle $swap
}
close $handle
save_stage $::env(OUTPUT)
