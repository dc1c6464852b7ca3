# =============================================================================
# scan_swap.tcl - plain flops to SDFH/SDFL scan flops
# =============================================================================

set stage_input pins
source [file dirname [info script]]/setup.tcl

set db      [ord::get_db]
set block   [ord::get_db_block]
set scan_en [[$block findBTerm scan_en] getNet]

# The kit's scan flops have QN only, like the DFFHQN and DFFLQN flops that
# synthesis uses, so each swap keeps the stored polarity and the output net.
# Flops with an asynchronous reset (the reset synchronizers) have no scan
# twin and stay off the chains. SI is left open for the chain stitching.
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(.+)$} $master_name -> edge drive vt]} {
        continue
    }
    set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
    set name        [$inst getName]

    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $scan_en
    incr swapped
}
puts "Scan flops swapped: $swapped"

global_connect

write_db $build/scan.odb
