source [file join [file dirname [info script]] setup.tcl]
load_stage $::env(INPUT)
set ::clock_tree_built 1
read_constraints

# ONE CALL OF THE ROUTER IN A REPAIR ROUND
# Each call runs in a session of its own on a saved database: in run R9's
# first round, calls made in the session in which the router had stopped on
# pin access stalled at over a thousand violations, while the first call had
# been on R8's course. The call routes every net without wires, after
# removing the wires of
# - the nets listed in RELEASE_NETS (one name a line), which the round's
#   driver collects from the router's stops on pin access (DRT-1231), and
# - the nets that each marker of the report MARKERS names, and every data net
#   with a pin within ROUTE_RELEASE_UM of the marker.
# Its search and repair passes are bounded by ROUTE_DRT_PASSES. A stop on pin
# access writes the named pins' nets to ACCESS_OUT and ends the session with
# code 3; the driver then starts again from the same database.
set block [ord::get_db_block]

set released {}
proc release_net {net reason} {
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    return
  }
  dict set ::released [$net getName] $reason
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# Cells by 5 um bins, for the neighbourhoods below.
set bin [to_dbu 5.0]
set bins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  for {set x [expr {[$box xMin] / $bin}]} {$x <= [$box xMax] / $bin} {incr x} {
    for {set y [expr {[$box yMin] / $bin}]} {$y <= [$box yMax] / $bin} {incr y} {
      dict lappend bins "$x $y" $inst
    }
  }
}

# Releases every data net with a pin within reach of a box (dbu).
proc release_around {left bottom right top reason} {
  set seen {}
  for {set x [expr {$left / $::bin}]} {$x <= $right / $::bin} {incr x} {
    for {set y [expr {$bottom / $::bin}]} {$y <= $top / $::bin} {incr y} {
      if {![dict exists $::bins "$x $y"]} {
        continue
      }
      foreach inst [dict get $::bins "$x $y"] {
        if {[dict exists $seen $inst]} {
          continue
        }
        dict set seen $inst 1
        set box [$inst getBBox]
        if {[$box xMax] < $left || [$box xMin] > $right || [$box yMax] < $bottom || [$box yMin] > $top} {
          continue
        }
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            release_net $net $reason
          }
        }
      }
    }
  }
}

# A stop on pin access names one pin, but its cell sits in a dense group
# whose other pins the router would stop on next (run R9: two flops 1 um
# apart, one call each). The router only prepares access for pins of nets
# that it has to route, so every data net within ROUTE_ACCESS_REACH_UM of
# the named cell is released with it.
if {$::env(RELEASE_NETS) ne ""} {
  set reach [to_dbu $::env(ROUTE_ACCESS_REACH_UM)]
  set handle [open $::env(RELEASE_NETS)]
  foreach line [split [read $handle] "\n"] {
    if {$line eq ""} {
      continue
    }
    lassign $line name cell_name
    set net [$block findNet $name]
    set cell [$block findInst $cell_name]
    if {$net eq "NULL" || $cell eq "NULL"} {
      error "$::env(RELEASE_NETS) names $name of $cell_name, which the block does not have"
    }
    release_net $net access
    set box [$cell getBBox]
    release_around [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
      [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}] access
  }
  close $handle
}

# Markers of a router report: a list of {names x1 y1 x2 y2} in microns.
proc read_markers {path} {
  set markers {}
  set names {}
  set handle [open $path]
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*violation type:} $line]} {
      set names {}
    } elseif {[regexp {^\s*srcs:(.*)$} $line all sources]} {
      foreach source $sources {
        if {[regexp {^net:(.+)$} $source all name]} {
          lappend names $name
        }
      }
    } elseif {[regexp {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)} $line all x1 y1 x2 y2]} {
      lappend markers [list $names $x1 $y1 $x2 $y2]
    } elseif {[string trim $line] ne ""} {
      close $handle
      error "unparsed line in $path: $line"
    }
  }
  close $handle
  return $markers
}

if {$::env(MARKERS) ne ""} {
  set markers [read_markers $::env(MARKERS)]
  if {![llength $markers]} {
    error "$::env(MARKERS) holds no marker"
  }
  set reach [to_dbu $::env(ROUTE_RELEASE_UM)]
  foreach marker $markers {
    lassign $marker names x1 y1 x2 y2
    foreach name $names {
      release_net [$block findNet $name] marker
    }
    release_around [expr {[to_dbu $x1] - $reach}] [expr {[to_dbu $y1] - $reach}] \
      [expr {[to_dbu $x2] + $reach}] [expr {[to_dbu $y2] + $reach}] marker
  }
  puts "markers read: [llength $markers]"
}
puts "nets released in this call: [dict size $released]"

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) 0.20
global_route -congestion_iterations 100

utl::teeStringBegin
set failed [catch {detailed_route -output_drc $::env(DRC_OUT) -droute_end_iter $::env(ROUTE_DRT_PASSES) -verbose 1} message]
set text [utl::teeStringEnd]
if {$failed} {
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
  if {![llength $pins]} {
    error "detailed routing stopped: $message"
  }
  set handle [open $::env(ACCESS_OUT) w]
  foreach {match pin_name} $pins {
    set iterm [$block findITerm $pin_name]
    if {$iterm eq "NULL"} {
      error "DRT-1231 names $pin_name, which the block does not have"
    }
    set net [$iterm getNet]
    puts "pin without access: $pin_name, cell [[$iterm getInst] getName] ([[[$iterm getInst] getMaster] getName]) at [[$iterm getInst] getLocation], net [$net getName]"
    puts $handle [list [$net getName] [[$iterm getInst] getName]]
  }
  close $handle
  exit 3
}
set counts [regexp -all -inline {Number of violations = (\d+)} $text]
if {![llength $counts]} {
  error "the router reported no violation count"
}
puts "router violations: [lindex $counts end]"
save_stage $::env(OUTPUT)
