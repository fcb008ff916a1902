# the lines of an SDC file but those that begin with one command, for flow/views.tcl and scripts/model_derate.tcl.
# Returns a list: the lines kept, and the number of lines dropped.
proc sdc_without {path command} {
  set file [open $path]
  set kept {}
  set dropped 0
  foreach line [split [read $file] \n] {
    if {[regexp "^\\s*$command\\s" $line]} {
      incr dropped
    } else {
      lappend kept $line
    }
  }
  close $file
  return [list $kept $dropped]
}
