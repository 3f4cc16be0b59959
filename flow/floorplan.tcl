# Floorplan: outline, rows, tracks, macros, pins, taps and the M7 reservation

source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc snap_down {value step} {
    expr {floor($value / $step + 1e-9) * $step}
}

proc snap_up {value step} {
    expr {ceil($value / $step - 1e-9) * $step}
}

proc snap_near {value step} {
    expr {round($value / $step) * $step}
}

# cell and macro area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "cells %.1f um2, macros %.1f um2" $cell_area $macro_area]

# outline
# The die width stays on 0.032 + 0.192 n, and the core height on whole blocks of eight rows,
# so that macros flush with the core edge keep their pins on M4 tracks.
set wanted_core [expr {($cell_area + $macro_area) / $target_utilization}]
set n_guess [expr {int((sqrt($wanted_core * $aspect_ratio) - $die_width_base) / $die_width_step)}]
set n_range [list [expr {$n_guess - 40}] [expr {$n_guess + 40}]]
if {[info exists frozen_width_steps]} {
    set n_range [list $frozen_width_steps $frozen_width_steps]
}
set best {}
for {set n [lindex $n_range 0]} {$n <= [lindex $n_range 1]} {incr n} {
    set die_width [expr {$die_width_base + $n * $die_width_step}]
    set core_width [snap_down [expr {$die_width - 2 * $core_margin}] $site_width]
    set core_height [snap_near [expr {$die_width / $aspect_ratio - 2 * $core_margin}] $row_block]
    set die_height [expr {$core_height + 2 * $core_margin}]
    set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
    set aspect [expr {$die_width / $die_height}]
    set cost [expr {abs($utilization - $target_utilization) + abs($aspect / $aspect_ratio - 1)}]
    if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $n $die_width $die_height $core_width $core_height $utilization]
    }
}
lassign $best cost n die_width die_height core_width core_height utilization
set core_lx $core_margin
set core_ly $core_margin
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]
puts [format "die %.3f x %.3f um (n = %d), core %.3f x %.3f um, utilization %.2f%%" \
    $die_width $die_height $n $core_width $core_height [expr {100 * $utilization}]]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# macros
set center_x [expr {($core_lx + $core_ux) / 2}]
set center_y [expr {($core_ly + $core_uy) / 2}]
set node_width [expr {[[[ord::get_db] findMaster fakeram_256x64] getWidth] / double($dbu)}]
set cluster_west [expr {$center_x - $bank_channel / 2 - $node_width}]
set cluster_east [expr {$center_x + $bank_channel / 2 + $node_width}]
set macro_boxes {}
foreach {group index master pattern orientation facing} $macro_plan {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        puts "Warning: $group $index: [llength $found] instances of $master match $pattern; left unplaced"
        continue
    }
    set inst [lindex $found 0]
    set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]

    # The node banks sit in a 2 x 2 cluster around the channel, pins facing it.
    # Stack banks cap the channel on the north and south edges. Each lane's ray-store bank
    # is flush with the same edge, its pins lane_room away from the cluster's side.
    switch $group {
        node_bank {
            if {$index % 2 == 0} {
                set x [expr {$center_x - $bank_channel / 2 - $width}]
            } else {
                set x [expr {$center_x + $bank_channel / 2}]
            }
            if {$index < 2} {
                set y [expr {$center_y + $bank_row_gap / 2}]
            } else {
                set y [expr {$center_y - $bank_row_gap / 2 - $height}]
            }
        }
        stack {
            set x [expr {$center_x - $width / 2}]
            if {$index == 0} {
                set y [expr {$core_uy - $height}]
            } else {
                set y $core_ly
            }
        }
        ray_store {
            if {$index % 2 == 0} {
                set x [expr {$cluster_west - $lane_room - $width}]
            } else {
                set x [expr {$cluster_east + $lane_room}]
            }
            if {$index < 2} {
                set y [expr {$core_uy - $height}]
            } else {
                set y $core_ly
            }
        }
    }
    # Snap away from the channel and the cluster, so that neither gets narrower.
    if {$group eq "stack"} {
        set x [snap_near $x $macro_grid_x]
    } elseif {$index % 2 == 0} {
        set x [snap_down $x $macro_grid_x]
    } else {
        set x [snap_up $x $macro_grid_x]
    }
    if {$group eq "node_bank" && $index < 2} {
        set y [snap_up $y $m4_track_pitch]
    } elseif {$group eq "node_bank"} {
        set y [snap_down $y $m4_track_pitch]
    } else {
        set y [snap_near $y $m4_track_pitch]
    }
    if {$y + $height > $core_uy + 1e-6} {
        set y [expr {$y - $m4_track_pitch}]
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM

    set halo [expr {round($macro_halo * $dbu)}]
    odb::dbBox_create $inst $halo $halo $halo $halo
    lappend macro_boxes [list [$inst getName] $x $y [expr {$x + $width}] [expr {$y + $height}]]
    if {$group eq "node_bank"} {
        set node_box($index) [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
    }
}

# Macros and their halos must stay apart and inside the core.
foreach box $macro_boxes {
    lassign $box name lx ly ux uy
    if {$lx < $core_lx - 1e-6 || $ly < $core_ly - 1e-6 || $ux > $core_ux + 1e-6 || $uy > $core_uy + 1e-6} {
        error "macro $name lies outside the core"
    }
}
for {set i 0} {$i < [llength $macro_boxes]} {incr i} {
    lassign [lindex $macro_boxes $i] name lx ly ux uy
    for {set j [expr {$i + 1}]} {$j < [llength $macro_boxes]} {incr j} {
        lassign [lindex $macro_boxes $j] other olx oly oux ouy
        if {$lx < $oux + 2 * $macro_halo && $olx < $ux + 2 * $macro_halo &&
            $ly < $ouy + 2 * $macro_halo && $oly < $uy + 2 * $macro_halo} {
            error "macros $name and $other are closer than two halos"
        }
    }
}

# row gaps
# The gap between the two node banks of a column is the only way across it below M6. Filled with
# cells, its ends took most of global routing's overflow, so global placement keeps out of it. The
# blockage is soft, so that the taps of the rows through it stay legal.
foreach {upper lower} {0 2 1 3} {
    lassign $node_box($upper) lx gap_top ux
    lassign $node_box($lower) - - - gap_bottom
    set gap [list [expr {round(($lx - $macro_halo) * $dbu)}] [expr {round($gap_bottom * $dbu)}] \
        [expr {round(($ux + $macro_halo) * $dbu)}] [expr {round($gap_top * $dbu)}]]
    set blockage [odb::dbBlockage_create $block {*}$gap]
    $blockage setSoft
    puts [format "row gap: node banks %d and %d, %.3f um kept from global placement" $upper $lower [expr {$gap_top - $gap_bottom}]]
}

# pins
proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            lappend names [get_full_name $port]
        }
    }
    return $names
}

