# Scan twins of the plain flops

# Return the scan master that replaces a flop, or an empty string
proc scan_twin {master_name} {
    if {[regexp {^DFF([HL])QNx([123])_(ASAP7_75t_\w+)$} $master_name -> edge drive suffix]} {
        return SDF${edge}x${drive}_$suffix
    }
    return ""
}
