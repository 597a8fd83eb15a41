# Hand-off constraints of one mode

set mode_sdc $::env(MODE_SDC)
set mode [file rootname [file tail $mode_sdc]]
set out_path $::env(HANDOFF_SDC)
puts "Reading the clock arrivals of the $mode mode"

# Read the arrivals at the register clock pins of each corner, midway between early and late
set corners {}
set arrivals {}
foreach item $::env(CLOCK_ARRIVALS) {
    lassign [split $item =] corner path
    lappend corners $corner
    set file [open $path]
    while {[gets $file line] >= 0} {
        if {[string match #* $line]} {
            continue
        }
        lassign $line clock kind pin early late
        if {$kind eq "register"} {
            dict set arrivals $clock $pin $corner [list [expr {($early + $late) / 2.0}] $early $late]
        }
    }
    close $file
}

# Pick for each clock the register nearest the mean arrival at every corner
# Its early and late arrivals are both held to their means, since a budget takes the early one at capture and the
# late one at launch.
set references {}
dict for {clock pins} $arrivals {
    set complete [dict filter $pins script {pin times} {expr {[dict size $times] == [llength $corners]}}]
    set means {}
    foreach corner $corners {
        set sums {0.0 0.0 0.0}
        dict for {pin times} $complete {
            set sums [lmap sum $sums time [dict get $times $corner] {expr {$sum + $time}}]
        }
        dict set means $corner [lmap sum $sums {expr {$sum / [dict size $complete]}}]
    }
    set ranked {}
    dict for {pin times} $complete {
        set off 0.0
        foreach corner $corners {
            foreach time [dict get $times $corner] mean [dict get $means $corner] {
                set off [expr {max($off, abs($time - $mean))}]
            }
        }
        lappend ranked [list $off $pin]
    }
    lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off pin
    dict set references $clock [dict create pin $pin off $off count [dict size $complete] means $means \
        times [dict get $complete $pin]]
    puts [format "Reference of %s: %s, %.1f ps from the mean of %d registers at worst" $clock $pin $off \
        [dict size $complete]]
}

# Run the mode's constraints in an interpreter of their own, where each SDC command is recorded
# Object queries return tokens, so that concat and {*} keep working, and are written out as queries again.
interp create mode_sdc
set records {}
set objects {}
proc record {line command arguments} {
    lappend ::records [list $line $command $arguments]
}
proc query {command arguments} {
    lappend ::objects [list $command $arguments]
    return "@object[expr {[llength $::objects] - 1}]"
}
proc reference {clock} {
    global references
    if {![dict exists $references $clock]} {
        error "at_mean_arrival: no register arrivals for clock $clock"
    }
    return [list -clock $clock -reference_pin [query get_pins [list [dict get $references $clock pin]]]]
}
mode_sdc alias record record
mode_sdc alias query query
mode_sdc alias at_mean_arrival reference
foreach command {create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
    set_clock_groups set_propagated_clock set_timing_derate set_case_analysis set_driving_cell set_input_transition
    set_load set_input_delay set_output_delay set_max_delay set_min_delay set_false_path set_multicycle_path
    set_disable_timing set_max_transition set_max_capacitance set_max_fanout} {
    mode_sdc eval [list proc $command {args} "record \[dict get \[info frame -1\] line\] $command \$args"]
}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells all_inputs all_outputs all_clocks} {
    mode_sdc eval [list proc $command {args} "query $command \$args"]
}
# Skip the sign-off helper, whose at_mean_arrival gives way to the reference above, and refuse any other file.
mode_sdc eval {
    rename source tcl_source
    proc source {path} {
        if {[file tail $path] ne "sdc.tcl"} {
            error "a hand-off SDC cannot source $path"
        }
    }
    proc mean_clock_arrival {args} {
        error "mean_clock_arrival gives one number for one corner: use at_mean_arrival"
    }
}
unset -nocomplain ::env(SCAN_ENABLE_FREE)
mode_sdc eval [list tcl_source $mode_sdc]

