# Clock insertion and skew

foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(LAYOUT_DB)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
# Take the flow's extraction of the layout, or with SPEF_FILE set another extraction, such as sign-off's
if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
    read_spef $::env(SPEF_FILE)
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
}

# List the macro masters, whose clock pins are reported apart
set macro_masters {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master isBlock]} {
            lappend macro_masters [$master getName]
        }
    }
}

# Measure the rising-edge arrival at every register and macro clock pin of each clock
# Arrivals carry the late and early derates, so insertion is the late figure and skew spans early to late.
set limit $::env(INSERTION_LIMIT_PS)
set slew_limit [expr {[info exists ::env(CLOCK_SLEW_LIMIT_PS)] ? $::env(CLOCK_SLEW_LIMIT_PS) : ""}]
set skew_limit [expr {[info exists ::env(SKEW_LIMIT_PS)] ? $::env(SKEW_LIMIT_PS) : ""}]
set failures 0
foreach clock [all_clocks] {
    set name [get_name $clock]
    set late {}
    set early {}
    set macro_late {}
    set slew 0.0
    set slew_pin ""
    set macro_slew 0.0
    set macro_slew_pin ""
    set register_slew 0.0
    set register_slew_pin ""
    foreach pin [all_registers -clock $clock -clock_pins] {
        set cell [get_property [get_property [get_cells -of_objects $pin] liberty_cell] name]
        set pin_slew [tcl::mathfunc::max [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]]
        if {$pin_slew > $slew} {
            set slew $pin_slew
            set slew_pin [get_full_name $pin]
        }
        if {$cell in $macro_masters && $pin_slew > $macro_slew} {
            set macro_slew $pin_slew
            set macro_slew_pin [get_full_name $pin]
        } elseif {$cell ni $macro_masters && $pin_slew > $register_slew} {
            set register_slew $pin_slew
            set register_slew_pin [get_full_name $pin]
        }
        set latest [get_property $pin arrival_max_rise]
        set earliest [get_property $pin arrival_min_rise]
        if {$cell in $macro_masters} {
            lappend macro_late $latest
        } elseif {![string match ICG* $cell]} {
            lappend late $latest
            lappend early $earliest
        }
    }
    if {![llength $late]} {
        puts "CLOCK $name reaches no register"
        incr failures
        continue
    }
    set insertion [tcl::mathfunc::max {*}$late]
    set mean [expr {[tcl::mathop::+ {*}$late] / double([llength $late])}]
    set skew [expr {$insertion - [tcl::mathfunc::min {*}$early]}]
    set local [expr {$insertion - [tcl::mathfunc::min {*}$late]}]
    puts [format "CLOCK %s %s: %d registers, insertion %.1f ps (mean %.1f), skew %.1f ps late to late, %.1f ps early to late" \
        $name $::env(CORNER_NAME) [llength $late] $insertion $mean $local $skew]
    if {[llength $macro_late]} {
        puts [format "CLOCK %s %s: %d macro clock pins from %.1f to %.1f ps" $name $::env(CORNER_NAME) \
            [llength $macro_late] [tcl::mathfunc::min {*}$macro_late] [tcl::mathfunc::max {*}$macro_late]]
    }
    puts [format "CLOCK %s %s: slew at most %.1f ps at register, gate and macro clock pins (%s)" $name \
        $::env(CORNER_NAME) $slew $slew_pin]
    # The SRAMs' write clock pins clock no register of the timer, so they are read from the macros' own pins
    foreach db_inst [[ord::get_db_block] getInsts] {
        if {![[$db_inst getMaster] isBlock]} {
            continue
        }
        foreach pin [get_pins -of_objects [get_cells [$db_inst getName]]] {
            if {![get_property $pin is_clock] || [get_property $pin direction] ne "input"
                || $name ni [lmap found [get_property $pin clocks] {get_name $found}]} {
                continue
            }
            set pin_slew [tcl::mathfunc::max [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]]
            if {$pin_slew > $macro_slew} {
                set macro_slew $pin_slew
                set macro_slew_pin [get_full_name $pin]
            }
        }
    }
    if {$macro_slew_pin ne ""} {
        puts [format "CLOCK %s %s: slew at most %.1f ps at macro clock pins, read and write (%s), %.1f ps at register and gate clock pins (%s)" \
            $name $::env(CORNER_NAME) $macro_slew $macro_slew_pin $register_slew $register_slew_pin]
    }
    if {$macro_slew > $slew} {
        set slew $macro_slew
        set slew_pin $macro_slew_pin
    }
    set latest [tcl::mathfunc::max $insertion {*}$macro_late]
    if {$latest > $limit} {
        puts [format "CLOCK FAILED: %s reaches a register or macro at %.1f ps, above %s ps" $name $latest $limit]
        incr failures
    }
    if {$skew_limit ne "" && $local > $skew_limit} {
        puts [format "CLOCK FAILED: %s has %.1f ps of skew late to late, above %s ps" $name $local $skew_limit]
        incr failures
    }
    if {$slew_limit ne "" && $slew > $slew_limit} {
        puts [format "CLOCK FAILED: %s has a slew of %.1f ps at %s, above %s ps" $name $slew $slew_pin $slew_limit]
        incr failures
    }
}
if {$failures} {
    exit 1
}
puts "CLOCK PASSED: insertion at registers and macros at most $limit ps[expr {$skew_limit eq "" ? "" : ", skew at most $skew_limit ps"}][expr {$slew_limit eq "" ? "" : ", clock slew at most $slew_limit ps"}]"
