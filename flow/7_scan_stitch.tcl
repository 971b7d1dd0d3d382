# ==============================================================================
# 7_scan_stitch.tcl
# Scan chains by location, scan enable tree, repair
# ==============================================================================

source [file dirname [info script]]/common.tcl

read_stage 6_spare_cells

set_dont_use $::env(DONT_USE)
set_routing_layers -signal $signal_layers

set block [ord::get_db_block]

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Serpentine over bins of rows, west to east in even bins and back in odd ones;
# north is 1 to go up, 0 to come down.
proc serpentine {flops bin north} {
    set keyed {}
    foreach entry $flops {
        lassign $entry inst x y
        set row [expr {int($y / $bin)}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list [expr {$north ? $row : -$row}] $along $inst]
    }
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

proc port_net {block name} {
    set port [$block findBTerm $name]
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $port connect $net
    }
    return $net
}

# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------

# The flops are cut into vertical slabs of equal count, one chain each. A chain
# goes north through the west half of its slab and comes back south through the
# east half, so that it starts and ends near the scan pins on the south edge.
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend flops [list $inst {*}[center $inst]]
    }
}
set flops [lsort -integer -index 1 $flops]
set total [llength $flops]
set bin [ord::microns_to_dbu $scan_bin_height]

set report [open $build/scan_chains.txt w]
puts $report "chain\tflops\tfirst\tlast"
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set end [expr {($chain + 1) * $total / $scan_chains}]
    set slab [lrange $flops $start [expr {$end - 1}]]
    set start $end

    set half [expr {[llength $slab] / 2}]
    set order [concat \
        [serpentine [lrange $slab 0 [expr {$half - 1}]] $bin 1] \
        [serpentine [lrange $slab $half end] $bin 0]]

    set previous [port_net $block "scan_in\[$chain\]"]
    foreach inst $order {
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan"]
            $output connect $previous
        }
    }

    # The scan output was tied low until now.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tied [$port getNet]
    $port disconnect
    $port connect $previous
    if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
        set loads [lsearch -all -inline -not -exact [lmap term [$tied getITerms] {$term isOutputSignal}] 1]
        if {[llength $loads] == 0} {
            foreach term [$tied getITerms] {
                odb::dbInst_destroy [$term getInst]
            }
            odb::dbNet_destroy $tied
        }
    }

    puts $report "$chain\t[llength $order]\t[[lindex $order 0] getName]\t[[lindex $order end] getName]"
}
close $report

# ------------------------------------------------------------------------------
# Scan enable tree
# ------------------------------------------------------------------------------

# Loads are cut across the longer side of their box into as few groups as
# the fanout of the level allows, each holding about the same number.
# $members holds {terminal x y}.
proc split_groups {members limit} {
    set count [expr {int(ceil([llength $members] / double($limit)))}]
    return [split_into $members $count]
}

proc split_into {members count} {
    if {$count <= 1} {
        return [list $members]
    }
    set xs [lmap member $members {lindex $member 1}]
    set ys [lmap member $members {lindex $member 2}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$wide ? 1 : 2}] $members]
    set west [expr {$count / 2}]
    set cut [expr {int(round([llength $sorted] * $west / double($count)))}]
    concat [split_into [lrange $sorted 0 [expr {$cut - 1}]] $west] \
        [split_into [lrange $sorted $cut end] [expr {$count - $west}]]
}

# One buffer at the centre of each group drives it; the buffers' inputs are the
# loads of the next level.
proc buffer_level {block loads limit master level} {
    set members [lmap term $loads {list $term {*}[center [$term getInst]]}]
    set inputs {}
    set index 0
    foreach group [split_groups $members $limit] {
        set x [expr {round([tcl::mathop::+ {*}[lmap m $group {lindex $m 1}]] / double([llength $group]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap m $group {lindex $m 2}]] / double([llength $group]))}]
        # Buffer and net get different names, because a netlist reader
        # refuses a cell and a wire of one name.
        set name "scan_enable_${level}_$index"
        set buffer [odb::dbInst_create $block $master "scan_enable_buffer_${level}_$index"]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set net [odb::dbNet_create $block $name]
        [$buffer findITerm Y] connect $net
        foreach member $group {
            set term [lindex $member 0]
            $term disconnect
            $term connect $net
        }
        lappend inputs [$buffer findITerm A]
        incr index
    }
    return $inputs
}

set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set loads {}
foreach inst [$block getInsts] {
    if {[regexp {^(SDFH|ICG)} [[$inst getMaster] getName]]} {
        lappend loads [$inst findITerm SE]
    }
}
set sinks [llength $loads]

# Levels follow the settings, and the last one repeats up to a single root.
set level 0
set settings $scan_enable_tree
while {[llength $loads] > 1 || $level == 0} {
    lassign $settings limit master
    if {[llength $settings] > 2} {
        set settings [lrange $settings 2 end]
    }
    set loads [buffer_level $block $loads $limit [$db findMaster $master] [incr level]]
    puts "scan enable level $level: [llength $loads] buffers of $master, $limit loads at most"
}
# The root stands by the pin.
set root [[lindex $loads 0] getInst]
lassign [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox] pin
$root setLocation [$pin xMin] [expr {[$pin yMin] + [ord::microns_to_dbu 2.0]}]
[lindex $loads 0] connect $scan_enable
puts "scan enable tree: $sinks sinks, $level levels"

# Repair may add buffers on the tree's long wires but keeps its buffers as sized.
set_dont_touch [get_cells scan_enable_buffer_*]

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

estimate_parasitics -placement
repair_design
unset_dont_touch [get_cells scan_enable_buffer_*]

# Setup repair rebuilt the low levels of the tree from inverter pairs on
# slack that it did not need, so its nets are held while its buffers may
# still be sized.
set_dont_touch [get_nets {scan_en scan_enable_*}]

# Setup repair under ideal clocks; the tree and hold come in later stages.
estimate_parasitics -placement
repair_timing -setup -setup_margin $place_setup_margin

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

connect_supplies

write_stage 7_scan_stitch
