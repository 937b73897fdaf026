# worst path and failing endpoints for each pair of units
proc report_unit_paths {file_name {count 5000}} {
  set worst {}
  set failing {}
  foreach path [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set key "[unit_of $start] [unit_of $end]"
    if {![dict exists $worst $key]} {
      dict set worst $key [list $slack $start $end]
    }
    if {$slack < 0} {
      dict incr failing $key
    }
  }
  set file [open $file_name w]
  puts $file [format "%-6s %-6s %9s %9s  %-45s %s" from to slack_ps failing startpoint endpoint]
  dict for {key entry} $worst {
    lassign $entry slack start end
    set count [expr {[dict exists $failing $key] ? [dict get $failing $key] : 0}]
    puts $file [format "%-6s %-6s %9.1f %9d  %-45s %s" {*}$key $slack $count $start $end]
  }
  close $file
}
