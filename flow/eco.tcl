# ==============================================================================
# eco.tcl
# Functional change on the routed database
# ==============================================================================

source [file dirname [file normalize [info script]]]/corners.tcl

set ::clock_tree_built 1
read_backend_stage $::env(ECO_START)
read_spef $::env(ECO_START_SPEF)
read_sdc $::env(SDC)
source $::env(ECO_CONE)

set block   [ord::get_db_block]
set eco_dir $::env(ECO_OUT)
file mkdir $eco_dir

# ------------------------------------------------------------------------------
# Start
# ------------------------------------------------------------------------------

# Every cell of the start database keeps its place. Placed cells are locked
# while the new ones are legalised, and get their status back afterwards.
remove_fillers
set start_status {}
foreach inst [$block getInsts] {
    dict set start_status [$inst getName] [$inst getPlacementStatus]
}
set start_nets {}
foreach net [$block getNets] {
    dict set start_nets [$net getName] 1
}
puts "eco: [dict size $start_status] cells and [dict size $start_nets] nets in the start database"

proc legalize_new_cells {} {
    foreach inst [$::block getInsts] {
        if {[dict exists $::start_status [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[dict exists $::start_status $name]} {
            $inst setPlacementStatus [dict get $::start_status $name]
        }
    }
}

global_route -start_incremental

# ------------------------------------------------------------------------------
# Cone of the kept net
# ------------------------------------------------------------------------------

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no instance $name in the database"
    }
    return $inst
}

proc inst_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Leaf nets of the new netlist stand for the nets of the same registers' pins
# in the database. Such a net only gains pins, so its wires stay and the router
# extends them.
set net_map {}
set source_place {}
set extended_nets {}
set rewired_nets {}
set new_nets {}
set leaf_slack {}
foreach leaf $eco_leaves {
    lassign $leaf net source pin
    if {$source eq "port"} {
        set db_net [$block findNet $pin]
        set bterm [$block findBTerm $pin]
        set box [$bterm getBBox]
        dict set source_place $net [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        dict set leaf_slack $net [get_property [get_ports $pin] slack_max]
    } else {
        set inst [find_inst $source]
        set db_net [[$inst findITerm $pin] getNet]
        dict set source_place $net [inst_center $inst]
        dict set leaf_slack $net [get_property [get_pins $source/$pin] slack_max]
    }
    if {$db_net eq "NULL"} {
        error "eco: leaf $net ($source $pin) has no net in the database"
    }
    dict set net_map $net $db_net
}

# The S7 registers start the worst setup paths of release 1.0, and the cone's
# first gates (up to three pins, an INVx3 on one register, and wires across
# the cone) cost such a register's paths up to 95 ps. Every leaf therefore
# feeds the cone through one buffer at its register, which adds one pin
# (0.51 fF) and almost no wire to the register's net, and drives the long
# wire into the cone. The buffers keep their size in the repair below.
set isolation_buffer BUFx2_ASAP7_75t_R
set isolation_insts  {}
foreach leaf $eco_leaves {
    set net [lindex $leaf 0]
    set index [dict size $isolation_insts]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $isolation_buffer] eco1_isolation_$index]
    set isolated [odb::dbNet_create $block eco1_isolated_$index]
    [$buffer findITerm A] connect [dict get $net_map $net]
    [$buffer findITerm Y] connect $isolated
    dict set extended_nets [[dict get $net_map $net] getName] [dict get $net_map $net]
    dict set new_nets [$isolated getName] $isolated
    dict set isolation_insts $net $buffer
    dict set net_map $net $isolated
    puts "eco: leaf [lindex $leaf 1] (setup slack [format %.1f [dict get $leaf_slack $net]] ps) feeds the cone through [$buffer getName]"
}

# New nets take a prefix, and the kept net keeps its name.
set driver_of {}
foreach cell $eco_cells {
    lassign $cell name master pins
    foreach {pin net} $pins {
        if {[dict exists $net_map $net]} {
            continue
        }
        set new_name [expr {$net eq $eco_net ? $net : "eco1_net[string map {_ {}} $net]"}]
        if {[$block findNet $new_name] ne "NULL"} {
            error "eco: net $new_name is already in the database"
        }
        set db_net [odb::dbNet_create $block $new_name]
        dict set net_map $net $db_net
        dict set new_nets $new_name $db_net
    }
}

