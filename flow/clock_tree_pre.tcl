# Clock tree preparation

# Take the SRAM clock pins off the clock
# The tree builder would put the macros on a tree of their own, clocked well ahead of the registers. The pins go
# back on the register tree once it is built.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [lsearch -exact [lmap port [$net getBTerms] {$port getName}] clk] >= 0} {
            lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName]]
            $iterm disconnect
        }
    }
}
puts "Clock tree: [llength $::sram_clock_pins] SRAM clock pins taken off clk"

# Price the trunks on M4 and M5, where global routing will put them
set_routing_layers -clock M4-M5
