proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "metal patch names an unknown instance $name"
  }
  return $inst
}

proc find_iterm {inst_name pin} {
  set iterm [[find_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "metal patch names an unknown pin $inst_name/$pin"
  }
  return $iterm
}

# The hand-derived change, bound to spares by scripts/metal_patch.py and
# applied as pin moves. Returns the names of the nets whose pins changed.
proc apply_metal_change {work reports} {
  set block [ord::get_db_block]
  write_eco_netlist $work/base.netlist
  set first {}
  if {[info exists ::env(METAL_FIRST)] && $::env(METAL_FIRST) ne ""} {
    set first [list --first $::env(METAL_FIRST)]
  }
  exec $::env(PYTHON) scripts/metal_patch.py --dump $work/base.netlist --change $::env(METAL_CHANGE) \
    --synth $::env(METAL_SYNTH) --liberty {*}$::env(SLOW_LIBS) --chains $::env(BASE_CHAINS) \
    --chains-out $reports/scan_chains.txt --patch $work/metal.patch --names $work/flop_names.txt \
    --report $reports/metal_cells.txt {*}$first >@ stdout 2>@ stderr

  set handle [open $work/metal.patch]
  set lines [split [string trimright [read $handle] "\n"] "\n"]
  close $handle

  # Spares and their tie nets are do-not-touch, which the database enforces on
  # every connection, so the mark is lifted for the edit and put back after.
  set held_insts {}
  set held_nets {}
  foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
      lappend held_insts $inst
    }
  }
  foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
      $net setDoNotTouch 0
      lappend held_nets $net
    }
  }

  set touched {}
  foreach line $lines {
    lassign [split $line "\t"] kind first second third
    switch $kind {
      net {
        if {[$block findNet $first] ne "NULL"} {
          error "metal patch adds net $first, which the block already has"
        }
        odb::dbNet_create $block $first
      }
      disconnect {
        set iterm [find_iterm $first $second]
        if {[$iterm getNet] ne "NULL"} {
          dict set touched [[$iterm getNet] getName] 1
          $iterm disconnect
        }
      }
      connect {
        set iterm [find_iterm $first $second]
        set net [$block findNet $third]
        if {$net eq "NULL"} {
          error "metal patch names an unknown net $third"
        }
        if {[$iterm getNet] ne "NULL"} {
          dict set touched [[$iterm getNet] getName] 1
          $iterm disconnect
        }
        $iterm connect $net
        dict set touched $third 1
      }
      default {
        error "metal patch line not understood: $line"
      }
    }
  }

  # A cluster whose inputs all took signals leaves its tie driving nothing,
  # and the router stops on such a net (DRT-0222). The tie's output is left
  # open and the net goes.
  set emptied {}
  dict for {name flag} $touched {
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]] || [llength [$net getITerms]] > 1} {
      continue
    }
    foreach iterm [$net getITerms] {
      $iterm disconnect
    }
    lappend emptied $name
  }
  foreach inst $held_insts {
    $inst setDoNotTouch 1
  }
  foreach net $held_nets {
    if {[lsearch -exact $emptied [$net getName]] < 0} {
      $net setDoNotTouch 1
    }
  }
  foreach name $emptied {
    odb::dbNet_destroy [$block findNet $name]
    dict unset touched $name
  }
  puts "metal: [llength $lines] patch lines, [dict size $touched] nets touched, [llength $emptied] emptied nets removed: $emptied"
  return $touched
}
