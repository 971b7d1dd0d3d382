# ==============================================================================
# scan_order.tcl
# Scan chains ordered along the clock tree
# ==============================================================================

# Sourced by cts.tcl once the tree is built. The chains keep their ports and
# count; their flops are ordered anew by a depth-first walk of the tree, so
# that consecutive flops share a leaf net wherever they can, and the walk is cut
# into equal chains.

proc center_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc is_scan_flop {inst} {
    string match SDFH* [[$inst getMaster] getName]
}

proc output_net {inst} {
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} {
            return [$term getNet]
        }
    }
    return NULL
}

# Items nearest first, each from where the last one stands. Items are
# {payload x y}.
proc nearest_walk {items x y} {
    set order {}
    while {[llength $items]} {
        set best 0
        set best_distance -1
        set index 0
        foreach item $items {
            set distance [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
            if {$best_distance < 0 || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set item [lindex $items $best]
        set items [lreplace $items $best $best]
        lappend order [lindex $item 0]
        lassign [lrange $item 1 2] x y
    }
    return $order
}

# Flops of a clock net and of every net below it, in walk order. The flops of
# the net come first, then the subtrees of its buffers and gates, nearest first.
proc walk_tree {net x y} {
    set flops {}
    set cells {}
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} {
            continue
        }
        set inst [$term getInst]
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        if {[is_scan_flop $inst]} {
            if {[[$term getMTerm] getName] eq "CLK"} {
                lappend flops [list $inst {*}[center_of $inst]]
            }
        } elseif {[output_net $inst] ne "NULL"} {
            lappend cells [list $inst {*}[center_of $inst]]
        }
    }

    set order [nearest_walk $flops $x $y]
    if {[llength $order]} {
        lassign [center_of [lindex $order end]] x y
    }
    foreach cell [nearest_walk $cells $x $y] {
        set below [walk_tree [output_net $cell] $x $y]
        if {[llength $below]} {
            lappend order {*}$below
            lassign [center_of [lindex $below end]] x y
        }
    }
    return $order
}

# Buffers left without a load are taken out, back to the first cell that
# still drives something.
proc remove_unloaded_buffers {block} {
    set removed 0
    set found 1
    while {$found} {
        set found 0
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master isBlock] || ![string match BUF* [$master getName]]} {
                continue
            }
            set net [output_net $inst]
            if {$net eq "NULL"} {
                continue
            }
            set loads [llength [$net getBTerms]]
            foreach term [$net getITerms] {
                if {[$term isInputSignal]} {
                    incr loads
                }
            }
            if {$loads == 0} {
                odb::dbInst_destroy $inst
                odb::dbNet_destroy $net
                incr removed
                set found 1
            }
        }
    }
    return $removed
}

proc order_scan_chains {chains report} {
    set block [ord::get_db_block]

    # Walk order
    set root [[$block findBTerm clk] getNet]
    lassign [center_of [lindex [[$block findBTerm clk] getBPins] 0]] x y
    set order [walk_tree $root 0 0]
    set total 0
    foreach inst [$block getInsts] {
        if {[is_scan_flop $inst]} {
            incr total
        }
    }
    if {[llength $order] != $total} {
        error "the clock tree reaches [llength $order] of $total scan flops"
    }

    # Old chains off
    foreach inst $order {
        set term [$inst findITerm SI]
        if {[$term getNet] ne "NULL"} {
            $term disconnect
        }
    }
    for {set chain 0} {$chain < $chains} {incr chain} {
        set port [$block findBTerm "scan_out\[$chain\]"]
        if {[$port getNet] ne "NULL"} {
            $port disconnect
        }
    }
    set removed [remove_unloaded_buffers $block]

    # New chains, cut into equal parts of the walk
    set file [open $report w]
    puts $file "chain\tflops\tleaf_changes\tfirst\tlast"
    set start 0
    for {set chain 0} {$chain < $chains} {incr chain} {
        set end [expr {($chain + 1) * $total / $chains}]
        set members [lrange $order $start [expr {$end - 1}]]
        set start $end

        set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set previous_clock ""
        set changes 0
        foreach inst $members {
            [$inst findITerm SI] connect $previous
            set clock [[$inst findITerm CLK] getNet]
            if {$previous_clock ne "" && $clock ne $previous_clock} {
                incr changes
            }
            set previous_clock $clock
            set output [$inst findITerm QN]
            set previous [$output getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "[$inst getName]_scan"]
                $output connect $previous
            }
        }
        [$block findBTerm "scan_out\[$chain\]"] connect $previous
        puts $file [join [list $chain [llength $members] $changes [[lindex $members 0] getName] [[lindex $members end] getName]] \t]
        puts "scan chain $chain: [llength $members] flops, $changes changes of leaf net"
    }
    close $file
    puts "scan order: $total flops in $chains chains, $removed unloaded buffers removed"
}
