# ==============================================================================
# report_placed.tcl
# Placed timing by pipeline stage, cells and Vt share
# ==============================================================================

source [file dirname [info script]]/common.tcl

set stage $::env(REPORT_STAGE)
set out   $::env(REPORT_DIR)
file mkdir $out

read_stage $stage
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Paths by stage
# ------------------------------------------------------------------------------

set other_inputs [lsearch -all -inline -not -exact [all_inputs -no_clocks] [get_ports scan_en]]
set bank_macros [get_cells -filter "ref_name =~ fakeram_*" u_bank_arbiter.*]
set conn_macros [get_cells -filter "ref_name =~ fakeram_*" u_sample_arith.*]

set groups [list \
    "P segment lookup"         [list -to [get_cells {u_range_walker.ack_head_entry* u_range_walker.send_head_entry*}]] \
    "S1 slot arithmetic"       [list -from [get_cells u_range_walker.s0_*] -to [get_cells u_range_walker.s1_*]] \
    "S2 bank commands"         [list -to $bank_macros] \
    "S3 macro read, syndrome"  [list -from $bank_macros] \
    "S4 correction, rotation"  [list -from [get_cells u_bank_arbiter.gen_bank*.s3_*]] \
    "S5/S6 reduction"          [list -from [get_cells u_read_lanes.*] -to [get_cells u_reduction.*]] \
    "S7 conn-state read"       [list -from $conn_macros] \
    "S7 conn-state write"      [list -to $conn_macros] \
    "accumulator loop"         [list -from [get_cells u_sample_arith.s7_word*] -to [get_cells u_sample_arith.s7_word*]] \
    "input ports"              [list -from $other_inputs] \
    "output ports"             [list -to [all_outputs]] \
    "scan enable"              [list -from [get_ports scan_en]] \
    "all but scan enable"      [list -from [concat [all_registers -clock_pins] $other_inputs]] \
    "all"                      {} \
]

set table [open $out/timing.txt w]
puts $table [format "%-26s %9s %12s  %s" group "WNS ps" "TNS ps" "worst endpoint"]
foreach {name selection} $groups {
    set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 {*}$selection]
    set worst ""
    set total 0.0
    set endpoint "-"
    foreach path $paths {
        set slack [get_property $path slack]
        if {$worst eq ""} {
            set worst $slack
            set endpoint [get_full_name [get_property $path endpoint]]
        }
        if {$slack < 0} {
            set total [expr {$total + $slack}]
        }
    }
    if {$worst eq ""} {
        set worst nan
    }
    puts $table [format "%-26s %9.1f %12.1f  %s" $name $worst $total $endpoint]
}
close $table

report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 > $out/worst_paths.txt
report_checks -path_delay max -from [all_registers -clock_pins] -group_path_count 5 -fields {fanout cap slew} -digits 1 > $out/worst_register_paths.txt

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------

set counts [dict create all 0 flops 0 slvt 0 lvt 0 buffers 0 taps 0 macros 0]
set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        dict incr counts macros
        continue
    }
    if {[string match TAPCELL* $name]} {
        dict incr counts taps
        continue
    }
    dict incr counts all
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[string match SDF* $name] || [string match DFF* $name]} { dict incr counts flops }
    if {[string match *_SL $name]} { dict incr counts slvt }
    if {[string match *_L $name]} { dict incr counts lvt }
    if {[string match BUF* $name]} { dict incr counts buffers }
}
set cells [open $out/cells.txt w]
dict for {key value} $counts {
    puts $cells [format "%-8s %7d" $key $value]
}
puts $cells [format "%-8s %7.1f%%" slvt_pct [expr {100.0 * [dict get $counts slvt] / [dict get $counts all]}]]
puts $cells [format "%-8s %9.1f" area_um2 $area]
close $cells
