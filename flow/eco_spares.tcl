# ==============================================================================
# eco_spares.tcl
# Metal-only change by spare cells on the routed database
# ==============================================================================

source [file dirname [file normalize [info script]]]/corners.tcl

set ::clock_tree_built 1
read_backend_stage $::env(ECO_START)
set block   [ord::get_db_block]
set eco_dir $::env(ECO_OUT)
file mkdir $eco_dir

# ------------------------------------------------------------------------------
# Patch
# ------------------------------------------------------------------------------

set gates {}
set moves {}
set dead {}
set source [open $::env(ECO_PATCH)]
set line_number 0
while {[gets $source line] >= 0} {
    incr line_number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    set fields [regexp -all -inline {\S+} $line]
    switch -- [lindex $fields 0] {
        gate {
            if {[llength $fields] < 5} {
                error "eco patch line $line_number: a gate needs a cell, a master, a label and pins"
            }
            set pins {}
            foreach pair [lrange $fields 4 end] {
                if {![regexp {^(\w+)=(\S+)$} $pair -> pin net]} {
                    error "eco patch line $line_number: cannot read '$pair'"
                }
                dict set pins $pin $net
            }
            lappend gates [list [lindex $fields 1] [lindex $fields 2] [lindex $fields 3] $pins]
        }
        move {
            if {[llength $fields] != 4 || ![regexp {^(.+)/([^/]+)$} [lindex $fields 1] -> inst pin]} {
                error "eco patch line $line_number: a move needs a pin, its net and the new net"
            }
            lappend moves [list $inst $pin [lindex $fields 2] [lindex $fields 3]]
        }
        dead {
            if {[llength $fields] != 4 || ![regexp {^(\w+)=(\S+)$} [lindex $fields 2] -> pin net]} {
                error "eco patch line $line_number: a dead gate needs a cell, its output and a tie net"
            }
            lappend dead [list [lindex $fields 1] $pin $net [lindex $fields 3]]
        }
        default {
            error "eco patch line $line_number: cannot read '$line'"
        }
    }
}
close $source
puts "eco: [llength $gates] kit cells, [llength $moves] moved pins and [llength $dead] dead gates in $::env(ECO_PATCH)"

# ------------------------------------------------------------------------------
# Match against the database
# ------------------------------------------------------------------------------

# Every named cell, pin and net must be there as the patch expects, and every
# kit cell unused: inputs on its cluster's tie net and the output open. The
# stage stops before any change otherwise.
proc find_iterm {inst_name pin} {
    set inst [$::block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "eco: no cell $inst_name in the database"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: cell $inst_name has no pin $pin"
    }
    return $iterm
}

proc net_of {name} {
    if {[string match eco2_* $name]} {
        return ""
    }
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        error "eco: no net $name in the database"
    }
    return $net
}

proc tie_driven {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

foreach gate $gates {
    lassign $gate name master label pins
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no kit cell $name in the database"
    }
    if {[[$inst getMaster] getName] ne $master} {
        error "eco: $name is a [[$inst getMaster] getName], not a $master"
    }
    dict for {pin net_name} $pins {
        set iterm [find_iterm $name $pin]
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getName] eq $net_name} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
                error "eco: kit cell $name drives [$net getName] already"
            }
        } elseif {$net eq "NULL" || ![tie_driven $net]} {
            error "eco: input $name/$pin is not on a tie net"
        }
        net_of $net_name
    }
}
foreach move $moves {
    lassign $move inst_name pin old new
    set net [[find_iterm $inst_name $pin] getNet]
    if {$net eq "NULL" || [$net getName] ne $old} {
        error "eco: $inst_name/$pin is not on $old"
    }
    net_of $new
}
foreach gate $dead {
    lassign $gate inst_name pin net_name tie_name
    set net [[find_iterm $inst_name $pin] getNet]
    if {$net eq "NULL" || [$net getName] ne $net_name} {
        error "eco: $inst_name/$pin is not on $net_name"
    }
    set tie [net_of $tie_name]
    if {![tie_driven $tie]} {
        error "eco: $tie_name is not a tie net"
    }
}
puts "eco: the patch matches the database"
if {[info exists ::env(ECO_CHECK_ONLY)]} {
    exit 0
}

# ------------------------------------------------------------------------------
# Change
# ------------------------------------------------------------------------------

set start_nets {}
foreach net [$block getNets] {
    dict set start_nets [$net getName] 1
}

# The router keeps to M2 to M7, as the base did. M2 and M3 hold back more
# than in the base, so that the new wires rise above the adder's own.
set_routing_layers -signal M2-M7 -clock M5-M7
foreach {layer share} {M2 0.60 M3 0.50 M4 0.10 M5 0.10 M6 0.00 M7 0.10} {
    set_global_routing_layer_adjustment $layer $share
}
global_route -start_incremental

