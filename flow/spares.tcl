source [file join [file dirname [info script]] setup.tcl]
load_stage $::env(INPUT)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

proc master {name} {
  set found [[ord::get_db] findMaster $name]
  if {$found eq "NULL"} {
    error "no master $name"
  }
  return $found
}

# FREE SITES
# Each row keeps the intervals that fixed cells, macros and hard blockages
# already take. Spares are packed into the rest, a site apart.
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list $row [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set rows [lsort -integer -index 2 $rows]
set taken [dict create]
foreach entry $rows {
  dict set taken [lindex $entry 0] {}
}

proc take {row x1 x2} {
  global taken
  dict lappend taken $row [list $x1 $x2]
}

proc rows_over {y1 y2} {
  global rows
  set found {}
  foreach entry $rows {
    lassign $entry row rx1 ry1 rx2 ry2
    if {$ry1 < $y2 && $ry2 > $y1} {
      lappend found $entry
    }
  }
  return $found
}

foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach entry [rows_over [$box yMin] [$box yMax]] {
    take [lindex $entry 0] [$box xMin] [$box xMax]
  }
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    continue
  }
  set box [$blockage getBBox]
  foreach entry [rows_over [$box yMin] [$box yMax]] {
    take [lindex $entry 0] [$box xMin] [$box xMax]
  }
}

# The first x at or right of x in the row where width fits, or "".
proc fit_in_row {entry x width limit_x1 limit_x2} {
  global taken site_width
  lassign $entry row rx1 ry1 rx2 ry2
  set low [expr {max($rx1, $limit_x1)}]
  set high [expr {min($rx2, $limit_x2)}]
  set x [expr {max($x, $low)}]
  set x [expr {$rx1 + (($x - $rx1 + $site_width - 1) / $site_width) * $site_width}]
  set intervals [lsort -integer -index 0 [dict get $taken $row]]
  while {$x + $width <= $high} {
    set clash ""
    foreach interval $intervals {
      lassign $interval t1 t2
      if {$t1 < $x + $width + $site_width && $t2 + $site_width > $x} {
        set clash $t2
        break
      }
    }
    if {$clash eq ""} {
      return $x
    }
    set x [expr {$rx1 + (($clash + $site_width - $rx1 + $site_width - 1) / $site_width) * $site_width}]
  }
  return ""
}

# Row index nearest y first, then outwards; within a row, from x to the right,
# then from the left limit.
proc place_strip {x y width limit} {
  global rows
  lassign $limit lx1 ly1 lx2 ly2
  set order {}
  set index 0
  foreach entry $rows {
    lassign $entry row rx1 ry1 rx2 ry2
    if {$ry1 >= $ly1 && $ry2 <= $ly2} {
      lappend order [list [expr {abs(($ry1 + $ry2) / 2 - $y)}] $index]
    }
    incr index
  }
  foreach pair [lsort -integer -index 0 $order] {
    set entry [lindex $rows [lindex $pair 1]]
    foreach start [list $x $lx1] {
      set found [fit_in_row $entry $start $width $lx1 $lx2]
      if {$found ne ""} {
        return [list $entry $found]
      }
    }
  }
  return ""
}

# CLUSTERS
# A cluster is one strip of cells in a row, its tie cell first. Every input of
# every cell is on the tie net and every output is left open.
set tie_master [master $::env(SPARE_TIE)]
set placed_spares {}

