# Procedures of the layout checks

set failures 0

# Report a check, counting it when its condition fails
proc check {what condition detail} {
  global failures
  if {[uplevel 1 [list expr $condition]]} {
    puts "check: $what: ok ($detail)"
  } else {
    puts "check: $what: FAILED ($detail)"
    incr failures
  }
}

# Sum up and leave
proc finish {} {
  global failures
  if {$failures} {
    puts "check: $failures FAILED"
    exit 1
  }
  puts "check: all passed"
  exit 0
}
