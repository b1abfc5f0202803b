# Floorplan trial netlist

# The trial holds the 16 macros with their capture registers and the buses that
# meet at the channel mouths, so that global routing can size the channels
# before the RTL is complete. It is written under the build folder only.

set out_file [lindex $argv 0]
set ports {}
set channel [open rtl/dpc.sv]
foreach line [split [read $channel] \n] {
    if {[regexp {^\s*(input|output)\s+logic\s*(\[(\d+):0\])?\s*(\w+)} $line -> direction - msb name]} {
        lappend ports [list $direction [expr {$msb eq "" ? 0 : $msb + 1}] $name]
    }
}
close $channel

set cells {}
set wires {}
set count 0

proc wire {name {width 1}} {
    global wires
    lappend wires [expr {$width > 1 ? "wire \[[expr {$width - 1}]:0\] $name;" : "wire $name;"}]
}

proc cell {master name pins} {
    global cells
    set connections {}
    foreach {pin net} $pins {
        lappend connections ".${pin}($net)"
    }
    lappend cells "$master \\$name  ([join $connections {, }]);"
}

proc repeat {count nets} {
    set items {}
    for {set index 0} {$index < $count} {incr index} {
        lappend items {*}$nets
    }
    return "{[join $items {, }]}"
}

proc flop {name d q} {
    global count
    incr count
    cell sg13g2_dfrbp_1 $name [list CLK clk_core D $d RESET_B rst_core_n Q $q]
}

# constants
wire one
wire zero
cell sg13g2_tiehi u_tie_high [list L_HI one]
cell sg13g2_tielo u_tie_low [list L_LO zero]

# pixel input register and one write-data register for each ring pair
wire pixel_word 64
for {set bit 0} {$bit < 64} {incr bit} {
    flop u_pixel_in.beat_reg\[$bit\] "pix_tdata\[$bit\]" "pixel_word\[$bit\]"
}
for {set pair 0} {$pair < 6} {incr pair} {
    wire write_data_$pair 64
    for {set bit 0} {$bit < 64} {incr bit} {
        flop u_ring.write_reg_$pair\[$bit\] "pixel_word\[$bit\]" "write_data_$pair\[$bit\]"
    }
}

# shared BIST controls
foreach name {bist_en bist_men bist_wen bist_ren bist_even bist_odd} {
    wire $name
    flop u_mbist.${name}_reg $name $name
}
wire bist_addr 9
for {set bit 0} {$bit < 9} {incr bit} {
    flop u_mbist.addr_reg\[$bit\] "bist_addr\[$bit\]" "bist_addr\[$bit\]"
}

# ring banks with their address, enables and capture registers
for {set bank 0} {$bank < 12} {incr bank} {
    set path u_ring.bank\[$bank\].u_bank.u_sram
    set pair [expr {$bank / 2}]
    foreach name {men wen ren} {
        wire bank_${name}_$bank
        flop $path.${name}_reg bank_${name}_$bank bank_${name}_$bank
    }
    wire bank_addr_$bank 9
    wire bank_dout_$bank 64
    wire bank_read_$bank 64
    for {set bit 0} {$bit < 9} {incr bit} {
        flop $path.addr_reg\[$bit\] "bank_addr_$bank\[$bit\]" "bank_addr_$bank\[$bit\]"
    }
    for {set bit 0} {$bit < 64} {incr bit} {
        flop $path.capture_reg\[$bit\] "bank_dout_$bank\[$bit\]" "bank_read_$bank\[$bit\]"
    }
    set pins [list A_CLK clk_core A_MEN bank_men_$bank A_WEN bank_wen_$bank A_REN bank_ren_$bank \
        A_ADDR bank_addr_$bank A_DIN write_data_$pair A_DLY one A_DOUT bank_dout_$bank A_BM [repeat 64 one] \
        A_BIST_CLK clk_core A_BIST_EN bist_en A_BIST_MEN bist_men A_BIST_WEN bist_wen A_BIST_REN bist_ren \
        A_BIST_ADDR bist_addr A_BIST_DIN [repeat 32 {bist_odd bist_even}] A_BIST_BM [repeat 64 one]]
    cell RM_IHPSG13_1P_512x64_c2_bm_bist $path.u_macro $pins
}

