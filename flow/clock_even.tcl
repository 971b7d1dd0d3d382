# ==============================================================================
# clock_even.tcl
# Register spread and macro taps by clock feed
# ==============================================================================

# The tree builder balances pairs of registers that share paths, so whole
# groups (a gated branch, a deep leaf, a macro tap) can sit 20 ps or more
# from the register mean with no pair over its skew bound. These procedures
# even out the arrivals themselves. A group is the set of clock pins below one
# movable input: the clock pin of a gate, or the input of an ungated leaf
# buffer or macro buffer. Its input is moved to the ungated clock net nearby
# whose arrival brings the group nearest the register mean. Cells are neither
# added, sized nor moved, so a routed design only needs its touched nets
# routed again.

# ------------------------------------------------------------------------------
# Tree
# ------------------------------------------------------------------------------

proc is_clock_gate {cell} {
    string match ICG* [get_property [get_lib_cells -of_objects $cell] name]
}

# Register clock pins by name; clock gates are level-sensitive and not among them.
proc register_clock_pins {} {
    set pins {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        if {![is_block [get_cells -of_objects $pin]]} {
            dict set pins [get_full_name $pin] 1
        }
    }
    return $pins
}

# Nets reached from the clock port through buffers alone, with the pins they
# feed: {net {load ...}}.
proc ungated_clock_nets {} {
    set nets {}
    set queue [list [get_nets -of_objects [get_ports clk]]]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set name [get_full_name $net]
        if {[dict exists $nets $name]} {
            continue
        }
        set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
        dict set nets $name $loads
        foreach load $loads {
            set cell [get_cells -of_objects $load]
            if {[is_block $cell] || [is_clock_gate $cell]} {
                continue
            }
            if {[get_property [get_lib_cells -of_objects $cell] is_buffer]} {
                lappend queue [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
            }
        }
    }
    return $nets
}

