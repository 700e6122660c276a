# Every endpoint with negative setup or hold slack, one line each:
# check, slack in ps, launch and capture clocks, startpoint, endpoint.
proc write_endpoints {file_name} {
  set handle [open $file_name w]
  puts $handle "check\tslack_ps\tlaunch\tcapture\tstartpoint\tendpoint"
  foreach {check side} {setup max hold min} {
    set paths [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 \
      -slack_max 0 -sort_by_slack]
    foreach path $paths {
      puts $handle [format "%s\t%.1f\t%s\t%s\t%s\t%s" $check [get_property $path slack] \
        [get_name [get_property $path startpoint_clock]] [get_name [get_property $path endpoint_clock]] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
    puts "endpoints: $check [llength $paths] below zero"
  }
  close $handle
}
