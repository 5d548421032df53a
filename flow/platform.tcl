# Kit views for every layout stage

read_lef $env(TECH_LEF)
foreach lef $env(CELL_LEF) {
  read_lef $lef
}
foreach lef $env(MACRO_LEFS) {
  read_lef $lef
}
foreach lef [expr {[info exists env(BLOCK_LEFS)] ? $env(BLOCK_LEFS) : {}}] {
  read_lef $lef
}

# Both timing corners unless CORNERS names fewer
set corners [expr {[info exists env(CORNERS)] ? $env(CORNERS) : {ss ff}}]
define_corners {*}$corners
foreach corner $corners {
  set libs $env(CELL_LIBS_[string toupper $corner])
  foreach lib [concat $libs $env(MACRO_LIBS)] {
    read_liberty -corner $corner $lib
  }
  foreach lib [expr {[info exists env(BLOCK_LIBS_[string toupper $corner])] ? $env(BLOCK_LIBS_[string toupper $corner]) : {}}] {
    read_liberty -corner $corner $lib
  }
}

set_dont_use $env(DONT_USE)
