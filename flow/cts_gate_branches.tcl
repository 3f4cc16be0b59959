# Clock gates of the SRAMs and of port-capturing registers, hung on the branch that leaves the least hold

# Two kinds of clock gate decide where hold buffers go in bulk. An SRAM gate stands in front of its macro,
# so the branch that the block above chose for it is reached over a long wire, and a macro clocked late
# wants a hold buffer on every data and address pin. An input's minimum delay of 0 counts from the early
# clock arrival at the reference register, while the register that captures the input is timed with its own
# late arrival. The two share no clock path, so the derates on the whole insertion delay stand against the
# one buffer behind the port. Each such gate tries its branch and the ones above it, and keeps the one that
# leaves the least hold to repair at FF in the whole block. Scan links are left out of that sum, since the
# chains are stitched again below. A branch must leave the gate's own inputs some setup slack at SS.
# Registers moved here are clocked ahead of the mean, so the sign-off configuration lists them as an offset.
set gate_hold_margin 8
set port_gate_share 0.5
set gate_branch_levels 3
set port_gate_setup_floor 100
set sram_gate_setup_floor 30

proc clock_gate_of {iterm} {
    set net [$iterm getNet]
    while {1} {
        set driver [driver_of $net]
        if {$driver eq "" || ![is_buffer [$driver getInst]]} {
            return $driver
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}

proc registers_below {net} {
    set registers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_buffer $inst]} {
            lappend registers {*}[registers_below [[$inst findITerm Y] getNet]]
        } elseif {[$inst findITerm SI] ne "NULL"} {
            lappend registers [$inst getName]
        }
    }
    return $registers
}

proc branches_above {gate levels} {
    set branches [list [[$gate findITerm CLK] getNet]]
    while {[llength $branches] <= $levels} {
        set driver [driver_of [lindex $branches end]]
        if {$driver eq "" || ![is_buffer [$driver getInst]]} {
            break
        }
        lappend branches [[[$driver getInst] findITerm A] getNet]
    }
    return $branches
}

proc hold_shortfall {margin} {
    set total 0.0
    foreach path [find_timing_paths -path_delay min -corner ff -slack_max $margin \
                      -group_path_count 1000000 -endpoint_path_count 1] {
        if {![string match */SI [get_full_name [get_property $path endpoint]]]} {
            set total [expr {$total + $margin - [get_property $path slack]}]
        }
    }
    return $total
}

# SRAM gates, with the macro's input pins
set branch_gates {}
foreach {iterm net gate} $sram_clocks {
    set macro [[$iterm getInst] getName]
    set inputs [get_pins -quiet [lmap mterm [[[$iterm getInst] getMaster] getMTerms] {
        if {[$mterm getIoType] ne "INPUT" || [$mterm getName] eq "clk"} continue
        string cat $macro / [$mterm getName]
    }]]
    lappend branch_gates $gate [branches_above $gate $gate_branch_levels] $inputs $sram_gate_setup_floor {}
}

# port-capturing gates, with their registers' data pins
set hold_ports {}
foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name eq "clk" || $name eq $scan_enable_port || [string match $scan_in_port* $name]} {
        continue
    }
    lappend hold_ports $port
}
set captured {}
set short {}
foreach path [find_timing_paths -from $hold_ports -path_delay min -corner ff \
                  -group_path_count 100000 -endpoint_path_count 1] {
    set name [get_full_name [get_property $path endpoint]]
    if {![regexp {^(.*)/[^/]+$} $name -> owner]} {
        continue
    }
    set inst [$block findInst $owner]
    if {$inst eq "NULL" || [$inst findITerm SI] eq "NULL"} {
        continue
    }
    set gate [clock_gate_of [$inst findITerm CLK]]
    if {$gate ne "" && [string match ICG* [[[$gate getInst] getMaster] getName]]} {
        dict incr captured [$gate getInst]
        if {[get_property $path slack] < $gate_hold_margin} {
            dict set short [$gate getInst] 1
        }
    }
}
set port_gates {}
dict for {gate count} $captured {
    set registers [registers_below [[$gate findITerm GCLK] getNet]]
    if {![dict exists $short $gate] || $count < $port_gate_share * [llength $registers]} {
        continue
    }
    set inputs [get_pins [lmap name $registers { string cat $name /D }]]
    lappend branch_gates $gate [branches_above $gate $gate_branch_levels] $inputs $port_gate_setup_floor $registers
    lappend port_gates $gate
}

# branch by the hold left to repair
set start_shortfall [hold_shortfall $gate_hold_margin]
for {set pass 0} {$pass < 2} {incr pass} {
    foreach {gate branches inputs setup_floor registers} $branch_gates {
        set clock_pin [$gate findITerm CLK]
        set best_net ""
        set tried {}
        foreach net $branches {
            $clock_pin disconnect
            $clock_pin connect $net
            estimate_parasitics -placement
            set setup [get_property [lindex [find_timing_paths -to $inputs -path_delay max -corner ss] 0] slack]
            if {$best_net ne "" && $setup < $setup_floor} {
                lappend tried -
                continue
            }
            set shortfall [hold_shortfall $gate_hold_margin]
            lappend tried [format %.0f $shortfall]
            if {$best_net eq "" || $shortfall < $best_shortfall} {
                set best_net $net
                set best_shortfall $shortfall
            }
        }
        $clock_pin disconnect
        $clock_pin connect $best_net
        puts "clock: [$gate getName] from 0 to [expr {[llength $branches] - 1}] branches up leaves $tried ps of hold"
    }
}
estimate_parasitics -placement
puts [format "clock: hold to repair at FF, summed over endpoints below %d ps: %.0f ps before the gates moved, %.0f after" \
    $gate_hold_margin $start_shortfall [hold_shortfall $gate_hold_margin]]

set late {}
foreach {iterm net gate} $sram_clocks {
    lappend late [format %.0f [expr {[get_property [get_pins [[$iterm getInst] getName]/clk] arrival_max_rise] - $register_arrival}]]
}
puts "clock: SRAMs from the mean after the branch choice: [join $late " "] ps"
foreach {gate branches inputs setup_floor registers} $branch_gates {
    if {$registers eq ""} {
        continue
    }
    set level [lsearch $branches [[$gate findITerm CLK] getNet]]
    set offsets [lmap name $registers {
        expr {[get_property [get_pins $name/CLK] arrival_max_rise] - $register_arrival}
    }]
    puts [format "clock: %s %d branches up, its %d registers %.0f to %.0f ps from the mean at SS" [$gate getName] \
        $level [llength $registers] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
}
