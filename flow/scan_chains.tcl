source [file join [file dirname [info script]] setup.tcl]
load_stage $::env(INPUT)

set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins $iterm
    }
  }
  return $pins
}

# The source behind buffers and inverters: an instance pin or a port name.
proc source_of {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return [list none {}]
    }
    set master [[$driver getInst] getMaster]
    set inputs [input_pins [$driver getInst]]
    if {[regexp {^(BUF|INV|HB)} [$master getName]] && [llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
      continue
    }
    return [list pin $driver]
  }
}

# CLOCK DOMAINS
# A flop's domain is the clock port behind its clock pin, through clock gates.
proc clock_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    lassign [source_of $net] kind found
    if {$kind eq "port"} {
      return $found
    }
    if {$kind ne "pin"} {
      error "no clock source for [$inst getName]"
    }
    set gate [$found getInst]
    if {![regexp {^ICG} [[$gate getMaster] getName]]} {
      error "clock of [$inst getName] comes from [[$gate getMaster] getName]"
    }
    set net [[$gate findITerm CLK] getNet]
  }
}

set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    lappend flops $inst
    set domain($inst) [clock_domain $inst]
  }
}

# SYNCHRONIZERS
# A first stage samples a flop of the other domain. Its second stage follows it
# in the chain, so that the first stage feeds nothing but the second.
set d_source {}
foreach inst $flops {
  lassign [source_of [[$inst findITerm D] getNet]] kind found
  if {$kind eq "pin"} {
    dict set d_source $inst [$found getInst]
  }
}

set second_of {}
set is_second {}
dict for {inst source} $d_source {
  if {![regexp {^(SDF|DFF)} [[$source getMaster] getName]]} {
    continue
  }
  set source_domain [expr {[info exists domain($source)] ? $domain($source) : [clock_domain $source]}]
  if {$source_domain eq $domain($inst)} {
    continue
  }
  set seconds {}
  dict for {load load_source} $d_source {
    if {$load_source eq $inst && $domain($load) eq $domain($inst)} {
      lappend seconds $load
    }
  }
  if {[llength $seconds] != 1} {
    error "synchronizer [$inst getName] feeds [llength $seconds] flops"
  }
  dict set second_of $inst [lindex $seconds 0]
  dict set is_second [lindex $seconds 0] 1
}
puts "synchronizers: [dict size $second_of]"

# UNITS
# A unit is a flop, or a synchronizer's two stages, at the first one's place.
set units {}
foreach inst $flops {
  if {[dict exists $is_second $inst]} {
    continue
  }
  set members [list $inst]
  if {[dict exists $second_of $inst]} {
    lappend members [dict get $second_of $inst]
  }
  lassign [$inst getLocation] x y
  lappend units [list $domain($inst) $x $y $members [[[$inst findITerm CLK] getNet] getName]]
}

# ORDER
# Each domain's units are cut into bands of equal flop count from the top. A
# chain runs west through the upper half of its band and back east through
# the lower half, so that it starts and ends next to its pins on the east edge.
# Within each half the flops of one clock gate stay together: the tree skews
# gated branches against free ones, and every change of gate along a chain is
# a hold repair.
proc by_gate {units decreasing} {
  set groups {}
  foreach unit $units {
    dict lappend groups [lindex $unit 4] $unit
  }
  set keyed {}
  dict for {gate members} $groups {
    set sum 0.0
    foreach unit $members {
      set sum [expr {$sum + [lindex $unit 1]}]
    }
    lappend keyed [list [expr {$sum / [llength $members]}] $members]
  }
  set order [expr {$decreasing ? "-decreasing" : "-increasing"}]
  set ordered {}
  foreach group [lsort -real $order -index 0 $keyed] {
    lappend ordered {*}[lsort -integer $order -index 1 [lindex $group 1]]
  }
  return $ordered
}

proc order_chains {units chains} {
  set total 0
  foreach unit $units {
    incr total [llength [lindex $unit 3]]
  }
  set sorted [lsort -real -decreasing -index 2 $units]
  set bands {}
  set band {}
  set count 0
  set next 1
  foreach unit $sorted {
    lappend band $unit
    incr count [llength [lindex $unit 3]]
    if {$count >= double($total) * $next / $chains && $next < $chains} {
      lappend bands $band
      set band {}
      incr next
    }
  }
  lappend bands $band

  set ordered {}
  foreach band $bands {
    set half [expr {[llength $band] / 2}]
    set upper [by_gate [lrange $band 0 [expr {$half - 1}]] 1]
    set lower [by_gate [lrange $band $half end] 0]
    set chain {}
    foreach unit [concat $upper $lower] {
      lappend chain {*}[lindex $unit 3]
    }
    lappend ordered $chain
  }
  return $ordered
}

set core_units {}
set apb_units {}
foreach unit $units {
  switch [lindex $unit 0] {
    clk { lappend core_units $unit }
    pclk { lappend apb_units $unit }
    default { error "flop [[lindex [lindex $unit 3] 0] getName] on clock [lindex $unit 0]" }
  }
}
set chains [order_chains $core_units $::env(SCAN_CORE_CHAINS)]
lappend chains {*}[order_chains $apb_units 1]
if {[llength $chains] != $::env(SCAN_CHAINS)} {
  error "built [llength $chains] chains of $::env(SCAN_CHAINS)"
}

# STITCH
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

# The RTL ties scan_out low: the tie and its port buffer go with the old net.
proc unloaded {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 0
    }
  }
  return 1
}

proc free_port {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set net [$bterm getNet]
  $bterm disconnect
  while {$net ne "NULL" && [unloaded $net]} {
    set driver [driver_of $net]
    set upstream NULL
    if {$driver ne "NULL"} {
      set inst [$driver getInst]
      set inputs [input_pins $inst]
      if {[llength $inputs] == 1} {
        set upstream [[lindex $inputs 0] getNet]
      }
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    set net $upstream
  }
}

set report [open $::env(FLOW_REPORTS)/scan_chains.txt w]
set index 0
foreach chain $chains {
  set net [port_net scan_in\[$index\]]
  foreach inst $chain {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [$inst getName]_scan]
      [$inst findITerm QN] connect $net
    }
  }
  free_port scan_out\[$index\]
  [$block findBTerm scan_out\[$index\]] connect $net
  puts $report "chain $index $domain([lindex $chain 0]) [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]"
  incr index
}
close $report
puts [exec cat $::env(FLOW_REPORTS)/scan_chains.txt]

save_stage $::env(OUTPUT)
