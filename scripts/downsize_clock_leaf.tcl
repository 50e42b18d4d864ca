source flow/backend.tcl

read_db $::env(BREAK_SOURCE)
set db [ord::get_db]
set block [ord::get_db_block]

# clock buffer that drives the most register clock pins
set leaf {}
set most 0
foreach inst [$block getInsts] {
    if {![regexp {__clkbuf_\d+$} [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL"} continue
    set sinks 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK" && [is_scan_flop [$iterm getInst]]} {
            incr sinks
        }
    }
    if {$sinks > $most} {
        set leaf $inst
        set most $sinks
    }
}
if {$leaf eq ""} {
    error "no clock buffer drives a register clock pin"
}

set old_master [[$leaf getMaster] getName]
$leaf swapMaster [$db findMaster sky130_fd_sc_hd__clkbuf_1]
puts "[$leaf getName] downsized from $old_master to sky130_fd_sc_hd__clkbuf_1, driving $most register clock pins"
puts "output net [[[$leaf findITerm X] getNet] getName]"
write_db $::env(BREAK_TARGET)
