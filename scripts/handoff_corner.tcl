# usage: DBF_CORNER=slow|typ|fast DBF_LIBS=... DBF_ODB=... DBF_SDC=... DBF_RULES=... DBF_TECH_LEF=... DBF_OUT=DIR
#   openroad -exit -no_init scripts/handoff_corner.tcl
# one corner a session: with several corners loaded, the fast view takes the slow
# corner's clock-to-output times and hides hold misses at the top

set corner $::env(DBF_CORNER)
foreach lib $::env(DBF_LIBS) {
  read_liberty $lib
}
read_db $::env(DBF_ODB)
set design [[ord::get_db_block] getName]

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
write_spef $::env(DBF_OUT)/${design}_$corner.spef
read_spef $::env(DBF_OUT)/${design}_$corner.spef

# timing view of the functional mode
set ::clock_tree_built 1
read_sdc $::env(DBF_SDC)
report_worst_slack -max
report_worst_slack -min

# rst_n is asserted asynchronously and released through the block's own synchronizer,
# so the model carries no arc for it and the hand-off SDC states how the SoC treats it
set_false_path -from [get_ports rst_n]

# output loads
# The SDC's loads are the SoC's, which the model takes through the load axis of every
# clock-to-output table. write_timing_model sets them aside, but OpenSTA keeps the
# parasitics that it reduced with them, so every arc carried the SDC's load besides
# the SoC's own. The loads are cleared and the parasitics read again.
set_load 0 [all_outputs]
read_spef $::env(DBF_OUT)/${design}_$corner.spef

# clk driver
# An ideal edge at clk made the tree up to 0.08 ns faster at the slow corner than in
# the block's own timing, and every input's hold optimistic. The model is written with
# clk driven as there, and the driver's own delay, which the SoC's clock brings to the
# pin, is taken out of every arc below. Every port path goes through the register
# tree, whose root is the farther load of clk and sees the larger change.
proc clock_arrivals {} {
  # the derates are symmetric, so the mean of early and late is the nominal arrival
  set arrivals {}
  foreach pin [get_pins -of_objects [get_nets clk]] {
    foreach edge {rise fall} {
      dict set arrivals [get_full_name $pin] $edge [expr {([get_property $pin arrival_max_$edge] + [get_property $pin arrival_min_$edge]) / 2}]
    }
  }
  return $arrivals
}
set ideal [clock_arrivals]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports clk]
puts [format "clk transition %.3f ns" [get_property [sta::get_port_pin [get_ports clk]] slew_max]]
set driver {rise 0.0 fall 0.0}
dict for {pin arrivals} [clock_arrivals] {
  foreach edge {rise fall} {
    set delay [expr {[dict get $arrivals $edge] - [dict get $ideal $pin $edge]}]
    puts [format "clk driver to %s %s %.4f ns" $pin $edge $delay]
    dict set driver $edge [expr {max([dict get $driver $edge], $delay)}]
  }
}

set model $::env(DBF_OUT)/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $model

# required times at the inputs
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

# write_timing_model times the block without the SDC's derates, which made every
# input's hold 0.19 ns better at the slow corner than flat timing shows. The setup
# and hold arcs of each input are moved by the change of its required time when
# the derates are taken off again.
set derated [input_required]
foreach early_late {-early -late} {
  set_timing_derate $early_late -cell_delay 1.0
  set_timing_derate $early_late -net_delay 1.0
}
set nominal [input_required]

# edges at the data inputs
# The hold checks keep an ideal edge at every data input, which is their worst case
# for any driver. The setup checks take the edge of the SDC's driver, as the block's
# own timing does.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set driven [input_required]

# hold margin
# Every input's hold check is made 10 ps longer and every clock-to-output delay 10 ps
# shorter than the block's own timing gives, so that no hold check of the SoC against
# the model is optimistic. The output delays cannot be split into early and late, so
# the SoC's setup checks at its registers read 10 ps better in exchange.
set hold_margin 0.010

set file [open $model]
set lines [split [read $file] "\n"]
close $file
set port ""
set type ""
set table ""
set file [open $model w]
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> port]} {
    set type ""
  } elseif {[regexp {timing_type : (\w+);} $line -> type]} {
  } elseif {[regexp {^\s*(\w+)\((scalar|template_\d+)\)\s*\{} $line -> table]} {
  } elseif {[regexp {^(\s*values\(")([^"]+)("\);)$} $line -> head values tail]} {
    set edge [lindex [regexp -inline {rise|fall} $table] 0]
    switch -glob -- $type,$table {
      setup_rising,*_constraint - hold_rising,*_constraint {
        set side [expr {$type eq "setup_rising" ? "max" : "min"}]
        if {![dict exists $derated $port $side $edge] || ![dict exists $nominal $port $side $edge]
            || ![dict exists $driven $port $side $edge]} {
          error "$port has a $type arc in $model but no required time in the block"
        }
        set change [expr {[dict get $nominal $port $side $edge] - [dict get $derated $port $side $edge]}]
        if {$side eq "max"} {
          set slower [expr {[dict get $nominal $port max $edge] - [dict get $driven $port max $edge]}]
          set shift [expr {$change + $slower + [dict get $driver rise]}]
        } else {
          set shift [expr {-$change - [dict get $driver rise] + $hold_margin}]
        }
      }
      rising_edge,cell_* {
        set shift [expr {-[dict get $driver rise] - $hold_margin}]
      }
      *_clock_tree_path,cell_* {
        set shift [expr {-[dict get $driver $edge]}]
      }
      rising_edge,*_transition {
        set shift 0.0
      }
      default {
        error "no rule for the $table table of $type at $port in $model"
      }
    }
    set values [lmap value [split $values ","] {format %.5f [expr {[string trim $value] + $shift}]}]
    set line "$head[join $values ,]$tail"
  }
  puts $file $line
}
close $file
puts [format "input checks and clock-to-output arcs of %s moved, clk driver %.4f ns, hold margin %.3f ns" \
  $model [dict get $driver rise] $hold_margin]
