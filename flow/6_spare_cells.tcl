# ==============================================================================
# 6_spare_cells.tcl
# Spare-cell clusters for metal-only changes
# ==============================================================================

source [file dirname [info script]]/common.tcl

read_stage 5_global_place

set block [ord::get_db_block]
set db    [ord::get_db]

proc um {value} {
    ord::microns_to_dbu $value
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ------------------------------------------------------------------------------
# Field, strips and rows
# ------------------------------------------------------------------------------

set core [$block getCoreArea]
set strips {}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        lappend strips [list [$region getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
if {[llength $strips] != 2} {
    error "found [llength $strips] bus strips, expected 2"
}
set strips [lsort -integer -index 1 $strips]
set field_x0 [lindex $strips 0 3]
set field_x1 [lindex $strips 1 1]
set field_y0 [$core yMin]
set field_y1 [$core yMax]

# The rows are already cut around the macros and their halos, so a cluster on
# rows keeps out of them. Fixed cells (taps and end caps) are obstacles.
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] [$row getOrient] \
        [[$row getSite] getWidth]]
}
set rows [lsort -integer -index 0 [lsort -integer -index 2 $rows]]
set row_height [expr {[lindex $rows 0 1] - [lindex $rows 0 0]}]
set site_width [lindex $rows 0 5]

set obstacles [dict create]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "FIRM" && ![$inst isFixed]} {
        continue
    }
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
        dict lappend obstacles $y [list [$box xMin] [$box xMax]]
    }
}

# The bank pin channels hold no registers and little logic, and a cluster
# there would need a cut in the channel's keep-out, so their keep-outs are
# obstacles too. Their logic is reached from the channel mouths.
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    foreach row $rows {
        lassign $row y0 y1
        if {$y0 < [$box yMax] && $y1 > [$box yMin]} {
            dict lappend obstacles $y0 [list [$box xMin] [$box xMax]]
        }
    }
}

# ------------------------------------------------------------------------------
# Cluster contents
# ------------------------------------------------------------------------------

# Two rows a cluster, each cell of the kit in turn to the shorter row.
proc row_length {cells} {
    tcl::mathop::+ 0 {*}[lmap cell $cells {[lindex $cell 1] getWidth}]
}
set first_row  {}
set second_row {}
foreach {role master count} [concat $spare_kit [list tie $spare_tie 1]] {
    for {set index 0} {$index < $count} {incr index} {
        set entry [list [expr {$role eq "tie" ? "tie" : "${role}_$index"}] [$db findMaster $master]]
        if {[lindex $entry 1] eq "NULL"} {
            error "no cell $master for the spare kit"
        }
        if {[row_length $first_row] <= [row_length $second_row]} {
            lappend first_row $entry
        } else {
            lappend second_row $entry
        }
    }
}
set cluster_length [expr {max([row_length $first_row], [row_length $second_row])}]

# ------------------------------------------------------------------------------
# Legal spot nearest a point
# ------------------------------------------------------------------------------

# A cluster takes two adjacent rows over one span of sites, clear of fixed
# cells. Returns {x y cost} of the span's lower left corner, or nothing.
proc free_intervals {x0 x1 rows_y} {
    set busy {}
    foreach y $rows_y {
        if {[dict exists $::obstacles $y]} {
            lappend busy {*}[dict get $::obstacles $y]
        }
    }
    set free {}
    set start $x0
    foreach interval [lsort -integer -index 0 $busy] {
        lassign $interval busy_x0 busy_x1
        if {$busy_x0 > $start} {
            lappend free [list $start [expr {min($busy_x0, $x1)}]]
        }
        set start [expr {max($start, $busy_x1)}]
        if {$start >= $x1} {
            break
        }
    }
    if {$start < $x1} {
        lappend free [list $start $x1]
    }
    return $free
}

