# Scan chain check

# Stop with an error code on any failure, since the viewer exits with 0
# after a script error.
if {[catch {
    source [file join [file dirname [info script]] .. flow settings.tcl]

    set def_file $::env(CHECK_DEF)
    set chain_file $::env(CHAIN_REPORT)
    set failures 0
    proc result {ok name detail} {
        global failures
        if {$ok} {
            puts "PASS $name: $detail"
        } else {
            puts "FAIL $name: $detail"
            incr failures
        }
    }

    # Read the spare table
    # A table that is missing or has a bad line leaves no flop exempt and
    # fails the spare rules, so a layout with spares then also fails coverage
    # and scan_enable.
    set spare_flops {}
    set table_problems {}
    set spare_cells 0
    set spare_file "no spare table"
    if {![info exists ::env(SPARE_TABLE)] || $::env(SPARE_TABLE) eq ""} {
        lappend table_problems "SPARE_TABLE is not set"
    } elseif {![file readable $::env(SPARE_TABLE)]} {
        set spare_file $::env(SPARE_TABLE)
        lappend table_problems "cannot read $spare_file"
    } else {
        set spare_file $::env(SPARE_TABLE)
        set stream [open $spare_file]
        set lines [split [read $stream] "\n"]
        close $stream
        set columns {instance master group region role x y orient pins}
        set header_seen 0
        set seen {}
        set number 0
        foreach line $lines {
            incr number
            if {$line eq "" || [string index $line 0] eq "#"} {
                continue
            }
            set fields [split $line "\t"]
            if {!$header_seen} {
                if {$fields ne $columns} {
                    lappend table_problems "line $number is not the header ([join $columns { }])"
                    break
                }
                set header_seen 1
                continue
            }
            if {[llength $fields] != [llength $columns]} {
                lappend table_problems "line $number has [llength $fields] fields, not [llength $columns]"
                continue
            }
            lassign $fields name master group region role x y orient pins
            set pin_list [split $pins ,]
            set bad_pins [lsearch -all -inline -not -regexp $pin_list {^\w+=(-|[^\s=,]+)$}]
            if {![regexp {^spare_(g\d\d)_[a-z0-9]+(_\d+)?$} $name -> name_group] || $name_group ne $group} {
                lappend table_problems "line $number: instance $name does not name group $group"
            } elseif {[dict exists $seen $name]} {
                lappend table_problems "line $number: $name listed twice"
            } elseif {![regexp {^\w+$} $master] || $role ni {tie gate flop} ||
                      $region ni {west channel east south} || $orient ni {N S E W FN FS FE FW} ||
                      ![string is entier -strict $x] || ![string is entier -strict $y] ||
                      [llength $pin_list] == 0 || [llength $bad_pins] > 0} {
                lappend table_problems "line $number: cannot parse \"[string map [list \t " "] $line]\""
            } else {
                dict set seen $name 1
                incr spare_cells
                if {$role eq "flop"} {
                    dict set spare_flops $name [list $master $group]
                }
            }
        }
        if {!$header_seen && [llength $table_problems] == 0} {
            lappend table_problems "no header line"
        }
    }
    set table_summary "$spare_cells spare cells, [dict size $spare_flops] of them flops"
    if {[llength $table_problems] > 0} {
        set spare_flops {}
    }

    # Read the change table of a metal-only change, if there is one
    # The spare flops that it uses leave spare_flops for eco_flops, and stay
    # out of coverage and scan_enable like the others.
    set eco_flops {}
    set eco_problems {}
    set eco_file ""
    if {[info exists ::env(ECO_CHANGES)] && $::env(ECO_CHANGES) ne ""} {
        set eco_file $::env(ECO_CHANGES)
        if {![file readable $eco_file]} {
            lappend eco_problems "cannot read $eco_file"
        } else {
            set stream [open $eco_file]
            set lines [split [read $stream] "\n"]
            close $stream
            set columns {instance master function pin old_net new_net note}
            set header_seen 0
            set changes 0
            set number 0
            foreach line $lines {
                incr number
                if {$line eq "" || [string index $line 0] eq "#"} {
                    continue
                }
                set fields [split $line "\t"]
                if {!$header_seen} {
                    if {$fields ne $columns} {
                        lappend eco_problems "line $number is not the header ([join $columns { }])"
                        break
                    }
                    set header_seen 1
                    continue
                }
                if {[llength $fields] != [llength $columns] || [lsearch -exact $fields ""] >= 0} {
                    lappend eco_problems "line $number: cannot parse \"[string map [list \t " "] $line]\""
                    continue
                }
                incr changes
                lassign $fields name master function pin old_net new_net note
                if {[dict exists $spare_flops $name]} {
                    if {![dict exists $eco_flops $name]} {
                        dict set eco_flops $name [concat [dict get $spare_flops $name] [list {}]]
                    }
                    lassign [dict get $eco_flops $name] table_master group notes
                    if {$note ne "-" && $note ni $notes} {
                        dict set eco_flops $name [list $table_master $group [linsert $notes end $note]]
                    }
                } elseif {[regexp {^spare_g\d\d_(sdfh|dffasr)(_\d+)?$} $name] && [llength $table_problems] == 0} {
                    lappend eco_problems "line $number: $name is no spare flop of the table"
                }
            }
            if {!$header_seen && [llength $eco_problems] == 0} {
                lappend eco_problems "no header line"
            } elseif {$header_seen && $changes == 0} {
                lappend eco_problems "no changes"
            }
        }
        set spare_flops [dict remove $spare_flops {*}[dict keys $eco_flops]]
    }
    set exempt_flops [dict merge $spare_flops $eco_flops]

    read_lef $tech_lef
    foreach vt $vt_flavours {
        read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro $macro_masters {
        read_lef $platform_dir/lef/$macro.lef
    }
    read_def $def_file
    set block [ord::get_db_block]
    puts "Checking $def_file against $chain_file and $spare_file"
    result [expr {[llength $table_problems] == 0}] spare_table "$table_summary; [lrange $table_problems 0 4]"

    proc master_of {inst} {
        return [[$inst getMaster] getName]
    }

    # Name what is wrong with the low tie net of a spare group, if anything
    proc low_tie_problem {group} {
        set block [ord::get_db_block]
        set tie_name spare_${group}_lo
        set net [$block findNet $tie_name]
        set drivers {}
        if {$net ne "NULL"} {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    lappend drivers "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
                }
            }
            foreach bterm [$net getBTerms] {
                lappend drivers [$bterm getName]
            }
        }
        if {$drivers ne [list spare_${group}_tielo/L] ||
            ![string match TIELO* [master_of [$block findInst spare_${group}_tielo]]]} {
            return "$tie_name driven by {$drivers}"
        }
        return ""
    }

    proc driver_of {net} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                return $iterm
            }
        }
        return ""
    }

    # Name the clock that reaches a pin, by the cell that starts its tree
    # Clock buffers, inverters and clock gates are passed from output to
    # clock input. The scan test muxes ahead of the glitch-free muxes give
    # the mux sides, which count as heads of their domain.
    set clock_starts {
        u_clocking.u_core_mux.u_or core
        u_clocking.u_link_mux.u_or link
        u_clocking.u_mac_test.u_ao mac
        u_clocking.u_core_test_a.u_ao core_side
        u_clocking.u_core_test_b.u_ao core_side
        u_clocking.u_link_test_a.u_ao link_side
        u_clocking.u_link_test_b.u_ao link_side
    }
    proc clock_domain {iterm} {
        global clock_starts
        for {set depth 0} {$depth < 200} {incr depth} {
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                return none
            }
            set driver [driver_of $net]
            if {$driver eq ""} {
                return none
            }
            set inst [$driver getInst]
            if {[dict exists $clock_starts [$inst getName]]} {
                return [dict get $clock_starts [$inst getName]]
            }
            set master [master_of $inst]
            if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
                set iterm [$inst findITerm A]
            } elseif {[string match ICG* $master]} {
                set iterm [$inst findITerm CLK]
            } else {
                return "unknown ([$inst getName])"
            }
        }
        return none
    }

    # Walk a chain back from its scan output to its scan input
    # Buffers and inverters on the way are passed, inverters counted. Each
    # scan flop is entered at its output and left at its scan input, and the
    # lockup latch at its output and left at its data input. A break gives
    # the elements found so far and what stopped the walk.
    proc trace_chain {port} {
        set block [ord::get_db_block]
        set net [[$block findBTerm "scan_out\[$port\]"] getNet]
        set elements {}
        set inversions 0
        set steps 0
        while {1} {
            if {[incr steps] > 100000} {
                return [list [lreverse $elements] $inversions "no end after $steps steps"]
            }
            foreach bterm [$net getBTerms] {
                if {[$bterm getName] eq "scan_in\[$port\]"} {
                    return [list [lreverse $elements] $inversions ""]
                }
                if {[string match scan_in* [$bterm getName]]} {
                    return [list [lreverse $elements] $inversions "runs into [$bterm getName]"]
                }
            }
            set driver [driver_of $net]
            if {$driver eq ""} {
                return [list [lreverse $elements] $inversions "stops at the undriven net [$net getName]"]
            }
            set inst [$driver getInst]
            set master [master_of $inst]
            if {[string match SDFH* $master]} {
                lappend elements [$inst getName]
                incr inversions
                set net [[$inst findITerm SI] getNet]
            } elseif {[string match DLL* $master]} {
                lappend elements [$inst getName]
                set net [[$inst findITerm D] getNet]
            } elseif {[regexp {^(BUF|HB)} $master]} {
                set net [[$inst findITerm A] getNet]
            } elseif {[regexp {^INV} $master]} {
                incr inversions
                set net [[$inst findITerm A] getNet]
            } else {
                return [list [lreverse $elements] $inversions "passes [$inst getName] ($master)"]
            }
            if {$net eq "NULL"} {
                return [list [lreverse $elements] $inversions "has an open input at [$inst getName]"]
            }
        }
    }

    # Read the chain report
    set reported {}
    set stream [open $chain_file]
    foreach line [split [read $stream] "\n"] {
        if {[regexp {^(\d+)\s+(\S+)\s+(\d+)\s+(\S+)\s+\S+\s+(\S+)\s+(\S+)\s+(\S+)} $line -> port domain length parity lockup head tail]} {
            dict set reported $port [list $domain $length $parity $lockup $head $tail]
        }
    }
    close $stream
    result [expr {[dict size $reported] == $scan_chains}] chain_report \
        "[dict size $reported] chains in the report, $scan_chains expected"

    # Check each chain
    set on_chain {}
    set mixed {}
    set too_long {}
    set sync_tails {}
    set heads_wrong {}
    set mismatches {}
    set breaks {}
    for {set port 0} {$port < $scan_chains} {incr port} {
        lassign [trace_chain $port] elements inversions problem
        if {$problem ne ""} {
            lappend breaks "chain $port $problem"
            continue
        }
        set flops [lsearch -all -inline -not -glob $elements *scan_lockup*]
        foreach name $flops {
            dict incr on_chain $name
        }
        set domains {}
        set sides {}
        set latch_seen 0
        set order_ok 1
        foreach name $elements {
            set inst [$block findInst $name]
            if {[string match DLL* [master_of $inst]]} {
                set latch_seen 1
                continue
            }
            set domain [clock_domain [$inst findITerm CLK]]
            if {[string match *_side $domain]} {
                # A mux side flop must come before the lockup latch
                if {$latch_seen} {
                    set order_ok 0
                }
                lappend sides [string map {_side {}} $domain]
            } else {
                dict incr domains $domain
            }
        }
        set domain_names [dict keys $domains]
        if {[llength $domain_names] != 1} {
            lappend mixed "chain $port: $domains"
        }
        set domain [lindex $domain_names 0]
        if {[llength $sides] > 0 && (!$latch_seen || !$order_ok || [lsort -unique $sides] ne $domain)} {
            lappend heads_wrong "chain $port"
        }
        if {[llength $sides] == 0 && $latch_seen} {
            lappend heads_wrong "chain $port has a lockup latch without mux flops"
        }
        if {[llength $flops] > $scan_max_length} {
            lappend too_long "chain $port: [llength $flops]"
        }
        set tail [lindex $flops end]
        if {[regexp {(^|\.)stage1(\\?\[\d+\\?\])?(\$_DFF_P_)?$} $tail]} {
            lappend sync_tails "chain $port ends on $tail"
        }
        set parity [expr {$inversions % 2 ? "invert" : "true"}]
        if {[dict exists $reported $port]} {
            lassign [dict get $reported $port] r_domain r_length r_parity r_lockup r_head r_tail
            set plain_head [string map {\\ {}} [lindex $flops 0]]
            set plain_tail [string map {\\ {}} $tail]
            if {$r_domain ne $domain || $r_length != [llength $flops] || $r_parity ne $parity ||
                $r_head ne $plain_head || $r_tail ne $plain_tail} {
                lappend mismatches "chain $port: traced $domain [llength $flops] $parity, reported $r_domain $r_length $r_parity"
            }
        }
        puts [format "INFO chain %2d: %-4s %5d flops, %d inversions (%s), %d mux flops ahead" \
            $port $domain [llength $flops] $inversions $parity [llength $sides]]
    }

    # Check the spare flops
    # Every input that can clock or load the flop sits on its group's low
    # tie net, and nothing but the group's TIELO drives that net.
    set absent {}
    set other_master {}
    set untied {}
    set bad_ties {}
    set chained_spares {}
    set tie_nets {}
    dict for {name entry} $spare_flops {
        lassign $entry master group
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            lappend absent $name
            continue
        }
        if {[master_of $inst] ne $master} {
            lappend other_master "$name ([master_of $inst])"
        }
        set tie_name spare_${group}_lo
        if {![dict exists $tie_nets $tie_name]} {
            set problem [low_tie_problem $group]
            if {$problem ne ""} {
                lappend bad_ties $problem
            }
            dict set tie_nets $tie_name 1
        }
        foreach pin {D SI SE CLK} {
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL"} {
                continue
            }
            set net [$iterm getNet]
            set net_name [expr {$net eq "NULL" ? "no net" : [$net getName]}]
            if {$net_name ne $tie_name} {
                lappend untied "$name/$pin on $net_name"
            }
        }
        if {[dict exists $on_chain $name]} {
            lappend chained_spares $name
        }
    }
    if {[llength $table_problems] > 0} {
        result 0 spare_flops "not judged without a readable spare table"
    } else {
        result [expr {[llength $absent] == 0 && [llength $other_master] == 0 && [llength $untied] == 0 &&
                      [llength $bad_ties] == 0 && [llength $chained_spares] == 0}] spare_flops \
            "[dict size $spare_flops] spare flops tied low by their group and on no chain; missing from the DEF [lrange $absent 0 4]; other master [lrange $other_master 0 4]; untied [lrange $untied 0 4]; tie nets [lrange $bad_ties 0 4]; on a chain [lrange $chained_spares 0 4]"
    }

    # Check the spare flops that the change uses
    # Clock and data come from the change, while the scan enable and scan
    # input stay on the group's low tie net, which keeps the flop off the
    # chains and out of scan shifts.
    if {$eco_file ne ""} {
        set absent {}
        set other_master {}
        set untied {}
        set bad_ties {}
        set chained_spares {}
        dict for {name entry} $eco_flops {
            lassign $entry master group notes
            puts "INFO eco_flop $name: [expr {[llength $notes] ? [join $notes {; }] : {-}}]"
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                lappend absent $name
                continue
            }
            if {[master_of $inst] ne $master} {
                lappend other_master "$name ([master_of $inst])"
            }
            set problem [low_tie_problem $group]
            if {$problem ne "" && $problem ni $bad_ties} {
                lappend bad_ties $problem
            }
            foreach pin {SE SI} {
                set iterm [$inst findITerm $pin]
                if {$iterm eq "NULL"} {
                    if {[string match SDFH* $master]} {
                        lappend untied "$name has no pin $pin"
                    }
                    continue
                }
                set net [$iterm getNet]
                set net_name [expr {$net eq "NULL" ? "no net" : [$net getName]}]
                if {$net_name ne "spare_${group}_lo"} {
                    lappend untied "$name/$pin on $net_name"
                }
            }
            if {[dict exists $on_chain $name]} {
                lappend chained_spares $name
            }
        }
        if {[llength $table_problems] > 0} {
            result 0 eco_flops "not judged without a readable spare table"
        } elseif {[llength $eco_problems] > 0} {
            result 0 eco_flops "not judged, $eco_file: [lrange $eco_problems 0 4]"
        } else {
            result [expr {[llength $absent] == 0 && [llength $other_master] == 0 && [llength $untied] == 0 &&
                          [llength $bad_ties] == 0 && [llength $chained_spares] == 0}] eco_flops \
                "[dict size $eco_flops] spare flops used by the change in $eco_file, scan enable and scan input tied low by their group, on no chain; missing from the DEF [lrange $absent 0 4]; other master [lrange $other_master 0 4]; untied [lrange $untied 0 4]; tie nets [lrange $bad_ties 0 4]; on a chain [lrange $chained_spares 0 4]"
        }
    }

    # Check that every scan flop is on exactly one chain
    # The spare scan flops of the table, used by the change or not, are left
    # out here and in the scan enable check.
    set missing {}
    set twice {}
    set scan_flops 0
    set exempt 0
    set eco_exempt 0
    foreach inst [$block getInsts] {
        if {![string match SDFH* [master_of $inst]]} {
            continue
        }
        set name [$inst getName]
        if {[dict exists $spare_flops $name]} {
            incr exempt
            continue
        }
        if {[dict exists $eco_flops $name]} {
            incr eco_exempt
            continue
        }
        incr scan_flops
        if {![dict exists $on_chain $name]} {
            lappend missing $name
        } elseif {[dict get $on_chain $name] > 1} {
            lappend twice $name
        }
    }
    set on_chain [dict remove $on_chain {*}[dict keys $exempt_flops]]
    puts "INFO spare flops: $exempt scan flops exempt from coverage and scan_enable, tied off, on no chain until a metal-only change connects them"
    if {$eco_file ne ""} {
        puts "INFO eco flops: $eco_exempt scan flops used by the change exempt from coverage and scan_enable, on no chain"
    }
    result [expr {[llength $breaks] == 0}] continuity "each chain runs from its scan_in to its scan_out: [lrange $breaks 0 4]"
    result [expr {[llength $missing] == 0 && [llength $twice] == 0 && [dict size $on_chain] == $scan_flops}] coverage \
        "[dict size $on_chain] of $scan_flops scan flops on the chains; missing [lrange $missing 0 4]; twice [lrange $twice 0 4]"
    result [expr {[llength $mixed] == 0}] one_domain "chains with more than one clock tree: [lrange $mixed 0 4]"
    result [expr {[llength $heads_wrong] == 0}] mux_heads "mux flops ahead of one lockup latch: [lrange $heads_wrong 0 4]"
    result [expr {[llength $too_long] == 0}] length "at most $scan_max_length flops a chain; longer: [lrange $too_long 0 4]"
    result [expr {[llength $sync_tails] == 0}] tails "no chain ends on a synchronizer's first stage: [lrange $sync_tails 0 4]"
    result [expr {[llength $mismatches] == 0}] report_matches "traced against the report: [lrange $mismatches 0 4]"

    # Check the scan enable tree
    # Every scan flop and every array clock gate must see scan_en through
    # buffers and an even number of inverters.
    set pending [list [list [[$block findBTerm scan_en] getNet] 0 0]]
    set buffers 0
    set depth 0
    set largest 0
    set enabled {}
    set inverted {}
    set strays {}
    while {[llength $pending] > 0} {
        set pending [lassign $pending entry]
        lassign $entry net level inversions
        set depth [expr {max($depth, $level)}]
        set fanout 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            incr fanout
            set inst [$iterm getInst]
            set master [master_of $inst]
            set pin [[$iterm getMTerm] getName]
            if {[regexp {^(BUF|HB|INV)} $master]} {
                incr buffers
                set next [expr {$inversions + [string match INV* $master]}]
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [list [$output getNet] [expr {$level + 1}] $next]
                    }
                }
            } elseif {$pin eq "SE" && [regexp {^(SDFH|ICG)} $master]} {
                dict set enabled [$inst getName] 1
                if {$inversions % 2} {
                    lappend inverted [$inst getName]
                }
            } else {
                lappend strays "[$inst getName]/$pin"
            }
        }
        set largest [expr {max($largest, $fanout)}]
    }
    set unreached {}
    foreach inst [$block getInsts] {
        set master [master_of $inst]
        if {[string match SDFH* $master] || ([string match ICG* $master] && ![string match u_clocking.* [$inst getName]])} {
            if {![dict exists $enabled [$inst getName]] && ![dict exists $exempt_flops [$inst getName]]} {
                lappend unreached [$inst getName]
            }
        }
    }
    puts "INFO scan_en tree: $buffers buffers and inverters, $depth levels, largest fanout $largest, [dict size $enabled] enable pins"
    result [expr {[llength $unreached] == 0 && [llength $inverted] == 0 && [llength $strays] == 0}] scan_enable \
        "unreached [lrange $unreached 0 4]; inverted [lrange $inverted 0 4]; other loads [lrange $strays 0 4]"

    if {$failures > 0} {
        puts "check_scan: $failures checks failed"
        exit 1
    }
    puts "check_scan: all checks passed"
    exit 0
} message]} {
    puts "check_scan: cannot run: $message"
    exit 1
}