proc add_cluster {name masters x y limit group} {
  global block tie_master site_width placed_spares
  set width [expr {[$tie_master getWidth] + $site_width}]
  foreach name_master $masters {
    set width [expr {$width + [[master $name_master] getWidth] + $site_width}]
  }
  set spot [place_strip $x $y $width $limit]
  if {$spot eq ""} {
    return 0
  }
  lassign $spot entry x
  lassign $entry row rx1 ry1 rx2 ry2
  set orient [$row getOrient]
  take $row $x [expr {$x + $width}]

  set tie_net [odb::dbNet_create $block ${name}_lo]
  $tie_net setSigType SIGNAL
  set cells [list [list ${name}_tie $tie_master]]
  set index 0
  foreach name_master $masters {
    regexp {^([A-Za-z0-9]+)_} $name_master -> kind
    lappend cells [list ${name}_${index}_$kind [master $name_master]]
    incr index
  }
  foreach cell $cells {
    lassign $cell inst_name cell_master
    set inst [odb::dbInst_create $block $cell_master $inst_name]
    $inst setOrient $orient
    $inst setLocation $x $ry1
    $inst setPlacementStatus FIRM
    if {$group ne ""} {
      $group addInst $inst
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      set type [$mterm getSigType]
      if {$type eq "POWER" || $type eq "GROUND"} {
        continue
      }
      if {$cell_master eq $tie_master} {
        if {[$mterm getIoType] eq "OUTPUT"} {
          $iterm connect $tie_net
        }
      } elseif {[$mterm getIoType] eq "INPUT"} {
        $iterm connect $tie_net
      }
    }
    lappend placed_spares [list $inst_name [$cell_master getName] $name \
      [expr {double($x) / [[ord::get_db_block] getDbUnitsPerMicron]}] \
      [expr {double($ry1) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
    set x [expr {$x + [$cell_master getWidth] + $site_width}]
  }
  return 1
}

# CONTROLLER POOL
# The pool lies in the centre channel, in the controller's region and group.
# Its gates are dealt out over the clusters in turn, so that every cluster
# holds a mix of types, and its clusters are spread evenly up the channel.
set region [$block findRegion inject_ctrl]
if {$region eq "NULL"} {
  error "no region inject_ctrl"
}
set group [lindex [$region getGroups] 0]
set channel [lindex [$region getBoundaries] 0]
set channel_box [list [$channel xMin] [$channel yMin] [$channel xMax] [$channel yMax]]

set flops {}
set gates {}
foreach item $::env(SPARE_POOL) {
  lassign [split $item :] name count
  set sequential [regexp {^SDF} $name]
  for {set i 0} {$i < $count} {incr i} {
    if {$sequential || [string match BUFx8* $name]} {
      lappend flops $name
    } else {
      lappend gates $name
    }
  }
}
set flop_clusters {}
for {set i 0} {$i < [llength $flops]} {incr i $::env(SPARE_FLOPS_PER_TIE)} {
  lappend flop_clusters [lrange $flops $i [expr {$i + $::env(SPARE_FLOPS_PER_TIE) - 1}]]
}
set gate_clusters [expr {int(ceil(double([llength $gates]) / $::env(SPARE_GATES_PER_TIE)))}]
set dealt [lrepeat $gate_clusters {}]
set index 0
foreach name $gates {
  set slot [expr {$index % $gate_clusters}]
  lset dealt $slot [concat [lindex $dealt $slot] [list $name]]
  incr index
}

# Flop clusters stand at even intervals among the gate clusters.
set count [expr {[llength $flop_clusters] + $gate_clusters}]
set every [expr {double($count) / [llength $flop_clusters]}]
set clusters {}
set next_flop 0
for {set k 0} {$k < $count} {incr k} {
  if {$next_flop < [llength $flop_clusters] && $k >= int($next_flop * $every)} {
    lappend clusters [lindex $flop_clusters $next_flop]
    incr next_flop
  } else {
    lappend clusters [lindex $dealt [expr {$k - $next_flop}]]
  }
}

# The controller settles at the south end of the channel, so the pool keeps
# to a band there, SPARE_POOL_BAND_UM tall.
lassign $channel_box cx1 cy1 cx2 cy2
set band_top [expr {min($cy2, $cy1 + [to_dbu $::env(SPARE_POOL_BAND_UM)])}]
set band_box [list $cx1 $cy1 $cx2 $band_top]
set pool_placed 0
for {set k 0} {$k < $count} {incr k} {
  set y [expr {$cy1 + int(($k + 0.5) * ($band_top - $cy1) / $count)}]
  set x [expr {$cx1 + (($k % 2) ? ($cx2 - $cx1) / 2 : 0)}]
  if {![add_cluster spare_pool_$k [lindex $clusters $k] $x $y $band_box $group]} {
    error "no room for pool cluster $k in the centre channel"
  }
  incr pool_placed
}

# FLOOR
# Small clusters on a square grid, one for each SPARE_FLOOR_AREA_UM2 of
# standard-cell rows, outside the centre channel.
set row_area 0.0
foreach entry $rows {
  lassign $entry row rx1 ry1 rx2 ry2
  set row_area [expr {$row_area + double($rx2 - $rx1) * ($ry2 - $ry1) / $dbu / $dbu}]
}
set pitch [to_dbu [expr {sqrt($::env(SPARE_FLOOR_AREA_UM2))}]]
set core [$block getCoreArea]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set wanted [expr {int(round($row_area / $::env(SPARE_FLOOR_AREA_UM2)))}]
set candidates {}
set skipped 0
for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
  for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
    if {$x >= $cx1 && $x <= $cx2 && $y >= $cy1 && $y <= $cy2} {
      continue
    }
    # A point under a macro or off the rows gets no cluster.
    set limit [list [expr {$x - $pitch / 2}] [expr {$y - $pitch / 4}] [expr {$x + $pitch / 2}] [expr {$y + $pitch / 4}]]
    set on_rows 0
    foreach entry [rows_over [lindex $limit 1] [lindex $limit 3]] {
      if {[lindex $entry 1] <= $x && [lindex $entry 3] >= $x} {
        set on_rows 1
      }
    }
    if {$on_rows} {
      lappend candidates [list $x $y $limit]
    } else {
      incr skipped
    }
  }
}

# The grid gives more points than the rows call for, so an even share of
# them is taken.
set floor_placed 0
set step [expr {double([llength $candidates]) / $wanted}]
for {set k 0} {$k < $wanted} {incr k} {
  lassign [lindex $candidates [expr {int(($k + 0.5) * $step)}]] x y limit
  if {![add_cluster spare_floor_$floor_placed $::env(SPARE_FLOOR) $x $y $limit ""]} {
    error "no room for a floor cluster at [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]"
  }
  incr floor_placed
}

# SUPPLIES AND PROTECTION
# The grid's rules skip cells that are marked do not touch, so the spares are
# joined to the supplies first.
global_connect
foreach spare $placed_spares {
  [$block findInst [lindex $spare 0]] setDoNotTouch 1
}
foreach net [$block getNets] {
  if {[string match spare_*_lo [$net getName]]} {
    $net setDoNotTouch 1
  }
}

# REPORT
set instances 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr instances
}
set by_kind [dict create]
foreach spare $placed_spares {
  lassign $spare inst_name master_name cluster x y
  set place [expr {[string match spare_pool_* $inst_name] ? "pool" : "floor"}]
  dict incr by_kind "$place $master_name"
}
file mkdir $::env(FLOW_REPORTS)
set handle [open $::env(FLOW_REPORTS)/2_4_spares.txt w]
puts $handle [format "standard-cell rows %.1f um2; floor clusters %d of %d points of a %.1f um grid on rows (%d off the rows); pool clusters %d" \
  $row_area $floor_placed [llength $candidates] [expr {double($pitch) / $dbu}] $skipped $pool_placed]
puts $handle [format "spares %d of %d cells before placement, fill and taps aside (%.2f%%)" \
  [llength $placed_spares] $instances [expr {100.0 * [llength $placed_spares] / $instances}]]
puts $handle ""
puts $handle [format "%-6s %-26s %s" place master count]
foreach key [lsort [dict keys $by_kind]] {
  lassign $key place master_name
  puts $handle [format "%-6s %-26s %d" $place $master_name [dict get $by_kind $key]]
}
puts $handle ""
puts $handle [format "%-34s %-26s %-18s %9s %9s" instance master cluster x y]
foreach spare $placed_spares {
  puts $handle [format "%-34s %-26s %-18s %9.3f %9.3f" {*}$spare]
}
close $handle
puts [exec head -2 $::env(FLOW_REPORTS)/2_4_spares.txt]

save_stage $::env(OUTPUT)
