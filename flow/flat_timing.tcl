# -----------------------------------------------------------------------------
# flat_timing.tcl : flat timing of chu and its tiles
# -----------------------------------------------------------------------------
# One session times one mode at one corner, since several corners loaded
# together mix their clock latencies.

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] clock_report.tcl]

set mode    [setting SIGNOFF_MODE]
set corner  [setting FLAT_CORNER]
set stage   [setting FLAT_STAGE final]
set session flat_${mode}_$corner
set clock   clk
set top     chu
set tile    chu_tile

# -----------------------------------------------------------------------------
# Libraries of the corner
# -----------------------------------------------------------------------------
switch $corner {
    SS { set libs [setting SLOW_LIB_FILES] }
    TT { set libs [setting TYPICAL_LIB_FILES] }
    FF { set libs [setting FAST_LIB_FILES] }
    default { error "flat_timing: unknown corner $corner" }
}
foreach lib $libs { read_liberty $lib }
foreach lib [setting FLAT_MACRO_LIB_FILES] { read_liberty $lib }

# -----------------------------------------------------------------------------
# Netlists of both levels
# -----------------------------------------------------------------------------
# No tile view is read, so each tile instance links to the tile's own netlist.
read_verilog [setting FLAT_TILE_NETLIST]
read_verilog [setting FLAT_TOP_NETLIST]
link_design $top

set tiles [lsort -dictionary [lmap cell [get_cells -filter "ref_name == $tile"] { get_full_name $cell }]]
if {![llength $tiles]} { error "flat_timing: $top holds no instance of $tile" }

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------
# The placed stage is for development only: its netlists have no clock tree
# and are timed without wires, so its figures say nothing of the design.
if {$stage eq "final"} {
    set parasitics spef
    read_spef [setting FLAT_TOP_SPEF]
    foreach name $tiles { read_spef -path $name [setting FLAT_TILE_SPEF] }
} elseif {$stage eq "place"} {
    set parasitics none
} else {
    error "flat_timing: unknown stage $stage"
}

# Drivers without parasitics count only where their net has a load, since the
# SRAMs' unused read bits and buffers with an open output have none.
proc unannotated_loaded {} {
    with_output_to_variable text { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
        error "flat_timing: unread annotation report"
    }
    set loaded 0
    foreach line [split $text \n] {
        if {![regexp {^ (\S+)$} $line -> name]} continue
        set net [get_nets -quiet -of_objects [get_pins $name]]
        if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
            incr loaded
        }
    }
    return [list $loaded $partial]
}

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------
# The routed netlists hold the clock tree, so the port budgets count from the
# mean clock arrival at the registers, as at sign-off.
if {$stage eq "final"} { set ::clock_tree_built 1 }
read_sdc [setting SDC_FILE]
set_propagated_clock [all_clocks]

# Port paths are left to sign-off, which holds them to their budgets from the
# mean arrival at the top's own registers; here that mean would be taken over
# both levels. Flat timing judges the paths between registers.
set_false_path -from [all_inputs -no_clocks]
set_false_path -to [all_outputs]

# -----------------------------------------------------------------------------
# Slack and worst paths
# -----------------------------------------------------------------------------
set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns  [sta::worst_slack -min]
set hold_tns  [sta::total_negative_slack -min]

report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $report_dir/${session}_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $report_dir/${session}_hold.rpt

# -----------------------------------------------------------------------------
# Clock insertion over both levels
# -----------------------------------------------------------------------------
# The largest insertion is the latest late arrival, derate included, and the
# smallest the earliest early one. Skew is the spread of the late arrivals, so
# that the derate does not count as skew.
proc known {value} { expr {[string is double -strict $value] && abs($value) < 1e20} }

set groups [concat top $tiles]
foreach group $groups {
    dict set count    $group 0
    dict set earliest $group 1e30
    dict set latest   $group -1e30
    dict set late_min $group 1e30
}
# The SRAMs count as registers to the timer, but they are no flops and the
# targets leave them out.
set macros [setting SRAM_MASTERS fakeram_256x128]
set macro_pins 0
set macro_arrivals {}
set unclocked 0
set sinks {}
set register_arrivals {}
set late_by_group {}
foreach pin [all_registers -clock $clock -clock_pins] {
    set late  [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![known $late] || ![known $early]} {
        incr unclocked
        continue
    }
    if {[get_property [$pin instance] ref_name] in $macros} {
        incr macro_pins
        lappend macro_arrivals $late
        continue
    }
    set name [get_full_name $pin]
    dict set register_arrivals [get_full_name [$pin instance]] $late
    set group [lindex [split $name /] 0]
    if {$group ni $tiles} { set group top }
    dict incr count $group
    dict lappend late_by_group $group $late
    if {$early < [dict get $earliest $group]} { dict set earliest $group $early }
    if {$late > [dict get $latest $group]}    { dict set latest $group $late }
    if {$late < [dict get $late_min $group]}  { dict set late_min $group $late }
    lappend sinks [list $late $name]
}
foreach group $groups {
    if {[dict get $count $group] == 0} { error "flat_timing: no register of $group has a $clock arrival" }
}

