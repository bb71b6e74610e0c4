# usage: DBF_SIDE=top|flat DBF_DESIGN=NAME DBF_LIBS=... DBF_TABLE=FILE and, for the top, DBF_TECH_LEF, DBF_LEF,
#   DBF_MODEL, DBF_SDC, DBF_WORK; for the flat block, DBF_ODB, DBF_SPEF, DBF_SDC; or DBF_SIDE=compare DBF_WORK=DIR
#   DBF_CORNERS=... DBF_FAULT=...
#   openroad -exit -no_init scripts/own/handoff_check.tcl

set side $::env(DBF_SIDE)

# the tables of both sides, port by port
if {$side eq "compare"} {
  set limit 0.150
  set faults {}
  set rows {}
  set worst 0.0
  set where "none"
  set optimistic 0

  proc slack_text {text} {
    expr {$text eq "none" || [string is double -strict $text]}
  }

  proc read_table {path} {
    upvar faults faults
    set table {}
    set file [open $path]
    foreach line [split [string trim [read $file]] "\n"] {
      if {[llength $line] == 2 && [lindex $line 1] eq "constant"} {
        dict set table [lindex $line 0] constant
      } elseif {[llength $line] == 4 && [lindex $line 1] in {input output}
                && [slack_text [lindex $line 2]] && [slack_text [lindex $line 3]]} {
        dict set table [lindex $line 0] [lrange $line 2 3]
      } elseif {[llength $line] == 3 && [lindex $line 1] eq "arcs" && [string is integer -strict [lindex $line 2]]} {
        dict set table "[lindex $line 0] arcs" [lindex $line 2]
      } else {
        lappend faults "unparsed line in $path: $line"
      }
    }
    close $file
    return $table
  }

  foreach corner $::env(DBF_CORNERS) {
    set flat [read_table $::env(DBF_WORK)/flat_$corner.txt]
    set top [read_table $::env(DBF_WORK)/top_$corner.txt]
    set ports [lsort -dictionary [lsearch -all -inline -not [dict keys $flat] "* arcs"]]
    if {$ports ne [lsort -dictionary [lsearch -all -inline -not [dict keys $top] "* arcs"]]} {
      lappend faults "the ports of the top and the flat block differ at the $corner corner"
    }
    set ranges {setup {} hold {}}
    foreach port $ports {
      if {![dict exists $top $port]} {
        continue
      }
      set flat_slacks [dict get $flat $port]
      set top_slacks [dict get $top $port]
      if {$flat_slacks eq "constant" || $top_slacks eq "constant"} {
        if {$flat_slacks ne $top_slacks} {
          lappend faults "$port is constant on one side only at the $corner corner"
        }
        lappend rows [format "%-5s %-18s held by case analysis" $corner $port]
        continue
      }

      # rst_n is released through the block's synchronizer, so the model must carry no
      # arc for it and the top must time nothing from it. The block's own bound on the
      # path to the synchronizer is read from flat timing instead.
      if {$port eq "rst_n"} {
        if {![dict exists $top "rst_n arcs"]} {
          lappend faults "the top table at the $corner corner does not count the model's arcs at rst_n"
        } elseif {[dict get $top "rst_n arcs"] > 0} {
          lappend faults "rst_n has [dict get $top {rst_n arcs}] timing arcs in the $corner model, and an asynchronous input must have none"
        }
        if {$top_slacks ne "none none"} {
          lappend faults "rst_n is timed at the top at the $corner corner (setup $top_slacks), though it is asynchronous"
        }
        set bound [lindex $flat_slacks 0]
        if {$bound eq "none"} {
          lappend faults "rst_n has no bound in flat timing at the $corner corner"
        } elseif {$bound < 0} {
          lappend faults "rst_n misses the block's bound by [format %.3f [expr {-$bound}]] ns at the $corner corner"
        }
        set bound_text [expr {$bound eq "none" ? "none" : [format %.3f $bound]}]
        lappend rows [format "%-5s %-18s asynchronous, not compared: model arcs %s, top %s, block bound slack %s ns" \
          $corner $port [expr {[dict exists $top "rst_n arcs"] ? [dict get $top "rst_n arcs"] : "?"}] \
          [expr {$top_slacks eq "none none" ? "untimed" : "timed"}] $bound_text]
        continue
      }

      set cells {}
      set marks {}
      foreach flat_slack $flat_slacks top_slack $top_slacks check {setup hold} {
        if {$flat_slack eq "none" && $top_slack eq "none"} {
          lappend cells "" "" ""
        } elseif {$flat_slack eq "none" || $top_slack eq "none"} {
          lappend faults "$port $check is timed on one side only at the $corner corner"
          lappend cells $flat_slack $top_slack ""
        } else {
          set difference [expr {$top_slack - $flat_slack}]
          dict lappend ranges $check $difference
          if {abs($difference) > $worst} {
            set worst [expr {abs($difference)}]
            set where "$corner $port $check"
          }
          if {abs($difference) > $limit} {
            lappend marks over
          }
          if {$check eq "hold" && $difference > 0} {
            lappend faults [format "%s hold is optimistic at the %s corner: top %.3f ns, flat %.3f ns" $port $corner $top_slack $flat_slack]
            lappend marks optimistic
            incr optimistic
          }
          lappend cells [format %.3f $flat_slack] [format %.3f $top_slack] [format %+.3f $difference]
        }
      }
      lappend rows [string trimright [format "%-5s %-18s %9s %9s %8s %9s %9s %8s  %s" $corner $port {*}$cells [join $marks]]]
    }
    foreach check {setup hold} {
      set values [dict get $ranges $check]
      if {[llength $values] == 0} {
        lappend faults "no $check check compared at the $corner corner"
        dict set spans $corner $check "none"
      } else {
        dict set spans $corner $check [format "%+.3f to %+.3f" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
      }
    }
  }

  set file [open $::env(DBF_WORK)/table.txt w]
  puts $file [format "%-5s %-18s %9s %9s %8s %9s %9s %8s" corner port "setup ns" "" "" "hold ns" "" ""]
  puts $file [format "%-5s %-18s %9s %9s %8s %9s %9s %8s" "" "" flat top top-flat flat top top-flat]
  puts $file [join $rows "\n"]
  foreach corner $::env(DBF_CORNERS) {
    puts $file [format "%-5s top-flat: setup %s ns, hold %s ns" $corner [dict get $spans $corner setup] [dict get $spans $corner hold]]
  }
  foreach fault $faults {
    puts $file $fault
  }
  set summary [format "worst difference %.3f ns (%s), limit %.3f ns, %d optimistic hold checks" $worst $where $limit $optimistic]
  if {$::env(DBF_FAULT) ne ""} {
    append summary ", fault $::env(DBF_FAULT)"
  }
  if {[llength $faults] > 0} {
    puts $file "FAIL handoff check: [llength $faults] faults in the tables, $summary"
  } elseif {$worst > $limit} {
    puts $file "FAIL handoff check: $summary"
  } else {
    puts $file "PASS handoff check: $summary"
  }
  close $file
  exit
}
foreach lib $::env(DBF_LIBS) {
  read_liberty $lib
}

if {$side eq "top"} {
  read_lef $::env(DBF_TECH_LEF)
  read_lef $::env(DBF_LEF)
  read_liberty $::env(DBF_MODEL)

  # pins of the abstract, which the model must have too
  set design $::env(DBF_DESIGN)
  set master [[ord::get_db] findMaster $design]
  if {$master eq "NULL"} {
    error "$::env(DBF_LEF) has no macro $design"
  }
  set directions {}
  set indices {}
  foreach term [$master getMTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$term getName]
    if {[get_lib_pins -quiet */$design/$name] eq ""} {
      error "pin $name of the abstract is not in the model"
    }
    if {![regexp {^(\w+)\[(\d+)\]$} $name -> base index]} {
      set base $name
      set index ""
    }
    dict set directions $base [string tolower [$term getIoType]]
    dict lappend indices $base $index
  }

  # top with the block and its ports wired straight through
  set ports {}
  set declarations {}
  set connections {}
  dict for {base direction} $directions {
    set bits [dict get $indices $base]
    set range ""
    if {[lindex $bits 0] ne ""} {
      set range "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] "
    }
    lappend ports $base
    lappend declarations "  $direction $range$base;"
    lappend connections "    .$base\($base\)"
  }
  set file [open $::env(DBF_WORK)/${design}_top.v w]
  puts $file "module ${design}_top ([join $ports {, }]);"
  puts $file [join $declarations "\n"]
  puts $file "  $design block (\n[join $connections ",\n"]\n  );"
  puts $file "endmodule"
  close $file
  read_verilog $::env(DBF_WORK)/${design}_top.v
  link_design ${design}_top

  # place the block on a die of its own size
  set block [ord::get_db_block]
  set instance [$block findInst block]
  $block setDieArea [odb::new_Rect 0 0 [$master getWidth] [$master getHeight]]
  $instance setLocation 0 0
  $instance setPlacementStatus FIRM
} else {
  read_db $::env(DBF_ODB)
  if {[[ord::get_db_block] getName] ne $::env(DBF_DESIGN)} {
    error "$::env(DBF_ODB) holds [[ord::get_db_block] getName], not $::env(DBF_DESIGN)"
  }
  read_spef $::env(DBF_SPEF)
  set ::clock_tree_built 1
}
read_sdc $::env(DBF_SDC)

