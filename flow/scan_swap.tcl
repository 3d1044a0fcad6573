# Scan flop swap
source [file join [file dirname [info script]] settings.tcl]

load_stage 2_2_power
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Swap every plain flop for the scan flop of the same drive and flavour
# The scan input is tied to the flop's own output until the chains are
# stitched, so that no scan input floats.
set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} {
        continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    foreach pin {D CLK QN} {
        [$scan_flop findITerm $pin] connect [dict get $nets $pin]
    }
    [$scan_flop findITerm SE] connect $scan_enable
    [$scan_flop findITerm SI] connect [dict get $nets QN]
    incr swapped
}
puts "Swapped $swapped flops for scan flops"

# Count what is left outside the chains
set kinds {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|SDF)} $master]} {
        dict incr kinds [regsub {x\d+.*$} $master {}]
    }
}
dict for {kind count} $kinds {
    puts "  $kind: $count"
}
if {[dict exists $kinds DFFHQN]} {
    error "plain flops are left"
}

global_connect
save_stage 2_3_scan
