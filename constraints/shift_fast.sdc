# Fast grade, scan shift: clk still shifts at 100 MHz, and only the crossing
# bound takes the fast grade's core period of 701.46 ps. Every other
# constraint is the standard part's, read from shift.sdc.
set ::fast_grade_period 701.46
source [file join [file dirname [info script]] shift.sdc]
