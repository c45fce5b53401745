source [file join [file dirname [info script]] setup.tcl]
load_stage $::env(INPUT)
set ::clock_tree_built 1
read_constraints

# The technology LEF gives the cuts no resistance, so extraction takes the
# platform's via values (setRC, here in ohms) from the layers. Extraction drops
# the router's patches, so this session never writes the database.
set tech [ord::get_db_tech]
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [$tech findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(SPEF)

read_spef -corner slow $::env(SPEF)
read_spef -corner fast $::env(SPEF)
report_stage $::env(REPORT_NAME)

# ROUND FIGURES
# Written where the repair rounds ask for them.
if {[info exists ::env(FIGURES)]} {
  # Setup at the slow corner, hold at the fast one, data slew and load against
  # Liberty's limits, and the slowest clock edge at a flop, clock gate or SRAM.
  set clock_slew 0.0
  set clock_slew_pin ""
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![$iterm isInputSignal] || [string match BUF* [$master getName]]} {
        continue
      }
      set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      set slew [get_property [get_pins $pin_name] slew_max_rise]
      if {$slew > $clock_slew} {
        set clock_slew $slew
        set clock_slew_pin $pin_name
      }
    }
  }
  puts "slowest clock edge [format %.1f $clock_slew] ps at $clock_slew_pin"

  # The injection loop starts at the gap registers and runs through the
  # controller to the flit and barrier state registers.
  set gap_registers [get_cells {u_injector*.gap_q*}]
  if {[llength $gap_registers] != 4} {
    error "found [llength $gap_registers] gap registers, not 4"
  }
  set loop_slack [get_property [find_timing_paths -from $gap_registers -path_delay max] slack]
  set controller_slack [get_property [find_timing_paths -through [get_cells {u_inject_ctrl/*}] -path_delay max] slack]

  # Paths into and out of the SRAMs, which the SRAM clock lead is meant to help.
  set srams [get_cells -quiet -filter "ref_name == $::env(SRAM_NAME)" *]
  if {[llength $srams] != 10} {
    error "found [llength $srams] SRAMs, not 10"
  }
  set sram_slack {}
  foreach side {max min} {
    lappend sram_slack [get_property [find_timing_paths -to $srams -path_delay $side] slack]
    lappend sram_slack [get_property [find_timing_paths -from $srams -path_delay $side] slack]
  }

  # The lead of each SRAM's clock ahead of the mean register latency at the
  # slow corner, measured as the tree stage measures it.
  set register_latency [mean_clock_arrival clk slow]
  set leads {}
  set lead_report [open $::env(FLOW_REPORTS)/$::env(REPORT_NAME).sram_clock.txt w]
  puts $lead_report "register latency [format %.1f $register_latency] ps"
  foreach sram [lsort [lmap cell $srams {get_full_name $cell}]] {
    set vertex [lindex [[get_pins $sram/clk] vertices] 0]
    set latest ""
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ slow \S+ clk \^ \(clock prop} [$path tag]]} {
        set time [expr {[$path arrival] * 1e12}]
        if {$latest eq "" || $time > $latest} {
          set latest $time
        }
      }
    }
    $paths finish
    if {$latest eq ""} {
      error "$sram is not on the clk tree"
    }
    lappend leads [expr {$register_latency - $latest}]
    puts $lead_report "$sram lead [format %.1f [lindex $leads end]] ps"
  }
  close $lead_report

  set handle [open $::env(FIGURES) w]
  puts $handle "setup_ps [format %.1f [worst_slack -max]]"
  puts $handle "hold_ps [format %.1f [worst_slack -min]]"
  puts $handle "slew_violations [sta::max_slew_violation_count]"
  puts $handle "cap_violations [sta::max_capacitance_violation_count]"
  puts $handle "clock_slew_ps [format %.1f $clock_slew]"
  puts $handle "loop_setup_ps [format %.1f $loop_slack]"
  puts $handle "controller_setup_ps [format %.1f $controller_slack]"
  puts $handle "sram_lead_min_ps [format %.1f [tcl::mathfunc::min {*}$leads]]"
  puts $handle "sram_lead_max_ps [format %.1f [tcl::mathfunc::max {*}$leads]]"
  foreach name {sram_in_setup_ps sram_out_setup_ps sram_in_hold_ps sram_out_hold_ps} slack $sram_slack {
    puts $handle "$name [format %.1f $slack]"
  }
  close $handle
  puts [exec cat $::env(FIGURES)]
}
