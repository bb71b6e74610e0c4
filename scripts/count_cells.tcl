# usage: [DBF_DESIGN=NAME] tclsh scripts/count_cells.tcl NETLIST [NETLIST ...]

set wrappers {dbf_sram_256x48 dbf_sram_256x64 dbf_sram_64x64 dbf_clock_gate dbf_reset_sync}
set estimate 32000
set design [expr {[info exists ::env(DBF_DESIGN)] ? $::env(DBF_DESIGN) : "dbf"}]

proc base_name {module} {
  regsub {^\\?\$paramod\\} $module {} module
  regsub {\\.*$} $module {} module
  return [string trimleft $module \\]
}

proc kind {master} {
  switch -glob $master {
    sg13g2_buf_* { return buffers }
    sg13g2_tie* { return ties }
    sg13g2_* { return logic }
    RM_IHPSG13_* { return macros }
    default { return "" }
  }
}

proc read_netlist {path} {
  set modules {}
  set file [open $path]
  set module ""
  while {[gets $file line] >= 0} {
    if {[regexp {^module\s+(\S+?)\s*\(} $line -> name]} {
      set module $name
      dict set modules $module {}
    } elseif {$line eq "endmodule"} {
      set module ""
    } elseif {$module ne "" && [regexp {^\s+(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\($} $line -> master instance]} {
      if {$master ni {module input output inout wire reg assign}} {
        dict lappend modules $module [list $master $instance]
      }
    }
  }
  close $file
  return $modules
}

proc tally {modules module totals_name} {
  upvar $totals_name totals
  global wrappers
  foreach entry [dict get $modules $module] {
    lassign $entry master instance
    if {[dict exists $modules $master]} {
      if {[base_name $master] in $wrappers} {
        set sub {}
        tally $modules $master sub
        dict for {key value} $sub {
          dict incr totals wrappers/$key $value
        }
      } else {
        tally $modules $master totals
      }
    } elseif {[set type [kind $master]] ne ""} {
      dict incr totals $type
      if {[string match {sg13g2_*df*} $master]} {
        dict incr totals flops
      }
    }
  }
}

proc value {totals key} {
  return [expr {[dict exists $totals $key] ? [dict get $totals $key] : 0}]
}

foreach path $argv {
  set modules [read_netlist $path]
  set top ""
  set outer ""
  foreach module [dict keys $modules] {
    if {[base_name $module] eq "dbf"} {
      set top $module
    }
    if {[base_name $module] eq $design} {
      set outer $module
    }
  }
  foreach {module name} [list $top dbf $outer $design] {
    if {$module eq ""} {
      puts stderr "$path: no module $name"
      exit 1
    }
  }

  set units {}
  set copies {}
  set own {}
  foreach entry [dict get $modules $top] {
    lassign $entry master instance
    if {[dict exists $modules $master]} {
      set unit [base_name $master]
      set totals [expr {[dict exists $units $unit] ? [dict get $units $unit] : {}}]
      if {$unit in $wrappers} {
        set sub {}
        tally $modules $master sub
        dict for {key value} $sub {
          dict incr totals wrappers/$key $value
        }
        set unit wrappers
        set totals [expr {[dict exists $units $unit] ? [dict get $units $unit] : {}}]
        dict for {key value} $sub {
          dict incr totals $key $value
        }
      } else {
        tally $modules $master totals
      }
      dict set units $unit $totals
      dict incr copies $unit
    } elseif {[set type [kind $master]] ne ""} {
      dict incr own $type
    }
  }

  # a derivative's own cells around dbf count with its top level
  if {$outer ne $top} {
    foreach entry [dict get $modules $outer] {
      lassign $entry master instance
      if {[dict exists $modules $master] && $master ne $top} {
        puts stderr "$path: $design holds $master besides dbf"
        exit 1
      } elseif {[set type [kind $master]] ne ""} {
        dict incr own $type
      }
    }
  }
  dict set units "$design (top level)" $own
  dict set copies "$design (top level)" 1

  # wrappers as a unit of their own
  set wrapped {}
  dict for {unit totals} $units {
    dict for {key count} $totals {
      if {[string match wrappers/* $key]} {
        dict incr wrapped [string range $key 9 end] $count
        dict unset totals $key
      }
    }
    dict set units $unit $totals
  }
  set totals [expr {[dict exists $units wrappers] ? [dict get $units wrappers] : {}}]
  dict for {key count} $wrapped {
    dict incr totals $key $count
  }
  dict set units wrappers $totals
  dict set copies wrappers 1

  puts "$path"
  puts [format "%-18s %6s %8s %8s %8s %8s %7s" unit copies cells logic buffers ties flops]
  set sum {}
  foreach unit [list dbf_in dbf_cfg dbf_ctrl dbf_ctb dbf_mc dbf_cal dbf_lane dbf_coef dbf_out wrappers "$design (top level)"] {
    if {![dict exists $units $unit]} {
      puts [format "%-18s %6s" $unit missing]
      continue
    }
    set totals [dict get $units $unit]
    set cells [expr {[value $totals logic] + [value $totals buffers] + [value $totals ties]}]
    puts [format "%-18s %6d %8d %8d %8d %8d %7d" $unit [dict get $copies $unit] $cells \
      [value $totals logic] [value $totals buffers] [value $totals ties] [value $totals flops]]
    foreach key {logic buffers ties flops macros} {
      dict incr sum $key [value $totals $key]
    }
  }
  set cells [expr {[value $sum logic] + [value $sum buffers] + [value $sum ties]}]
  puts [format "%-18s %6s %8d %8d %8d %8d %7d" total "" $cells \
    [value $sum logic] [value $sum buffers] [value $sum ties] [value $sum flops]]
  puts [format "macros %d, logic cells %d against the estimate of %d (%+.1f%%)" [value $sum macros] \
    [value $sum logic] $estimate [expr {100.0 * ([value $sum logic] - $estimate) / $estimate}]]
  puts ""
}
