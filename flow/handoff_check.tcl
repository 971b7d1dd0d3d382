# ==============================================================================
# handoff_check.tcl
# Reads the hand-off views back as the chip level would
# ==============================================================================

set handoff_dir $::env(HANDOFF)
set abstract [expr {[info exists ::env(CHECK_LEF)] ? $::env(CHECK_LEF) : "$handoff_dir/drs.lef"}]
set check_dir $handoff_dir/check
file mkdir $check_dir
set failures 0

proc verdict {ok text} {
    puts "[expr {$ok ? {PASS} : {FAIL}}]  $text"
    if {!$ok} {
        incr ::failures
    }
}

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

# The outline and the supply pins are those of the floorplan plan.
source $::env(PLAN)
lassign $plan_die die_x0 die_y0 die_x1 die_y1
set plan_width  [expr {$die_x1 - $die_x0}]
set plan_height [expr {$die_y1 - $die_y0}]

read_lef $::env(TECH_LEF)
read_lef $abstract
puts "abstract $abstract"

set master [[ord::get_db] findMaster drs]
verdict [expr {$master ne "NULL" && [$master isBlock]}] "drs.lef holds a BLOCK macro drs"

set width  [expr {[$master getWidth] / 1000.0}]
set height [expr {[$master getHeight] / 1000.0}]
verdict [expr {abs($width - $plan_width) < 0.001 && abs($height - $plan_height) < 0.001}] \
    "size $width x $height um, planned $plan_width x $plan_height"

set signal_pins 0
foreach term [$master getMTerms] {
    set type [$term getSigType]
    if {$type ni {POWER GROUND}} {
        incr signal_pins
        continue
    }
    set straps 0
    foreach pin [$term getMPins] {
        foreach box [$pin getGeometry] {
            if {[[$box getTechLayer] getName] eq "M9" && [$box getDY] == [$master getHeight]} {
                incr straps
            }
        }
    }
    verdict [expr {$straps == $plan_straps_per_net}] \
        "[$term getName] ($type) has $straps full-height M9 straps, planned $plan_straps_per_net"
}
verdict [expr {$signal_pins == 1449}] "$signal_pins signal pins"

set obstructed {}
foreach box [$master getObstructions] {
    lappend obstructed [[$box getTechLayer] getName]
}
verdict [expr {[lsearch -exact $obstructed M7] >= 0 && [lsearch -exact $obstructed M9] >= 0}] \
    "obstructions on [join [lsort -unique $obstructed] {, }]"

# ------------------------------------------------------------------------------
# Timing models
# ------------------------------------------------------------------------------

# A one-instance top lets the timer read each model at its own corner.
set directions {}
set highest {}
foreach term [$master getMTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$term getName]
    set index -1
    regexp {^(\w+)\[(\d+)\]$} $name -> name index
    dict set directions $name [string tolower [$term getIoType]]
    if {![dict exists $highest $name] || $index > [dict get $highest $name]} {
        dict set highest $name $index
    }
}
set ports {}
set declarations {}
set connections {}
dict for {name direction} $directions {
    set high [dict get $highest $name]
    set range [expr {$high >= 0 ? "\[$high:0\] " : ""}]
    lappend ports $name
    lappend declarations "  $direction $range$name;"
    lappend connections "    .$name\($name\)"
}
set wrapper $check_dir/drs_check.v
set out [open $wrapper w]
puts $out "module drs_check ([join $ports {, }]);"
puts $out [join $declarations \n]
puts $out "  drs u_drs (\n[join $connections ",\n"]\n  );"
puts $out endmodule
close $out

set corners {ss tt ff}
define_corners {*}$corners
foreach corner $corners {
    read_liberty -corner $corner $handoff_dir/drs_$corner.lib
}
read_verilog $wrapper
link_design drs_check

# The models carry the block's own clock tree, which counts only on a
# propagated clock. With an ideal clock the timer drops it from every arc.
create_clock -name clk -period 800 [get_ports clk]
set_propagated_clock [get_clocks clk]
set_input_delay 0 -clock clk [all_inputs -no_clocks]
set_output_delay 0 -clock clk [all_outputs]

# Clock-to-output by corner, in ps
proc data_arrival {corner side port} {
    sta::redirect_string_begin
    report_checks -scenes $corner -path_delay $side -to [get_ports $port] -format full -digits 2
    set text [sta::redirect_string_end]
    if {![regexp {(-?[\d.]+)\s+data arrival time} $text -> arrival]} {
        error "no path to $port at $corner"
    }
    return $arrival
}

puts [format "%-16s %6s %8s %8s" output corner early_ps late_ps]
foreach port {send_ready ack_ready sample_valid sample_data[0] txbus_out[0] scan_out[0]} {
    set early {}
    set late {}
    foreach corner $corners {
        dict set early $corner [data_arrival $corner min $port]
        dict set late $corner [data_arrival $corner max $port]
        puts [format "%-16s %6s %8.2f %8.2f" $port $corner [dict get $early $corner] [dict get $late $corner]]
    }
    foreach side {early late} {
        set times [set $side]
        verdict [expr {[dict get $times ff] < [dict get $times tt] && [dict get $times tt] < [dict get $times ss]}] \
            "$port clock-to-output, $side: ff [dict get $times ff] < tt [dict get $times tt] < ss [dict get $times ss]"
    }
}

foreach corner $corners {
    report_checks -scenes $corner -path_delay max -from [all_inputs -no_clocks] -format end \
        -group_path_count 3 -digits 2 > $check_dir/inputs_$corner.rpt
    report_checks -scenes $corner -path_delay min -from [all_inputs -no_clocks] -format end \
        -group_path_count 3 -digits 2 >> $check_dir/inputs_$corner.rpt
}

puts "handoff check: $failures failed"
if {$failures} {
    exit 1
}
