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
# every macro input. The connection-state macros hang on clk itself, and each
# bank's macros behind the bank's clock gate, whose clock pin comes off the net
# instead.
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
set state_clocks {}
set bank_gates {}
foreach pin $macro_clocks {
    set net [get_nets -of_objects $pin]
    if {[get_full_name $net] eq [get_full_name $clock_net]} {
        lappend state_clocks $pin
        continue
    }
    set driver [get_pins -of_objects $net -filter "direction == output"]
    set gate [get_cells -of_objects $driver]
    if {![string match ICG* [get_property [get_lib_cells -of_objects $gate] name]]} {
        error "[get_full_name $pin] is driven by [get_full_name $gate], neither clk nor a clock gate"
    }
    dict lappend bank_gates [get_full_name $gate] $pin
}
if {[llength $state_clocks] != 2 || [dict size $bank_gates] != 8} {
    error "found [llength $state_clocks] macros on clk and [dict size $bank_gates] bank gates, expected 2 and 8"
}
foreach pin $state_clocks {
    disconnect_pin $clock_net $pin
}
# A bank is a pair of macros or one whole macro, the same in every bank.
set bank_macros [llength [lindex [dict values $bank_gates] 0]]
dict for {gate pins} $bank_gates {
    if {[llength $pins] != $bank_macros || $bank_macros > 2} {
        error "bank gate $gate clocks [llength $pins] macros"
    }
    disconnect_pin $clock_net [get_pins $gate/CLK]
}

set tree_options [list -root_buf $clock_root -buf_list $clock_buffers \
    -sink_clustering_size $cluster_size -sink_clustering_max_diameter $cluster_span]
tool_step cts_options
clock_tree_synthesis {*}$tree_options

# ------------------------------------------------------------------------------
# Macro clock taps
# ------------------------------------------------------------------------------

# Each macro gets a buffer of its own beside its clock pin, so that its 25 fF
# pin stays off the leaf nets. A connection-state macro's buffer is fed from
# the nearest leaf net that no clock gate precedes, or from one or two levels
# above it. A bank's gate stands between its two buffers and the tree, so its
# clock pin is fed the same way from up to three levels above the leaf, to make
# up for the gate's own delay. Gate and buffers take the sizes and the feed that
# bring the macros nearest to the mean arrival at the registers.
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

# The nearest ungated leaf and up to $levels nets above it.
proc tree_feeds {leaves x y levels} {
    set best ""
    dict for {net place} $leaves {
        lassign $place leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $nearest} {
            set best $net
            set nearest $distance
        }
    }
    set feeds [list [get_nets $best]]
    set above [net_above [lindex $feeds 0]]
    while {$above ne "" && [llength $feeds] <= $levels} {
        lappend feeds $above
        set above [net_above $above]
    }
    return $feeds
}

proc move_pin {pin net} {
    disconnect_pin [get_nets -of_objects $pin] $pin
    connect_pin $net $pin
}

# Worst distance of the pins' arrivals from the register mean, in ps, signed
proc worst_offset {pins mean} {
    set worst 0.0
    foreach pin $pins {
        set late [expr {[clock_arrival $pin slow] - $mean}]
        if {abs($late) >= abs($worst)} {
            set worst $late
        }
    }
    return $worst
}

set leaves [ungated_leaf_nets]
if {![dict size $leaves]} {
    error "the tree has no ungated leaf net"
}
set macro_buffers   $clock_macro_buffers
set bank_gate_cells $clock_bank_gates

# Buffers, the gates beside their macros, and the candidate feeds
set index 0
set state_taps {}
foreach pin $state_clocks {
    lassign [pin_location $pin] x y
    set feeds [tree_feeds $leaves $x $y 2]
    connect_pin [lindex $feeds 0] $pin
    set buffer [insert_buffer -buffer_cell [lindex $macro_buffers 0] -load_pins [list $pin] \
        -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
        -buffer_name macro_clock_buffer_$index -net_name macro_clock_$index]
    incr index
    lappend state_taps [list $pin $buffer $feeds]
}

