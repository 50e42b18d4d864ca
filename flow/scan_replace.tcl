source flow/load.tcl

read_db $build_dir/tapcell.odb

set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

# scan twins
# each flop is rebuilt as its scan twin under the same name, since odb cannot swap masters whose pins differ
set replaced 0
set missing {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^sky130_fd_sc_hd__(e?df\w+)$} $name -> base]} continue
    set twin [$db findMaster sky130_fd_sc_hd__s$base]
    if {$twin eq "NULL"} {
        lappend missing $name
        continue
    }
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$iterm isSpecial]} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    set inst_name [$inst getName]
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $twin $inst_name]
    foreach {pin net} $connections {
        [$scan_inst findITerm $pin] connect $net
    }

    # until the chains are stitched each flop shifts its own output back in, a short flop-to-flop path
    # like the stitched one that leaves no scan input unconstrained
    [$scan_inst findITerm SCE] connect $scan_enable
    set output [$scan_inst findITerm Q]
    if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block ${inst_name}_scan_loop]
    }
    [$scan_inst findITerm SCD] connect [$output getNet]
    incr replaced
}
if {[llength $missing]} {
    error "no scan twin for [lsort -unique $missing]"
}
puts "scan replacement: $replaced flops"

write_db $build_dir/scan.odb