proc track_y {y} {
    expr {$::m4_track_offset + round(($y - $::m4_track_offset) / $::m4_track_pitch) * $::m4_track_pitch}
}

set west_names [port_names $west_pins]
set east_names [port_names $east_pins]
set used_tracks {}
set pin_y [track_y [expr {$die_height / 2}]]
foreach name $middle_pins {
    place_pin -pin_name $name -layer $pin_layer_horizontal -location [list 0 $pin_y] -force_to_die_boundary
    lappend used_tracks [expr {round($pin_y / $m4_track_pitch)}]
    set pin_y [expr {$pin_y + 4 * $m4_track_pitch}]
}

# Each chain gets a scan_in and scan_out pair at the height of its own stripe of the die,
# so that the stitcher can run every chain out and back along one stripe.
set chain_count [llength [get_ports $scan_in_port*]]
set pin_low [expr {$core_ly + $pin_corner_keepout}]
set pin_high [expr {$core_uy - $pin_corner_keepout}]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set y [track_y [expr {$pin_low + ($chain + 0.5) * ($pin_high - $pin_low) / $chain_count}]]
    while {[lsearch -exact $used_tracks [expr {round($y / $m4_track_pitch)}]] >= 0 ||
           [lsearch -exact $used_tracks [expr {round($y / $m4_track_pitch) + 2}]] >= 0} {
        set y [expr {$y + 4 * $m4_track_pitch}]
    }
    place_pin -pin_name $scan_in_port\[$chain\] -layer $pin_layer_horizontal \
        -location [list 0 $y] -force_to_die_boundary
    place_pin -pin_name $scan_out_port\[$chain\] -layer $pin_layer_horizontal \
        -location [list 0 [expr {$y + 2 * $m4_track_pitch}]] -force_to_die_boundary
    foreach step {-2 -1 0 1 2 3 4} {
        lappend used_tracks [expr {round($y / $m4_track_pitch) + $step}]
    }
}

set free_west {}
foreach name $west_names {
    if {[lsearch -exact $middle_pins $name] < 0 && ![string match $scan_in_port* $name] && ![string match $scan_out_port* $name]} {
        lappend free_west $name
    }
}
set_io_pin_constraint -pin_names $free_west -region left:*
set_io_pin_constraint -pin_names $east_names -region right:*
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
    -corner_avoidance $pin_corner_keepout

# taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# M7 reservation
# Every third M7 track belongs to the top over the whole die: each gets a routing blockage
# exactly one wire wide, which leaves the two tracks between at minimum spacing.
set m7 [[$block getTech] findLayer M7]
set half_width [expr {round($m7_width * $dbu / 2)}]
set die_top [expr {round($die_height * $dbu)}]
set reserved 0
for {set k 0} {$m7_track_offset + $k * $m7_track_pitch < $die_width} {incr k $m7_reserved_every} {
    set x [expr {round(($m7_track_offset + $k * $m7_track_pitch) * $dbu)}]
    odb::dbObstruction_create $block $m7 [expr {$x - $half_width}] 0 [expr {$x + $half_width}] $die_top
    incr reserved
}
puts "M7: $reserved reserved tracks blocked"

# report
set placed_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE_WELLTAP"} {
        set placed_area [expr {$placed_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
}
puts [format "floorplan utilization %.2f%% of %.1f um2 (cells and macros)" \
    [expr {100 * $placed_area / ($core_width * $core_height)}] [expr {$core_width * $core_height}]]

save_stage 1_floorplan
