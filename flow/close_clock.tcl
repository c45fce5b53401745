source [file join [file dirname [info script]] setup.tcl]
load_stage $::env(INPUT)
set ::clock_tree_built 1
read_constraints

# CLOSING STAGE OF THE SPARE BASE: CLOCK EDITS
# The spare base's repair rounds ended with two clock faults that sign-off
# counts (run S2): leaves of the output queue's gated branches whose buffer
# the tree builder left beside a dummy load, 45 um from their flops, and a
# group of port registers on the host input that the tree clocks late. Each
# pass of the stage mends both on the routed database and its extraction and
# leaves the data repair to flow/route_repair.tcl, which runs next on its
# output. With CLOSE_MEASURE set, the session writes the port registers'
# figures (PORT_FIGURES) and changes nothing.
set block [ord::get_db_block]
read_spef -corner slow $::env(SPEF)
read_spef -corner fast $::env(SPEF)
remove_fillers

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
proc free_name {base} {
  set block [ord::get_db_block]
  set index 0
  while {[$block findInst ${base}_$index] ne "NULL" || [$block findNet ${base}_$index] ne "NULL"} {
    incr index
  }
  return ${base}_$index
}
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

# LATE PORT REGISTERS
# Sign-off holds each register at a port within 50 ps of the mean register
# latency. Leaves whose port registers the tree clocks later than the mean by
# more than CLOSE_PORT_LATE_PS get a relay (below).
proc instances_of {pins} {
  set found {}
  foreach pin $pins {
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq "" || [sta::sta_to_db_inst $cell] eq "NULL"} {
      continue
    }
    dict set found [[sta::sta_to_db_inst $cell] getName] $cell
  }
  return $found
}
proc clock_latency {pin} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ slow \S+ clk \^ \(clock prop} [$path tag]]} {
        lappend times [expr {[$path arrival] * 1e12}]
      }
    }
    $paths finish
  }
  if {![llength $times]} {
    return ""
  }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
}

set inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ni {scan_en rst_n presetn}} {
    lappend inputs $port
  }
}
set port_registers [dict merge \
  [instances_of [get_fanout -from $inputs -endpoints_only -flat]] \
  [instances_of [get_fanin -to [all_outputs] -startpoints_only -flat]]]
set register_latency [mean_clock_arrival clk slow]
set late {}
set measured 0
set latest 0.0
set earliest 0.0
set late_count 0
set early_count 0
dict for {name cell} $port_registers {
  set inst [sta::sta_to_db_inst $cell]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    continue
  }
  set arrival [clock_latency [$cell find_pin CLK]]
  if {$arrival eq ""} {
    continue
  }
  incr measured
  set offset [expr {$arrival - $register_latency}]
  set latest [expr {max($latest, $offset)}]
  set earliest [expr {min($earliest, $offset)}]
  if {$offset > $::env(CLOSE_PORT_LATE_PS)} {
    dict lappend late [[$clock_pin getNet] getName] $arrival
    incr late_count
  }
  if {$offset < -$::env(PORT_REGISTER_OFFSET_PS)} {
    incr early_count
  }
}
if {!$measured} {
  error "no port register has a clk latency"
}
set handle [open $::env(PORT_FIGURES) w]
puts $handle "port_registers $measured"
puts $handle "mean_latency_ps [format %.1f $register_latency]"
puts $handle "latest_offset_ps [format %.1f $latest]"
puts $handle "earliest_offset_ps [format %.1f $earliest]"
puts $handle "late_registers $late_count"
puts $handle "early_registers $early_count"
close $handle
puts [exec cat $::env(PORT_FIGURES)]
if {[info exists ::env(CLOSE_MEASURE)]} {
  exit
}

set touched {}
set added {}

