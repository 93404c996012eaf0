source [file join [file dirname [info script]] setup.tcl]
read_stage floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, straps up to M7, and the M8 and M9 mesh under the bumps.
# Each rail's M8 and M9 straps lie under its own bumps, so a bump lands on a
# crossing of two of its straps.
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach {layer values} [list M5 $m5_strap M6 $m6_strap M7 $m7_strap] {
    lassign $values width spacing pitch offset
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
lassign $bump_offset bump_x bump_y
set mesh_spacing [expr {$bump_pitch / 2 - $mesh_width}]
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $bump_pitch \
    -offset $bump_y -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $bump_pitch \
    -offset $bump_x -starts_with POWER

# The kit's rules want wider cut spacing than pdngen's default via arrays give
# above M6, so V6, V7 and V8 get an explicit cut pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM GRID
# M5 straps cross the SRAMs' horizontal M4 supply pins and meet the core's M6.
lassign $sram_strap width spacing pitch offset
define_pdn_grid -name sram -macro -cells $macro_masters -voltage_domains CORE \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid sram -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

# BUMPS
# Feed points for the drop analysis: five points on the M9 strap under each
# 16 um bump, VDD at the bump pitch from the first bump and VSS offset by half
# a pitch in both directions.
set sources [open $build_dir/power_sources.toml w]
foreach {net shift} [list VDD 0.0 VSS [expr {$bump_pitch / 2}]] {
    set points {}
    for {set x [expr {[$core xMin] / double($dbu) + $bump_x + $shift}]} {$x < [$core xMax] / double($dbu)} {set x [expr {$x + $bump_pitch}]} {
        for {set y [expr {[$core yMin] / double($dbu) + $bump_y + $shift}]} {$y < [$core yMax] / double($dbu)} {set y [expr {$y + $bump_pitch}]} {
            foreach dy {-7.2 -3.6 0.0 3.6 7.2} {
                set point_y [expr {$y + $dy}]
                if {$point_y > [$core yMin] / double($dbu) && $point_y < [$core yMax] / double($dbu)} {
                    lappend points [format {["M9", %.3f, %.3f]} $x $point_y]
                }
            }
        }
    }
    puts $sources "sources.$net = \[[join $points {, }]\]"
}
close $sources

write_stage pdn
