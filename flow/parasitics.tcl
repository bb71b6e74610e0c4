# wire parasitics by corner
# the platform's values are nominal, and sign-off extracts the slow corner with
# 12% more capacitance and the fast corner with 12% less, so the flow estimates
# each corner the same way
set platform_rc [file join $::env(PLATFORM_DIR) setRC.tcl]
source $platform_rc

set file [open $platform_rc]
set lines [split [read $file] "\n"]
close $file

# routing layers as sign-off extracts them
# The values are fitted to run 4's extraction of every routed net of 30 um or
# more. Each layer has 0.44 ohm/um there, against 0.63 to 2.5 in the platform's
# file, and Metal5 has twice its capacitance. The longest nets run mostly on
# Metal5, so the platform's figures put them at about half their load.
set extracted {
  Metal2 {4.4e-4 1.223e-4}
  Metal3 {4.4e-4 1.402e-4}
  Metal4 {4.4e-4 1.379e-4}
  Metal5 {4.4e-4 1.703e-4}
}

foreach {corner factor} {slow 1.12 fast 0.88} {
  foreach line $lines {
    if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer resistance capacitance]} {
      if {[dict exists $extracted $layer]} {
        lassign [dict get $extracted $layer] resistance capacitance
      }
      set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $factor}]
    } elseif {[regexp {^set_wire_rc -(signal|clock) -resistance (\S+) -capacitance (\S+)} $line -> kind resistance capacitance]} {
      set_wire_rc -corner $corner -$kind -resistance $resistance -capacitance [expr {$capacitance * $factor}]
    }
  }

  # clock wires
  # The platform's clock wire figure (2.5 ohm/um) is a generic one, while the
  # tree's long nets route on Metal3 to Metal5 at the extraction's 0.44 ohm/um.
  # In release 1.1 the branches with the longest wires came out up to 0.6 ns
  # earlier after routing than the tree step's estimate had them, which
  # doubled the skew that the tree step had balanced.
  set_wire_rc -corner $corner -clock -resistance 4.4e-4 -capacitance [expr {1.448e-4 * $factor}]

  # via resistance
  # sign-off extracts 20 ohm a cut from Via1 to Via4, ten times the platform's
  # figure, and a long net climbs to Metal4 or Metal5 and back
  foreach {via ohms} {Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    set_layer_rc -corner $corner -via $via -resistance [expr {$ohms / 1000.0}]
  }
}
