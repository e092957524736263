# Reports by corner after the clock tree

# Setup paths at SS, hold paths at FF, slack summaries and the clock tree's latency and skew
proc report_corners {folder stage} {
  report_checks -path_delay max -scenes SS -group_path_count 20 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew cap input_pin fanout} -digits 1 > $folder/${stage}_setup_paths.txt
  report_checks -path_delay min -scenes FF -group_path_count 20 -endpoint_path_count 1 \
    -format full_clock_expanded -digits 1 > $folder/${stage}_hold_paths.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $folder/${stage}_electrical.txt
  report_clock_skew -setup -digits 1 > $folder/${stage}_clock.txt
  report_clock_skew -hold -digits 1 >> $folder/${stage}_clock.txt
  report_clock_latency -digits 1 >> $folder/${stage}_clock.txt

  set channel [open $folder/${stage}_slack.txt w]
  foreach corner {SS FF} {
    set scene [sta::find_scene $corner]
    foreach side {max min} name {setup hold} {
      set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
      set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
      puts $channel [format "%-6s %-2s worst %8.1f ps  total %10.1f ps" $name $corner $worst $total]
    }
  }
  close $channel
  puts [exec cat $folder/${stage}_slack.txt]
}
