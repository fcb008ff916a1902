# fail and setting for the report scripts (clock insertion, hold buffers, model derates). The script that sources
# this file sets report_name first, which starts each failure line.

proc fail {text} {
  puts "$::report_name: FAIL $text"
  exit 1
}

# a setting from the environment, or its default; without a default the setting must be given
proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    fail "$name is not set"
  }
  return $default
}
