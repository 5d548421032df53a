# Fill and decap cells of every threshold that the rows hold, since the filler placer keeps each implant
# with cells of its own kind
set fill_cells {}
set suffixes {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {_ASAP7_75t_(S?L)$} [[$inst getMaster] getName] -> suffix] && $suffix ni $suffixes} {
    lappend suffixes $suffix
  }
}
foreach suffix [lsort $suffixes] {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$suffix
  }
}
