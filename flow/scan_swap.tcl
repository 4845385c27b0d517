# -----------------------------------------------------------------------------
# scan_swap.tcl : plain flops to scan flops
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

read_kit
read_db $level_dir/1_floorplan.odb

set db    [ord::get_db]
set block [ord::get_db_block]

set scan_twin {}
foreach from [setting SCAN_FROM] to [setting SCAN_TO] { dict set scan_twin $from $to }

set enable_net [$block findNet [setting SCAN_ENABLE]]
if {$enable_net eq "NULL"} { error "scan_swap: no net [setting SCAN_ENABLE]" }

# -----------------------------------------------------------------------------
# Swap
# -----------------------------------------------------------------------------
# The scan twin has two more pins, so the master can't be swapped in place: each
# flop is rebuilt under its own name with the same clock, data and output nets.
# Scan data inputs stay open until the chains are stitched after placement.
# Chain stages are plain flops in series with a chain at its port, which carry
# the chain's data through their D pins: a scan twin would cut the chain.
proc is_stage {name patterns} {
    foreach pattern $patterns {
        if {$pattern ne "none" && [string match $pattern $name]} { return 1 }
    }
    return 0
}

set swapped 0
set kept    {}
set staged  0
set stages  [setting SCAN_STAGES none]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^([A-Za-z0-9]+)_ASAP7_75t_(\w+)$} [$master getName] -> base flavour]} continue
    if {[is_stage [$inst getName] $stages]} {
        incr staged
        continue
    }
    if {![dict exists $scan_twin $base]} {
        if {[string match DFF* $base] || [string match SDF* $base]} { lappend kept [$master getName] }
        continue
    }
    set twin [$db findMaster [dict get $scan_twin $base]_ASAP7_75t_$flavour]
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        set net [[$inst findITerm $pin] getNet]
        dict set nets $pin $net
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
    }
    [$scan findITerm SE] connect $enable_net
    incr swapped
}

puts "scan_swap: $swapped flops swapped to scan flops, $staged chain stages kept plain"
set kept_counts {}
foreach master $kept { dict incr kept_counts $master }
dict for {master count} $kept_counts { puts "scan_swap: $count of $master kept without scan" }
write_metrics scan [list swapped $swapped kept [llength $kept] stages $staged]

save_stage 2_scan
