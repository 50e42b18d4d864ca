# reads one mode's SDC and returns the problems found: objects that match nothing, exceptions that cover no
# path, and endpoints without a constraint
proc check_constraints {sdc report_dir} {
    set problems {}

    # objects that match nothing
    set ::sdc_warnings {}
    rename ::sta::sta_warn ::sta::sta_warn_unchecked
    proc ::sta::sta_warn {id message} {
        lappend ::sdc_warnings "STA-$id $message"
        ::sta::sta_warn_unchecked $id $message
    }
    set failed [catch {read_sdc $sdc} message]
    rename ::sta::sta_warn {}
    rename ::sta::sta_warn_unchecked ::sta::sta_warn
    if {$failed} {
        lappend problems "$sdc does not read: $message"
    }
    foreach warning $::sdc_warnings {
        lappend problems "$sdc: $warning"
    }

    # exceptions without a path
    set file [open $sdc]
    set lines [split [read $file] "\n"]
    close $file
    foreach line $lines {
        if {![regexp {^\s*(set_max_delay|set_false_path|set_multicycle_path)\s+(.*)$} $line -> command arguments]} continue
        set words [uplevel #0 "list $arguments"]
        set selection {}
        foreach key {-from -to -through} {
            set index [lsearch -exact $words $key]
            if {$index >= 0} {
                lappend selection $key [lindex $words [expr {$index + 1}]]
            }
        }
        if {![llength [find_timing_paths -path_delay max {*}$selection -group_path_count 1]]} {
            lappend problems "$sdc: '$command $arguments' covers no path"
        }
    }

    # endpoints without a constraint
    # OpenSTA lists endpoints that only a set_max_delay from an asynchronous input reaches, and those count
    # as constrained
    set listing $report_dir/unconstrained_[file rootname [file tail $sdc]].txt
    check_setup -unconstrained_endpoints -verbose > $listing
    set file [open $listing]
    set lines [split [read $file] "\n"]
    close $file
    set loose {}
    foreach line $lines {
        if {![regexp {^\s+(\S.*)$} $line -> name]} continue
        set bounded 0
        if {[catch {find_timing_paths -to [get_pins $name] -path_delay max} path_ends]} {
            set path_ends {}
        }
        foreach path_end $path_ends {
            if {[$path_end slack] < 1e20} {
                set bounded 1
            }
        }
        if {!$bounded} {
            lappend loose $name
        }
    }
    if {[llength $loose]} {
        lappend problems "$sdc: [llength $loose] unconstrained endpoints, first [lindex $loose 0], all in $listing"
    }
    return $problems
}
