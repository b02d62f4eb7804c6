# ORFS's run target sets LIB_FILES and RESULTS_DIR (slow corner)
foreach file $::env(LIB_FILES) {
  read_liberty $file
}
read_db $::env(RESULTS_DIR)/3_place.odb
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

# Constraints as sign-off reads them
set mode $::env(TIMING_MODE)

read_sdc $::env(CONSTRAINTS_DIR)/$mode.sdc

# Unit of a pin: the first level of its instance name, or the port
proc unit_of {pin} {
  set name [get_full_name $pin]
  if {[string first / $name] < 0} {
    return port
  }
  return [lindex [split $name ./] 0]
}

puts [format "mode %s  setup WNS %.1f ps  TNS %.1f ps  hold WNS %.1f ps" $mode \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]]]
foreach clock [all_clocks] {
  # Path ends live only until the next search, so the figures are taken at once
  set worst [sta::time_sta_ui [[lindex [find_timing_paths -path_delay max -group_path_count 1 \
    -path_group [get_name $clock]] 0] slack]]
  set failing [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max 0 -path_group [get_name $clock]]
  set tns 0.0
  foreach end $failing {
    set tns [expr {$tns + [sta::time_sta_ui [$end slack]]}]
  }
  puts [format "  %-8s WNS %7.1f ps  TNS %9.1f ps  failing endpoints %6d" [get_name $clock] \
    $worst $tns [llength $failing]]
}

# FAILING PATHS BY UNIT
set groups {}
foreach end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
  # A register's path also lists its clock network, so the start is the
  # launching clock pin where there is one
  set pins [[$end path] pins]
  set start [lindex $pins end]
  foreach pin $pins {
    if {[get_property $pin is_register_clock]} {
      set start $pin
      break
    }
  }
  set key "[unit_of $start] -> [unit_of [$end pin]]"
  set slack [sta::time_sta_ui [$end slack]]
  if {![dict exists $groups $key]} {
    dict set groups $key [list 0 0.0 {}]
  }
  lassign [dict get $groups $key] count worst example
  if {$slack < $worst} {
    set worst $slack
    set example "[get_full_name $start] -> [get_full_name [$end pin]]"
  }
  dict set groups $key [list [incr count] $worst $example]
}
set rows {}
dict for {key value} $groups {
  lappend rows [list $key {*}$value]
}
foreach row [lsort -real -index 2 $rows] {
  lassign $row key count worst example
  puts [format "  %-45s %6d paths  worst %7.1f ps  %s" $key $count $worst $example]
}

report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1
