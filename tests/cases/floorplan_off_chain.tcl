# Two neighbouring scan flops in mid-chain are taken off it. The chain goes
# round them and keeps its polarity, so only the coverage rule must break.
set block [ord::get_db_block]

proc next_scan_flop {inst} {
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
        return ""
    }
    foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[$load getMaster] getName]]} {
            return $load
        }
    }
    return ""
}

set scan_flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend scan_flops $inst
    }
}

set first ""
foreach inst [lrange $scan_flops [expr {[llength $scan_flops] / 2}] end] {
    set second [next_scan_flop $inst]
    if {$second eq "" || $second eq $inst} {
        continue
    }
    set after [next_scan_flop $second]
    set source [[$inst findITerm SI] getNet]
    if {$after eq "" || $after eq $inst || $source eq "NULL"} {
        continue
    }
    set first $inst
    break
}
if {$first eq ""} {
    error "floorplan_off_chain: no two neighbouring scan flops found"
}

[$first findITerm SI] disconnect
[$after findITerm SI] disconnect
[$after findITerm SI] connect $source
puts "floorplan_off_chain: [$first getName] and [$second getName] taken off their chain"
