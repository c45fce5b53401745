source [file join [file dirname [info script]] setup.tcl]
load_stage $::env(INPUT)
set ::clock_tree_built 1
read_constraints

# FAR LOADS OF SLOW DATA NETS
# Repair sizes and buffers by its own wire estimate and can leave a far branch
# of a routed net past the slew limit on the extracted wires (net1962 of runs
# S3 and S4: 12 AO21 inputs at 0.326 ns at FF behind a BUFx24 with 86 loads).
# Such loads move to a copy of their driver at their centre, with the same
# inputs, so that the logic is unchanged. A register is never copied, since
# the copy would be a register outside the scan chains.
set block [ord::get_db_block]
read_spef -corner slow $::env(SPEF)
read_spef -corner fast $::env(SPEF)
remove_fillers

set limit [expr {$::env(SPLIT_SLEW_LIMIT_PS) * $::env(SPLIT_SLEW_PCT) / 100.0 * 1e-12}]
set limit_ps [expr {$limit * 1e12}]
set added {}
set touched {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || [llength $loads] < 2 || [[[$driver getInst] getMaster] isBlock]
      || [[[$driver getInst] getMaster] isSequential]} {
    continue
  }
  set far {}
  foreach iterm $loads {
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) * 1e-12}]
    if {$slew > $limit} {
      lappend far $iterm
    }
  }
  if {![llength $far] || [llength $far] == [llength $loads]} {
    if {[llength $far]} {
      puts "net [$net getName]: every load over [format %.0f $limit_ps] ps, left"
    }
    continue
  }
  set sum_x 0
  set sum_y 0
  foreach iterm $far {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set inst [$driver getInst]
  set index 0
  while {[$block findInst [$inst getName]_far_$index] ne "NULL"} {
    incr index
  }
  set copy [odb::dbInst_create $block [$inst getMaster] [$inst getName]_far_$index]
  $copy setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
  $copy setPlacementStatus PLACED
  set index 0
  while {[$block findNet [$net getName]_far_$index] ne "NULL"} {
    incr index
  }
  set copy_net [odb::dbNet_create $block [$net getName]_far_$index]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
      dict set touched [[$iterm getNet] getName] 1
    }
  }
  [$copy findITerm [[$driver getMTerm] getName]] connect $copy_net
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $copy_net
  }
  dict set touched [$net getName] 1
  dict set touched [$copy_net getName] 1
  lappend added $copy
  puts "net [$net getName]: [llength $far] of [llength $loads] loads over [format %.0f $limit_ps] ps moved to [$copy getName]"
}
puts "drivers copied: [llength $added]"

# LEGALIZATION
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] < 0 && ![$inst isFixed]} {
    $inst setPlacementStatus LOCKED
  }
}
adopt_region_cells
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
save_stage $::env(OUTPUT)
