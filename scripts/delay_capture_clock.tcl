source flow/backend.tcl

read_db $::env(BREAK_SOURCE)
set db [ord::get_db]
set block [ord::get_db_block]

# four clock buffers in series ahead of the capture register behind adc_data[0]
set net [[$block findBTerm {adc_data[0]}] getNet]
set register {}
for {set depth 0} {$depth < 4 && $register eq ""} {incr depth} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_scan_flop $inst]} {
            set register $inst
        } elseif {[$inst findITerm X] ne "NULL"} {
            set next [[$inst findITerm X] getNet]
        }
    }
    set net $next
}
if {$register eq ""} {
    error "no capture register behind adc_data\[0\]"
}
set clock_pin [$register findITerm CLK]
set source [$clock_pin getNet]
$clock_pin disconnect
lassign [$register getLocation] x y
for {set n 0} {$n < 4} {incr n} {
    set buffer [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__clkbuf_1] late_capture_$n]
    set output [odb::dbNet_create $block late_capture_$n]
    [$buffer findITerm A] connect $source
    [$buffer findITerm X] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set source $output
}
$clock_pin connect $source
puts "[$register getName] clocked through four more buffers"
write_db $::env(BREAK_TARGET)
