source [file join [file dirname [info script]] setup.tcl]
load_stage $::env(INPUT)
set ::clock_tree_built 1
read_constraints

# CLOSING STAGE OF THE SPARE BASE: TUNING OF THE RELAYS
# Run S4 closed its passes with two misses that sign-off counts and that lie
# on the relays of flow/close_clock.tcl:
# - port registers at SS up to 53.3 ps later than the mean register latency
#   (59 of 784 over 50 ps), all behind leaf buffers and relays whose leaves
#   lie at the die's edge;
# - a static drop on VSS of 3.08 % at the clock root's last delay buffer, at a
#   row's end beside an SRAM, where five relays' first buffers sat beside the
#   root buffers (relays fed from the nets of the tree's second level).
# This session, on the routed database and its extraction, moves those first
# buffers away from the root's delay buffers and gives the late registers'
# leaf buffers and relays the fast flavour in place, as it does the base
# cells that the metal-only revision's last run found on its worst path. Flavours share the
# footprint and pins, so the swap leaves placement and wires as they are; the
# moved buffers' nets lose their wires and are routed again next.
set block [ord::get_db_block]
read_spef -corner slow $::env(SPEF)
read_spef -corner fast $::env(SPEF)
remove_fillers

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
proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# CELLS OF THE METAL-ONLY REVISION'S PATHS
# The base cells that TUNE_PATH_SWAPS lists (instance, old cell, new cell)
# take the new cell's flavour at their present size, with its outline, so no
# wire moves: the metal-only revision's run M3 named them on its worst path.
set db [ord::get_db]
set handle [open $::env(TUNE_PATH_SWAPS)]
set path_swaps 0
while {[gets $handle line] >= 0} {
  set line [string trim [lindex [split $line "#"] 0]]
  if {$line eq ""} {
    continue
  }
  lassign $line name old_master new_master
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name in the database"
  }
  regexp {_ASAP7_75t_(L|R|SL)$} $new_master -> flavour
  set master [$inst getMaster]
  set target [$db findMaster [regsub {_ASAP7_75t_(L|R|SL)$} [$master getName] "_ASAP7_75t_$flavour"]]
  if {$target eq "NULL" || [$target getWidth] != [$master getWidth]} {
    error "no $flavour flavour of [$master getName] with its outline for $name"
  }
  if {$target ne $master} {
    $inst swapMaster $target
    puts "path cell $name: [$master getName] to [$target getName]"
    incr path_swaps
  }
}
close $handle
puts "path cells given another flavour: $path_swaps"

# FAST FLAVOUR FOR LATE PORT REGISTERS
# The registers at a port that the tree clocks later than the mean register
# latency by more than TUNE_PORT_LATE_PS at SS have their clock path walked
# up from the flop through the buffers that serve the late leaves alone: the
# leaf buffer (clkbuf_leaf_*) and the closing stage's relays and twins
# (*_relay_*, *_near_*). Those buffers take the SLVT flavour of their cell.
# Buffers of the tree's upper levels, shared by the registers inside the die,
# keep theirs, so the mean moves little and the late leaves gain.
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
set swap {}
set late_count 0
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
  if {$arrival eq "" || $arrival - $register_latency <= $::env(TUNE_PORT_LATE_PS)} {
    continue
  }
  incr late_count
  set net [$clock_pin getNet]
  while {1} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
    set buffer [$driver getInst]
    if {![regexp {^clkbuf_leaf_|_relay_(near|far)_|_near_[0-9]+$} [$buffer getName]]} {
      break
    }
    dict set swap [$buffer getName] 1
    set input [input_of $buffer]
    if {$input eq ""} {
      break
    }
    set net [$input getNet]
  }
}
puts "port registers later than [format %.1f $register_latency] + $::env(TUNE_PORT_LATE_PS) ps: $late_count"
set swapped 0
foreach name [lsort [dict keys $swap]] {
  set inst [$block findInst $name]
  set master [[$inst getMaster] getName]
  if {![regsub {_(L|R)$} $master {_SL} fast]} {
    puts "buffer $name: $master kept"
    continue
  }
  if {[[ord::get_db] findMaster $fast] eq "NULL"} {
    error "no master $fast for $name"
  }
  set cell [get_cells -quiet $name]
  if {$cell eq ""} {
    error "no timing cell for $name"
  }
  replace_cell $cell $fast
  puts "buffer $name: $master to $fast"
  incr swapped
}
puts "clock buffers given the fast flavour: $swapped"

# FIRST BUFFERS AWAY FROM THE ROOT
# A relay's first buffer within TUNE_ROOT_CLEAR_UM of one of the clock root's
# delay buffers (delaybuf_*) moves out along the line from that delay buffer
# through it, to TUNE_ROOT_AWAY_UM from the delay buffer, and is legalized
# there; the root's delay buffers end the rows beside an SRAM, where the rail
# is fed from one side.
set roots {}
foreach inst [$block getInsts] {
  if {[string match delaybuf_* [$inst getName]]} {
    lappend roots $inst
  }
}
if {![llength $roots]} {
  error "no delay buffer of the clock root"
}
set um [expr {double([$block getDbUnitsPerMicron])}]
set clear [to_dbu $::env(TUNE_ROOT_CLEAR_UM)]
set away [to_dbu $::env(TUNE_ROOT_AWAY_UM)]
set moved {}
set touched {}
foreach inst [$block getInsts] {
  if {![string match *_relay_near_* [$inst getName]]} {
    continue
  }
  lassign [centre_of $inst] x y
  set nearest ""
  set best 1e18
  foreach root $roots {
    lassign [centre_of $root] rx ry
    set distance [expr {hypot($x - $rx, $y - $ry)}]
    if {$distance < $best} {
      set best $distance
      set nearest $root
    }
  }
  if {$best >= $clear} {
    continue
  }
  lassign [centre_of $nearest] rx ry
  if {$best < 1} {
    set ux 1.0
    set uy 0.0
  } else {
    set ux [expr {($x - $rx) / $best}]
    set uy [expr {($y - $ry) / $best}]
  }
  set box [$inst getBBox]
  set nx [expr {int($rx + $ux * $away) - ([$box xMax] - [$box xMin]) / 2}]
  set ny [expr {int($ry + $uy * $away) - ([$box yMax] - [$box yMin]) / 2}]
  puts [format "relay first buffer %s: %.1f um from %s, moved from (%.1f, %.1f) towards (%.1f, %.1f)" \
    [$inst getName] [expr {$best / $um}] [$nearest getName] \
    [expr {$x / $um}] [expr {$y / $um}] \
    [expr {($nx + ([$box xMax] - [$box xMin]) / 2) / $um}] \
    [expr {($ny + ([$box yMax] - [$box yMin]) / 2) / $um}]]
  $inst setLocation $nx $ny
  $inst setPlacementStatus PLACED
  lappend moved $inst
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      dict set touched [[$iterm getNet] getName] 1
    }
  }
}
puts "relay first buffers moved: [llength $moved]"

# LEGALIZATION
# Only the moved buffers move; every other cell stays where routing left it.
foreach inst [$block getInsts] {
  if {[lsearch -exact $moved $inst] < 0 && ![$inst isFixed]} {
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
foreach inst $moved {
  lassign [centre_of $inst] x y
  puts [format "relay first buffer %s: legal at (%.1f, %.1f)" [$inst getName] \
    [expr {$x / $um}] [expr {$y / $um}]]
}

# The moved buffers' nets lose their wires; the routing calls route them again.
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "clock nets to route again: [dict size $touched]"
save_stage $::env(OUTPUT)
