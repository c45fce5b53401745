# THE ECO'S REPAIR PASS
# flow/eco.tcl with ECO_PASS=repair, whose timing repair works on parasitics
# estimated from global routing in place of the extraction that it reads.
#
# Run on R9's layout with the extraction, repair set setup at SS to +5.2 ps
# and routing then left -140.4 ps: the nets of the cells that repair edits
# (45 sized up, 8 clones, 43 pin swaps, 12 buffers) keep no extracted wire in
# the timer, and are timed as if they had none. On that routed result,
# parasitics estimated from global routing gave -102.5 ps and from placement
# +19.2 ps, against the extraction's -140.4 ps; the global-routing estimate,
# which repair updates as it edits, is the closest. The gap that is left, 38
# to 39 ps on each of the three failing endpoints, is added to the setup
# uncertainty at the controller's registers while the pass repairs
# (ECO_DRIFT_PS), so that the pass aims above the routed result.
# The setup is made at the pass's first setup repair, after repair_design has
# mended slew and load on the extraction. Repair that builds buffer trees
# from global routes stopped on R9's layout with RSZ-0074 (a route that
# reaches one of a net's two loads), so setup repair here sizes, swaps
# flavours and pins and clones gates, and inserts no buffer.
rename repair_timing eco_repair_timing
set ::eco_estimates 0

proc repair_timing {args} {
  if {!$::eco_estimates && "-setup" in $args} {
    set ::eco_estimates 1
    eco_estimates
    return [eco_repair_timing {*}$args -skip_buffering]
  }
  return [eco_repair_timing {*}$args]
}

proc eco_estimates {} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_routing_layers -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_global_routing_layer_adjustment M2 0.45
  set_global_routing_layer_adjustment M3 0.35
  set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) 0.20
  global_route -congestion_iterations 100 -allow_congestion
  estimate_parasitics -global_routing
  puts [format "eco repair: setup %.1f ps on global-routing estimates" [worst_slack -max]]

  # The controller's registers take the clock's setup uncertainty (the SDC's
  # 30 ps) plus the drift. The slack of the controller's worst endpoint must
  # fall by the drift, or the stage stops.
  set pins [get_pins u_inject_ctrl/*/CLK]
  if {![llength $pins]} {
    error "eco repair: no clock pin in u_inject_ctrl"
  }
  set probe ""
  foreach path [find_timing_paths -path_delay max -group_path_count 10000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    if {[string match u_inject_ctrl/* [get_full_name [get_property $path endpoint]]]} {
      set probe $path
      break
    }
  }
  if {$probe eq ""} {
    error "eco repair: no timed endpoint in u_inject_ctrl"
  }
  set endpoint [get_property $probe endpoint]
  set before [get_property $probe slack]
  set_clock_uncertainty -setup [expr {$::env(ECO_SDC_UNCERTAINTY_PS) + $::env(ECO_DRIFT_PS)}] $pins
  set after [get_property [lindex [find_timing_paths -to $endpoint -path_delay max] 0] slack]
  if {abs($before - $after - $::env(ECO_DRIFT_PS)) > 0.5} {
    error "eco repair: the drift moved [get_full_name $endpoint] from $before to $after ps, not by $::env(ECO_DRIFT_PS) ps"
  }
  puts [format "eco repair: %d controller clock pins take %d ps more setup uncertainty; %s %.1f to %.1f ps" \
    [llength $pins] $::env(ECO_DRIFT_PS) [get_full_name $endpoint] $before $after]
}

source [file join [file dirname [info script]] eco.tcl]
