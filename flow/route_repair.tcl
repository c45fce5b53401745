source [file join [file dirname [info script]] setup.tcl]
load_stage $::env(INPUT)
set ::clock_tree_built 1
read_constraints

set block [ord::get_db_block]
set reports $::env(FLOW_REPORTS)

# EXTRACTED PARASITICS
# The wires of the routed database, extracted in a session of its own. Nets
# that the stage adds or changes have none, and are timed by their pins' load.
read_spef -corner slow $::env(SPEF)
read_spef -corner fast $::env(SPEF)

# The rising latency of clk at a pin at the slow corner, in ps, midway between
# the early and the late arrival as sign-off measures it, so that the derates
# drop out.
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

# Instances and nets that the stage changes; their wires are routed again.
set touched_nets {}
proc touch_net {net} {
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    dict set ::touched_nets [$net getName] 1
  }
}

proc clock_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# A name that no cell and no net of the block has yet, since each round of the
# stage adds its own.
proc free_name {base} {
  set block [ord::get_db_block]
  set index 0
  while {[$block findInst ${base}_$index] ne "NULL" || [$block findNet ${base}_$index] ne "NULL"} {
    incr index
  }
  return ${base}_$index
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

sta::worst_slack_cmd max
remove_fillers
# Place, master and pin connections of every cell; a cell whose entry changes
# has its nets routed again. Pin swaps change the connections alone.
proc cell_state {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return [list [$inst getLocation] [[$inst getMaster] getName] $nets]
}

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [cell_state $inst]
}

# LONG CLOCK LEAVES
# A leaf of a gated branch can span a wide group of flops, and its wire then
# slows the clock edge at the far ones past the slew limit. Such a leaf gets a
# second driver of the same size, fed from the same net, for the far half of
# its flops, so that their depth and latency stay those of the leaf.
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "" || ![string match clkbuf* [[$driver getInst] getName]]} {
    continue
  }
  set loads [clock_loads $net]
  if {[llength [lsearch -all -glob [lmap iterm $loads {[[$iterm getInst] getMaster] getName}] BUF*]]} {
    continue
  }
  set worst 0.0
  foreach iterm $loads {
    set slew [get_property [get_pins [iterm_name $iterm]] slew_max_rise]
    set worst [expr {max($worst, $slew)}]
  }
  if {$worst < $::env(CLOCK_LEAF_SLEW_PS) || [llength $loads] < 4} {
    continue
  }

  lassign [$driver getAvgXY] found driver_x driver_y
  set ranked {}
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    lappend ranked [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $iterm $x $y]
  }
  set far [lrange [lsort -real -decreasing -index 0 $ranked] 0 [expr {[llength $ranked] / 2 - 1}]]
  set sum_x 0
  set sum_y 0
  foreach entry $far {
    set sum_x [expr {$sum_x + [lindex $entry 2]}]
    set sum_y [expr {$sum_y + [lindex $entry 3]}]
  }
  set leaf_inst [$driver getInst]
  set input ""
  foreach iterm [$leaf_inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set input $iterm
    }
  }
  set twin [odb::dbInst_create $block [$leaf_inst getMaster] [free_name [$leaf_inst getName]_far]]
  $twin setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
  $twin setPlacementStatus PLACED
  set twin_net [odb::dbNet_create $block [free_name [$net getName]_far]]
  $twin_net setSigType CLOCK
  [$twin findITerm [[$input getMTerm] getName]] connect [$input getNet]
  [$twin findITerm [[$driver getMTerm] getName]] connect $twin_net
  foreach entry $far {
    set iterm [lindex $entry 1]
    $iterm disconnect
    $iterm connect $twin_net
  }
  touch_net $net
  touch_net $twin_net
  touch_net [$input getNet]
  puts "clock leaf [$net getName]: [format %.1f $worst] ps, [llength $far] of [llength $loads] flops moved to [$twin getName]"
  incr split
}
puts "clock leaves split: $split"

