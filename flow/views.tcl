# The session keeps the thread count of its command line, which the
# settings would raise to the flow's own.
set view_threads [thread_count]
source [file join [file dirname [info script]] setup.tcl]
set_thread_count $view_threads

read_db $build_dir/final.odb
set block [ord::get_db_block]

set view_dir $build_dir/views
file mkdir $view_dir

# NETLISTS
# One without fill, decap and tap cells for timing and simulation, and one
# with them and their supplies for LVS at the next level.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $view_dir/$design.v
write_verilog -include_pwr_gnd $view_dir/${design}_lvs.v

# PARASITICS
# The kit has one set of extraction rules, so both corners get the same file.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $view_dir/${design}_slow.spef
file copy -force $view_dir/${design}_slow.spef $view_dir/${design}_fast.spef

# ABSTRACT
# The writer gives the supply pins only their M9 straps and blocks M8 and M9
# over the whole die. The SoC grid lands on both layers, so the pins take
# every M8 and M9 strap as drawn and those two layers carry no obstruction.
write_abstract_lef -bloat_occupied_layers $view_dir/$design.abstract.lef

set grid_layers {M8 M9}
set dbu [$block getDbUnitsPerMicron]
set grid {}
foreach name {VDD VSS} {
    foreach layer $grid_layers {
        dict set grid $name $layer {}
    }
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                continue
            }
            set layer [[$box getTechLayer] getName]
            if {$layer ni $grid_layers} {
                continue
            }
            set rect [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
                format %.3f [expr {double($value) / $dbu}]
            }]
            dict set grid $name $layer [linsert [dict get $grid $name $layer] end $rect]
        }
    }
}

set input [open $view_dir/$design.abstract.lef r]
set lines [split [string trimright [read $input] \n] \n]
close $input

set output [open $view_dir/$design.lef w]
set pin ""
set in_obs 0
set skip 0
foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    set first [lindex $words 0]
    if {$first eq "PIN"} {
        set pin [lindex $words 1]
    } elseif {$first eq "OBS"} {
        set in_obs 1
    } elseif {$in_obs && $first eq "END" && [llength $words] == 1} {
        set in_obs 0
        set skip 0
    }

    # Supply pins: the writer's port gives way to the grid's shapes
    if {[dict exists $grid $pin]} {
        if {$first eq "PORT"} {
            puts $output $line
            dict for {layer rects} [dict get $grid $pin] {
                if {[llength $rects]} {
                    puts $output "      LAYER $layer ;"
                }
                foreach rect $rects {
                    puts $output "        RECT  [join $rect] ;"
                }
            }
            set skip 1
            continue
        }
        if {$first eq "END"} {
            set skip 0
            if {[lindex $words 1] eq $pin} {
                set pin ""
            }
        }
        if {$skip} {
            continue
        }
    }

    # Obstructions: M8 and M9 stay free for the grid
    if {$in_obs && $first eq "LAYER"} {
        set skip [expr {[lindex $words 1] in $grid_layers}]
    }
    if {$in_obs && $skip} {
        continue
    }
    puts $output $line
}
close $output
file delete $view_dir/$design.abstract.lef
