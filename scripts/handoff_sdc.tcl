# usage: DBF_MODE=func|shift DBF_CORNER=slow|typ|fast DBF_LIBS=... DBF_ODB=... DBF_SDC=... DBF_OUT=DIR
#   openroad -exit -no_init scripts/handoff_sdc.tcl

set mode $::env(DBF_MODE)
set corner $::env(DBF_CORNER)
foreach lib $::env(DBF_LIBS) {
  read_liberty $lib
}
read_db $::env(DBF_ODB)
read_spef $::env(DBF_OUT)/dbf_$corner.spef

set ::clock_tree_built 1
read_sdc $::env(DBF_SDC)
report_worst_slack -max
report_worst_slack -min
set block_sdc $::env(DBF_OUT)/dbf_${mode}_$corner.block.sdc
write_sdc -no_timestamp $block_sdc

# port delays against the clk pin
# The block's SDC counts the port delays from the clock arrival at a reference
# register, which the SoC cannot name once the block is a Liberty cell. Each
# delay gets that register's arrival at this corner added instead, the late one
# for -max and the early one for -min, so there is one file a mode and corner.
set file [open $block_sdc]
set lines [split [string map {"\\\n" ""} [read $file]] "\n"]
close $file
set output [open $::env(DBF_OUT)/dbf_${mode}_$corner.sdc w]
puts $output "# $mode mode at the $corner corner, with the port delays counted from the clock edge at the clk pin"
set references {}
foreach line $lines {
  if {[regexp {^(#|current_design)} $line] || $line eq ""} {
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

dict for {reference arrivals} $references {
  puts "reference $reference early [dict get $arrivals min] late [dict get $arrivals max]"
}
