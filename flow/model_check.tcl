# Port slacks of the hand-off views at one corner, timed either flat (netlist and SPEF) or through the
# Liberty model, for scripts/compare_model.py
#
# MODE=flat   the hand-off netlist with the kit's cells, the SRAMs' views and the SPEF given in SPEF,
#             timed with the hand-off SDC as it stands, the block's derates included
# MODE=model  the hand-off Liberty given in MODEL_LIB and the abstract, in a top that holds one copy,
#             with the top's derate of 5% on the model's delay arcs only, as the integration notes ask
#             for (its setup and hold arcs already hold the block's derates)
#
# The flat session also writes the constraints for the top: every budget that counts from the clock
# arrival at a reference pin inside the block is moved to count from the edge at the clk port, by that
# pin's arrival at this corner, and the block's derates are left out. The model session reads what the
# flat one wrote, so it runs second. One corner is loaded a session.

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

set mode $::env(MODE)
set corner $::env(CORNER)
set handoff_dir $::env(HANDOFF_DIR)
if {$mode ni {flat model}} {
    error "MODE must be flat or model, not '$mode'"
}
if {![info exists corner_libs($corner)]} {
    error "CORNER must be one of [lsort [array names corner_libs]], not '$corner'"
}
set work_dir [file dirname $::env(REPORT)]
file mkdir $work_dir
set sdc $work_dir/top_$corner.sdc
set block_sdc $handoff_dir/rtu_func.sdc

proc read_text {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

# constraints for the top
# A line that still names an object inside the block after the rewrite is an error, not a silent gap.
set delay_line {^(set_(input|output)_delay) ([-0-9.]+) (.*) -(min|max) (.*) -reference_pin \[get_pins \{[^\}]*\}\] (.*)$}
proc top_sdc {source target early late} {
    set kept 0
    set out [open $target w]
    foreach line [split [read_text $source] "\n"] {
        if {[string match "set_timing_derate *" $line]} {
            continue
        }
        if {[regexp $::delay_line $line -> command kind value before delay middle after]} {
            # An input is launched at the reference arrival (late for max, early for min), and an
            # output is captured at it (early for max, late for min).
            if {$kind eq "input"} {
                set shift [expr {$delay eq "max" ? $late : $early}]
            } else {
                set shift [expr {-($delay eq "max" ? $early : $late)}]
            }
            set line [format "%s %.4f %s -%s %s %s" $command [expr {$value + $shift}] $before $delay \
                $middle $after]
        }
        if {[regexp {get_pins|get_cells|get_nets|reference_pin} $line]} {
            error "model_check: the hand-off SDC line names an object inside the block: $line"
        }
        puts $out $line
        incr kept
    }
    close $out
    return $kept
}

proc rise_arrival {pin} {
    with_output_to_variable text [list report_arrival -digits 4 $pin]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "model_check: no rising clock arrival at [get_full_name $pin]"
    }
    return [list $early $late]
}

# design
read_lef $tech_lef
if {$mode eq "flat"} {
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    foreach lib [concat $corner_libs($corner) $macro_libs] {
        read_liberty $lib
    }
    read_verilog $handoff_dir/rtu.v
    link_design rtu
    # A filled extraction names fill nets that the netlist lacks.
    suppress_message STA 1650
    read_spef $::env(SPEF)
} else {
    read_lef $handoff_dir/rtu.lef
    read_liberty $::env(MODEL_LIB)
    # a top with the block's ports, which holds one copy of the model
    set ports {}
    set declarations {}
    foreach line [split [read_text $handoff_dir/rtu.v] "\n"] {
        if {[regexp {^\s*(input|output|inout)\s+(\[[0-9]+:[0-9]+\]\s+)?(\w+)\s*;} $line -> direction range name]} {
            lappend ports $name
            lappend declarations "  $direction $range$name;"
        } elseif {[llength $ports] > 0 && [string trim $line] ne ""} {
            break
        }
    }
    if {[llength $ports] == 0} {
        error "model_check: no port declarations found in $handoff_dir/rtu.v"
    }
    set wrapper [open $work_dir/top_$corner.v w]
    puts $wrapper "module rtu_top ([join $ports {, }]);"
    puts $wrapper [join $declarations "\n"]
    puts $wrapper "  rtu u_rtu ([join [lmap port $ports { format ".%s(%s)" $port $port }] {, }]);"
    puts $wrapper "endmodule"
    close $wrapper
    read_verilog $work_dir/top_$corner.v
    link_design rtu_top
}

set ::clock_tree_built 1
# CRPR=0 takes no credit for a clock path shared inside the block (see flow/flow.mk); CRPR=1 times the
# flat block as its own sign-off does, for comparison.
set ::sta_crpr_enabled [setting_from_env CRPR 0]
puts "model_check: CRPR $::sta_crpr_enabled"
if {$mode eq "flat"} {
    read_sdc $block_sdc
    set reference_pins [lsort -unique [lmap {match name} \
        [regexp -all -inline {reference_pin \[get_pins \{([^\}]*)\}\]} [read_text $block_sdc]] { set name }]]
    if {[llength $reference_pins] != 1} {
        error "model_check: expected one reference pin in $block_sdc, found [llength $reference_pins]"
    }
    lassign [rise_arrival [get_pins [lindex $reference_pins 0]]] early late
    puts [format "model_check: reference pin %s, clock arrival %.2f early and %.2f late" \
        [lindex $reference_pins 0] $early $late]
    set kept [top_sdc $block_sdc $sdc $early $late]
} else {
    if {![file exists $sdc]} {
        error "model_check: no $sdc, which the flat session of this corner writes"
    }
    set kept [llength [split [string trim [read_text $sdc]] "\n"]]
    read_sdc $sdc
    set model_cells [get_lib_cells */rtu]
    if {[llength $model_cells] != 1} {
        error "model_check: expected one Liberty cell rtu, found [llength $model_cells]"
    }
    set_timing_derate -cell_delay -early 0.95 $model_cells
    set_timing_derate -cell_delay -late 1.05 $model_cells
}

# port slacks
# Each data port gets its worst setup (max) and hold (min) slack, or 'none' where no path is timed.
set report [open $::env(REPORT).new w]
puts $report "# model_check mode $mode corner $corner sdc_lines $kept"
set port_of [dict create]
foreach port [concat [all_inputs] [all_outputs]] {
    dict set port_of [get_full_name $port] $port
}
set counted 0
foreach name [lsort [dict keys $port_of]] {
    if {$name eq "clk"} {
        continue
    }
    set port [dict get $port_of $name]
    set direction [get_property $port direction]
    foreach delay {max min} {
        if {$direction eq "input"} {
            set paths [find_timing_paths -from $port -path_delay $delay]
        } else {
            set paths [find_timing_paths -to $port -path_delay $delay]
        }
        if {[llength $paths] == 0} {
            set slack none
        } else {
            set slack [format %.2f [get_property [lindex $paths 0] slack]]
        }
        puts $report "$name $direction $delay $slack"
        incr counted
    }
}
close $report
file rename -force $::env(REPORT).new $::env(REPORT)
puts "model_check: $mode $corner, $counted port slacks in $::env(REPORT)"
