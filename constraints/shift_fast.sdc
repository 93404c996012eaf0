# Fast grade, scan shift: the core clock at 1.4256 GHz (701.46 ps), for 1080p
# at 72 Hz (a 178.2 MHz pixel clock at eight core cycles a pixel). Every
# other constraint is the standard part's, read from shift.sdc.
set ::fast_grade_period 701.46
source [file join [file dirname [info script]] shift.sdc]
