# Placed cells and pins. The grid is dropped from the session first, since
# the straps would cover the cells; the database on disk keeps it.
read_db $::env(IMAGE_ODB)
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach wire [$net getSWires] { odb::dbSWire_destroy $wire }
  }
}
save_image -width $::env(IMAGE_WIDTH) $::env(IMAGE_FILE)
