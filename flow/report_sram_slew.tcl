# -----------------------------------------------------------------------------
# report_sram_slew.tcl : input transition at every SRAM pin
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

set corner [setting SLEW_CORNER]
switch $corner {
    SS { set libs [setting SLOW_LIB_FILES] }
    TT { set libs [setting TYPICAL_LIB_FILES] }
    FF { set libs [setting FAST_LIB_FILES] }
    default { error "report_sram_slew: unknown corner $corner" }
}

read_lef [setting TECH_LEF]
foreach lef [setting SC_LEFS] { read_lef $lef }
foreach lef [setting MACRO_LEFS] { read_lef $lef }
foreach lib [concat $libs [setting SLEW_MACRO_LIB_FILES]] { read_liberty $lib }
read_db [setting SLEW_DB]

# The layout's flow mode holds no input constant, so every arc into an SRAM pin
# sets its transition, as in the layout's own repair.
set mode flow
set ::env(SIGNOFF_MODE) $mode
read_sdc [setting SDC_FILE]
set_propagated_clock [all_clocks]
read_spef [setting SLEW_SPEF]

# The SRAM's view counts time in ns and the cells in ps. The cells are read
# first, so the timer reports in ps, which the list states.
if {[sta::unit_scale time] != 1e-12} { error "report_sram_slew: the timer does not report in ps" }

# -----------------------------------------------------------------------------
# Every input pin of every SRAM
# -----------------------------------------------------------------------------
set srams {}
foreach cell [get_cells -filter "ref_name == fakeram_256x128" *] {
    dict set srams [get_full_name $cell] $cell
}
if {![dict size $srams]} { error "report_sram_slew: no fakeram_256x128 instance" }

# The timer gives an SRAM pin's transition between the SRAM view's 20% and 80%
# thresholds, on which its tables are indexed. That is three quarters of the
# 10-90% figure that the cells and the SDC's limit use for the same edge.
# A pin's wire is its net's extracted capacitance in fF, and 0 where the SPEF
# does not reach the pin.
set scene [sta::cmd_corner]
set out [open [setting SLEW_OUT] w]
puts $out "# sram_slew corner $corner mode $mode units ps db [setting SLEW_DB] spef [setting SLEW_SPEF]"
foreach name [lsort -dictionary [dict keys $srams]] {
    foreach pin [get_pins -of_objects [dict get $srams $name] -filter "direction == input"] {
        set net [get_nets -quiet -of_objects $pin]
        set wire 0.0
        set driver -
        if {$net ne ""} {
            if {[sta::parasitics_annotated $pin $scene]} {
                set wire [expr {[$net wire_capacitance $scene max] * 1e15}]
            }
            set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
            if {[llength $drivers]} { set driver [get_full_name [lindex $drivers 0]] }
        }
        puts $out [join [list $name [get_property $pin lib_pin_name] \
            [format %.2f [get_property $pin slew_max_rise]] [format %.2f [get_property $pin slew_max_fall]] \
            [format %.2f $wire] $driver] "\t"]
    }
}
close $out
puts "report_sram_slew: $corner written to [setting SLEW_OUT]"
