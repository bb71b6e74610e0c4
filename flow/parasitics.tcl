# wire parasitics by corner
# the platform's values are nominal, and sign-off extracts the slow corner with
# 12% more capacitance and the fast corner with 12% less, so the flow estimates
# each corner the same way from the platform's own file
set platform_rc [file join $::env(PLATFORM_DIR) setRC.tcl]
source $platform_rc

set file [open $platform_rc]
set lines [split [read $file] "\n"]
close $file
foreach {corner factor} {slow 1.12 fast 0.88} {
  foreach line $lines {
    if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer resistance capacitance]} {
      set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $factor}]
    } elseif {[regexp {^set_wire_rc -(signal|clock) -resistance (\S+) -capacitance (\S+)} $line -> kind resistance capacitance]} {
      set_wire_rc -corner $corner -$kind -resistance $resistance -capacitance [expr {$capacitance * $factor}]
    }
  }
}
