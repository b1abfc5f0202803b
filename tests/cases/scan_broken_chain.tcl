# Bad input for the scan shift check: chain 3 loops one register onto itself
set block [ord::get_db_block]
set channel [open build/flow/scan_chains.txt]
set members {}
set chain -1
while {[gets $channel line] >= 0} {
    if {[regexp {^chain (\d+)} $line -> chain]} continue
    if {$chain == 3} {
        lappend members [string trim $line]
    }
}
close $channel
set register [$block findInst [lindex $members 100]]
if {$register eq "NULL"} {
    error "register [lindex $members 100] of chain 3 not found"
}
set scan_data [$register findITerm SCD]
set output [$register findITerm Q]
$scan_data disconnect
$scan_data connect [$output getNet]
puts "scan case: [$register getName] now shifts its own output"