# The channel keep-outs bar the legalizer from the whole channel, so where a
# level sets clock_gate_pocket, each keep-out is opened around the bank clock
# pins that stand in it, for the gate and the macro buffers.
if {$clock_gate_pocket > 0} {
    set block [ord::get_db_block]
    set depth [ord::microns_to_dbu $clock_gate_pocket]
    set reach [ord::microns_to_dbu 2.16]
    dict for {gate pins} $bank_gates {
        foreach pin $pins {
            lassign [pin_location $pin] x y
            foreach blockage [$block getBlockages] {
                set box [$blockage getBBox]
                if {[$blockage getMaxDensity] != $channel_density || $y < [$box yMin] || $y > [$box yMax]
                    || $x < [$box xMin] - $reach || $x > [$box xMax] + $reach} {
                    continue
                }
                lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
                odb::dbBlockage_destroy $blockage
                foreach {part_y0 part_y1} [list $y0 [expr {$y - $depth}] [expr {$y + $depth}] $y1] {
                    if {$part_y1 > $part_y0} {
                        [odb::dbBlockage_create $block $x0 $part_y0 $x1 $part_y1] setMaxDensity $channel_density
                    }
                }
                puts [format "channel keep-out opened at %s, y %.2f to %.2f um" [get_full_name $pin] \
                    [ord::dbu_to_microns [expr {max($y0, $y - $depth)}]] [ord::dbu_to_microns [expr {min($y1, $y + $depth)}]]]
            }
        }
    }
}

set bank_taps {}
dict for {gate pins} $bank_gates {
    set buffers {}
    set sum_x 0
    set sum_y 0
    foreach pin $pins {
        lassign [pin_location $pin] x y
        lappend buffers [insert_buffer -buffer_cell [lindex $macro_buffers 0] -load_pins [list $pin] \
            -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
            -buffer_name macro_clock_buffer_$index -net_name macro_clock_$index]
        incr index
        incr sum_x $x
        incr sum_y $y
    }
    set x [expr {$sum_x / [llength $pins]}]
    set y [expr {$sum_y / [llength $pins]}]
    set instance [[ord::get_db_block] findInst $gate]
    $instance setLocation $x $y
    $instance setPlacementStatus PLACED
    set feeds [tree_feeds $leaves $x $y 3]
    connect_pin [lindex $feeds 0] [get_pins $gate/CLK]
    lappend bank_taps [list $gate $pins $buffers $feeds]
}
detailed_placement

# Feeds and sizes by arrival at the slow corner
estimate_parasitics -placement
set register_mean [mean_register_arrival slow]
foreach tap $state_taps {
    lassign $tap pin buffer feeds
    set input [get_pins -of_objects $buffer -filter "direction == input"]
    set choice ""
    foreach feed $feeds {
        move_pin $input $feed
        foreach cell $macro_buffers {
            replace_cell $buffer $cell
            estimate_parasitics -placement
            set late [worst_offset [list $pin] $register_mean]
            if {$choice eq "" || abs($late) < abs($offset)} {
                set choice [list $feed $cell]
                set offset $late
            }
        }
    }
    lassign $choice feed cell
    move_pin $input $feed
    replace_cell $buffer $cell
    puts [format "%s fed from %s by %s, %+.1f ps from the register mean" \
        [get_full_name $pin] [get_full_name $feed] $cell $offset]
}

foreach tap $bank_taps {
    lassign $tap gate pins buffers feeds
    set clock_pin [get_pins $gate/CLK]
    set choice ""
    foreach feed $feeds {
        move_pin $clock_pin $feed
        foreach gate_cell $bank_gate_cells {
            replace_cell [get_cells $gate] $gate_cell
            foreach cell $macro_buffers {
                foreach buffer $buffers {
                    replace_cell $buffer $cell
                }
                estimate_parasitics -placement
                set late [worst_offset $pins $register_mean]
                if {$choice eq "" || abs($late) < abs($offset)} {
                    set choice [list $feed $gate_cell $cell]
                    set offset $late
                }
            }
        }
    }
    lassign $choice feed gate_cell cell
    move_pin $clock_pin $feed
    replace_cell [get_cells $gate] $gate_cell
    foreach buffer $buffers {
        replace_cell $buffer $cell
    }
    estimate_parasitics -placement
    foreach pin $pins {
        puts [format "%s behind %s (%s) fed from %s, buffer %s, %+.1f ps from the register mean" \
            [get_full_name $pin] $gate $gate_cell [get_full_name $feed] $cell \
            [expr {[clock_arrival $pin slow] - $register_mean}]]
    }
}
detailed_placement

# ------------------------------------------------------------------------------
# Register spread
# ------------------------------------------------------------------------------

# Groups of registers and the macro taps are moved onto the feed that brings
# them nearest the register mean, so that the spread of register arrivals
# stays under its bound once the routed repairs have changed the tree.
source $flow_dir/clock_even.tcl
even_clock_arrivals $clock_register_band $clock_macro_band $clock_feed_reach $clock_even_rounds {} \
    {apply {{moves} {estimate_parasitics -placement}}}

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
