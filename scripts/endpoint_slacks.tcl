# ENDPOINT SLACKS
# Worst setup and hold slack of every timed endpoint over the loaded corners, in ns, for stage_margins.py
proc write_endpoint_slacks {path} {
  set file [open $path w]
  puts $file "endpoint,setup_slack_ns,hold_slack_ns"
  foreach pin [sta::endpoints] {
    puts $file [join [list [get_full_name $pin] [get_property $pin slack_max] [get_property $pin slack_min]] ","]
  }
  close $file
}
