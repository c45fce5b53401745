source [file join [file dirname [info script]] setup.tcl]
load_stage $::env(INPUT)
read_constraints
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of their own, far from
# the registers' latency. Their clock pins leave the net here and are hung on
# the register tree afterwards.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(SRAM_NAME)} {
    [$inst findITerm clk] disconnect
  }
}

# REGISTER TREE
set root_buffer [lindex $::env(CLOCK_BUFFERS) end]
clock_tree_synthesis -buf_list $::env(CLOCK_BUFFERS) -root_buf $root_buffer -sink_clustering_enable \
  -apply_ndr none
set ::clock_tree_built 1

read_constraints
estimate_parasitics -placement

report_stage [file rootname [file tail $::env(OUTPUT)]]
save_stage $::env(OUTPUT)