proc nearest_spot {x y} {
    set best {}
    set length $::cluster_length
    set margin [expr {2 * $::site_width}]
    set count [llength $::rows]
    for {set index 0} {$index + 1 < $count} {incr index} {
        lassign [lindex $::rows $index] low_y0 low_y1 low_x0 low_x1
        set y_cost [expr {abs($low_y1 - $y)}]
        if {$best ne {} && $y_cost >= [lindex $best 2]} {
            continue
        }
        for {set other [expr {$index + 1}]} {$other < $count} {incr other} {
            lassign [lindex $::rows $other] high_y0 high_y1 high_x0 high_x1
            if {$high_y0 > $low_y1} {
                break
            }
            if {$high_y0 != $low_y1} {
                continue
            }
            set span_x0 [expr {max($low_x0, $high_x0) + $margin}]
            set span_x1 [expr {min($low_x1, $high_x1) - $margin}]
            foreach interval [free_intervals $span_x0 $span_x1 [list $low_y0 $high_y0]] {
                lassign $interval free_x0 free_x1
                if {$free_x1 - $free_x0 < $length} {
                    continue
                }
                # on the site grid and inside the free interval
                set start [expr {min(max($x - $length / 2, $free_x0), $free_x1 - $length)}]
                set start [expr {$low_x0 + (($start - $low_x0 + $::site_width - 1) / $::site_width) * $::site_width}]
                if {$start + $length > $free_x1} {
                    continue
                }
                set cost [expr {abs($start + $length / 2 - $x) + $y_cost}]
                if {$best eq {} || $cost < [lindex $best 2]} {
                    set best [list $start $low_y0 $cost]
                }
            }
        }
    }
    return $best
}

# ------------------------------------------------------------------------------
# Grid
# ------------------------------------------------------------------------------

# A lattice of about spare_pitch over the field between the strips, with each
# point moved to the nearest legal spot, and spare_strip_clusters along each
# strip. A point whose nearest spot lies outside its own lattice cell stands
# over a macro or a bank channel and is dropped.
set targets {}
set field_width  [expr {$field_x1 - $field_x0}]
set field_height [expr {$field_y1 - $field_y0}]
set columns [expr {int(ceil($field_width / double([um $spare_pitch])))}]
set lines   [expr {int(ceil($field_height / double([um $spare_pitch])))}]
set pitch_x [expr {$field_width / double($columns)}]
set pitch_y [expr {$field_height / double($lines)}]
for {set column 0} {$column < $columns} {incr column} {
    for {set line 0} {$line < $lines} {incr line} {
        set x [expr {round($field_x0 + ($column + 0.5) * $pitch_x)}]
        set y [expr {round($field_y0 + ($line + 0.5) * $pitch_y)}]
        lappend targets [list grid $x $y [expr {$pitch_x / 2}] [expr {$pitch_y / 2}]]
    }
}
foreach strip $strips {
    lassign $strip name x0 y0 x1 y1
    set step [expr {($y1 - $y0) / double($spare_strip_clusters)}]
    for {set index 0} {$index < $spare_strip_clusters} {incr index} {
        lappend targets [list $name [expr {($x0 + $x1) / 2}] [expr {round($y0 + ($index + 0.5) * $step)}] \
            [expr {($x1 - $x0) / 2}] [expr {$step / 2}]]
    }
}

set clusters {}
foreach target $targets {
    lassign $target kind x y half_width half_height
    set spot [nearest_spot $x $y]
    if {$spot eq {}} {
        continue
    }
    lassign $spot spot_x spot_y
    if {abs($spot_x + $cluster_length / 2 - $x) > $half_width || abs($spot_y + $row_height - $y) > $half_height} {
        continue
    }
    lappend clusters [list $kind $spot_x $spot_y]
    foreach row_y [list $spot_y [expr {$spot_y + $row_height}]] {
        dict lappend obstacles $row_y [list $spot_x [expr {$spot_x + $cluster_length}]]
    }
}
set dbu_per_um [$block getDbUnitsPerMicron]
puts "spare grid: $columns x $lines lattice at [format %.2f [expr {$pitch_x / $dbu_per_um}]] x\
    [format %.2f [expr {$pitch_y / $dbu_per_um}]] um, [llength $clusters] clusters with the strips"

# ------------------------------------------------------------------------------
# Reach
# ------------------------------------------------------------------------------

