# Bad input for the leakage recovery: every cell on the twenty worst
# setup paths of the slow corner in mission mode, registers included, is put
# in RVT before the recovery starts. The recovery may only put back what it
# swapped itself, so the block misses the setup floor and the stage must fail
# without writing its database.
set damaged 0
foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
        set inst [get_cells -quiet -of_objects [get_property $point pin]]
        if {$inst eq ""} {
            continue
        }
        set master [get_property $inst ref_name]
        if {[regsub {_ASAP7_75t_(L|SL)$} $master _ASAP7_75t_R twin]} {
            set lib_cell [get_lib_cells -quiet */$twin]
            if {$lib_cell ne ""} {
                replace_cell $inst $lib_cell
                incr damaged
            }
        }
    }
}
puts "vt recovery damage: $damaged cells on the worst paths put in RVT"
