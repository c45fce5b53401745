# Timing of one mode at one corner on extracted wires, as sign-off reads it:
# the mode's own constraints and one corner's libraries in the session.
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
suppress_message STA 1111
suppress_message STA 1212

foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_db $::env(INPUT)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(SPEF)

set corner $::env(CORNER)
set out [open $::env(TIMING_OUT) w]

# SUMMARY
# Worst and total slack and failing endpoints of each check.
foreach {check side} {setup max hold min} {
  set paths [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max 0.0 -unique_paths_to_endpoint]
  set total 0.0
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    set total [expr {$total + $slack}]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  # With no failing endpoint, the worst slack over every path group: the
  # first path that find_timing_paths returns is only its first group's.
  if {$worst eq ""} {
    set worst [worst_slack -$side]
  }
  puts $out "summary\t$corner\t$check\t$worst\t$total\t[llength $paths]"
}

# INJECTION LOOP
# From the gap registers through the controller to the flit and state
# registers.
set gap [get_cells -quiet {u_injector*.gap_q*}]
if {[llength $gap]} {
  set path [lindex [find_timing_paths -from $gap -path_delay max] 0]
  if {$path ne ""} {
    puts $out "loop\t$corner\t[get_property $path slack]\t[get_full_name [get_property $path endpoint]]"
  }
}

# WATCHED PINS
# Worst setup and hold slack through each load of a driver that the ECO
# changed.
# WATCH names one file or more; each must exist.
set pins {}
foreach watch_file $::env(WATCH) {
  set handle [open $watch_file]
  foreach line [split [read $handle] "\n"] {
    set fields [split $line "\t"]
    if {[llength $fields] == 3} {
      dict set pins [lindex $fields 2] 1
    } elseif {$line ne ""} {
      error "$watch_file: line not understood: $line"
    }
  }
  close $handle
}
foreach name [dict keys $pins] {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    puts $out "pin\t$name\t$corner\tmissing"
    continue
  }
  set values {}
  foreach side {max min} {
    set path [lindex [find_timing_paths -through $pin -path_delay $side] 0]
    lappend values [expr {$path eq "" ? "inf" : [get_property $path slack]}]
  }
  puts $out "pin\t$name\t$corner\t[join $values \t]"
}
close $out
