# ==============================================================================
# 1_floorplan.tcl
# Die, rows, macros, pins and channel keep-outs
# ==============================================================================

source [file dirname [info script]]/common.tcl

read_libraries
read_verilog $::env(NETLIST)
link_design drs
read_sdc $::env(SDC)
source $::env(PLAN)

# ------------------------------------------------------------------------------
# Die and rows
# ------------------------------------------------------------------------------

initialize_floorplan -die_area $plan_die -core_area $plan_core -site $site
source $platform/openRoad/make_tracks.tcl

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# Each macro takes the place that the plan gives its role (bank, its half
# where a bank is a pair, or copy).
set placed 0
foreach inst [get_cells -hierarchical *] {
    set master [get_property $inst ref_name]
    set name [get_full_name $inst]
    if {$master eq "fakeram_256x64" && [regexp {gen_bank\[(\d+)\]\.u_(low|high)\.u_macro$} $name -> bank half]} {
        set role "bank $bank $half"
    } elseif {$master eq "fakeram_256x128" && [regexp {gen_bank\[(\d+)\]\.u_sram\.u_macro$} $name -> bank]} {
        set role "bank $bank"
    } elseif {$master eq "fakeram_256x128" && [regexp {u_copy(\d)\.u_macro$} $name -> copy]} {
        set role "conn $copy"
    } elseif {[string match fakeram* $master]} {
        error "macro $name ($master) has no role in the plan"
    } else {
        continue
    }
    lassign [dict get $plan_macro $role] x y orient
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    incr placed
}
if {$placed != [dict size $plan_macro]} {
    error "placed $placed macros, the plan has [dict size $plan_macro]"
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# Pins land on the nearest track at the die edge; the note for each is routine.
suppress_message PPL 70
foreach port [get_ports *] {
    set name [get_full_name $port]
    lassign [dict get $plan_pin $name] layer x y
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
}

# ------------------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------------------

# Bank pin channels take few cells, so that the macro pins keep routing room.
# The end caps of the rows beside the macros stay outside the keep-outs; the
# rows start on the site grid, up to one site farther in.
set end_cap [ord::dbu_to_microns [[[ord::get_db] findMaster $tap_master] getWidth]]
set site_width [ord::dbu_to_microns [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]]
set inset [expr {$macro_row_halo_x + $end_cap + 2 * $site_width}]
foreach box $plan_channels {
    lassign $box x0 y0 x1 y1
    create_blockage -region [list [expr {$x0 + $inset}] $y0 [expr {$x1 - $inset}] $y1] -max_density $channel_density
}

# Rows under a row of bank macros take a share of cells at most, so that the
# read registers do not pack the rows where the channel wires turn.
if {$row_edge_depth > 0} {
    set edges [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock] || ![string match *gen_bank* [$inst getName]]} {
            continue
        }
        set box [$inst getBBox]
        set y [ord::dbu_to_microns [$box yMin]]
        set x0 [ord::dbu_to_microns [$box xMin]]
        set x1 [ord::dbu_to_microns [$box xMax]]
        if {[dict exists $edges $y]} {
            lassign [dict get $edges $y] left right
            dict set edges $y [list [expr {min($left, $x0)}] [expr {max($right, $x1)}]]
        } else {
            dict set edges $y [list $x0 $x1]
        }
    }
    dict for {y span} $edges {
        lassign $span x0 x1
        create_blockage -region [list $x0 [expr {$y - $row_edge_depth}] $x1 $y] -max_density $row_edge_density
        puts "row edge under the banks at y $y: x $x0 to $x1, $row_edge_depth um at $row_edge_density%"
    }
}

# ------------------------------------------------------------------------------
# Transmit bus stages
# ------------------------------------------------------------------------------

# Stage 1 stays in the west strip by the txbus_in pins and stage 2 in the east
# strip by the txbus_out pins, so that the bus keeps out of the middle band.
set block [ord::get_db_block]
foreach {stage box} [list stage1 $plan_west_strip stage2 $plan_east_strip] {
    set region [odb::dbRegion_create $block txbus_$stage]
    odb::dbBox_create $region {*}[lmap value $box {ord::microns_to_dbu $value}]
    $region setRegionType INCLUSIVE
    set group [odb::dbGroup_create $region txbus_$stage]
    foreach inst [$block getInsts] {
        if {[string match "u_through_bus.$stage*" [$inst getName]]} {
            $group addInst $inst
        }
    }
    puts "txbus_$stage: [llength [$group getInsts]] flops in [join $box { }]"
}

write_stage 1_floorplan