# LONG LEAVES BESIDE A DUMMY LOAD
# The rounds split a leaf only when no buffer hangs on it, so that a net of
# the tree's upper levels is never split; a dummy load (clkload*) kept such
# leaves out. Here a dummy load does not count, and the flops of a slow leaf
# that lie farther than CLOSE_LEAF_REACH_UM from its buffer move to a second
# buffer of the same size at their centre, fed from the same net.
set reach [to_dbu $::env(CLOSE_LEAF_REACH_UM)]
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [driver_of $net]
  if {$driver eq "" || ![string match clkbuf* [[$driver getInst] getName]]} {
    continue
  }
  set sinks {}
  set inner 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      if {![string match clkload* [$inst getName]]} {
        set inner 1
      }
      continue
    }
    lappend sinks $iterm
  }
  if {$inner || [llength $sinks] < 2} {
    continue
  }
  set worst 0.0
  foreach iterm $sinks {
    set worst [expr {max($worst, [get_property [get_pins [iterm_name $iterm]] slew_max_rise])}]
  }
  if {$worst < $::env(CLOCK_LEAF_SLEW_PS)} {
    continue
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  set far {}
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $reach} {
      lappend far [list $iterm $x $y]
    }
  }
  if {![llength $far]} {
    puts "clock leaf [$net getName]: [format %.1f $worst] ps, every flop within reach, left"
    continue
  }
  set sum_x 0
  set sum_y 0
  foreach entry $far {
    set sum_x [expr {$sum_x + [lindex $entry 1]}]
    set sum_y [expr {$sum_y + [lindex $entry 2]}]
  }
  set leaf_inst [$driver getInst]
  set input [input_of $leaf_inst]
  set twin [odb::dbInst_create $block [$leaf_inst getMaster] [free_name [$leaf_inst getName]_near]]
  $twin setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
  $twin setPlacementStatus PLACED
  set twin_net [odb::dbNet_create $block [free_name [$net getName]_near]]
  $twin_net setSigType CLOCK
  [$twin findITerm [[$input getMTerm] getName]] connect [$input getNet]
  [$twin findITerm [[$driver getMTerm] getName]] connect $twin_net
  foreach entry $far {
    set iterm [lindex $entry 0]
    $iterm disconnect
    $iterm connect $twin_net
  }
  dict set touched [$net getName] 1
  dict set touched [$twin_net getName] 1
  dict set touched [[$input getNet] getName] 1
  lappend added $twin
  puts "clock leaf [$net getName]: [format %.1f $worst] ps, [llength $far] of [llength $sinks] flops moved to [$twin getName]"
  incr split
}
puts "clock leaves given a buffer at their flops: $split"