# crop engine: three word selects from the twelve banks, then the output register
wire crop_select 4
for {set bit 0} {$bit < 4} {incr bit} {
    flop u_crop.select_reg\[$bit\] "crop_select\[$bit\]" "crop_select\[$bit\]"
}
wire patch_word 64
for {set bit 0} {$bit < 64} {incr bit} {
    set words {}
    for {set word 0} {$word < 3} {incr word} {
        set inputs {}
        for {set bank 0} {$bank < 12} {incr bank} {
            lappend inputs "bank_read_[expr {($bank + $word) % 12}]\[$bit\]"
        }
        set level {}
        for {set group 0} {$group < 3} {incr group} {
            set net crop_mux_${word}_${group}_$bit
            wire $net
            lassign [lrange $inputs [expr {4 * $group}] [expr {4 * $group + 3}]] a0 a1 a2 a3
            cell sg13g2_mux4_1 u_crop.mux_${word}_${group}_$bit [list A0 $a0 A1 $a1 A2 $a2 A3 $a3 S0 "crop_select\[0\]" S1 "crop_select\[1\]" X $net]
            lappend level $net
        }
        set net crop_word_${word}_$bit
        wire $net
        lassign $level a0 a1 a2
        cell sg13g2_mux4_1 u_crop.word_${word}_$bit [list A0 $a0 A1 $a1 A2 $a2 A3 zero S0 "crop_select\[2\]" S1 "crop_select\[3\]" X $net]
        lappend words $net
    }
    wire crop_align_$bit
    lassign $words w0 w1 w2
    cell sg13g2_mux4_1 u_crop.align_$bit [list A0 $w0 A1 $w1 A2 $w2 A3 zero S0 "crop_select\[0\]" S1 "crop_select\[2\]" X crop_align_$bit]
    flop u_crop.patch_reg\[$bit\] crop_align_$bit "patch_tdata\[$bit\]"
}

# run buffers and records with their capture registers, closed through a small loop
wire link_word 32
for {set bit 0} {$bit < 32} {incr bit} {
    flop u_link.word_reg\[$bit\] "link_next\[$bit\]" "link_word\[$bit\]"
}
wire link_next 32
set link_sources {}
for {set index 0} {$index < 2} {incr index} {
    set path u_link.runbuf\[$index\]
    wire run_dout_$index 32
    wire run_read_$index 32
    for {set bit 0} {$bit < 32} {incr bit} {
        flop $path.capture_reg\[$bit\] "run_dout_$index\[$bit\]" "run_read_$index\[$bit\]"
    }
    set pins [list A_CLK clk_core A_MEN bank_men_0 A_WEN bank_wen_0 A_REN bank_ren_0 \
        A_ADDR "link_word\[7:0\]" A_DIN link_word A_DLY one A_DOUT run_dout_$index A_BM [repeat 32 one] \
        A_BIST_CLK clk_core A_BIST_EN bist_en A_BIST_MEN bist_men A_BIST_WEN bist_wen A_BIST_REN bist_ren \
        A_BIST_ADDR "bist_addr\[7:0\]" A_BIST_DIN [repeat 16 {bist_odd bist_even}] A_BIST_BM [repeat 32 one]]
    cell RM_IHPSG13_1P_256x32_c2_bm_bist $path.u_macro $pins
    lappend link_sources run_read_$index
}
for {set index 0} {$index < 2} {incr index} {
    set path u_store.rec\[$index\]
    wire record_dout_$index 32
    wire record_read_$index 32
    wire unused_dout_$index 32
    for {set bit 0} {$bit < 32} {incr bit} {
        flop $path.capture_reg\[$bit\] "record_dout_$index\[$bit\]" "record_read_$index\[$bit\]"
    }
    set pins [list A_CLK clk_core A_MEN bank_men_1 A_WEN zero A_REN bank_ren_1 A_ADDR "link_word\[15:8\]" \
        A_DIN [repeat 32 zero] A_DLY one A_DOUT record_dout_$index A_BM [repeat 32 one] \
        A_BIST_CLK clk_core A_BIST_EN bist_en A_BIST_MEN bist_men A_BIST_WEN zero A_BIST_REN bist_ren \
        A_BIST_ADDR "bist_addr\[7:0\]" A_BIST_DIN [repeat 32 zero] A_BIST_BM [repeat 32 one] \
        B_CLK clk_core B_MEN bank_men_1 B_WEN bank_wen_1 B_REN zero B_ADDR "link_word\[23:16\]" \
        B_DIN link_word B_DLY one B_DOUT unused_dout_$index B_BM [repeat 32 one] \
        B_BIST_CLK clk_core B_BIST_EN bist_en B_BIST_MEN bist_men B_BIST_WEN bist_wen B_BIST_REN zero \
        B_BIST_ADDR "bist_addr\[7:0\]" B_BIST_DIN [repeat 16 {bist_odd bist_even}] B_BIST_BM [repeat 32 one]]
    cell RM_IHPSG13_2P_256x32_c2_bm_bist $path.u_macro $pins
    lappend link_sources record_read_$index
}
for {set bit 0} {$bit < 32} {incr bit} {
    lassign $link_sources a b c d
    wire link_low_$bit
    wire link_high_$bit
    cell sg13g2_xor2_1 u_link.merge_low_$bit [list A "$a\[$bit\]" B "$b\[$bit\]" X link_low_$bit]
    cell sg13g2_xor2_1 u_link.merge_high_$bit [list A "$c\[$bit\]" B "$d\[$bit\]" X link_high_$bit]
    cell sg13g2_xor2_1 u_link.merge_$bit [list A link_low_$bit B link_high_$bit X "link_next\[$bit\]"]
}