# PORT REGISTERS
# Sign-off holds each register at a port within 50 ps of the mean register
# latency. A leaf that clocks such registers too early gets a delay buffer in
# front of them.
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
set early {}
set measured 0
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
  if {$arrival < $register_latency - $::env(PORT_REGISTER_OFFSET_PS)} {
    dict lappend early [[$clock_pin getNet] getName] $clock_pin
    puts "port register $name: [format %.1f $arrival] ps against [format %.1f $register_latency] ps"
  }
}
if {!$measured} {
  error "no port register has a clk latency"
}
puts "port registers on clk: $measured, mean register latency [format %.1f $register_latency] ps"
set delay_master [[ord::get_db] findMaster [lindex $::env(CLOCK_BUFFERS) 0]]
set delayed 0
dict for {net_name pins} $early {
  set net [$block findNet $net_name]
  set sum_x 0
  set sum_y 0
  foreach iterm $pins {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $pins]
  set buffer [odb::dbInst_create $block $delay_master [free_name ${net_name}_port_delay]]
  $buffer setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  $buffer setPlacementStatus PLACED
  set delayed_net [odb::dbNet_create $block [free_name ${net_name}_port]]
  $delayed_net setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $delayed_net
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $delayed_net
  }
  touch_net $net
  touch_net $delayed_net
  incr delayed
}
puts "port register leaves delayed: $delayed"

# DATA REPAIR
# Slew, then setup, then hold, with margins that cover the gap between this
# extraction and sign-off's. The nets that repair adds have no extracted wire
# and are timed by their pins alone, so slew and load keep a margin too.
unset_case_analysis [get_ports scan_mode]
repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN_PCT) -cap_margin $::env(ROUTE_SLEW_MARGIN_PCT)
set_case_analysis 0 [get_ports scan_mode]
repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN_PS) -repair_tns 100
repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN_PS) -repair_tns 100

# LEGALIZATION
# Cells that the stage did not add or resize stay where routing left them.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName]} {
    if {![$inst isFixed]} {
      $inst setPlacementStatus LOCKED
    }
  } else {
    lappend changed $inst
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

set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [cell_state $inst]} {
    lappend moved $inst
    foreach iterm [$inst getITerms] {
      touch_net [$iterm getNet]
    }
  }
}

# NEIGHBOURS
# A cell placed against an unchanged one can take the only access points of
# its pins, whose old wires then block the rest, and the router stops with
# DRT-1231. The data nets of every cell within a site row of a new or moved
# cell are therefore routed again too. Clock leaves keep their wires.
set bucket_width [to_dbu 5.0]
set buckets {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  dict lappend buckets [list [expr {[$box xMin] / $bucket_width}] [$box yMin]] $inst
}
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set reach [to_dbu 0.5]
set neighbours 0
foreach inst $moved {
  set box [$inst getBBox]
  set x1 [expr {[$box xMin] - $reach}]
  set x2 [expr {[$box xMax] + $reach}]
  foreach y [list [expr {[$box yMin] - $row_height}] [$box yMin] [expr {[$box yMin] + $row_height}]] {
    for {set column [expr {$x1 / $bucket_width - 1}]} {$column <= $x2 / $bucket_width} {incr column} {
      if {![dict exists $buckets [list $column $y]]} {
        continue
      }
      foreach other [dict get $buckets [list $column $y]] {
        set other_box [$other getBBox]
        if {[$other_box xMax] < $x1 || [$other_box xMin] > $x2 || $other eq $inst} {
          continue
        }
        foreach iterm [$other getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![dict exists $touched_nets [$net getName]]} {
            touch_net $net
            incr neighbours
          }
        }
      }
    }
  }
}
puts "instances added or changed: [llength $changed], moved or reconnected: [llength $moved], nets changed: [dict size $touched_nets], of them $neighbours from neighbours"

# UNROUTED WIRES
# Only the wires of changed nets are removed; routing them is the next step of
# the round, in sessions of its own (flow/route_call.tcl).
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "nets to route again: [dict size $touched_nets]"

save_stage $::env(OUTPUT)
