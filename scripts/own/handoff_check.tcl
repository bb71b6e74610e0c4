# usage: DBF_SIDE=top|flat DBF_LIBS=... DBF_TABLE=FILE and, for the top, DBF_TECH_LEF, DBF_LEF, DBF_MODEL,
#   DBF_SDC, DBF_WORK; for the flat block, DBF_ODB, DBF_SPEF, DBF_SDC; or DBF_SIDE=compare DBF_WORK=DIR DBF_FAULT=...
#   openroad -exit -no_init scripts/own/handoff_check.tcl

set side $::env(DBF_SIDE)

# the tables of both sides, port by port
if {$side eq "compare"} {
  set limit 0.150
  set faults {}
  set rows {}
  set worst 0.0
  set where "none"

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
      } else {
        lappend faults "unparsed line in $path: $line"
      }
    }
    close $file
    return $table
  }

  foreach corner {slow fast} {
    set flat [read_table $::env(DBF_WORK)/flat_$corner.txt]
    set top [read_table $::env(DBF_WORK)/top_$corner.txt]
    if {[lsort [dict keys $flat]] ne [lsort [dict keys $top]]} {
      lappend faults "the ports of the top and the flat block differ at the $corner corner"
    }
    foreach port [lsort -dictionary [dict keys $flat]] {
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
      # rst_n is released through a synchronizer and bound by a set_max_delay
      # that ignores clock latency, which an arc counted from the clock cannot carry
      if {$port eq "rst_n"} {
        lappend rows [format "%-5s %-18s asynchronous reset, not compared" $corner $port]
        continue
      }
      set cells {}
      foreach flat_slack $flat_slacks top_slack $top_slacks check {setup hold} {
        if {$flat_slack eq "none" && $top_slack eq "none"} {
          lappend cells "" "" ""
        } elseif {$flat_slack eq "none" || $top_slack eq "none"} {
          lappend faults "$port $check is timed on one side only at the $corner corner"
          lappend cells $flat_slack $top_slack ""
        } else {
          set difference [expr {$top_slack - $flat_slack}]
          if {abs($difference) > $worst} {
            set worst [expr {abs($difference)}]
            set where "$corner $port $check"
          }
          lappend cells [format %.3f $flat_slack] [format %.3f $top_slack] [format %+.3f $difference]
        }
      }
      set over [expr {[lindex $cells 2] ne "" && abs([lindex $cells 2]) > $limit || [lindex $cells 5] ne "" && abs([lindex $cells 5]) > $limit}]
      lappend rows [format "%-5s %-18s %9s %9s %8s %9s %9s %8s%s" $corner $port {*}$cells [expr {$over ? "  over" : ""}]]
    }
  }

  set file [open $::env(DBF_WORK)/table.txt w]
  puts $file [format "%-5s %-18s %9s %9s %8s %9s %9s %8s" corner port "setup ns" "" "" "hold ns" "" ""]
  puts $file [format "%-5s %-18s %9s %9s %8s %9s %9s %8s" "" "" flat top top-flat flat top top-flat]
  puts $file [join $rows "\n"]
  foreach fault $faults {
    puts $file $fault
  }
  set summary [format "worst difference %.3f ns (%s), limit %.3f ns" $worst $where $limit]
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
  set master [[ord::get_db] findMaster dbf]
  set directions {}
  set indices {}
  foreach term [$master getMTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$term getName]
    if {[get_lib_pins -quiet */dbf/$name] eq ""} {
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
  set file [open $::env(DBF_WORK)/dbf_top.v w]
  puts $file "module dbf_top ([join $ports {, }]);"
  puts $file [join $declarations "\n"]
  puts $file "  dbf block (\n[join $connections ",\n"]\n  );"
  puts $file "endmodule"
  close $file
  read_verilog $::env(DBF_WORK)/dbf_top.v
  link_design dbf_top

  # place the block on a die of its own size
  set block [ord::get_db_block]
  set instance [$block findInst block]
  $block setDieArea [odb::new_Rect 0 0 [$master getWidth] [$master getHeight]]
  $instance setLocation 0 0
  $instance setPlacementStatus FIRM
} else {
  read_db $::env(DBF_ODB)
  read_spef $::env(DBF_SPEF)
  set ::clock_tree_built 1
}
read_sdc $::env(DBF_SDC)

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
close $file
