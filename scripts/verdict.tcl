# Check verdicts

set failures 0
proc verdict {name ok detail} {
  global failures
  if {$ok} {
    puts [format "  pass  %-14s %s" $name $detail]
  } else {
    puts [format "  FAIL  %-14s %s" $name $detail]
    incr failures
  }
}
