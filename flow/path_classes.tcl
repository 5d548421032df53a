# Worst setup path of each class of a placed level at SS, for the speed grade's path record. LEVEL names
# the level (prc_partition or prc_top), LAYOUT_DB its database.

set level $env(LEVEL)
proc fail {message} {
  puts "PATHS FAIL $::level: $message"
  exit 1
}

source flow/platform.tcl
read_db $env(LAYOUT_DB)
source flow/read_constraints.tcl
estimate_parasitics -placement

# Each class: name, then -from and -to lists of instance or port patterns (empty for any)
set memories {*.u_macro}
if {$level eq "prc_partition"} {
  set classes {
    {cmult_inside       {g_cmult*.u_cmult.*}            {g_cmult*.u_cmult.*}}
    {preselect_schedule {u_schedule.*}                  {g_cmult*.u_operand_select.*}}
    {preselect_channel  {u_channel_registers.*}         {g_cmult*.u_operand_select.*}}
    {preselect_history  MEMORIES                        {g_cmult*.u_operand_select.*}}
    {select_preselect   {g_cmult*.u_operand_select.*}   {g_cmult*.u_cmult.a_* g_cmult*.u_cmult.b_*}}
    {select_work        {u_work_registers.*}            {g_cmult*.u_cmult.a_* g_cmult*.u_cmult.b_*}}
    {select_result      {g_cmult*.u_cmult.result*}      {g_cmult*.u_cmult.a_* g_cmult*.u_cmult.b_*}}
    {pivot_reciprocal   {u_rsqrt.*}                     {g_cmult*.u_cmult.a_* g_cmult*.u_cmult.b_*}}
    {rsqrt_inside       {u_rsqrt.*}                     {u_rsqrt.*}}
    {pivot_into_rsqrt   {g_cmult*.u_cmult.*}            {u_rsqrt.*}}
    {cmult_writeback    {g_cmult*.u_cmult.*}            {u_work_registers.* u_weight_registers.* u_channel_registers.*}}
    {schedule_inside    {u_schedule.*}                  {u_schedule.*}}
    {memory_read        MEMORIES                        {}}
    {memory_write       {}                              MEMORIES}
    {ports_in           INPUTS                          {}}
    {ports_out          {}                              OUTPUTS}
  }
} else {
  set memories {*.u_macro}
  set classes {
    {distributor        {u_distributor.*}               {}}
    {into_distributor   {}                              {u_distributor.*}}
    {bank_write         {}                              MEMORIES}
    {bank_read          MEMORIES                        {}}
    {readout            {u_readout.*}                   {u_readout.*}}
    {wt_ready_readout   {wt_ready}                      {}}
    {sequencer          {u_sequencer.*}                 {}}
    {ahb_slave          {u_ahb_slave.*}                 {}}
    {partition_out      PARTITIONS                      {}}
    {partition_in       {}                              PARTITIONS}
    {ports_in           INPUTS                          {}}
    {ports_out          {}                              OUTPUTS}
  }
}

proc objects {patterns} {
  switch -- $patterns {
    MEMORIES { return [get_cells $::memories] }
    INPUTS { return [all_inputs -no_clocks] }
    OUTPUTS { return [all_outputs] }
    PARTITIONS { return [get_cells -filter "ref_name == prc_partition" *] }
  }
  set found {}
  foreach pattern $patterns {
    foreach object [concat [get_cells -quiet $pattern] [get_ports -quiet $pattern]] {
      lappend found $object
    }
  }
  if {![llength $found]} {
    fail "no instance matches $patterns"
  }
  return $found
}

set period [expr {[info exists env(CORE_PERIOD)] ? $env(CORE_PERIOD) : 1176.0}]
puts [format "path classes %s at SS, core period %.0f ps" $level $period]
puts [format "%-18s %9s %9s %6s  %s" class slack arrival cells "start -> end"]
foreach class $classes {
  lassign $class name from to
  set arguments {}
  if {$from ne ""} {
    lappend arguments -from [objects $from]
  }
  if {$to ne ""} {
    lappend arguments -to [objects $to]
  }
  set path [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack {*}$arguments] 0]
  if {$path eq ""} {
    puts [format "%-18s %9s" $name "no path"]
    continue
  }
  set cells 0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
      incr cells
    }
  }
  puts [format "%-18s %9.1f %9.1f %6d  %s -> %s" $name [expr {[get_property $path slack]}] \
    [get_property $path arrival] $cells [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}
puts "PATHS DONE $level"