set new_nets {}
set touched {}
proc patch_net {name} {
    if {[string match eco2_* $name]} {
        if {![dict exists $::new_nets $name]} {
            dict set ::new_nets $name [odb::dbNet_create $::block $name]
        }
        return [dict get $::new_nets $name]
    }
    dict set ::touched $name gained
    return [$::block findNet $name]
}

# Used inputs leave their tie net, which is routed again with its other pins.
# Kit cells and their ties are held against repair, so the hold is lifted for
# the edit and set again afterwards.
set held_nets {}
foreach gate $gates {
    lassign $gate name master label pins
    [$block findInst $name] setDoNotTouch 0
    dict for {pin net_name} $pins {
        set net [[find_iterm $name $pin] getNet]
        if {$net ne "NULL" && [$net isDoNotTouch]} {
            $net setDoNotTouch 0
            dict set held_nets [$net getName] $net
        }
    }
}
foreach gate $gates {
    lassign $gate name master label pins
    dict for {pin net_name} $pins {
        set iterm [find_iterm $name $pin]
        set old [$iterm getNet]
        if {$old ne "NULL" && [$old getName] eq $net_name} {
            continue
        }
        if {$old ne "NULL"} {
            dict set touched [$old getName] lost
            $iterm disconnect
        }
        $iterm connect [patch_net $net_name]
    }
}
foreach move $moves {
    lassign $move inst_name pin old new
    set iterm [find_iterm $inst_name $pin]
    $iterm disconnect
    dict set touched $old lost
    $iterm connect [patch_net $new]
}
# A gate that the change leaves without loads keeps its place: its output is
# opened and its inputs are tied low, as the kit's are.
foreach gate $dead {
    lassign $gate inst_name pin net_name tie_name
    set output [find_iterm $inst_name $pin]
    set net [$output getNet]
    if {[llength [$net getITerms]] != 1 || [llength [$net getBTerms]] != 0} {
        error "eco: $net_name still has loads, so $inst_name is not dead"
    }
    $output disconnect
    odb::dbNet_destroy $net
    dict unset touched $net_name
    foreach iterm [[$block findInst $inst_name] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            dict set touched [[$iterm getNet] getName] lost
            $iterm disconnect
            $iterm connect [$block findNet $tie_name]
            dict set touched $tie_name gained
        }
    }
    puts "eco: $inst_name left without loads, output opened and inputs tied to $tie_name"
}
foreach gate $gates {
    [$block findInst [lindex $gate 0]] setDoNotTouch 1
}
dict for {name net} $held_nets {
    $net setDoNotTouch 1
}

# Every touched net loses its wires and is routed again with the new ones.
dict for {name change} $touched {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
set out [open $eco_dir/nets.tsv w]
puts $out "net\tchange"
foreach name [lsort [dict keys $new_nets]] {
    puts $out "$name\tnew"
}
foreach name [lsort [dict keys $touched]] {
    puts $out "$name\t[dict get $touched $name]"
}
close $out
puts "eco: [dict size $new_nets] new nets and [dict size $touched] touched nets to route"

set out [open $eco_dir/cells.tsv w]
puts $out "cell\trole"
foreach gate $gates {
    puts $out "[lindex $gate 0]\tspare"
}
set rewired {}
foreach move $moves {
    dict set rewired [lindex $move 0] 1
}
foreach name [lsort [dict keys $rewired]] {
    puts $out "$name\trewired"
}
foreach gate $dead {
    puts $out "[lindex $gate 0]\tdead"
}
close $out

global_route -end_incremental
detailed_route -output_drc $eco_dir/drc_route.rpt -bottom_routing_layer M2 \
    -top_routing_layer M7 -verbose 1

# ------------------------------------------------------------------------------
# Checks and views
# ------------------------------------------------------------------------------

set fill_cells {}
foreach flavor {R L SL} {
    lappend fill_cells FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
check_placement -verbose -report_file_name $eco_dir/placement.rpt
set antenna_nets [check_antennas -report_file $eco_dir/antenna.rpt]
drt::check_drc -output_file $eco_dir/drc.rpt
set report [open $eco_dir/drc.rpt]
set drc_markers [regexp -all -line {^violation type:} [read $report]]
close $report
puts "eco checks: $antenna_nets antenna violations, $drc_markers DRC markers"

# The DEF is written before extraction, which drops the router's patches.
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

report_corner_slack eco $eco_dir/slack.tsv
foreach corner {slow fast} {
    report_checks -scenes $corner -path_delay max -group_path_count 20 \
        -format full_clock_expanded > $eco_dir/setup_$corner.rpt
    report_checks -scenes $corner -path_delay min -group_path_count 20 \
        -format full_clock_expanded > $eco_dir/hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $eco_dir/limits.rpt
write_clock_report $eco_dir/clock.tsv
