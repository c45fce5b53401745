source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] eco_netlist.tcl]
source [file join [file dirname [info script]] metal_apply.tcl]
load_stage $::env(INPUT)
set ::clock_tree_built 1
read_constraints

set block [ord::get_db_block]
set work $::env(METAL_WORK)
set reports $::env(METAL_REPORTS)
set margin $::env(TRIAL_MARGIN_PS)
file mkdir $work $reports
set out [open $reports/trial.txt w]

# Worst setup paths at SS on placement estimates, as end points with slack.
proc worst_ends {title} {
  global out
  puts $out "$title"
  puts $out [format "  worst setup slack %.1f ps" [worst_slack -max]]
  foreach path [find_timing_paths -path_delay max -group_path_count 12 -endpoint_path_count 1 -sort_by_slack] {
    puts $out [format "  %8.1f  %s" [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  }
  puts $out ""
}

# BEFORE
estimate_parasitics -placement
worst_ends "Spare base without the change"

# CHANGE
set touched [apply_metal_change $work $reports]
estimate_parasitics -placement
worst_ends "With the change, before any flavour swap"
report_checks -path_delay max -group_path_count 6 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout input_pins} -digits 1 > $reports/trial_paths.txt
write_db $work/trial.odb

# CELLS ON THE CHANGED PATHS
# A path is changed if it passes a pin of a net that the change touched.
set changed_cells {}
set changed_paths 0
foreach path [find_timing_paths -path_delay max -group_path_count 400 -endpoint_path_count 1 -slack_max $margin] {
  set on_change 0
  set cells {}
  foreach point [get_property $path points] {
    set iterm [$block findITerm [get_full_name [get_property $point pin]]]
    if {$iterm eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {$net ne "NULL" && [dict exists $touched [$net getName]]} {
      set on_change 1
    }
    set inst [$iterm getInst]
    if {![$inst isDoNotTouch] && ![[$inst getMaster] isBlock]} {
      dict set cells [$inst getName] 1
    }
  }
  if {$on_change} {
    incr changed_paths
    set changed_cells [dict merge $changed_cells $cells]
  }
}
puts $out "changed paths under $margin ps: $changed_paths, base cells on them: [dict size $changed_cells]"

# FLAVOUR SWAPS
# Only the base cells on the changed paths may take another flavour of the
# same outline; every other cell is held for the repair.
set held {}
foreach inst [$block getInsts] {
  if {![dict exists $changed_cells [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
set before {}
foreach name [dict keys $changed_cells] {
  dict set before $name [[[$block findInst $name] getMaster] getName]
}
repair_timing -setup -setup_margin $margin -sequence vt_swap -skip_pin_swap \
  -skip_gate_cloning -skip_buffering -skip_buffer_removal -skip_size_down -skip_last_gasp
foreach inst $held {
  $inst setDoNotTouch 0
}
set swaps [open $reports/trial_swaps.txt w]
set swapped 0
dict for {name master} $before {
  set now [[[$block findInst $name] getMaster] getName]
  if {$now ne $master} {
    puts $swaps "$name $master $now"
    incr swapped
  }
}
close $swaps
estimate_parasitics -placement
worst_ends "With the change, after $swapped flavour swaps of base cells on the changed paths"
close $out
puts [exec cat $reports/trial.txt]
