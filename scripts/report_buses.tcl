# usage: DBF_ODB=build/dbf8/placed.odb openroad -exit -no_init scripts/report_buses.tcl
# length of the buses between units: for every output of a driver of one group,
# the distance to its farthest load of another group, traced through repair
# buffers

read_db $::env(DBF_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set prefix [expr {[$block getName] eq "dbf" ? "" : "beamformer/"}]

proc centre {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]]
}

# the pin of a macro, else the cell's centre
proc location {iterm} {
  global dbu
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]]
  }
  return [centre $inst]
}

# names hold escaped brackets (lanes\[0\]), so groups are regular expressions on
# the name with the escapes removed
proc plain {name} {
  return [string map {\\ {}} $name]
}

proc report_bus {title driver_pattern load_pattern} {
  global block prefix
  set driver_expression "^$prefix$driver_pattern"
  set load_expression "^$prefix$load_pattern"
  set lengths {}
  set spans {}
  foreach inst [$block getInsts] {
    if {![regexp $driver_expression [plain [$inst getName]]]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
        continue
      }
      set loads {}
      set nets [list [$output getNet]]
      while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            continue
          }
          set load [$iterm getInst]
          if {[string match sg13g2_buf_* [[$load getMaster] getName]] && ![regexp $driver_expression [plain [$load getName]]]} {
            set next [[$load getFirstOutput] getNet]
            if {$next ne "NULL"} {
              lappend nets $next
            }
          } elseif {[regexp $load_expression [plain [$load getName]]]} {
            lappend loads $iterm
          }
        }
      }
      if {![llength $loads]} {
        continue
      }
      lassign [location $output] x y
      set farthest 0
      set xs {}
      set ys {}
      foreach load $loads {
        lassign [location $load] load_x load_y
        set farthest [expr {max($farthest, abs($load_x - $x) + abs($load_y - $y))}]
        lappend xs $load_x
        lappend ys $load_y
      }
      lappend lengths $farthest
      lappend spans [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    }
  }
  if {![llength $lengths]} {
    puts "FAIL report_buses: no output of $driver_expression to $load_expression"
    exit 1
  }
  set mean [expr {[tcl::mathop::+ {*}$lengths] / [llength $lengths]}]
  puts [format "%-44s %5d %8.0f %8.0f %8.0f" $title [llength $lengths] $mean [tcl::mathfunc::max {*}$lengths] [tcl::mathfunc::max {*}$spans]]
}

puts "bus                                         outputs  mean (um)  max (um)  load spread (um)"
report_bus "COEF0 read data to its registers" {steering/coef\[0\]\.memory/memory$} {steering/}
report_bus "COEF1 read data to its registers" {steering/coef\[1\]\.memory/memory$} {steering/}
report_bus "COEF0 registers to lanes 0 to 3" {steering/coef\[0\]} {lanes\[[0-3]\]}
report_bus "COEF1 registers to lanes 4 to 7" {steering/coef\[1\]} {lanes\[[4-7]\]}
report_bus "broadcast sample to the lanes" {calibrate/broadcast_} {lanes\[}
report_bus "stall and stage enables" {control/} {.}
report_bus "lanes 0 to 3 results to the output stage" {lanes\[[0-3]\]\.beam_lane/sum_} {output_stage/}
report_bus "lanes 4 to 7 results to the output stage" {lanes\[[4-7]\]\.beam_lane/sum_} {output_stage/}
