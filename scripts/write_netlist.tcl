# Netlist of a layout stage
source [file join [file dirname [info script]] .. flow settings.tcl]

load_stage $::env(NETLIST_STAGE)

# Drop the ports that the check leaves out
# Only the netlist written here loses them, and their drivers stay in place.
set drop_ports $::env(NETLIST_DROP_PORTS)
set dropped 0
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regsub {\[\d+\]$} [$bterm getName] {}] in $drop_ports} {
        odb::dbBTerm_destroy $bterm
        incr dropped
    }
}
puts "Dropped $dropped bits of the ports $drop_ports"

write_verilog $::env(NETLIST_FILE)
puts "Wrote $::env(NETLIST_FILE)"
