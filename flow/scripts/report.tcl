# Runs a block of report commands at global level and copies everything it prints to a file.
proc write_report {file body} {
  tee -file $file [list uplevel #0 $body]
}
