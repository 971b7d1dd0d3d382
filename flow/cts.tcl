# ==============================================================================
# cts.tcl
# Clock tree, macro clock taps and timing repair
# ==============================================================================

source [file dirname [file normalize [info script]]]/corners.tcl

read_backend_stage $::env(PLACED)
set stage_dir $backend/cts
file mkdir $stage_dir

# ------------------------------------------------------------------------------
# Register tree
# ------------------------------------------------------------------------------

# The macro clock pins come off the net first. Built together, the tree puts the
# macros on a branch of their own that arrives early and costs hold buffers at
# every macro input.
set macro_cells {}
foreach cell [get_cells *] {
    if {[is_block $cell]} {
        lappend macro_cells $cell
    }
}
set macro_clocks [get_pins -of_objects $macro_cells -filter "direction == input && is_clock == 1"]
if {![llength $macro_cells] || [llength $macro_clocks] != [llength $macro_cells]} {
    error "found [llength $macro_clocks] clock pins on [llength $macro_cells] macros"
}
set clock_net [get_nets -of_objects [get_ports clk]]
foreach pin $macro_clocks {
    disconnect_pin $clock_net $pin
}

set clock_root     BUFx12f_ASAP7_75t_L
set clock_buffers  {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_skew     30        ;# ps, the whole tree with a reserve for routing
set clock_slew     50        ;# ps at the slow corner
set cluster_size   20
set cluster_span   80        ;# um

set tree_options [list -root_buf $clock_root -buf_list $clock_buffers \
    -sink_clustering_size $cluster_size -sink_clustering_max_diameter $cluster_span]
tool_step cts_options
clock_tree_synthesis {*}$tree_options

# ------------------------------------------------------------------------------
# Macro clock taps
# ------------------------------------------------------------------------------

# Each macro gets a buffer of its own beside its clock pin, so that its 25 fF
# pin stays off the leaf nets. The buffer is fed from the nearest leaf net that
# no clock gate precedes, or from one or two levels above it, and takes one of
# three sizes, whichever brings the macro nearest to the mean arrival at the
# registers.
proc ungated_leaf_nets {} {
    set leaves {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        if {[is_block [get_cells -of_objects $pin]]} {
            continue
        }
        set net [get_nets -of_objects $pin]
        set name [get_full_name $net]
        if {[dict exists $leaves $name]} {
            continue
        }
        set driver [get_pins -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} {
            continue
        }
        set driver_cell [get_cells -of_objects $driver]
        if {![get_property [get_lib_cells -of_objects $driver_cell] is_buffer]} {
            continue
        }
        if {[behind_gate $driver_cell]} {
            continue
        }
        dict set leaves $name [pin_location $driver]
    }
    return $leaves
}

# True where a clock gate lies between the buffer and the clock port.
proc behind_gate {cell} {
    while {1} {
        set input [get_pins -of_objects $cell -filter "direction == input"]
        set net [get_nets -of_objects $input]
        set driver [get_pins -of_objects $net -filter "direction == output"]
        if {![llength $driver]} {
            return 0
        }
        set cell [get_cells -of_objects $driver]
        if {![get_property [get_lib_cells -of_objects $cell] is_buffer]} {
            return 1
        }
    }
}

# The net that feeds the buffer driving this net, or nothing at the clock port.
proc net_above {net} {
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {![llength $driver]} {
        return ""
    }
    set input [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
    get_nets -of_objects $input
}

set leaves [ungated_leaf_nets]
if {![dict size $leaves]} {
    error "the tree has no ungated leaf net"
}
set macro_buffers {BUFx12f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
set macro_taps {}
foreach pin $macro_clocks {
    lassign [pin_location $pin] x y
    set best ""
    dict for {net place} $leaves {
        lassign $place leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $nearest} {
            set best $net
            set nearest $distance
        }
    }
    set leaf [get_nets $best]
    connect_pin $leaf $pin
    set index [llength $macro_taps]
    set buffer [insert_buffer -buffer_cell [lindex $macro_buffers 0] -load_pins [list $pin] \
        -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
        -buffer_name macro_clock_buffer_$index -net_name macro_clock_$index]
    set feeds [list $leaf]
    set above [net_above $leaf]
    while {$above ne "" && [llength $feeds] < 3} {
        lappend feeds $above
        set above [net_above $above]
    }
    lappend macro_taps [list $pin $buffer $feeds]
}
detailed_placement

estimate_parasitics -placement
set register_mean [mean_register_arrival slow]
foreach tap $macro_taps {
    lassign $tap pin buffer feeds
    set input [get_pins -of_objects $buffer -filter "direction == input"]
    set choice ""
    foreach feed $feeds {
        disconnect_pin [get_nets -of_objects $input] $input
        connect_pin $feed $input
        foreach cell $macro_buffers {
            replace_cell $buffer $cell
            estimate_parasitics -placement
            set late [expr {[clock_arrival $pin slow] - $register_mean}]
            if {$choice eq "" || abs($late) < abs($offset)} {
                set choice [list $feed $cell]
                set offset $late
            }
        }
    }
    lassign $choice feed cell
    disconnect_pin [get_nets -of_objects $input] $input
    connect_pin $feed $input
    replace_cell $buffer $cell
    puts [format "%s fed from %s by %s, %+.1f ps from the register mean" \
        [get_full_name $pin] [get_full_name $feed] $cell $offset]
}

# ------------------------------------------------------------------------------
# Scan order
# ------------------------------------------------------------------------------

# Stitched by location before the tree existed, neighbours in a chain sat on
# different leaves with up to 40 ps between their clocks, and their scan paths
# took most of the hold buffers. The chains are ordered along the tree instead.
source $flow_dir/scan_order.tcl
order_scan_chains $scan_chains $stage_dir/scan_chains.txt

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

# The port budgets count from the mean clock arrival, so the constraints are
# read again now that the tree is built.
set ::clock_tree_built 1
read_sdc $::env(SDC)

estimate_parasitics -placement
report_corner_slack tree $stage_dir/slack_tree.tsv

set setup_margin 10       ;# ps, for the wires to come
set hold_margin  15       ;# ps, for extraction and flat sign-off

repair_design
repair_timing -setup -setup_margin $setup_margin

# The delay cells fall under the bar on small cells, which keeps weak drivers
# out of the logic against congestion. On a hold path the weak drive is the
# point: HB4xp67 gives 43 ps at FF for the area of a BUFx4 that gives 20.
unset_dont_use [get_lib_cells $hold_delay_cells]
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_corner_slack cts $stage_dir/slack.tsv
report_clock_skew
report_clock_latency
write_clock_report $stage_dir/clock.tsv

write_backend_stage cts
