# ==============================================================================
# metal_antennas.tcl    Antenna repair of a metal-only ECO by bridges
# ==============================================================================

# Long new routes of a metal-only change can break the antenna rule, and no
# diode may be added. Metal bridges mend them, with every route held but
# those of the given nets and of the nets that route_held left free.
proc bridge_antennas {block names report_dir} {
    global antenna_cell antenna_margin
    set before [check_antennas]
    if {$before == 0} {
        puts "ECO: no antenna violation"
        return
    }
    set free [dict create]
    foreach name $names {
        dict set free $name 1
    }
    if {[file exists $report_dir/released.txt]} {
        set released [open $report_dir/released.txt]
        while {[gets $released name] >= 0} {
            dict set free [string map {\\ {}} $name] 1
        }
        close $released
    }
    file delete $report_dir/bridged.txt
    set held [hold_routed_nets $block {} $free 0 $report_dir/bridged.txt]
    repair_antennas $antenna_cell -jumper_only -ratio_margin $antenna_margin
    release_nets $held
    set after [check_antennas]
    puts "ECO: antenna violations $before before the bridges, $after after"
    if {$after > 0} {
        error "$after antenna violations left, which a metal-only change can't mend with a diode"
    }
}