# Cells are named after their synthesis names, with the ECO's prefix.
set new_insts {}
foreach cell $eco_cells {
    lassign $cell name master pins
    set lib_master [[ord::get_db] findMaster $master]
    if {$lib_master eq "NULL"} {
        error "eco: no master $master"
    }
    set inst_name "eco1_cell[string map {_ {}} $name]"
    set inst [odb::dbInst_create $block $lib_master $inst_name]
    foreach {pin net} $pins {
        [$inst findITerm $pin] connect [dict get $net_map $net]
        if {[[$inst findITerm $pin] isOutputSignal]} {
            dict set driver_of $net $inst
        }
    }
    dict set new_insts $name $inst
}

# ------------------------------------------------------------------------------
# Join at the changed register
# ------------------------------------------------------------------------------

# The RTL ORs the kept net into the register's next value, and the rest of the
# register's cone is that of release 1.0, so the database keeps that part.
set register  [find_inst $eco_register]
set data_pin  [$register findITerm D]
set old_data  [$data_pin getNet]
set join_cell OR2x2_ASAP7_75t_L
set join      [odb::dbInst_create $block [[ord::get_db] findMaster $join_cell] eco1_interval_join]
set join_net  [odb::dbNet_create $block eco1_interval_bit0]
$data_pin disconnect
[$join findITerm A] connect $old_data
[$join findITerm B] connect [dict get $net_map $eco_net]
[$join findITerm Y] connect $join_net
$data_pin connect $join_net
dict set new_nets [$join_net getName] $join_net
dict set rewired_nets [$old_data getName] $old_data
puts "eco: [$register getName]/D now takes [$join getName] of [$old_data getName] and $eco_net"

# ------------------------------------------------------------------------------
# Dead gates
# ------------------------------------------------------------------------------

# Logic whose outputs no longer reach a sink is removed, back from the nets
# that lost one.
proc sinks {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

set removed {}
set pending [list $old_data]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[sinks $net] > 0} {
        continue
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isOutputSignal] || [[$inst getMaster] isBlock] || [[$inst getMaster] isSequential]} {
            continue
        }
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                lappend pending [$input getNet]
                dict set rewired_nets [[$input getNet] getName] [$input getNet]
            }
        }
        lappend removed [$inst getName]
        odb::dbInst_destroy $inst
    }
    dict unset rewired_nets [$net getName]
    odb::dbNet_destroy $net
}
puts "eco: [llength $removed] dead cells removed [join $removed { }]"

# ------------------------------------------------------------------------------
# Placement of the new cells
# ------------------------------------------------------------------------------

# Each gate starts at the mean place of the cells that drive its inputs, so the
# compares sit between their registers and the reduction between them. The
# join starts at the register.
proc cell_place {name} {
    global eco_cells_by_name new_places source_place driver_name
    if {[dict exists $new_places $name]} {
        return [dict get $new_places $name]
    }
    set xs 0.0
    set ys 0.0
    set count 0
    foreach {pin net} [dict get $eco_cells_by_name $name pins] {
        if {[dict exists $driver_name $net] && [dict get $driver_name $net] eq $name} {
            continue
        }
        if {[dict exists $source_place $net]} {
            lassign [dict get $source_place $net] x y
        } else {
            lassign [cell_place [dict get $driver_name $net]] x y
        }
        set xs [expr {$xs + $x}]
        set ys [expr {$ys + $y}]
        incr count
    }
    set place [list [expr {int($xs / $count)}] [expr {int($ys / $count)}]]
    dict set new_places $name $place
    return $place
}