# Write one argument as SDC: a number, a word, or the query that an object token stands for
proc argument {value} {
    if {[string is double -strict $value]} {
        if {[string is entier -strict $value]} {
            return $value
        }
        return [string trimright [string trimright [format %.4f $value] 0] .]
    }
    if {[string match @object* $value] || ([string is list $value] && [llength $value] > 1
            && [string match @object* [lindex $value 0]])} {
        set queries {}
        foreach token $value {
            lassign [lindex $::objects [string range $token 7 end]] command arguments
            if {[string match -* [lindex $arguments 0]]} {
                error "$command with options has no plain form: $arguments"
            }
            dict lappend queries $command {*}[concat {*}$arguments]
        }
        if {[dict size $queries] > 1} {
            error "objects of several kinds in one argument: [dict keys $queries]"
        }
        dict for {command patterns} $queries {
            if {![llength $patterns]} {
                return "\[$command\]"
            }
            if {[llength $patterns] == 1 && [regexp {^[A-Za-z0-9_]+$} [lindex $patterns 0]]} {
                return "\[$command [lindex $patterns 0]\]"
            }
            return "\[$command {[join $patterns]}\]"
        }
    }
    if {[regexp {^[-A-Za-z0-9_.*/]+$} $value]} {
        return $value
    }
    return "{$value}"
}

# Split the source into paragraphs, whose comments go out with their commands
# Only comments at a command's own indent are copied, so that a note on a branch that did not run stays out.
set file [open $mode_sdc]
set source_lines [split [read $file] \n]
close $file
set paragraph 0
set paragraphs {}
foreach text $source_lines {
    if {[string trim $text] eq ""} {
        incr paragraph
    }
    lappend paragraphs $paragraph
}
proc indent {text} {
    return [expr {[string length $text] - [string length [string trimleft $text]]}]
}

# Write the header, then the commands with their comments
puts "Writing $out_path"
set out [open $out_path w]
puts $out "# Generated by scripts/handoff_sdc.tcl from $mode_sdc and the clock arrivals of the routed layout"
puts $out "# Lavender-MXU hand-off constraints, $mode mode"
puts $out "#"
puts $out "# Port budgets count from the clock arrival at a reference register clock pin, the register nearest the"
puts $out "# mean arrival of its clock's registers at every corner. Arrivals are midway between early and late, in ps,"
puts $out "# with early and late in parentheses:"
dict for {clock reference} $references {
    puts $out "#"
    puts $out "#   $clock: [dict get $reference pin]"
    foreach corner $corners {
        lassign [dict get $reference times $corner] middle early late
        lassign [dict get $reference means $corner] mean_middle mean_early mean_late
        puts $out [format "#     %s: reference %.1f (%.1f to %.1f), mean of %d registers %.1f (%.1f to %.1f)" $corner \
            $middle $early $late [dict get $reference count] $mean_middle $mean_early $mean_late]
    }
}
puts $out "#"
puts $out "# Where the block is timed as its Liberty model, count each budget of a clock from the clock edge at its port"
puts $out "# plus the reference's arrival at the corner."
puts $out ""
puts $out "set_units -time ps -capacitance fF"
set emitted {}
set last_paragraph -1
foreach item $records {
    lassign $item line command arguments
    set index [expr {$line - 1}]
    set paragraph [lindex $paragraphs $index]
    if {$paragraph != $last_paragraph} {
        puts $out ""
        set last_paragraph $paragraph
    }
    set depth [indent [lindex $source_lines $index]]
    for {set above 0} {$above < $index} {incr above} {
        set text [lindex $source_lines $above]
        if {[lindex $paragraphs $above] == $paragraph && $above ni $emitted
                && [string match #* [string trim $text]] && [indent $text] == $depth} {
            puts $out [string trim $text]
            lappend emitted $above
        }
    }
    puts $out [join [list $command {*}[lmap value $arguments {argument $value}]]]
}

# Propagate the clocks, as sign-off does once the tree is built
puts $out ""
puts $out "# Clocks of the routed tree"
puts $out "set_propagated_clock \[all_clocks\]"
close $out
puts "Wrote [llength $records] constraints"
