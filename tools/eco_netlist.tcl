# =============================================================================
# eco_netlist.tcl - laypnr netlist change of an ECO
# =============================================================================

# update_netlist pairs registers, macros and ports by name, proves which
# nets of the routed design still carry the new netlist's signals, and
# brings in gates only where an input of a register, macro or port gets
# another signal. New cells get a place near their loads, not a legal one,
# and the wires of every changed net are removed.
set changed_nets [update_netlist $::env(ECO_SCAN_NETLIST)]
puts "Nets with other pins: $changed_nets"
