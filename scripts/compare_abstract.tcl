lassign $argv new_lef reference_lef

proc fail {message} {
    puts "abstract-compare: FAIL $message"
    exit 1
}

# Macro header and pins of the one macro in a LEF file, as a dict. Shapes
# are kept as {layer kind coordinates} with coordinates in um to 0.1 nm.
# Obstructions are read past and not compared.
proc read_abstract {file} {
    if {![file exists $file]} {
        fail "$file is missing"
    }
    set input [open $file r]
    set lines [split [read $input] \n]
    close $input

    set abstract [dict create macro "" class "" origin {0.0000 0.0000} size "" foreign "" pins {}]
    set pin ""
    set layer ""
    set in_macro 0
    set in_obs 0
    set number 0
    foreach line $lines {
        incr number
        set words [regexp -all -inline {[^\s;]+} $line]
        set first [lindex $words 0]
        if {![llength $words] || [string match #* $first]} {
            continue
        }
        set where "$file line $number"

        # Outside the macro: header and units
        if {!$in_macro} {
            if {$first eq "MACRO"} {
                if {[dict get $abstract macro] ne ""} {
                    fail "$where: a second macro"
                }
                dict set abstract macro [lindex $words 1]
                set in_macro 1
            }
            continue
        }

        # Obstructions are skipped to their end
        if {$in_obs} {
            if {$first eq "END" && [llength $words] == 1} {
                set in_obs 0
            }
            continue
        }

        # Inside a pin
        if {$pin ne ""} {
            switch -- $first {
                DIRECTION - USE - SHAPE {
                    dict set abstract pins $pin [string tolower $first] [lrange $words 1 end]
                }
                PORT {
                    set layer ""
                }
                LAYER {
                    set layer [lindex $words 1]
                }
                RECT - POLYGON {
                    if {$layer eq ""} {
                        fail "$where: $first before any LAYER"
                    }
                    set coordinates [lrange $words 1 end]
                    if {[lindex $coordinates 0] eq "MASK"} {
                        set coordinates [lrange $coordinates 2 end]
                    }
                    set values {}
                    foreach value $coordinates {
                        if {![string is double -strict $value]} {
                            fail "$where: unreadable coordinate $value"
                        }
                        lappend values [format %.4f $value]
                    }
                    set shapes [dict get $abstract pins $pin shapes]
                    dict set abstract pins $pin shapes [linsert $shapes end [list $layer $first $values]]
                }
                END {
                    if {[llength $words] == 2} {
                        if {[lindex $words 1] ne $pin} {
                            fail "$where: END [lindex $words 1] inside pin $pin"
                        }
                        set pin ""
                    }
                }
                default {
                    fail "$where: unexpected statement in pin $pin: [string trim $line]"
                }
            }
            continue
        }

        # Macro level
        switch -- $first {
            CLASS {
                dict set abstract class [lrange $words 1 end]
            }
            FOREIGN {
                dict set abstract foreign [lrange $words 1 end]
            }
            ORIGIN {
                dict set abstract origin [lmap value [lrange $words 1 2] {format %.4f $value}]
            }
            SIZE {
                if {[llength $words] != 4 || [lindex $words 2] ne "BY"} {
                    fail "$where: unreadable SIZE"
                }
                dict set abstract size [lmap value [lrange $words 1 end] {
                    expr {$value eq "BY" ? $value : [format %.4f $value]}
                }]
            }
            SYMMETRY - SITE {
                dict set abstract [string tolower $first] [lrange $words 1 end]
            }
            PIN {
                set pin [lindex $words 1]
                if {[dict exists $abstract pins $pin]} {
                    fail "$where: pin $pin appears twice"
                }
                dict set abstract pins $pin [dict create direction "" use "" shape "" shapes {}]
            }
            OBS {
                set in_obs 1
            }
            END {
                if {[lindex $words 1] ne [dict get $abstract macro]} {
                    fail "$where: END [lindex $words 1] inside macro [dict get $abstract macro]"
                }
                set in_macro 0
            }
            default {
                fail "$where: unexpected statement in the macro: [string trim $line]"
            }
        }
    }
    if {[dict get $abstract macro] eq "" || $in_macro || $pin ne ""} {
        fail "$file ends before its macro is complete"
    }
    if {[dict get $abstract size] eq "" || ![dict size [dict get $abstract pins]]} {
        fail "$file has no SIZE or no pin"
    }
    return $abstract
}

set new [read_abstract $new_lef]
set reference [read_abstract $reference_lef]
set new_pins [dict get $new pins]
set reference_pins [dict get $reference pins]
puts "abstract-compare: $new_lef against $reference_lef"
puts "abstract-compare: [dict get $new macro], size [dict get $new size] against [dict get $reference size],\
    [dict size $new_pins] pins against [dict size $reference_pins]"

# OUTLINE
set differences {}
foreach field {macro class foreign origin size} {
    if {[dict get $new $field] ne [dict get $reference $field]} {
        lappend differences "$field [dict get $new $field], release reference [dict get $reference $field]"
    }
}

# PIN NAMES AND ORDER
set new_names [dict keys $new_pins]
set reference_names [dict keys $reference_pins]
set common {}
foreach name $new_names {
    if {$name in $reference_names} {
        lappend common $name
    } else {
        lappend differences "pin $name is new"
    }
}
set reference_common {}
foreach name $reference_names {
    if {$name in $new_names} {
        lappend reference_common $name
    } else {
        lappend differences "pin $name is missing"
    }
}
foreach name $common other $reference_common {
    if {$name ne $other} {
        lappend differences "pin order differs from $name on (the reference has $other there)"
        break
    }
}

# PIN PROPERTIES AND SHAPES
foreach name $common {
    set pin [dict get $new_pins $name]
    set other [dict get $reference_pins $name]
    foreach field {direction use shape} {
        if {[dict get $pin $field] ne [dict get $other $field]} {
            lappend differences "pin $name $field '[dict get $pin $field]', reference '[dict get $other $field]'"
        }
    }
    set shapes [lsort [dict get $pin shapes]]
    set other_shapes [lsort [dict get $other shapes]]
    if {$shapes ne $other_shapes} {
        set only_new {}
        foreach shape $shapes {
            if {$shape ni $other_shapes} {
                lappend only_new $shape
            }
        }
        set only_reference {}
        foreach shape $other_shapes {
            if {$shape ni $shapes} {
                lappend only_reference $shape
            }
        }
        lappend differences "pin $name shapes differ: new [lrange $only_new 0 1], reference [lrange $only_reference 0 1]\
            ([llength $only_new] and [llength $only_reference] shapes of their own)"
    }
}

foreach difference $differences {
    puts "abstract-compare: FAIL $difference"
}
if {[llength $differences]} {
    exit 1
}
puts "abstract-compare: PASS, outline, [llength $common] pins in the same order, their directions, uses and\
    [tcl::mathop::+ {*}[lmap name $common {llength [dict get $new_pins $name shapes]}]] shapes equal"
