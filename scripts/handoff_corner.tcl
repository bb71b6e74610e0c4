# usage: DBF_CORNER=slow|typ|fast DBF_LIBS=... DBF_ODB=... DBF_SDC=... DBF_RULES=... DBF_TECH_LEF=... DBF_OUT=DIR
#   openroad -exit -no_init scripts/handoff_corner.tcl
# one corner a session: with several corners loaded, the fast view takes the slow
# corner's clock-to-output times and hides hold misses at the top

set corner $::env(DBF_CORNER)
foreach lib $::env(DBF_LIBS) {
  read_liberty $lib
}
read_db $::env(DBF_ODB)

# via resistance
# the flow's wire settings leave 2 ohm on Via1 to Via4 in the database, so the
# cuts get the technology LEF's values again before extraction
set file [open $::env(DBF_TECH_LEF)]
set layer ""
foreach line [split [read $file] "\n"] {
  if {[regexp {^LAYER\s+(\S+)} $line -> name]} {
    set layer [[ord::get_db_tech] findLayer $name]
  } elseif {[regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms] && $layer ne "NULL" && [$layer getType] eq "CUT"} {
    $layer setResistance $ohms
  }
}
close $file

# parasitics
# the kit's rules are nominal, so the slow corner takes 12% more capacitance and
# the fast corner 12% less, as sign-off does
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(DBF_RULES)
set factor [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
adjust_rc -res_factor 1.0 -cc_factor $factor -gndc_factor $factor
write_spef $::env(DBF_OUT)/dbf_$corner.spef
read_spef $::env(DBF_OUT)/dbf_$corner.spef

# timing view of the functional mode
set ::clock_tree_built 1
read_sdc $::env(DBF_SDC)
report_worst_slack -max
report_worst_slack -min
set model $::env(DBF_OUT)/dbf_$corner.lib
write_timing_model -library_name dbf_$corner -cell_name dbf $model

# derates on the input checks
# write_timing_model times the block without the SDC's derates, which made every
# input's hold 0.19 ns better at the slow corner than flat timing shows. The setup
# and hold arcs of each input are moved by the change of its required time when
# the derates are taken off again.
proc input_required {} {
  set required {}
  foreach port [all_inputs -no_clocks] {
    set pin [sta::get_port_pin $port]
    foreach side {max min} sign {1 -1} {
      foreach edge {rise fall} {
        set slack [get_property $pin slack_${side}_$edge]
        set arrival [get_property $pin arrival_${side}_$edge]
        if {[string is double -strict $slack] && abs($slack) < 1e6 && [string is double -strict $arrival]} {
          dict set required [get_full_name $port] $side $edge [expr {$arrival + $sign * $slack}]
        }
      }
    }
  }
  return $required
}
set derated [input_required]
foreach early_late {-early -late} {
  set_timing_derate $early_late -cell_delay 1.0
  set_timing_derate $early_late -net_delay 1.0
}
set nominal [input_required]

set file [open $model]
set lines [split [read $file] "\n"]
close $file
set port ""
set shifted 0
set file [open $model w]
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> port]} {
    set side ""
  } elseif {[regexp {timing_type : (\w+);} $line -> type]} {
    set side [switch $type {setup_rising {list max} hold_rising {list min} default {list}}]
  } elseif {[regexp {^\s*(rise|fall)_constraint} $line -> edge]} {
  } elseif {[regexp {^(\s*values\(")([-0-9.]+)("\);)$} $line -> head value tail] && $side ne ""
            && [dict exists $derated $port $side $edge] && [dict exists $nominal $port $side $edge]} {
    set change [expr {[dict get $nominal $port $side $edge] - [dict get $derated $port $side $edge]}]
    if {$side eq "min"} {
      set change [expr {-$change}]
    }
    set line [format "%s%.5f%s" $head [expr {$value + $change}] $tail]
    incr shifted
  }
  puts $file $line
}
close $file
puts "moved $shifted input checks of $model"
