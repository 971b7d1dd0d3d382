# ==============================================================================
# route.tcl
# Global route, detailed route and routed repair
# ==============================================================================

source [file dirname [file normalize [info script]]]/corners.tcl

set ::clock_tree_built 1
read_backend_stage $backend/cts/drs.odb
set stage_dir $backend/route
file mkdir $stage_dir

# ------------------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------------------

# M1 holds the cell pins and rails, so signal routing starts on M2. Clock trunks
# keep to M5 and up, where the tree's wire values were estimated.
set_routing_layers -signal M2-M7 -clock M5-M7

# Capacity held back from the global router for detailed routing, by layer.
# M2 and M3 carry the pin access of every cell, so they keep the most. The
# congestion map of a flat 0.25 showed the overflow on the horizontal layers
# (M2, M4, M6) in the middle band just above the south macro row and at the
# channel mouths of bank 3, where the bank data turns east. M6 then gives up
# its whole reserve and M4 most of it, and M2 keeps a third.
set layer_adjustments {
    M2 0.35
    M3 0.30
    M4 0.10
    M5 0.10
    M6 0.00
    M7 0.10
}
foreach {layer share} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $share
}

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------

# Every port that still meets logic directly gets a buffer at its pin, kept
# through the routed repair. The placed design has no port buffers of its own,
# and the repeaters that the repairs put at most ports can go again.
set port_buffer BUFx2_ASAP7_75t_R
set port_buffers {}
foreach port [get_ports -filter "direction == input || direction == output"] {
    if {[get_full_name $port] eq "clk" || ![meets_logic $port]} {
        continue
    }
    set box [[sta::sta_to_db_port $port] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
    if {[get_property $port direction] eq "input"} {
        set target [list -net [get_nets -of_objects $port]]
    } else {
        set target [list -load_pins [list $port]]
    }
    set index [llength $port_buffers]
    lappend port_buffers [insert_buffer -buffer_cell $port_buffer {*}$target \
        -location [list $x $y] -buffer_name port_buffer_$index -net_name port_net_$index]
    puts "port buffer for [get_full_name $port]"
}
if {[llength $port_buffers]} {
    set_dont_touch $port_buffers
}
detailed_placement

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

# Routes globally and keeps the router's report, which also goes to the log.
# The congestion report lists the gcell edges over their adjusted capacity,
# and the guides give the demand on each layer by region.
proc global_route_report {congestion_file} {
    file delete $congestion_file
    sta::redirect_string_begin
    set failed [catch {global_route -congestion_report_file $congestion_file \
        -guide_file [file dirname $congestion_file]/route.guide -verbose} message]
    set report [sta::redirect_string_end]
    puts $report
    if {$failed} {
        error $message
    }
    return $report
}

# Timing is repaired after detailed routing on extracted wires, so the global
# route that detailed routing follows is the one judged here. Where the router
# leaves an edge over its layer's reserve, that reserve shrinks by 0.05 and the
# design is routed again, at most three times.
set route_report [global_route_report $stage_dir/congestion.rpt]
tool_step global_overflow
for {set attempt 1} {$overflow && $attempt <= 3} {incr attempt} {
    dict for {layer tracks} $layer_overflow {
        if {$tracks && [dict exists $layer_adjustments $layer]} {
            set share [expr {max(0.0, [dict get $layer_adjustments $layer] - 0.05)}]
            dict set layer_adjustments $layer $share
            set_global_routing_layer_adjustment $layer $share
            puts "global route overflow of $tracks on $layer, its reserve lowered to $share"
        }
    }
    set route_report [global_route_report $stage_dir/congestion.rpt]
    tool_step global_overflow
}

estimate_parasitics -global_routing
read_sdc $::env(SDC)
report_corner_slack global_route $stage_dir/slack_global.tsv

# The kit has no diode cell, so antenna violations are repaired by the detailed
# router with metal bridges, and counted here and after it.
set antenna_nets [check_antennas -report_file $stage_dir/antenna_global.rpt]
puts "antenna violations after global route: $antenna_nets"

write_backend_stage global_route

# Detailed routing starts only from a global route without overflow.
puts "global route overflow: $overflow"
if {$overflow} {
    error "global route overflows by $overflow tracks, see $stage_dir/congestion.rpt"
}

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

detailed_route -output_drc $stage_dir/drc_route.rpt -bottom_routing_layer M2 \
    -top_routing_layer M7 -verbose 1

# ------------------------------------------------------------------------------
# Routed timing
# ------------------------------------------------------------------------------

set rc_rules     $platform/rcx_patterns.rules
set setup_margin $routed_setup_margin
set hold_margin  $routed_hold_margin
unset_dont_use [get_lib_cells $hold_delay_cells]
tool_step routed_repair

# ------------------------------------------------------------------------------
# Clock arrivals on extracted wires
# ------------------------------------------------------------------------------

# The routed repairs move macro taps and register groups by 20 ps and more,
# so the feeds are chosen again here on extracted wires. Only the nets whose
# pins changed are routed again, and a last hold repair follows.
proc route_moves {moves} {
    set block [ord::get_db_block]
    set nets {}
    foreach move $moves {
        lassign $move input old new
        dict set nets $old 1
        dict set nets $new 1
    }
    foreach name [dict keys $nets] {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $::stage_dir/drc_clock_feeds.rpt -bottom_routing_layer M2 \
        -top_routing_layer M7 -verbose 0
    extract_routed
}

# Extracted values reach the timer through a parasitics file, and the port
# budgets, which count from the mean clock arrival, are read again.
proc extract_routed {} {
    extract_parasitics -ext_model_file $::rc_rules
    write_spef $::stage_dir/clock_feeds.spef
    read_spef $::stage_dir/clock_feeds.spef
    read_sdc $::env(SDC)
}

source $flow_dir/clock_even.tcl
extract_routed
even_clock_arrivals $clock_register_band $clock_macro_band $clock_feed_reach $clock_even_rounds \
    {global_route -start_incremental} route_moves
tool_step routed_hold_repair

# ------------------------------------------------------------------------------
# Hold buffers that the clock no longer needs
# ------------------------------------------------------------------------------

# Hold buffers are placed before the tree is final. Where the clock feeds
# later moved a capture register earlier, a chain can hold 60 ps more than
# hold needs at FF while its setup at SS is short, as on the bus inputs.
# After the last repair, one buffer a chain is taken out in a round, the
# slowest whose own delay at FF the path can lose and still keep the hold
# margin with a reserve for the rerouted wire.
proc hold_chain_end {cell} {
    while {1} {
        set output [get_pins -of_objects $cell -filter "direction == output"]
        set loads [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"]
        if {[llength $loads] != 1} {
            return $cell
        }
        set next [get_cells -of_objects $loads]
        if {![string match hold* [get_full_name $next]]} {
            return $cell
        }
        set cell $next
    }
}

proc early_arrival {pin} {
    expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}
}

set hold_reserve 3           ;# ps kept above the margin
for {set round 1} {$round <= 3} {incr round} {
    set chains {}
    foreach cell [get_cells hold*] {
        set input [get_pins -of_objects $cell -filter "direction == input"]
        set output [get_pins -of_objects $cell -filter "direction == output"]
        set setup [get_property $output slack_max]
        set hold [get_property $output slack_min]
        if {![string is double -strict $setup] || ![string is double -strict $hold] || $setup >= $setup_margin} {
            continue
        }
        set delay [expr {[early_arrival $output] - [early_arrival $input]}]
        if {$hold - $delay < $hold_margin + $hold_reserve} {
            continue
        }
        set end [get_full_name [hold_chain_end $cell]]
        if {![dict exists $chains $end] || $delay > [lindex [dict get $chains $end] 1]} {
            dict set chains $end [list [get_full_name $cell] $delay $setup $hold]
        }
    }
    if {![dict size $chains]} {
        break
    }
    set removed [lmap entry [dict values $chains] {lindex $entry 0}]
    dict for {end entry} $chains {
        lassign $entry name delay setup hold
        puts [format "hold recovery: %s before %s, %.1f ps at FF, setup %.1f ps, hold %.1f ps" \
            $name $end $delay $setup $hold]
    }
    set nets {}
    foreach name $removed {
        foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input || direction == output"] {
            dict set nets [get_full_name [get_nets -of_objects $pin]] 1
        }
    }
    global_route -start_incremental
    remove_buffers {*}$removed
    set block [ord::get_db_block]
    foreach name [dict keys $nets] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $stage_dir/drc_hold_recovery.rpt -bottom_routing_layer M2 \
        -top_routing_layer M7 -verbose 0
    extract_routed
    puts "hold recovery round $round: [llength $removed] hold buffers taken out"
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
}

# ------------------------------------------------------------------------------
# Macro taps on extracted wires
# ------------------------------------------------------------------------------

# A macro tap whose feed has no other net within reach, as a bank gate at the
# top of a long pin channel, keeps the error of its estimate through the
# routed rounds. Where a macro's clock pin ends beyond the limit from the
# register mean, its buffer and gate take the sizes that bring it nearest the
# mean on the extracted wires, among those that fit in place, and their nets
# are routed again.
proc macro_tap_cells {pin} {
    set buffer [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
    set cells [list $buffer $::clock_macro_buffers]
    set feed [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == input"]] \
        -filter "direction == output"]
    set gate [get_cells -of_objects $feed]
    if {[is_clock_gate $gate] && [llength [get_pins -of_objects [get_nets -of_objects $feed] -filter "direction == input"]] == 1} {
        lappend cells $gate $::clock_bank_gates
    }
    return $cells
}

proc size_choices {cells} {
    if {![llength $cells]} {
        return {{}}
    }
    set choices {}
    foreach rest [size_choices [lrange $cells 2 end]] {
        foreach master [lindex $cells 1] {
            lappend choices [concat [list [lindex $cells 0] $master] $rest]
        }
    }
    return $choices
}

# A size fits where the cell, grown from its origin, overlaps no other cell.
proc size_fits {cell master} {
    set block [ord::get_db_block]
    set inst [$block findInst [get_full_name $cell]]
    set width [[[ord::get_db] findMaster $master] getWidth]
    set box [$inst getBBox]
    set x0 [$box xMin]
    set x1 [expr {$x0 + $width}]
    set y0 [$box yMin]
    set y1 [$box yMax]
    foreach other [$block getInsts] {
        if {$other eq $inst} {
            continue
        }
        set other_box [$other getBBox]
        if {[$other_box xMin] < $x1 && [$other_box xMax] > $x0 && [$other_box yMin] < $y1 && [$other_box yMax] > $y0} {
            return 0
        }
    }
    return 1
}

proc apply_sizes {sizes} {
    foreach {cell master} $sizes {
        if {[get_property [get_lib_cells -of_objects $cell] name] ne $master} {
            replace_cell $cell $master
        }
    }
}

lassign [register_spread] mean spread
set tap_sizes {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    if {![is_block [get_cells -of_objects $pin]]} {
        continue
    }
    set offset [expr {[clock_arrival $pin slow] - $mean}]
    if {abs($offset) <= $clock_macro_limit} {
        continue
    }
    set cells [macro_tap_cells $pin]
    set now [concat {*}[lmap {cell masters} $cells {list $cell [get_property [get_lib_cells -of_objects $cell] name]}]]
    set best [list $now $offset]
    foreach choice [size_choices $cells] {
        if {![tcl::mathop::* {*}[lmap {cell master} $choice {size_fits $cell $master}]]} {
            continue
        }
        apply_sizes $choice
        set moved [expr {[clock_arrival $pin slow] - $mean}]
        if {abs($moved) < abs([lindex $best 1])} {
            set best [list $choice $moved]
        }
    }
    apply_sizes $now
    puts [format "macro tap: %s at %+.1f ps, sized %s for %+.1f ps" [get_full_name $pin] $offset \
        [join [lmap {cell master} [lindex $best 0] {format "%s %s" [get_full_name $cell] $master}] ", "] [lindex $best 1]]
    lappend tap_sizes {*}[lindex $best 0]
}

if {[llength $tap_sizes]} {
    set nets {}
    foreach {cell master} $tap_sizes {
        foreach cell_pin [get_pins -of_objects $cell -filter "direction == input || direction == output"] {
            dict set nets [get_full_name [get_nets -of_objects $cell_pin]] 1
        }
    }
    global_route -start_incremental
    apply_sizes $tap_sizes
    set block [ord::get_db_block]
    foreach name [dict keys $nets] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $stage_dir/drc_macro_taps.rpt -bottom_routing_layer M2 \
        -top_routing_layer M7 -verbose 0
    extract_routed
    lassign [register_spread] mean spread
    puts [format "macro taps: %d cells sized, macros within %.1f ps of the mean" \
        [expr {[llength $tap_sizes] / 2}] [macro_worst_offset $mean]]
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
}

extract_parasitics -ext_model_file $rc_rules
write_spef $stage_dir/drs.spef
read_spef $stage_dir/drs.spef
read_sdc $::env(SDC)
report_corner_slack route $stage_dir/slack.tsv
write_clock_report $stage_dir/clock.tsv

set antenna_nets [check_antennas -report_file $stage_dir/antenna.rpt]
puts "antenna violations after routing: $antenna_nets"

write_backend_stage route
