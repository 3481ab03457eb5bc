# The tree builder puts the SRAMs and tiles on one macro tree. It clocked the
# SRAMs well before the flops that they talk to, and it delayed every register
# by the tiles' insertion delay, to over a nanosecond at SS. The macros' clock
# pins are taken off the net for the build, and clock.tcl hangs them on the
# tree after it.
set ::macro_clock_pins {}
set pins [get_pins -of_objects [get_cells -filter "ref_name =~ fake* || ref_name == srq_tile"] -filter "is_clock"]
foreach pin $pins {
  set iterm [sta::sta_to_db_pin $pin]
  lappend ::macro_clock_pins [list $iterm [[$iterm getNet] getName]]
  $iterm disconnect
}
if {[llength $::macro_clock_pins] == 0} {
  utl::error FLW 950 "no macro clock pin found"
}
utl::info FLW 951 "[llength $::macro_clock_pins] macro clock pins left out of the tree"