proc extreme {values pick} { tcl::mathfunc::$pick {*}$values }
set clock_pins     [llength $sinks]
set insertion_max  [extreme [dict values $latest] max]
set insertion_min  [extreme [dict values $earliest] min]
set skew           [expr {$insertion_max - [extreme [dict values $late_min] min]}]
set tile_latest    [extreme [lmap group $tiles { dict get $latest $group }] max]
set tile_earliest  [extreme [lmap group $tiles { dict get $earliest $group }] min]

# Arrival at each tile's clock pin, where the top's tree hands over
set tile_pins {}
foreach name $tiles {
    set late [get_property [get_pins $name/$clock] arrival_max_rise]
    if {![known $late]} { error "flat_timing: no clock arrival at $name/$clock" }
    dict set tile_pins $name $late
}

# -----------------------------------------------------------------------------
# Clock report
# -----------------------------------------------------------------------------
set file [open $report_dir/${session}_clock.rpt w]
puts $file "Flat clock insertion of $clock, mode $mode, corner $corner"
if {$parasitics eq "none"} {
    puts $file "Development run: placed netlists without clock tree or parasitics, not a figure of the design"
} else {
    puts $file "Routed netlists with the extracted parasitics of both levels"
}
puts $file "Arrivals in ps from the $clock port. Latest is the late arrival with its derate,"
puts $file "earliest the early one, and skew the spread of the late arrivals."
puts $file ""
puts $file [format "%-10s %10s %10s %10s %10s %10s" Level Registers Earliest Latest Skew "Clock pin"]
foreach group $groups {
    set pin_late [expr {[dict exists $tile_pins $group] ? [format %.1f [dict get $tile_pins $group]] : "-"}]
    puts $file [format "%-10s %10d %10.1f %10.1f %10.1f %10s" $group [dict get $count $group] \
        [dict get $earliest $group] [dict get $latest $group] \
        [expr {[dict get $latest $group] - [dict get $late_min $group]}] $pin_late]
}
puts $file [format "%-10s %10d %10.1f %10.1f %10.1f" all $clock_pins $insertion_min $insertion_max $skew]
puts $file [format "%-10s %10d" unclocked $unclocked]
puts $file [format "%-10s %10d (left out)" SRAM $macro_pins]

set ranked [lsort -real -index 0 $sinks]
puts $file "\nLatest register clock pins"
foreach sink [lrange [lreverse $ranked] 0 9] { puts $file [format "  %10.1f  %s" {*}$sink] }
puts $file "\nEarliest register clock pins (late arrival)"
foreach sink [lrange $ranked 0 9] { puts $file [format "  %10.1f  %s" {*}$sink] }
puts $file ""
close $file

report_clock_latency -clock $clock -digits 1 >> $report_dir/${session}_clock.rpt
report_clock_skew -setup -clock $clock -digits 1 >> $report_dir/${session}_clock.rpt
report_clock_skew -hold -clock $clock -digits 1 >> $report_dir/${session}_clock.rpt

# -----------------------------------------------------------------------------
# Insertion by group
# -----------------------------------------------------------------------------
# Every figure here is a late arrival, so that a group's spread is its skew as
# above. make report-insertion reads this list.
proc insertion_row {file kind name values {clock_pin -}} {
    puts $file [join [list $kind $name [llength $values] $clock_pin \
        [format %.1f [extreme $values min]] [format %.1f [extreme $values max]]] \t]
}

set file [open $report_dir/${session}_insertion.tsv w]
puts $file "# flat_insertion mode $mode corner $corner stage $stage parasitics $parasitics tiles [llength $tiles]"
insertion_row $file top top [dict get $late_by_group top]
foreach name $tiles {
    insertion_row $file tile $name [dict get $late_by_group $name] [format %.1f [dict get $tile_pins $name]]
}
dict for {group found} [port_registers $register_arrivals] {
    insertion_row $file port $group [dict values $found]
}
if {[llength $macro_arrivals]} { insertion_row $file sram sram $macro_arrivals }
close $file

# -----------------------------------------------------------------------------
# Metrics
# -----------------------------------------------------------------------------
set figures [list \
    stage                $stage \
    parasitics           $parasitics \
    mode                 $mode \
    corner               $corner \
    setup_wns_ps         [format %.1f $setup_wns] \
    setup_tns_ps         [format %.1f $setup_tns] \
    hold_wns_ps          [format %.1f $hold_wns] \
    hold_tns_ps          [format %.1f $hold_tns] \
    clock_pins           $clock_pins \
    unclocked_pins       $unclocked \
    insertion_max_ps     [format %.1f $insertion_max] \
    insertion_min_ps     [format %.1f $insertion_min] \
    skew_ps              [format %.1f $skew] \
    top_insertion_max_ps [format %.1f [dict get $latest top]] \
    top_insertion_min_ps [format %.1f [dict get $earliest top]] \
    tile_insertion_max_ps [format %.1f $tile_latest] \
    tile_insertion_min_ps [format %.1f $tile_earliest] \
    tiles                [llength $tiles]]
foreach name $tiles { lappend figures ${name}_clk_ps [format %.1f [dict get $tile_pins $name]] }
if {$parasitics eq "spef"} {
    lassign [unannotated_loaded] loaded partial
    lappend figures unannotated_drivers $loaded partial_drivers $partial
}
write_metrics $session $figures
puts "flat_timing: $session setup [format %.1f $setup_wns] hold [format %.1f $hold_wns]\
      insertion [format %.1f $insertion_max] skew [format %.1f $skew] ps ($stage)"
