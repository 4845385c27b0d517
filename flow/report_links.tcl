# -----------------------------------------------------------------------------
# report_links.tcl : worst crossbar, tile and reduction paths
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

set corner [setting LINKS_CORNER]
switch $corner {
    SS { set libs [setting SLOW_LIB_FILES] }
    TT { set libs [setting TYPICAL_LIB_FILES] }
    FF { set libs [setting FAST_LIB_FILES] }
    default { error "report_links: unknown corner $corner" }
}

read_lef [setting TECH_LEF]
foreach lef [setting SC_LEFS] { read_lef $lef }
foreach lef [setting MACRO_LEFS] { read_lef $lef }
foreach lib [concat $libs [setting LINKS_MACRO_LIB_FILES]] { read_liberty $lib }
read_db [setting LINKS_DB]

set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc [setting SDC_FILE]
set_propagated_clock [all_clocks]
read_spef [setting LINKS_SPEF]

# -----------------------------------------------------------------------------
# Path classes
# -----------------------------------------------------------------------------
set srams [get_cells -filter "ref_name == fakeram_256x128" *]
set classes [list \
    bank_read       [list -from [get_pins -of_objects $srams -filter "direction == output"]] \
    crossbar_select [list -to [get_pins {u_crossbar.g_select*points_q*/D}]] \
    column_register [list -to [get_pins {u_crossbar.g_column_out*points_out*/D}]] \
    column_to_tile  [list -through [get_pins {u_tile*/seg_points*}]] \
    ray_broadcast   [list -through [get_pins {u_tile*/seg_ray*}]] \
    tile_result     [list -from [get_pins {u_tile*/res_data*}]] \
    table_write     [list -to [get_pins {u_reduction.g_slot*entry_q*/D}]] \
    hit_port        [list -to [get_ports {hit_data* hit_valid}]]]

proc picoseconds {value} { format %.1f $value }

# Clock arrival at the launching instance's clock pin, if it has one
proc launch_clock {pin} {
    set inst [$pin instance]
    if {$inst eq ""} { return 0.0 }
    foreach clock_pin [get_pins -of_objects $inst] {
        if {[get_property $clock_pin is_clock]} { return [get_property $clock_pin arrival_max_rise] }
    }
    return 0.0
}

# -----------------------------------------------------------------------------
# Worst path of each class
# -----------------------------------------------------------------------------
# Times are in the libraries' ps. Delays split by arc: from an input pin to an output pin of one instance is
# cell delay, from an output pin to the next input pin is wire delay.
set out [open [setting LINKS_OUT] w]
puts $out "# report_links corner $corner db [setting LINKS_DB] spef [setting LINKS_SPEF]"
foreach {name arguments} $classes {
    set paths [find_timing_paths {*}$arguments -path_delay max -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} { error "report_links: no path in class $name" }
    set path   [lindex $paths 0]
    set points [get_property $path points]
    set first  [get_property [lindex $points 0] pin]
    set launch [expr {[get_property [lindex $points 0] arrival] - [launch_clock $first]}]
    set cell 0.0
    set wire 0.0
    set nets {}
    for {set i 1} {$i < [llength $points]} {incr i} {
        set from [get_property [lindex $points [expr {$i - 1}]] pin]
        set to   [get_property [lindex $points $i] pin]
        set step [expr {[get_property [lindex $points $i] arrival] - [get_property [lindex $points [expr {$i - 1}]] arrival]}]
        if {[get_property $from direction] eq "output" || [$from is_top_level_port]} {
            set wire [expr {$wire + $step}]
            lappend nets [get_full_name [get_nets -of_objects $from]]
        } else {
            set cell [expr {$cell + $step}]
        }
    }
    puts $out [join [list path $name [picoseconds [get_property $path slack]] [picoseconds $launch] \
                         [picoseconds $cell] [picoseconds $wire] [get_full_name $first] \
                         [get_full_name [get_property [lindex $points end] pin]]] "\t"]
    foreach net $nets { puts $out [join [list net $name $net] "\t"] }
}
close $out
puts "report_links: $corner written to [setting LINKS_OUT]"
