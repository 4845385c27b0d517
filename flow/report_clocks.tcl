# -----------------------------------------------------------------------------
# report_clocks.tcl : SRAM and port register clock arrivals at the top
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] clock_report.tcl]

set corner [setting CLOCKS_CORNER]
set clock  clk

switch $corner {
    SS { set libs [setting SLOW_LIB_FILES] }
    TT { set libs [setting TYPICAL_LIB_FILES] }
    FF { set libs [setting FAST_LIB_FILES] }
    default { error "report_clocks: unknown corner $corner" }
}
foreach lib [concat $libs [setting CLOCKS_MACRO_LIB_FILES]] { read_liberty $lib }
read_db [setting CLOCKS_DB]

# Only the clocks matter here, so the SDC is read as before the tree and the
# port budgets keep their ideal reference.
set ::env(SIGNOFF_MODE) func
read_sdc [setting SDC_FILE]
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------
set spef [setting CLOCKS_SPEF none]
if {[file exists $spef]} {
    read_spef $spef
    set wires "extracted ([file tail $spef])"
} else {
    source [setting RC_FILE]
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set wires "estimated from placement"
}

# -----------------------------------------------------------------------------
# Register clock arrivals
# -----------------------------------------------------------------------------
# Arrivals are taken midway between early and late, as the port budgets'
# mean clock arrival is.
proc midway {pin} {
    set late  [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    foreach value [list $late $early] {
        if {![string is double -strict $value] || abs($value) > 1e20} {
            error "report_clocks: no clock arrival at [get_full_name $pin]"
        }
    }
    expr {($late + $early) / 2.0}
}

proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }

set registers {}
foreach pin [all_registers -clock $clock -clock_pins] {
    dict set registers [get_full_name [$pin instance]] [midway $pin]
}
set register_mean [mean [dict values $registers]]

set file [open $report_dir/clocks_$corner.rpt w]
puts $file "Clock arrivals of $clock at the top, corner $corner, wires $wires"
puts $file "Times in ps from the $clock port, midway between early and late arrival."
puts $file [format "Mean over %d registers: %.1f" [dict size $registers] $register_mean]

# -----------------------------------------------------------------------------
# SRAM clock pins against their read registers
# -----------------------------------------------------------------------------
# The lead is the read registers' mean arrival less the SRAM's own, so a
# positive lead clocks the SRAM first.
set sram_pin [setting SRAM_CLOCK_PIN clk]
set srams {}
foreach master [setting SRAM_MASTERS fakeram_256x128] {
    lappend srams {*}[get_cells -quiet -filter "ref_name == $master" *]
}
if {![llength $srams]} { error "report_clocks: no SRAM instance found" }

puts $file "\nSRAM clock pins against the registers that capture their read data"
puts $file [format "%-40s %10s %10s %10s %10s" SRAM "Clock pin" Registers "Reg mean" Lead]
set leads {}
foreach sram [lsort -dictionary [lmap cell $srams { get_full_name $cell }]] {
    set arrival [midway [get_pins $sram/$sram_pin]]
    set ends [get_fanout -from [get_pins $sram/rd_out*] -endpoints_only -flat]
    set readers [registers_among $ends $registers]
    if {![dict size $readers]} { error "report_clocks: no register captures the read data of $sram" }
    set reader_mean [mean [dict values $readers]]
    lappend leads [expr {$reader_mean - $arrival}]
    puts $file [format "%-40s %10.1f %10d %10.1f %10.1f" $sram $arrival [dict size $readers] \
        $reader_mean [lindex $leads end]]
}
puts $file [format "Lead over %d SRAMs: least %.1f, mean %.1f, most %.1f" [llength $leads] \
    [tcl::mathfunc::min {*}$leads] [mean $leads] [tcl::mathfunc::max {*}$leads]]

# -----------------------------------------------------------------------------
# Port registers
# -----------------------------------------------------------------------------
set port_registers [port_registers $registers]
set all_ports [dict merge {*}[dict values $port_registers]]
set port_mean [mean [dict values $all_ports]]

puts $file [format "\nRegisters on port paths, offsets from the mean of all port registers (%.1f)" $port_mean]
puts $file "and from the mean of all registers"
puts $file [format "%-8s %10s %10s %10s %10s %10s %10s" Ports Registers Earliest Latest Mean "Port mean" "All mean"]
dict set port_registers all $all_ports
dict for {group found} $port_registers {
    set values [dict values $found]
    set low  [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set from_ports [expr {max(abs($high - $port_mean), abs($low - $port_mean))}]
    set from_all   [expr {max(abs($high - $register_mean), abs($low - $register_mean))}]
    puts $file [format "%-8s %10d %10.1f %10.1f %10.1f %10.1f %10.1f" $group [dict size $found] \
        $low $high [mean $values] $from_ports $from_all]
}
close $file
puts "report_clocks: $corner written"
