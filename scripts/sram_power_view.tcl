lassign $argv source target
set input [open $source r]
set text [read $input]
close $input

# INTERNAL POWER GROUPS
# The specification's figures (1.5 mW per 2048x39, 4 mW per 64x256) carry the
# whole SRAM power for power and drop, and the kit's view would add 1.345 pJ
# on every clock edge on top of them. The copy keeps the timing and states no
# power of its own.
set kept {}
set position 0
set removed 0
while {[regexp -indices -start $position {internal_power\s*\(\s*\)\s*\{} $text match]} {
    lassign $match start open_end
    set depth 1
    set index [expr {$open_end + 1}]
    while {$depth > 0} {
        set char [string index $text $index]
        if {$char eq ""} {
            error "sram_power_view: unbalanced braces after offset $start in $source"
        }
        if {$char eq "\{"} {
            incr depth
        } elseif {$char eq "\}"} {
            incr depth -1
        }
        incr index
    }
    append kept [string range $text $position [expr {$start - 1}]]
    set position $index
    incr removed
}
append kept [string range $text $position end]

# LEAKAGE
set leakage [regsub -all {cell_leakage_power\s*:\s*[-0-9.eE+]+\s*;} $kept {cell_leakage_power : 0.0 ;} kept]

if {$removed == 0 || $leakage == 0} {
    error "sram_power_view: $source has $removed internal power groups and $leakage leakage values, expected some of each"
}
file mkdir [file dirname $target]
set output [open $target w]
puts -nonewline $output $kept
close $output
puts "sram_power_view: $target without $removed internal power groups, leakage set to 0"
