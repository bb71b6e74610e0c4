# macro clock pins
# the seven macros leave the clock net before the tree is built, so that the tree
# builder balances the registers alone, and are hung near the root afterwards
set block [ord::get_db_block]
set ::dbf_macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm A_CLK]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    utl::error FLW 921 "macro [$inst getName] has no connected A_CLK"
  }
  lappend ::dbf_macro_clock_pins [$inst getName]
  $pin disconnect
}
if {[llength $::dbf_macro_clock_pins] != 7} {
  utl::error FLW 922 "expected seven macros, found [llength $::dbf_macro_clock_pins]"
}
utl::report "macro clock pins taken off the tree: [llength $::dbf_macro_clock_pins]"
