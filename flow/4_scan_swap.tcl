# ==============================================================================
# 4_scan_swap.tcl
# Swap every flop for its scan twin
# ==============================================================================

source [file dirname [info script]]/common.tcl

read_stage 3_grid

set db    [ord::get_db]
set block [ord::get_db_block]

# DFFHQNxN becomes SDFHxN of the same Vt; both have QN only. The instance keeps
# its name, so that registers still pair with the RTL. Scan input and enable
# stay open until the chains and the enable tree are built after placement, so
# that placement does not pull every flop towards the scan enable pin.
set scan_enable [[$block findBTerm scan_en] getNet]
foreach term [$scan_enable getITerms] {
    $term disconnect
}

set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> size vt]} {
        continue
    }
    set twin [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    if {$twin eq "NULL"} {
        error "no scan twin for $master"
    }

    set name [$inst getName]
    set group [$inst getGroup]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        [$scan findITerm $pin] connect $net
    }
    if {$group ne "NULL"} {
        $group addInst $scan
    }
    incr swapped
}

set plain [llength [lsearch -all -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^DFF}]]
puts "scan swap: $swapped flops swapped, $plain plain flops left"
if {$plain} {
    error "$plain flops have no scan twin"
}

connect_supplies

write_stage 4_scan_swap
