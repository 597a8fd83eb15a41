# ECO round 1: SLVT on the failing paths

# At 0.909 ns the routed base misses setup on a few accumulate and multiply ends of the PE array, where the
# adder carry chains of active[30:31] and the partial-product trees into product[*] run through LVT and RVT
# cells (runs/007). This round swaps the logic cells of every path below the margin to their SLVT twins, which
# have the same footprint and pins, so that no wire moves. Registers, clock gates and clock buffers are left
# as they are, so the clock tree and its insertion delay do not change.

# Both corners, with the base's extraction
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_db $::env(ECO_IN)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(SPEF_SLOW)
read_spef -corner fast $::env(SPEF_FAST)

set margin $::env(SETUP_MARGIN_PS)
set passes 4

# Report setup at the slow corner and hold at the fast one
proc report_slack {label} {
    set late [find_timing_paths -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max 0]
    set early [find_timing_paths -path_delay min -corner fast -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max 0]
    puts [format "ECO round1 %s: setup WNS %.1f ps TNS %.1f ps (%d ends fail), hold WNS %.1f ps TNS %.1f ps (%d ends fail)" \
        $label [worst_slack -max -corner slow] [total_negative_slack -max -corner slow] [llength $late] \
        [worst_slack -min -corner fast] [total_negative_slack -min -corner fast] [llength $early]]
}

# Return the instance part of a pin name, or an empty string for a port
proc instance_of {pin} {
    set name [get_full_name $pin]
    set cut [string last / $name]
    return [expr {$cut < 0 ? "" : [string range $name 0 [expr {$cut - 1}]]}]
}

# Tell whether a cell may change, which rules out registers, clock gates, macros and the clock network
proc may_swap {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        return 0
    }
    if {[regexp {^(DFF|SDF|DHL|DLL|ICG|TAPCELL|FILLER|DECAP)} [$master getName]]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 0
        }
    }
    return 1
}

report_slack before
set db [ord::get_db]
set block [ord::get_db_block]
set swapped {}

# Swap the logic of the paths below the margin, worst first, until none is left below it
for {set pass 1} {$pass <= $passes} {incr pass} {
    set ends [find_timing_paths -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max $margin -sort_by_slack]
    set changed 0
    foreach end $ends {
        set start [instance_of [get_property $end startpoint]]
        set finish [instance_of [get_property $end endpoint]]
        foreach point [get_property $end points] {
            set name [instance_of [get_property $point pin]]
            if {$name eq "" || $name eq $start || $name eq $finish || [dict exists $swapped $name]} {
                continue
            }
            set inst [$block findInst $name]
            set master [[$inst getMaster] getName]
            if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $master all stem vt] || ![may_swap $inst]} {
                continue
            }
            set twin [$db findMaster ${stem}SL]
            if {$twin eq "NULL"} {
                continue
            }
            replace_cell [get_cells $name] [get_lib_cells */${stem}SL]
            dict set swapped $name [list $master ${stem}SL]
            incr changed
        }
    }
    puts [format "ECO round1 pass %d: %d ends below %.1f ps, %d cells swapped to SLVT" $pass [llength $ends] \
        $margin $changed]
    if {!$changed} {
        break
    }
}
report_slack after

# Hold at FF after the swaps
# An SLVT cell speeds up every path through it, short ones too. The round keeps hold at FF at least the hold
# margin above sign-off's zero (which has the 8 ps uncertainty in it), and stops otherwise, since a hold repair
# would add buffers and wires that this round does not route.
set hold [worst_slack -min -corner fast]
if {$hold < $::env(HOLD_MARGIN_PS)} {
    error [format "ECO round1 hold: WNS %.1f ps at FF after the swaps, below the margin of %.1f ps" $hold \
        $::env(HOLD_MARGIN_PS)]
}
puts [format "ECO round1 hold: WNS %.1f ps at FF after the swaps, at least the margin of %.1f ps" $hold \
    $::env(HOLD_MARGIN_PS)]

# Save the database and the list of swapped cells
set list [open $::env(ECO_CHANGES) w]
dict for {name masters} $swapped {
    puts $list "vt_swap $name [join $masters { }]"
}
close $list
puts [format "ECO round1: %d cells swapped to SLVT" [dict size $swapped]]
write_db $::env(ECO_OUT)
write_def $::env(ECO_DEF)
