# ==============================================================================
# scan_swap.tcl    Swap of every flop for its scan twin
# ==============================================================================

set stage_input $::env(FLOW_BUILD)/1_floorplan.odb
source flow/load.tcl

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "no net scan_en"
}

# A new instance of the twin takes over the nets and the name of the flop.
# SCD stays open until the chains are stitched after global placement.
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $scan_twins $master_name]} continue
    set name [$inst getName]
    set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master_name]] ${name}__scan]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
        [$twin findITerm [[$iterm getMTerm] getName]] connect $net
    }
    odb::dbInst_destroy $inst
    $twin rename $name
    [$twin findITerm SCE] connect $scan_enable
    incr swapped
}
puts "Scan: $swapped flops swapped"

# Clock gates from synthesis come with the test enable tied low. In shift
# every gate must pass the clock, so each test enable joins scan_en, and a
# tie cell left without loads goes.
set joined 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $clock_gate_master} continue
    set test_enable [$inst findITerm SCE]
    set net [$test_enable getNet]
    if {$net eq $scan_enable} continue
    $test_enable disconnect
    $test_enable connect $scan_enable
    incr joined
    if {$net eq "NULL"} continue
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] } else { incr loads }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
        foreach driver $drivers { odb::dbInst_destroy $driver }
        odb::dbNet_destroy $net
    }
}
puts "Scan: $joined clock gate test enables joined to scan_en"

# Any flop left without a twin would break a chain
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[$master isSequential] && [$master getName] ni [concat [dict values $scan_twins] $clock_gate_master]} {
        error "[$inst getName] ([$master getName]) has no scan twin"
    }
}

global_connect
check_supplies 0

write_db  $build_dir/2_scan_swap.odb
write_def $build_dir/2_scan_swap.def