# SoC derate
# The top is timed as an SoC would time it, with a derate of 8% on every delay and check,
# unlike the block's 5%, so that a derate counted twice or left out shows. Flat timing
# takes the same derate outside the block, and the block's cells and nets keep their own.
set soc_derate 0.08
foreach early_late {-early -late} sign {-1 1} {
  foreach kind {-cell_delay -net_delay -cell_check} {
    set_timing_derate $early_late $kind [expr {1.0 + $sign * $soc_derate}]
  }
}
if {$side eq "flat"} {
  set cells [get_cells *]
  set nets [get_nets *]
  foreach early_late {-early -late} {
    set_timing_derate $early_late -cell_check 1.0 $cells
  }
  set own 0
  set file [open $::env(DBF_SDC)]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^set_timing_derate (.*)$} $line -> arguments]} {
      set objects [expr {[string match *-net_delay* $arguments] ? $nets : $cells}]
      set_timing_derate {*}$arguments $objects
      incr own
    }
  }
  close $file
  if {$own == 0} {
    error "$::env(DBF_SDC) gives the block no derate"
  }
} else {
  set arcs 0
  foreach edge [concat {*}[get_timing_edges -of_objects [get_cells block]]] {
    if {[get_full_name [$edge from_pin]] eq "block/rst_n" || [get_full_name [$edge to_pin]] eq "block/rst_n"} {
      incr arcs
    }
  }
}

# worst setup and hold slack through each port
set file [open $::env(DBF_TABLE) w]
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  set name [get_full_name $port]
  set pin [sta::get_port_pin $port]
  if {[sta::pin_case_logic_value $pin] in {0 1}} {
    puts $file "$name constant"
    continue
  }
  set slacks {}
  foreach check {max min} {
    set slack [get_property $pin slack_$check]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
      set slack none
    }
    lappend slacks $slack
  }
  puts $file [list $name [get_property $port direction] {*}$slacks]
}
if {$side eq "top"} {
  puts $file "rst_n arcs $arcs"
}
close $file
