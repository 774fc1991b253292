# Gannet-CFR scan flop swap

source [file join [file dirname [file normalize [info script]]] common.tcl]
# Read no constraints, because they name the flops that are replaced
open_stage 2_power 0
set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable net
set scan_enable [[$block findBTerm $scan_enable_port] getNet]

# Swap each plain flop for its scan twin, SE on scan_en and SI open until stitching
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp $scan_swap_pattern $master_name -> drive vt]} continue
    set scan_master [$db findMaster [format $scan_swap_master $drive $vt]]
    if {$scan_master eq "NULL"} {
        error "No scan twin for $master_name"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
}
puts "Swapped $swapped flops to scan flops"

# Refuse flops left without a scan twin
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL)} $master_name]} {
        error "[$inst getName] ($master_name) has no scan twin"
    }
}

global_connect
save_stage 3_scan_swap
