# -----------------------------------------------------------------------------
# common.tcl : kit loading and stage checkpoints
# -----------------------------------------------------------------------------

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {$default ne ""} { return $default }
    error "setting $name is not set"
}

set level      [setting LEVEL]
set level_dir  [setting LEVEL_DIR]
set report_dir $level_dir/reports
file mkdir $report_dir

set_thread_count [setting THREADS 4]

# Kit views
# The slow corner alone is loaded through placement, where timing is judged at SS.
proc read_kit {} {
    read_lef [setting TECH_LEF]
    foreach lef [setting SC_LEFS] { read_lef $lef }
    foreach lef [setting MACRO_LEFS none] { if {$lef ne "none"} { read_lef $lef } }
    foreach lib [setting SLOW_LIB_FILES] { read_liberty $lib }
    foreach lib [setting SLOW_MACRO_LIB_FILES none] { if {$lib ne "none"} { read_liberty $lib } }
}

proc read_constraints {} {
    set_dont_use [setting DONT_USE_CELLS]
    read_sdc [setting SDC_FILE]
    source [setting RC_FILE]
    set_wire_rc -clock -layer M5
}

proc open_stage {stage} {
    read_kit
    read_db $::level_dir/$stage.odb
    read_constraints
}

proc save_stage {stage} {
    write_db  $::level_dir/$stage.odb.part
    write_def $::level_dir/$stage.def.part
    file rename -force $::level_dir/$stage.def.part $::level_dir/$stage.def
    file rename -force $::level_dir/$stage.odb.part $::level_dir/$stage.odb
}

proc instances_of {patterns} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        foreach pattern $patterns {
            if {[string match $pattern $master]} { lappend found $inst; break }
        }
    }
    return $found
}

proc microns {dbu} { expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]} }
proc dbu {microns} { expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])} }

proc write_metrics {stage pairs} {
    set file [open $::report_dir/$stage.metrics w]
    foreach {key value} $pairs { puts $file [format "%-24s %s" $key $value] }
    close $file
}
