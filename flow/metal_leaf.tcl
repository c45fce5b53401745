# Slew at the sinks of the clock leaves that take the mask flops, at one
# corner on extracted wires, in the functional mode.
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

set block [ord::get_db_block]
set out [open $::env(LEAF_OUT) w]
foreach name $::env(LEAF_NETS) {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "no clock leaf $name"
  }
  set worst 0.0
  set sinks 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set worst [expr {max($worst, [get_property [get_pins $pin] slew_max_rise])}]
    incr sinks
  }
  puts $out [format "%s\t%d\t%.1f" $name $sinks $worst]
}
close $out
