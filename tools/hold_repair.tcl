# Options of the hold repairs that only laypnr takes. With HOLD_MISSED_ONLY set, a repair pads no end that
# already meets its margin; by default it also pads ends that meet the margin narrowly.
set hold_repair_options {}
if {[info exists ::env(HOLD_MISSED_ONLY)] && $::env(HOLD_MISSED_ONLY)} {
  set hold_repair_options {-hold_missed_only}
}