# west-edge ports: each input is registered and mixed into the linker, each output comes from it
set west_bit 0
foreach port $ports {
    lassign $port direction width name
    if {![regexp {^(axil_|tap_|scan_|test_mode)} $name]} continue
    for {set bit 0} {$bit < $width} {incr bit} {
        set net [expr {$width > 1 ? "$name\[$bit\]" : $name}]
        set link "link_word\[[expr {$west_bit % 32}]\]"
        # scan ports as the RTL leaves them: outputs tied low, inputs unread
        if {$name eq "scan_out"} {
            cell sg13g2_tielo u_scan_tie_$bit [list L_LO $net]
            continue
        } elseif {$name eq "scan_in"} {
            continue
        } elseif {$direction eq "input"} {
            wire west_in_$west_bit
            flop u_control.in_reg_$west_bit $net west_in_$west_bit
            wire west_mix_$west_bit
            cell sg13g2_xor2_1 u_control.mix_$west_bit [list A west_in_$west_bit B $link X west_mix_$west_bit]
            wire west_held_$west_bit
            flop u_control.mix_reg_$west_bit west_mix_$west_bit west_held_$west_bit
        } else {
            flop u_control.out_reg_$west_bit $link $net
        }
        incr west_bit
    }
}

# patch handshake and the pixel ready
foreach name {patch_tvalid patch_tlast patch_tuser pix_tready} {
    flop u_crop.${name}_reg "link_word\[0\]" $name
}
foreach name {patch_tready pix_tvalid pix_tuser clk_axil clk_test rst_axil_n rst_test_n} {
    wire ${name}_sink
    flop u_crop.${name}_reg $name ${name}_sink
}

set channel [open $out_file w]
set declarations {}
set names {}
foreach port $ports {
    lassign $port direction width name
    lappend names $name
    lappend declarations [expr {$width > 1 ? "  $direction \[[expr {$width - 1}]:0\] $name;" : "  $direction $name;"}]
}
puts $channel "module dpc ([join $names {, }]);"
puts $channel [join $declarations \n]
foreach line [lsort -unique $wires] {
    puts $channel "  $line"
}
foreach line $cells {
    puts $channel "  $line"
}
puts $channel "endmodule"
close $channel
puts "trial: [llength $cells] cells, $count registers in $out_file"
