# the shift constraints with scan_en held at 1, which leaves every path from it untimed
/^# on-chip variation/i\
set_case_analysis 1 [get_ports scan_en]\

