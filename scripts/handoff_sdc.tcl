# usage: DBF_MODE=func|shift DBF_CORNER=slow|typ|fast DBF_LIBS=... DBF_ODB=... DBF_SDC=... DBF_OUT=DIR
#   openroad -exit -no_init scripts/handoff_sdc.tcl

set mode $::env(DBF_MODE)
set corner $::env(DBF_CORNER)
foreach lib $::env(DBF_LIBS) {
  read_liberty $lib
}
read_db $::env(DBF_ODB)
set design [[ord::get_db_block] getName]
read_spef $::env(DBF_OUT)/${design}_$corner.spef

set ::clock_tree_built 1
read_sdc $::env(DBF_SDC)
report_worst_slack -max
report_worst_slack -min
set block_sdc $::env(DBF_OUT)/${design}_${mode}_$corner.block.sdc
write_sdc -no_timestamp $block_sdc

# port delays against the clk pin
# The block's SDC counts the port delays from the clock arrival at a reference
# register, which the SoC cannot name once the block is a Liberty cell. Each
# delay gets that register's arrival at this corner added instead, the late one
# for -max and the early one for -min, so there is one file a mode and corner.
set file [open $block_sdc]
set lines [split [string map {"\\\n" ""} [read $file]] "\n"]
close $file
set output [open $::env(DBF_OUT)/${design}_${mode}_$corner.sdc w]
puts $output "# $mode mode at the $corner corner, with the port delays counted from the clock edge at the clk pin"
set references {}
set model "${design}_$corner/$design"
set derates 0
set reset_written 0
foreach line $lines {
  if {[regexp {^(#|current_design)} $line] || $line eq ""} {
    continue
  }

  # rst_n is asserted asynchronously and released through the block's synchronizer,
  # and the model carries no arc for it, so the block's bound on the path to the
  # synchronizer gives way to a false path at the top
  if {[regexp {^set_(max_delay|false_path) .*\[get_ports \{rst_n\}\]} $line]} {
    if {!$reset_written} {
      puts $output "set_false_path -from \[get_ports {rst_n}\]"
      set reset_written 1
    }
    continue
  }

  # The model's checks carry the block's derates and its delays do not, so the block's
  # derates go to the model's delays alone. The SoC's own derates apply elsewhere and
  # must not reach the model's checks.
  if {[regexp {^set_timing_derate} $line]} {
    if {![regexp {^set_timing_derate (-early|-late) ([0-9.]+)$} $line -> early_late value]} {
      error "no rule for the derate line '$line' of $::env(DBF_SDC)"
    }
    puts $output "set_timing_derate $early_late -cell_delay $value \[get_lib_cells {$model}\]"
    puts $output "set_timing_derate $early_late -cell_check 1.0 \[get_lib_cells {$model}\]"
    incr derates
    continue
  }

  if {![regexp {^set_(input|output)_delay (\S+) (.*) -(min|max) (.*)-reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} $line -> \
          direction delay clock side options reference ports]} {
    puts $output $line
    continue
  }
  set arrival [get_property [get_pins $reference] arrival_${side}_rise]
  dict set references $reference $side $arrival
  if {$direction eq "input"} {
    set delay [expr {$delay + $arrival}]
  } else {
    set delay [expr {$delay - $arrival}]
  }
  puts $output [format "set_%s_delay %.4f %s -%s %s%s" $direction $delay $clock $side $options $ports]
}
close $output
file delete $block_sdc
if {[llength $references] == 0} {
  error "no port delay of $::env(DBF_SDC) names a reference register"
}
if {$derates != 2} {
  error "$::env(DBF_SDC) gives $derates derate lines, not one early and one late"
}

dict for {reference arrivals} $references {
  puts "reference $reference early [dict get $arrivals min] late [dict get $arrivals max]"
}
