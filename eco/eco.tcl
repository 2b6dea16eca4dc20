source eco/netlist.tcl
source eco/route.tcl
source eco/final.tcl
