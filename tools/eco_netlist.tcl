# FINAL REVISION NETLIST
# The router's update_netlist fits a placed database to a new netlist:
# registers, blocks and ports take the new netlist's signals, cells that still
# serve keep their places, and new cells are put near their neighbours.
proc take_netlist {netlist} {
  set changed [update_netlist $netlist]
  puts "netlist: $changed nets take other pins"
}
