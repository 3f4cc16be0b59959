# Fails when one mode's SDC names an object that the netlist lacks or leaves an endpoint untimed (env MODE, SDC, NETLIST, REPORT_DIR)
# Run in OpenSTA, whose handling of clock gates the top's timing shares.

set mode $env(MODE)
set netlist [expr {[info exists env(NETLIST)] ? $env(NETLIST) : "build/synth/rtu.v"}]
set report_dir [expr {[info exists env(REPORT_DIR)] ? $env(REPORT_DIR) : "build/synth"}]
set platform $env(FLOW_HOME)/platforms/asap7

# views
foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_*.lib*]] {
    if {[string match *FAKE* $lib]} continue
    read_liberty $lib
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib
read_verilog $netlist
link_design rtu

# strict queries
# The timer only warns about a pattern that matches nothing and then drops it, so every pattern is looked up on its own.
namespace eval ::strict {}
proc ::strict::query {command args} {
    set options {}
    set patterns {}
    for {set i 0} {$i < [llength $args]} {incr i} {
        set word [lindex $args $i]
        if {$word in {-filter -of_objects -hsc}} {
            lappend options $word [lindex $args [incr i]]
        } elseif {[string match -* $word]} {
            lappend options $word
        } else {
            set patterns $word
        }
    }
    if {"-quiet" ni $options && "-of_objects" ni $options} {
        foreach pattern $patterns {
            if {[regexp {^_[0-9a-f]+_p_} $pattern]} continue
            if {[llength [::strict::$command {*}$options -quiet $pattern]] == 0} {
                error "$command $pattern matches nothing"
            }
        }
    }
    return [::strict::$command {*}$args]
}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command ::strict::$command
    interp alias {} ::$command {} ::strict::query $command
}

# constraints
# Read as sign-off reads them, with the clock propagated through the clock gates.
set ::clock_tree_built 1
set sdc [expr {[info exists env(SDC)] ? $env(SDC) : "constraints/rtu_$mode.sdc"}]
set failures 0
if {[catch {read_sdc $sdc} message]} {
    puts "$sdc: $message"
    incr failures
}

# unconstrained endpoints, every mode
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set setup [sta::redirect_string_end]
set report [open $report_dir/sdc_check_$mode.txt w]
puts $report $setup
close $report
if {[string trim $setup] ne ""} {
    puts "$sdc: check_setup is not clean"
    puts [join [lrange [split $setup \n] 0 20] \n]
    incr failures
}

# scan enable
# Shift times scan_en into every clock gate and scan flop. Held by case analysis, it would leave them untimed.
if {$mode eq "shift"} {
    set untimed 0
    set pins [get_pins -hierarchical -quiet */SE]
    foreach pin $pins {
        if {[get_property $pin slack_max] eq "INF"} {
            if {$untimed < 5} {
                puts "$sdc: [get_full_name $pin] is not timed"
            }
            incr untimed
        }
    }
    puts "$sdc: [llength $pins] SE pins, $untimed of them not timed"
    if {[llength $pins] == 0 || $untimed > 0} {
        incr failures
    }
}

if {$failures > 0} {
    puts "ERROR: $sdc does not fit the netlist"
    exit 1
}
puts "$sdc fits the netlist"
