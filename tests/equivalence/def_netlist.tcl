# Netlist of a placed or routed DEF

source [file join [file dirname [info script]] .. .. scripts read_layout.tcl]

# Leave out the cells without logic
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set name [$master getName]
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP}
            || [string match DECAP* $name] || [string match FILLER* $name]} {
            lappend physical $name
        }
    }
}
write_verilog -remove_cells $physical $::env(NETLIST_OUT)

# Count what was left out
set left_out 0
set insts [[ord::get_db_block] getInsts]
foreach inst $insts {
    if {[[$inst getMaster] getName] in $physical} {
        incr left_out
    }
}
puts "Netlist: [llength $insts] instances in the DEF, $left_out of them physical-only and left out"
