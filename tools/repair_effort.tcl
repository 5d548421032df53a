# Setting of the repairs that only laypnr takes: with AREA_PER_PERIOD set, 1% of the period is worth that
# share of cell area (percent) to the repairs; unset, the tool's own trade stands
if {[info exists ::env(AREA_PER_PERIOD)] && $::env(AREA_PER_PERIOD) ne ""} {
  set_opt_config -area_per_period $::env(AREA_PER_PERIOD)
}
