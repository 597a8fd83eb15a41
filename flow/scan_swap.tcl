# Scan flip-flop swap

source $::env(DESIGN_DIR)/scan_cells.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    utl::error FLW 901 "no net scan_en to drive the scan enables"
}

# Replace each plain flop by its scan twin under the same name
# dbInst swapMaster refuses masters with other pins, so the flop is rebuilt and its nets joined again. Until the
# chains are stitched, each scan input reads the flop's own output, which loads that net as a chain will.
set swapped 0
foreach inst [$block getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin eq ""} {
        continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set module [$inst getModule]
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster $twin] $name 0 $module]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    [$scan findITerm SE] connect $scan_enable
    if {[dict get $nets QN] ne "NULL"} {
        [$scan findITerm SI] connect [dict get $nets QN]
    }
    incr swapped
}

# Report what is left unscanned
set plain 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match SDF* [$master getName]]} {
        incr plain
    }
}
puts "Scan swap: $swapped flops now scan flops, $plain sequential cells left plain (reset synchronizers, clock gates)"