# PORT RELAYS
# The late leaves of one parent lie at the die's edge, far from the tree's
# upper buffers, and a long loaded net reaches them. They get a relay of two
# buffers of the parent's size: the first beside the driver
# CLOSE_RELAY_LEVELS levels above the parent, on that driver's net, so that
# this net only gains a short stub; the second at the late leaves' centre,
# driving them alone. The long wire between the two has one load. The leaves
# keep their depth when CLOSE_RELAY_LEVELS is 2 and lose one level at 3. A relay of an earlier
# pass whose leaves are still late takes its first buffer's input one level
# higher.
proc buffer_driver {net} {
  set driver [driver_of $net]
  if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    return ""
  }
  return $driver
}
set groups {}
dict for {net_name arrivals} $late {
  set net [$block findNet $net_name]
  set leaf_driver [driver_of $net]
  if {$leaf_driver eq "" || [dict exists $touched $net_name]} {
    puts "leaf $net_name: left (no driver, or changed above)"
    continue
  }
  set leaf_input [input_of [$leaf_driver getInst]]
  set parent_driver [buffer_driver [$leaf_input getNet]]
  if {$parent_driver eq ""} {
    puts "leaf $net_name: left (its parent is no buffer)"
    continue
  }
  dict lappend groups [[$parent_driver getInst] getName] [list $leaf_input [tcl::mathfunc::max {*}$arrivals]]
}
set relays 0
set raised 0
dict for {parent_name entries} $groups {
  set parent [$block findInst $parent_name]
  set parent_net [[lindex $entries 0 0] getNet]
  set worst [tcl::mathfunc::max {*}[lmap entry $entries {lindex $entry 1}]]
  if {[string match *_relay_far_* $parent_name]} {
    set near [$block findInst [string map {_far_ _near_} $parent_name]]
    set input [input_of $near]
    set up_driver [buffer_driver [$input getNet]]
    if {$up_driver eq ""} {
      puts "relay $parent_name: [format %.1f $worst] ps, left (no buffer above)"
      continue
    }
    set source [$input getNet]
    set higher [[input_of [$up_driver getInst]] getNet]
    $input disconnect
    $input connect $higher
    dict set touched [$source getName] 1
    dict set touched [$higher getName] 1
    puts "relay $parent_name: [format %.1f $worst] ps, [$near getName] moved from [$source getName] to [$higher getName]"
    incr raised
    continue
  }
  set source_driver [driver_of $parent_net]
  set found 1
  for {set level 0} {$level < $::env(CLOSE_RELAY_LEVELS)} {incr level} {
    set above [buffer_driver [[input_of [$source_driver getInst]] getNet]]
    if {$above eq ""} {
      set found 0
      break
    }
    set source_driver $above
  }
  if {!$found} {
    puts "leaves of $parent_name: [format %.1f $worst] ps, left (fewer than $::env(CLOSE_RELAY_LEVELS) buffers above)"
    continue
  }
  set source [$source_driver getNet]
  set sum_x 0
  set sum_y 0
  foreach entry $entries {
    lassign [[lindex $entry 0] getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $entries]
  set master [$parent getMaster]
  set in_name [[[input_of $parent] getMTerm] getName]
  set out_name [[[driver_of $parent_net] getMTerm] getName]
  set index 0
  while {[$block findInst ${parent_name}_relay_near_$index] ne "NULL" || [$block findInst ${parent_name}_relay_far_$index] ne "NULL"} {
    incr index
  }
  set near [odb::dbInst_create $block $master ${parent_name}_relay_near_$index]
  lassign [$source_driver getAvgXY] found x y
  $near setLocation $x $y
  $near setPlacementStatus PLACED
  set far [odb::dbInst_create $block $master ${parent_name}_relay_far_$index]
  $far setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  $far setPlacementStatus PLACED
  set wire_net [odb::dbNet_create $block [free_name [$parent_net getName]_relay]]
  $wire_net setSigType CLOCK
  set leaf_net [odb::dbNet_create $block [free_name [$parent_net getName]_port]]
  $leaf_net setSigType CLOCK
  [$near findITerm $in_name] connect $source
  [$near findITerm $out_name] connect $wire_net
  [$far findITerm $in_name] connect $wire_net
  [$far findITerm $out_name] connect $leaf_net
  foreach entry $entries {
    set iterm [lindex $entry 0]
    $iterm disconnect
    $iterm connect $leaf_net
  }
  foreach net [list $parent_net $source $wire_net $leaf_net] {
    dict set touched [$net getName] 1
  }
  lappend added $near $far
  puts "relay [$far getName]: $count leaves of $parent_name up to [format %.1f $worst] ps, fed from [$source getName] through [$near getName]"
  incr relays
}
puts "port relays added: $relays, raised: $raised"

# BUFFERS LEFT WITHOUT LOADS
# A buffer whose every load moved away drives nothing, and the router stops
# on its output (DRT-0222): it goes, with its net, and so on up the tree.
set removed 0
set again 1
while {$again} {
  set again 0
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set driver [driver_of $net]
    set loads [llength [lsearch -all -inline -not [lmap iterm [$net getITerms] {$iterm isInputSignal}] 0]]
    if {$driver eq "" || $loads || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set inst [$driver getInst]
    set input [input_of $inst]
    if {$input ne ""} {
      dict set touched [[$input getNet] getName] 1
    }
    puts "removed [$inst getName], which drove no load"
    set added [lsearch -all -inline -not -exact $added $inst]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    dict unset touched $name
    incr removed
    set again 1
  }
}
puts "buffers without loads removed: $removed"

# LEGALIZATION
# Only the new buffers move; every other cell stays where routing left it.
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

# The changed clock nets lose their wires; the data repair that follows and
# the routing calls route them again.
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "clock nets to route again: [dict size $touched]"
save_stage $::env(OUTPUT)