# Clock sinks below a pin's cell, through buffers: {pin kind} with kind
# register or macro.
proc sinks_below {cell} {
    set found {}
    set queue [list $cell]
    while {[llength $queue]} {
        set cell [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set output [get_pins -of_objects $cell -filter "direction == output"]
        foreach load [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
            set load_cell [get_cells -of_objects $load]
            if {[is_block $load_cell]} {
                lappend found [list $load macro]
            } elseif {[get_property [get_lib_cells -of_objects $load_cell] is_buffer]} {
                lappend queue $load_cell
            } elseif {[dict exists $::clock_even_registers [get_full_name $load]]} {
                lappend found [list $load register]
            }
        }
    }
    return $found
}

# A buffer that drives leaf buffers alone, each of which drives no buffer
proc feeds_leaves {cell} {
    set output [get_pins -of_objects $cell -filter "direction == output"]
    set loads [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"]
    if {![llength $loads]} {
        return 0
    }
    foreach load $loads {
        set load_cell [get_cells -of_objects $load]
        if {[is_block $load_cell] || [is_clock_gate $load_cell]
            || ![get_property [get_lib_cells -of_objects $load_cell] is_buffer]} {
            return 0
        }
        set leaf_output [get_pins -of_objects $load_cell -filter "direction == output"]
        foreach leaf_load [get_pins -quiet -of_objects [get_nets -of_objects $leaf_output] -filter "direction == input"] {
            set leaf_cell [get_cells -of_objects $leaf_load]
            if {![is_block $leaf_cell] && [get_property [get_lib_cells -of_objects $leaf_cell] is_buffer]} {
                return 0
            }
        }
    }
    return 1
}

# Nets below a buffer's output, through buffers, its own included
proc nets_below {cell} {
    set nets {}
    set queue [list $cell]
    while {[llength $queue]} {
        set cell [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
        dict set nets [get_full_name $net] 1
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set load_cell [get_cells -of_objects $load]
            if {![is_block $load_cell] && ![is_clock_gate $load_cell]
                && [get_property [get_lib_cells -of_objects $load_cell] is_buffer]} {
                lappend queue $load_cell
            }
        }
    }
    return $nets
}

# Movable inputs: the clock pin of every gate on an ungated net, and the input
# of every ungated buffer that drives clock sinks alone. Where the level sets
# clock_even_tree, the input of a buffer that drives leaf buffers alone moves
# with every sink below it, and the nets below it take no move of their own.
proc clock_groups {ungated} {
    set groups {}
    set ::clock_even_subtrees {}
    dict for {name loads} $ungated {
        foreach load $loads {
            set cell [get_cells -of_objects $load]
            if {[is_block $cell]} {
                continue
            }
            set tree_input 0
            if {[is_clock_gate $cell]} {
                set sinks [sinks_below $cell]
            } elseif {$::clock_even_tree && [get_property [get_lib_cells -of_objects $cell] is_buffer]
                      && [feeds_leaves $cell]} {
                set sinks [sinks_below $cell]
                set tree_input 1
            } elseif {[get_property [get_lib_cells -of_objects $cell] is_buffer]} {
                set output [get_pins -of_objects $cell -filter "direction == output"]
                set leaf_loads [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"]
                set sinks {}
                foreach leaf_load $leaf_loads {
                    set leaf_cell [get_cells -of_objects $leaf_load]
                    if {[is_block $leaf_cell]} {
                        lappend sinks [list $leaf_load macro]
                    } elseif {[dict exists $::clock_even_registers [get_full_name $leaf_load]]} {
                        lappend sinks [list $leaf_load register]
                    } else {
                        set sinks {}
                        break
                    }
                }
            } else {
                continue
            }
            if {[llength $sinks]} {
                dict set groups [get_full_name $load] [list $name $sinks]
                if {$tree_input} {
                    dict set ::clock_even_subtrees [get_full_name $load] [nets_below $cell]
                }
            }
        }
    }
    return $groups
}

# ------------------------------------------------------------------------------
# Arrivals
# ------------------------------------------------------------------------------

proc register_spread {} {
    set arrivals {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        if {![is_block [get_cells -of_objects $pin]]} {
            lappend arrivals [clock_arrival $pin slow]
        }
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    list $mean [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
}

# Offsets of a group's sinks from the register mean: {lowest highest} for
# registers and for macros, each empty where the group has none.
proc group_offsets {sinks mean} {
    set registers {}
    set macros {}
    foreach sink $sinks {
        lassign $sink pin kind
        set offset [expr {[clock_arrival $pin slow] - $mean}]
        if {$kind eq "macro"} {
            lappend macros $offset
        } else {
            lappend registers $offset
        }
    }
    set result {}
    foreach values [list $registers $macros] {
        if {[llength $values]} {
            lappend result [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
        } else {
            lappend result {}
        }
    }
    return $result
}

# How far a group lies outside its band, in ps, from {lowest highest} pairs.
proc band_excess {offsets register_band macro_band} {
    set excess 0.0
    foreach range $offsets band [list $register_band $macro_band] {
        if {![llength $range]} {
            continue
        }
        lassign $range low high
        set excess [expr {max($excess, -$band - $low, $high - $band)}]
    }
    return $excess
}

# ------------------------------------------------------------------------------
# Moves
# ------------------------------------------------------------------------------

# One round: each group outside its band gets the ungated net within reach
# whose arrival, at its load nearest the moved input, best centres the group.
# Returns the moves as {pin old_net new_net}.
proc even_round {register_band macro_band reach limit} {
    set ungated [ungated_clock_nets]
    set groups [clock_groups $ungated]
    lassign [register_spread] mean spread

    # tap points of every ungated net, skipping the nets of macros
    set taps {}
    dict for {name loads} $ungated {
        set points {}
        foreach load $loads {
            if {[is_block [get_cells -of_objects $load]]} {
                set points {}
                break
            }
            lappend points [list $load {*}[pin_location $load]]
        }
        if {[llength $points]} {
            dict set taps $name $points
        }
    }

    # A net that takes a moved input keeps its own driver in place this round,
    # and a moved driver's net takes no input, so no moves form a loop.
    set targets {}
    set moved_outputs {}
    # Only the groups that hold the earliest or latest registers, and macros
    # outside their band, move in a round; moving the rest only adds the
    # error of each estimate to the spread.
    set all_offsets {}
    set lowest 0.0
    set highest 0.0
    dict for {input entry} $groups {
        set offsets [group_offsets [lindex $entry 1] $mean]
        dict set all_offsets $input $offsets
        if {[llength [lindex $offsets 0]]} {
            lassign [lindex $offsets 0] low high
            set lowest [expr {min($lowest, $low)}]
            set highest [expr {max($highest, $high)}]
        }
    }
    set edge 4.0

    set moves {}
    set chosen {}
    dict for {input entry} $groups {
        lassign $entry feed sinks
        set offsets [dict get $all_offsets $input]
        set excess [band_excess $offsets $register_band $macro_band]
        if {$excess <= 0} {
            continue
        }
        set registers [lindex $offsets 0]
        set extreme [expr {[llength $registers] && ([lindex $registers 0] <= $lowest + $edge \
            || [lindex $registers 1] >= $highest - $edge)}]
        if {!$extreme && [band_excess [list {} [lindex $offsets 1]] $register_band $macro_band] <= 0} {
            continue
        }
        set pin [get_pins $input]
        set here [clock_arrival $pin slow]
        lassign [pin_location $pin] x y
        set own [get_full_name [get_nets -of_objects [get_pins -of_objects [get_cells -of_objects $pin] \
            -filter "direction == output"]]]
        set best ""
        set best_excess $excess
        set below {}
        if {[dict exists $::clock_even_subtrees $input]} {
            set below [dict get $::clock_even_subtrees $input]
        }
        dict for {name points} $taps {
            if {$name eq $feed || $name eq $own || [dict exists $below $name]} {
                continue
            }
            set nearest ""
            foreach point $points {
                lassign $point load load_x load_y
                set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
                if {$nearest eq "" || $distance < [lindex $nearest 1]} {
                    set nearest [list $load $distance]
                }
            }
            lassign $nearest load distance
            if {$distance > $reach} {
                continue
            }
            set shift [expr {[clock_arrival $load slow] - $here}]
            set moved {}
            foreach range $offsets {
                lappend moved [lmap value $range {expr {$value + $shift}}]
            }
            set moved_excess [band_excess $moved $register_band $macro_band]
            # a small preference for short wires
            set score [expr {$moved_excess + $distance / 1000.0 * 0.05}]
            if {$moved_excess < $best_excess - 2.0 && ($best eq "" || $score < [lindex $best 1])} {
                set best [list $name $score $shift]
            }
        }
        if {$best ne ""} {
            lappend chosen [list $input $feed $excess $offsets $best $own]
        }
    }

    # the groups farthest out first, up to the limit of the round; a tree
    # input goes ahead of the groups below it, which then stay where they are
    set order [lsort -real -decreasing -index 2 $chosen]
    set trees [lmap choice $order {expr {[dict exists $::clock_even_subtrees [lindex $choice 0]] ? $choice : [continue]}}]
    set others [lmap choice $order {expr {[dict exists $::clock_even_subtrees [lindex $choice 0]] ? [continue] : $choice}}]
    set moved_below {}
    foreach choice [concat $trees $others] {
        lassign $choice input feed excess offsets best own
        lassign $best name score shift
        if {[llength $moves] >= $limit || [dict exists $targets $own] || [dict exists $moved_outputs $name]
            || [dict exists $moved_below $feed]} {
            continue
        }
        if {[dict exists $::clock_even_subtrees $input]} {
            set moved_below [dict merge $moved_below [dict get $::clock_even_subtrees $input]]
        }
        set range [lindex $offsets [expr {[llength [lindex $offsets 0]] ? 0 : 1}]]
        lappend moves [list $input $feed $name [expr {([lindex $range 0] + [lindex $range 1]) / 2.0 + $shift}]]
        dict set targets $name 1
        dict set moved_outputs $own 1
        puts [format "clock even: %s from %s to %s, %+.1f ps, %.1f ps outside its band before" \
            $input $feed $name $shift $excess]
    }

    return $moves
}

proc apply_moves {moves} {
    foreach move $moves {
        lassign $move input old new
        disconnect_pin [get_nets $old] [get_pins $input]
        connect_pin [get_nets $new] [get_pins $input]
    }
}

proc undo_moves {moves} {
    foreach move [lreverse $moves] {
        lassign $move input old new
        disconnect_pin [get_nets $new] [get_pins $input]
        connect_pin [get_nets $old] [get_pins $input]
    }
}

# Rounds until the spread stops falling. The command before is run ahead of
# each round's edits, and after, with the moves, brings the parasitics up to
# date. A round that widens the spread or puts a macro farther out is taken
# back.
proc even_clock_arrivals {register_band macro_band reach rounds before after} {
    set ::clock_even_registers [register_clock_pins]
    lassign [register_spread] mean spread
    set macro_worst [macro_worst_offset $mean]
    puts [format "clock even: register spread %.1f ps, macros within %.1f ps of the mean" $spread $macro_worst]
    set limit 1000
    for {set round 1} {$round <= $rounds} {incr round} {
        set moves [even_round $register_band $macro_band [ord::microns_to_dbu $reach] $limit]
        if {![llength $moves]} {
            break
        }
        {*}$before
        apply_moves $moves
        {*}$after $moves
        lassign [register_spread] new_mean new_spread
        set new_macro_worst [macro_worst_offset $new_mean]
        set groups [clock_groups [ungated_clock_nets]]
        foreach move $moves {
            lassign $move input old new expected
            if {[dict exists $groups $input]} {
                set now [join [lmap range [group_offsets [lindex [dict get $groups $input] 1] $new_mean] {
                    lmap value $range {format %+.1f $value}}] " / "]
                puts [format "clock even: %s expected at %+.1f ps, now %s" $input $expected $now]
            }
        }
        puts [format "clock even round %d: %d moves, register spread %.1f ps, macros within %.1f ps" \
            $round [llength $moves] $new_spread $new_macro_worst]

        # A round that loses is taken back, and the next one moves half as
        # many groups, down to one. Where tree inputs move, a round may put the
        # worst macro out by no more than it narrows the register spread,
        # because the macro taps are sized again on the routed wires.
        set macro_loss [expr {$new_macro_worst - max($macro_worst, $macro_band)}]
        set macro_traded [expr {$::clock_even_tree && $macro_loss <= $spread - $new_spread}]
        if {$new_spread > $spread + 0.5 || ($macro_loss > 0.5 && !$macro_traded)} {
            {*}$before
            undo_moves $moves
            {*}$after $moves
            puts "clock even round $round: taken back"
            if {[llength $moves] == 1} {
                break
            }
            set limit [expr {max(1, [llength $moves] / 2)}]
            continue
        }
        set spread $new_spread
        set macro_worst $new_macro_worst
    }
    lassign [register_spread] mean spread
    puts [format "clock even: register spread %.1f ps, macros within %.1f ps of the mean at the end" \
        $spread [macro_worst_offset $mean]]
}

proc macro_worst_offset {mean} {
    set worst 0.0
    foreach pin [all_registers -edge_triggered -clock_pins] {
        if {[is_block [get_cells -of_objects $pin]]} {
            set worst [expr {max($worst, abs([clock_arrival $pin slow] - $mean))}]
        }
    }
    return $worst
}
