# -----------------------------------------------------------------------------
# handoff_check.tcl : hand-off views of one level read back
# -----------------------------------------------------------------------------
# Each result is one line 'check: VIEW KEY VALUE', between the view's begin
# and end lines, for scripts/check_handoff.py to judge.

source [file join [file dirname [info script]] common.tcl]

set session [setting HANDOFF_SESSION]
set views   [setting HANDOFF_VIEWS]
set top     [setting DESIGN_TOP]
set blocks  [setting HANDOFF_BLOCKS none]
if {$blocks eq "none"} { set blocks {} }

proc result {view key {value ""}} { puts "check: $view $key $value" }

# A view that fails to read gives an error line and leaves the others to run.
proc attempt {view script} {
    result $view begin
    if {[catch {uplevel 1 $script} message]} {
        result $view error [string map {"\n" " "} $message]
    }
    result $view end
}

# Kit, SRAM and block abstracts, which a level's netlist links to
proc read_context_lefs {} {
    read_lef [setting TECH_LEF]
    foreach lef [setting SC_LEFS] { read_lef $lef }
    foreach lef [setting HANDOFF_MACRO_LEFS none] { if {$lef ne "none"} { read_lef $lef } }
    foreach block $::blocks { read_lef $::views/lef/$block.lef }
}

# Slow corner views, which the netlists are timed with
proc read_context_libs {} {
    foreach lib [concat [setting SLOW_LIB_FILES] [setting HANDOFF_MACRO_LIBS none]] {
        if {$lib ne "none"} { read_liberty $lib }
    }
    foreach block $::blocks { read_liberty $::views/lib/${block}_SS.lib }
}

# -----------------------------------------------------------------------------
# LEF and Liberty
# -----------------------------------------------------------------------------
proc check_lef {view} {
    read_lef $::views/$view
    set master [[ord::get_db] findMaster $::top]
    if {$master eq "NULL"} { error "no macro $::top" }
    set signal 0
    set power  0
    set ground 0
    foreach mterm [$master getMTerms] {
        switch [$mterm getSigType] {
            POWER   { incr power }
            GROUND  { incr ground }
            default { incr signal }
        }
    }
    set layers {}
    foreach box [$master getObstructions] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} { lappend layers [$layer getName] }
    }
    result $view signal_pins $signal
    result $view power_pins $power
    result $view ground_pins $ground
    result $view blocked_layers [join [lsort -unique -dictionary $layers] ,]
}

# Pins and arcs as the timer lists them for the cell
proc check_lib {view corner} {
    read_liberty -corner $corner $::views/$view
    set name ${::top}_$corner/$::top
    if {[get_lib_cells -quiet $name] eq ""} { error "no cell $name" }
    with_output_to_variable text { report_lib_cell $name }
    set inputs {}
    set outputs {}
    set roles {}
    set from ""
    set to ""
    foreach line [split $text \n] {
        if {[regexp {^ (\S+) (input|output|inout)\M} $line -> pin direction]} {
            if {$direction eq "output"} { lappend outputs $pin } else { lappend inputs $pin }
        } elseif {[regexp {^ (\S+) -> (\S+)$} $line -> from to]} {
        } elseif {$from ne "" && [regexp {^  ([a-zA-Z].*)$} $line -> role]} {
            dict lappend roles $role [list $from $to]
            set from ""
        }
    }
    set setup {}
    set hold {}
    set driven {}
    set latency {}
    foreach {role arcs} $roles {
        foreach arc $arcs {
            lassign $arc from to
            switch -- $role {
                setup                 { lappend setup $to }
                hold                  { lappend hold $to }
                "Reg Clk to Q"        { lappend driven $to }
                combinational         { lappend driven $to }
                "max clock tree path" { lappend latency $to }
            }
        }
    }
    result $view inputs [llength $inputs]
    result $view outputs [llength $outputs]
    result $view setup_pins [llength [lsort -unique $setup]]
    result $view hold_pins [llength [lsort -unique $hold]]
    result $view driven_outputs [llength [lsort -unique $driven]]
    result $view clock_latency_pins [join [lsort -unique $latency] ,]
}

# -----------------------------------------------------------------------------
# Netlists, parasitics and constraints
# -----------------------------------------------------------------------------
proc check_netlist {view} {
    read_verilog $::views/$view
    link_design $::top
    set block [ord::get_db_block]
    set supply 0
    set bare 0
    foreach inst [$block getInsts] {
        set connected 0
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] ne "NULL"} { incr connected }
        }
        if {$connected} { incr supply } else { incr bare }
    }
    set ports [llength [$block getBTerms]]
    set power 0
    foreach bterm [$block getBTerms] { if {[$bterm getName] in {VDD VSS}} { incr power } }
    result $view instances [llength [$block getInsts]]
    result $view signal_ports [expr {$ports - $power}]
    result $view supply_ports $power
    result $view supplied_instances $supply
    result $view unsupplied_instances $bare
}

proc check_spef {view corner} {
    read_spef $::views/$view
    with_output_to_variable text { report_parasitic_annotation }
    if {![regexp {Found (\d+) unannotated drivers} $text -> open]} { error "unread annotation report" }
    if {![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} { error "unread annotation report" }
    result $view unannotated_drivers $open
    result $view partial_drivers $partial
}

proc check_sdc {view mode} {
    set_mode $mode
    read_sdc $::views/$view
    result $view clocks [join [lsort [lmap clock [all_clocks] { get_name $clock }]] ,]
}

# -----------------------------------------------------------------------------
# Sessions
# -----------------------------------------------------------------------------
switch $session {
    views {
        read_context_lefs
        attempt lef/$top.lef { check_lef lef/$top.lef }
        define_corners {*}[setting HANDOFF_CORNERS]
        foreach corner [setting HANDOFF_CORNERS] {
            attempt lib/${top}_$corner.lib { check_lib lib/${top}_$corner.lib $corner }
        }
    }
    netlist {
        read_context_lefs
        read_context_libs
        set linked 0
        attempt netlist/$top.v { check_netlist netlist/$top.v; set linked 1 }
        foreach corner [setting HANDOFF_CORNERS] {
            attempt spef/${top}_$corner.spef {
                if {!$linked} { error "not read, since the netlist did not link" }
                check_spef spef/${top}_$corner.spef $corner
            }
        }
        foreach mode [setting HANDOFF_MODES] {
            attempt sdc/${top}_$mode.sdc {
                if {!$linked} { error "not read, since the netlist did not link" }
                check_sdc sdc/${top}_$mode.sdc $mode
            }
        }
    }
    supply {
        read_context_lefs
        read_context_libs
        attempt netlist/$top.pg.v { check_netlist netlist/$top.pg.v }
    }
    default { error "handoff_check: unknown session $session" }
}
