set corners {slow fast}
set clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
read_stage route

set block [ord::get_db_block]

# PARASITICS
# Extraction in this session would drop the router's patches, so the ECO
# reads the routed stage's own extraction, or the sign-off run's if given.
if {[info exists ::env(ECO_SPEF)]} {
    set spef $::env(ECO_SPEF)
} else {
    set spef $build_dir/route.spef
}
read_spef $spef

# PLACEMENT BEFORE THE ECO
remove_fillers
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# REPAIR
global_route -start_incremental
repair_design_free
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
unset_dont_use [get_lib_cells */HB*]
repair_timing -hold -hold_margin $eco_hold_margin
set_dont_use [get_lib_cells */HB*]

# LEGALIZATION
# Cells that the repair left alone are locked, so that only new and resized
# cells move.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED"
        && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

puts "eco: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added"

# FILL
# As in the routed stage, fill goes in before the router runs.
filler_placement $filler_cells
global_connect
check_placement

# TOUCHED NETS
# Every net on a new, resized or moved cell loses its wires and is routed
# again. Nets of removed cells are among them, through the cells that now
# drive or load them.
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]
        && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt

# DETAILED ROUTE
detailed_route -output_drc $report_dir/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
    -verbose 1
check_antennas -report_file $report_dir/eco_antennas.rpt

write_stage eco

# EXTRACTION
extract_stage $build_dir/eco.spef
report_stage eco
