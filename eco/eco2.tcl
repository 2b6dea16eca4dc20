source eco/eco2_netlist.tcl
source eco/eco2_route.tcl
source eco/eco2_final.tcl