# A register farther than spare_reach from every cluster gets a cluster of its
# own at the legal spot nearest it. The reach keeps a reserve under the 20 um
# of the routed layout for the moves of legalisation and repair.
set registers {}
foreach inst [$block getInsts] {
    if {[regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} {
        lappend registers [center $inst]
    }
}
set reach [um $spare_reach]
set half_x [expr {$cluster_length / 2}]
proc uncovered {registers clusters reach half_x row_height} {
    set left {}
    foreach register $registers {
        lassign $register x y
        set covered 0
        foreach cluster $clusters {
            lassign $cluster kind cx cy
            if {abs($x - $cx - $half_x) + abs($y - $cy - $row_height) <= $reach} {
                set covered 1
                break
            }
        }
        if {!$covered} {
            lappend left $register
        }
    }
    return $left
}
set added 0
set left [uncovered $registers $clusters $reach $half_x $row_height]
while {[llength $left]} {
    lassign [lindex [lsort -integer -index 0 $left] 0] x y
    set spot [nearest_spot $x $y]
    if {$spot eq {} || [lindex $spot 2] > $reach} {
        puts "spare reach: no legal spot within $spare_reach um of the register at\
            ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y])"
        set left [lrange [lsort -integer -index 0 $left] 1 end]
        continue
    }
    lassign $spot spot_x spot_y
    lappend clusters [list reach $spot_x $spot_y]
    foreach row_y [list $spot_y [expr {$spot_y + $row_height}]] {
        dict lappend obstacles $row_y [list $spot_x [expr {$spot_x + $cluster_length}]]
    }
    incr added
    set left [uncovered $left [lrange $clusters end end] $reach $half_x $row_height]
}
puts "spare reach: $added clusters added for registers beyond $spare_reach um"

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------

# Every spare input is tied low by its cluster's tie cell and every gate output
# stays open, so that a change cuts an input from the tie net and wires it to
# its own net. Gates and ties are held against repair; the flop is not, since
# the clock tree and the scan chains take it like any register.
proc row_orient {y} {
    foreach row $::rows {
        if {[lindex $row 0] == $y} {
            return [lindex $row 4]
        }
    }
    error "no row at $y"
}

set clock_net [[$block findBTerm clk] getNet]
set scan_enable_net [[$block findBTerm scan_en] getNet]
set record [open $build/spare_cells.tsv w]
puts $record [join {cluster kind instance master x_um y_um orient} \t]
set index 0
foreach cluster $clusters {
    lassign $cluster kind cluster_x cluster_y
    set prefix "spare_$index"
    set tie_net [odb::dbNet_create $block "${prefix}_tie_low"]
    set y $cluster_y
    foreach cells [list $first_row $second_row] {
        set x $cluster_x
        foreach cell $cells {
            lassign $cell role master
            set inst [odb::dbInst_create $block $master "${prefix}_$role"]
            $inst setOrient [row_orient $y]
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            foreach term [$inst getITerms] {
                set mterm [$term getMTerm]
                if {[$mterm getSigType] in {POWER GROUND}} {
                    continue
                }
                set pin [$mterm getName]
                if {$role eq "tie"} {
                    $term connect $tie_net
                } elseif {[$mterm getIoType] eq "OUTPUT"} {
                    continue
                } elseif {[string match flop* $role]} {
                    switch $pin {
                        CLK     { $term connect $clock_net }
                        SE      { $term connect $scan_enable_net }
                        D       { $term connect $tie_net }
                    }
                } else {
                    $term connect $tie_net
                }
            }
            if {![string match flop* $role]} {
                $inst setDoNotTouch 1
            }
            puts $record [join [list $index $kind [$inst getName] [$master getName] \
                [format %.3f [ord::dbu_to_microns $x]] [format %.3f [ord::dbu_to_microns $y]] \
                [$inst getOrient]] \t]
            set x [expr {$x + [$master getWidth]}]
        }
        set y [expr {$y + $row_height}]
    }
    $tie_net setDoNotTouch 1
    incr index
}
close $record
puts "spare kit: [llength $clusters] clusters of [expr {[llength $first_row] + [llength $second_row]}] cells,\
    [format %.2f [ord::dbu_to_microns $cluster_length]] um of two rows each"

connect_supplies

write_stage 6_spare_cells
