# Synthesis

yosys -import
package require json
source flow/settings.tcl
set out_dir [expr {[info exists ::env(FLOW_OUT)] ? $::env(FLOW_OUT) : "build/flow"}]
file mkdir $out_dir

# read the kit's cells and macros as black boxes
foreach lib $corner_libs(slow) {
    read_liberty -lib -overwrite $lib
}

# read the design's sources
set design_file design.json
if {[info exists ::env(FLOW_DESIGN)] && $::env(FLOW_DESIGN) ne ""} {
    set design_file $::env(FLOW_DESIGN)
}
set channel [open $design_file]
set design [json::json2dict [read $channel]]
close $channel
read_slang --top [dict get $design top] --ignore-assertions {*}[dict get $design files]
hierarchy -check -top [dict get $design top]

# elaborate flat, naming each register after the wire it drives
synth -top [dict get $design top] -flatten -run :fine
opt_clean -purge
synth -top [dict get $design top] -run fine:check -noabc
splitnets
yosys rename -wire {t:$_*DFF*}

# map registers and logic to the slow library
set cell_lib [lindex $corner_libs(slow) 0]
set dont_use_args {}
foreach cell $synth_dont_use {
    lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $cell_lib {*}$dont_use_args
opt
setundef -zero
set constraint_file $out_dir/abc.constr
set channel [open $constraint_file w]
puts $channel "set_driving_cell $abc_driver"
puts $channel "set_load $abc_load_ff"
close $channel
set period_ps [expr {int([dict get [lindex [dict get $design clocks] 0] period_ns] * 1000)}]
abc -script $abc_script -liberty $cell_lib {*}$dont_use_args -constr $constraint_file -D $period_ps

# tie constants and clean up
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf sg13g2_buf_1 A X
check -mapped
tee -q -o $out_dir/synth_stat.txt stat -liberty $cell_lib

# record the cell count, with the buffers that placement strips and repairs counted apart
set channel [open $out_dir/synth_stat.txt]
set total 0
set buffers 0
set registers 0
foreach line [split [read $channel] \n] {
    if {![regexp {^\s+(\d+)\s+\S+\s+(sg13g2_\w+|RM_\w+)} $line -> count cell]} continue
    incr total $count
    if {[regexp {^sg13g2_(buf|tie)} $cell]} {
        incr buffers $count
    }
    if {[regexp {^sg13g2_(s?dfr|dll)} $cell]} {
        incr registers $count
    }
}
close $channel
puts "synthesis: $total cells, $buffers of them buffers and ties, [expr {$total - $buffers}] others, $registers registers"
write_verilog -noattr -noexpr -nohex -nodec $out_dir/synth.v
