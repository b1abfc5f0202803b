#!/bin/sh
# Plant faults in copies of the control RTL and expect the unit tests to fail
OUT=build/control/faults
status=0

plant() {
    name=$1
    test=$2
    file=$3
    expression=$4
    rm -rf $OUT/$name
    mkdir -p $OUT/$name
    cp rtl/*.sv $OUT/$name/
    sed -i "$expression" $OUT/$name/$file
    if cmp -s rtl/$file $OUT/$name/$file; then
        echo "fault $name: not planted"
        status=1
        return
    fi
    if [ $test = sram ]; then
        RTL=$OUT/$name ./tests/unit/control_sram_test.sh >$OUT/$name.log 2>&1
    else
        RTL=$OUT/$name SUFFIX=_$name ./tests/unit/control_unit_test.sh $test >$OUT/$name.log 2>&1
    fi
    if [ $? -eq 0 ]; then
        echo "fault $name: missed"
        status=1
    else
        echo "fault $name: caught ($(grep -m1 -E 'ERROR|Assertion|FAIL' $OUT/$name.log))"
    fi
}

echo "SRAM wrappers"
plant no_guard sram dpc_sram_ring.sv 's/assign guard = .*/assign guard = 1'"'"'b0;/'
plant rec_no_guard sram dpc_sram_rec.sv 's/assign write_men      = wr_req \&\& !guard;/assign write_men = wr_req;/'
plant no_capture sram dpc_sram_run.sv 's/capture_enable <= read_issued;/capture_enable <= 1'"'"'b0;/'
plant no_compare sram dpc_sram_rec.sv 's/compare_stage2 <= compare_stage1;/compare_stage2 <= 1'"'"'b0;/'
plant odd_data sram dpc_sram_ring.sv 's/assign macro_bist_din = {32{bist_data_odd, bist_data_even}};/assign macro_bist_din = {64{bist_data_even}};/'

echo "AXI4-Lite registers"
plant threshold_init axil dpc_axil_regs.sv 's/THRESHOLD_INIT = 8'"'"'h20/THRESHOLD_INIT = 8'"'"'h21/'
plant strobe_ignored axil dpc_axil_regs.sv 's/(aw_word == WORD_THRESHOLD) \&\& w_strb\[0\]/(aw_word == WORD_THRESHOLD)/'
plant double_load axil dpc_axil_regs.sv 's/cfg_line_load  <= line_load_request \&\& !line_load_seen;/cfg_line_load  <= line_load_request;/'
plant no_saturation axil dpc_axil_regs.sv 's/(counter\[n\] != 32'"'"'hFFFF_FFFF)/1'"'"'b1/'
plant clear_all axil dpc_axil_regs.sv 's/(clear_now \&\& clear_mask\[n\])/clear_now/'
plant ready_in_reset axil dpc_axil_regs.sv 's/assign axil_arready = lite_active \&\&/assign axil_arready =/'
plant lite_reset_counters axil dpc_axil_regs.sv 's/if (!rst_sync_n || (clear_now \&\& clear_mask\[n\]))/if (!rst_lite_sync_n || (clear_now \&\& clear_mask[n]))/'

echo "TAP and memory BIST"
plant idcode bist dpc_tap.sv 's/32'"'"'h1000_0DC3/32'"'"'h1000_0DC1/'
plant ir_capture bist dpc_tap.sv 's/IR_CAPTURE      = 4'"'"'b0001/IR_CAPTURE      = 4'"'"'b0011/'
plant five_banks bist dpc_mbist.sv 's/group_select\[m\] = group == 2'"'"'(m \/ 4);/group_select[m] = group == 2'"'"'(m \/ 5);/'
plant no_settle bist dpc_mbist.sv 's/SETTLE_CYCLES = 3'"'"'d4/SETTLE_CYCLES = 3'"'"'d0/'
plant early_clear bist dpc_mbist.sv 's/end else if (crop_idle \&\& (wait_count == 3'"'"'d0)) begin/end else if (wait_count == 3'"'"'d0) begin/'
plant no_abort bist dpc_mbist.sv 's/assign abort = !test_reset_n;/assign abort = 1'"'"'b0;/'
plant short_march bist dpc_mbist.sv 's/LAST_ELEMENT = 3'"'"'d5/LAST_ELEMENT = 3'"'"'d4/'
plant no_background bist dpc_mbist.sv 's/background_flip = background \&\& !address\[0\];/background_flip = 1'"'"'b0;/'
plant done_on_abort bist dpc_mbist.sv 's/done      <= !aborted;/done      <= 1'"'"'b1;/'
exit $status
