source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(MODE_ODB)

# The parasitics go in before the constraints, since the port budgets take
# their reference register from the propagated clock arrivals while the SDC
# is read. Read once for all corners, the fast one kept the slow one's
# annotation.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(MODE_SPEF)
}

# constraints of the mode, with drivers, as sign-off and flat timing read them
# scan_en is left free in shift (MODE_SCAN_EN_FREE), as flat timing has it,
# so that the enable's transition and the top's exceptions for it are
# written out. The top's flow exports SRQ_SCAN_EN_FREE, so it is cleared
# first.
unset -nocomplain ::env(SRQ_VIEWS) ::env(SRQ_SCAN_EN_FREE)
if {[info exists ::env(MODE_SCAN_EN_FREE)]} {
  set ::env(SRQ_SCAN_EN_FREE) 1
}
set ::clock_tree_built 1
utl::teeStringBegin
read_sdc $::env(MODE_SDC)
set sdc_log [utl::teeStringEnd]
set_propagated_clock [all_clocks]

# A name that matches nothing would drop its constraint from the written file
# without a trace.
set missing [regexp -all -inline -line {^.*(?:not found|matched no).*$} $sdc_log]
if {[llength $missing]} {
  error "[file tail $::env(MODE_SDC)]: [llength $missing] names match nothing, first: [lindex $missing 0]"
}

# Three decimals, since OpenSTA keeps times in single precision: with four,
# the 941 ps period was written as 940.9999. Three give every stated value
# exactly and the measured ones to 1 fs.
file mkdir [file dirname $::env(MODE_OUT)]
write_sdc -no_timestamp -digits 3 $::env(MODE_OUT)