set eco_cells_by_name {}
set driver_name {}
foreach cell $eco_cells {
    lassign $cell name master pins
    dict set eco_cells_by_name $name pins $pins
    foreach {pin net} $pins {
        if {[[[dict get $new_insts $name] findITerm $pin] isOutputSignal]} {
            dict set driver_name $net $name
        }
    }
}
set new_places {}
dict for {name inst} $new_insts {
    lassign [cell_place $name] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
dict for {net buffer} $isolation_insts {
    lassign [dict get $source_place $net] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}
lassign [inst_center $register] x y
$join setLocation $x $y
$join setPlacementStatus PLACED

legalize_new_cells

# ------------------------------------------------------------------------------
# Timing of the new logic
# ------------------------------------------------------------------------------

# The cone spans 115 um from the first S7 registers to the last, and
# synthesis sized it without wires, so its longest path misses the clock by
# about 25 ps once placed. Repair may size and buffer the new logic alone:
# every cell and net of the start database, and the isolation buffers, are
# held. It aims at a margin over the flow's slack, since sign-off times the
# routed wires.
set cone_margin 30   ;# ps
foreach inst [$block getInsts] {
    if {[dict exists $start_status [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
foreach net [$block getNets] {
    if {[dict exists $start_nets [$net getName]]} {
        $net setDoNotTouch 1
    }
}
dict for {net buffer} $isolation_insts {
    $buffer setDoNotTouch 1
}
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $cone_margin
legalize_new_cells
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
foreach net [$block getNets] {
    $net setDoNotTouch 0
}
connect_supplies

set added 0
foreach inst [$block getInsts] {
    if {![dict exists $start_status [$inst getName]]} {
        incr added
    }
}
set repair_cells [expr {$added - [dict size $new_insts] - [dict size $isolation_insts] - 1}]
puts "eco: $added cells added ([dict size $new_insts] of the cone,\
    [dict size $isolation_insts] isolation buffers, the join and $repair_cells from repair)"
set new_nets {}
foreach net [$block getNets] {
    if {![dict exists $start_nets [$net getName]]} {
        dict set new_nets [$net getName] $net
    }
}

# ------------------------------------------------------------------------------
# Routing of the changed nets
# ------------------------------------------------------------------------------

# A net that lost a pin loses its wires, since they still reach that pin, and
# is routed again. New nets are routed for the first time, and nets that only
# gained pins keep their wires. Every other wire stays.
dict for {name net} $rewired_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
set out [open $eco_dir/nets.tsv w]
puts $out "net\tchange"
foreach {kind nets} [list rewired $rewired_nets extended $extended_nets new $new_nets] {
    foreach name [lsort [dict keys $nets]] {
        puts $out "$name\t$kind"
    }
}
close $out
puts "eco: nets to route: [dict size $new_nets] new, [dict size $rewired_nets] rewired,\
    [dict size $extended_nets] extended"

global_route -end_incremental
detailed_route -output_drc $eco_dir/drc_route.rpt -bottom_routing_layer M2 \
    -top_routing_layer M7 -verbose 1

# ------------------------------------------------------------------------------
# Fill, checks and views
# ------------------------------------------------------------------------------

# The floorplan check reads the layout without fill.
write_def $eco_dir/drs_unfilled.def

# The fill of release 1.0, placed again around the new cells
set fill_cells {}
foreach flavor {R L SL} {
    lappend fill_cells FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
filler_placement $fill_cells
connect_supplies

check_placement -verbose -report_file_name $eco_dir/placement.rpt
set antenna_nets [check_antennas -report_file $eco_dir/antenna.rpt]
drt::check_drc -output_file $eco_dir/drc.rpt
set report [open $eco_dir/drc.rpt]
set drc_markers [regexp -all -line {^violation type:} [read $report]]
close $report
puts "eco checks: $antenna_nets antenna violations, $drc_markers DRC markers"

write_db $eco_dir/drs.odb
write_def $eco_dir/drs.def
write_verilog -remove_cells $fill_cells $eco_dir/drs.v

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $eco_dir/drs.spef
read_spef $eco_dir/drs.spef
read_sdc $::env(SDC)

report_corner_slack eco1 $eco_dir/slack.tsv
foreach corner {slow fast} {
    report_checks -scenes $corner -path_delay max -group_path_count 20 \
        -format full_clock_expanded > $eco_dir/setup_$corner.rpt
    report_checks -scenes $corner -path_delay min -group_path_count 20 \
        -format full_clock_expanded > $eco_dir/hold_$corner.rpt
    report_checks -scenes $corner -path_delay max -through [get_nets $eco_net] \
        -format full_clock_expanded > $eco_dir/setup_cone_$corner.rpt
    report_checks -scenes $corner -path_delay min -through [get_nets $eco_net] \
        -format full_clock_expanded > $eco_dir/hold_cone_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $eco_dir/limits.rpt
write_clock_report $eco_dir/clock.tsv
report_cell_usage -verbose > $eco_dir/cells.rpt
report_design_area
