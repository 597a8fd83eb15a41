# Pin sides

# Return the names of the ports that match the patterns
proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            lappend names [get_name $port]
        }
    }
    return $names
}

# Put the fill link on the west edge and the drain link on the east edge
set_io_pin_constraint -pin_names [port_names {fill_*}] -region left:*
set_io_pin_constraint -pin_names [port_names {drain_*}] -region right:*

# Put the command link, APB, clocks, resets and test ports on the north edge
# The south edge abuts the next tile and takes no pin.
set north {cmd_* apb_* clk pclk rst_n presetn test_mode scan_en scan_in* scan_out*}
set_io_pin_constraint -pin_names [port_names $north] -region top:*
