# openroad -no_init -exit tests/cases/hold_buffers_renamed.tcl, with GOOD_DB and BAD_DB in the environment
# Every hold buffer and hold round delay cell is renamed to delay<N>, which no hold buffer name matches, so
# scripts/hold_buffers.tcl must find none on BAD_DB and fail.
read_db $::env(GOOD_DB)

set renamed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^(hold|eco_hold_delay_)([0-9]+)$} [$inst getName] -> prefix number]} {
    if {![$inst rename delay$number]} {
      error "[$inst getName] can't be renamed"
    }
    incr renamed
  }
}
if {!$renamed} {
  error "no hold buffer in $::env(GOOD_DB)"
}
puts "hold_buffers_renamed: $renamed cells renamed"
write_db $::env(BAD_DB)
