#!/bin/sh
# Run the back unit test on hand-made faulty copies of the RTL; each must fail
KIT=$PDK_ROOT/ihp-sg13g2/libs.ref
BASE=build/back/mutants
missed=0
mutate() {
    name=$1
    file=$2
    from=$3
    to=$4
    dir=$BASE/$name
    mkdir -p $dir
    cp rtl/dpc_run_link.sv rtl/dpc_label_table.sv rtl/dpc_region_store.sv rtl/dpc_close.sv rtl/dpc_divider.sv $dir/
    python3 -c "import sys; p=sys.argv[1]; s=open(p).read(); assert sys.argv[2] in s, 'pattern'; open(p,'w').write(s.replace(sys.argv[2], sys.argv[3], 1))" \
        $dir/$file "$from" "$to" || { echo "mutant $name: pattern not found"; missed=$((missed + 1)); return; }
    if RTL=$dir OUT=$dir/unit tests/unit/run_back.sh >$dir/log 2>&1; then
        echo "mutant $name: SURVIVED"
        missed=$((missed + 1))
    else
        echo "mutant $name: caught ($(grep -c 'FAIL' $dir/unit/run.log 2>/dev/null) failures, $(grep -ci 'assert' $dir/unit/run.log 2>/dev/null) assertion lines)"
    fi
}
mutate loser_not_held dpc_label_table.sv "hold_line <= hold_line | loser_onehot;" "hold_line <= hold_line;"
mutate no_forwarding dpc_region_store.sv "forward_stage4   <= stage3.valid && stage3.write" "forward_stage4   <= 1'b0 && stage3.write"
mutate no_oversized_drop dpc_close.sv "assign drop_oversized = (state == SCAN) && close_valid && close_oversized;" "assign drop_oversized = 1'b0;"
mutate merge_height dpc_label_table.sv "assign merged_oversized = other_oversized || (flag_age >= 4'd8) || (flag_other_age >= 4'd8);" "assign merged_oversized = other_oversized;"
mutate four_connected dpc_run_link.sv "prev_after[k] <= {1'b0, prev_rdata[18:8]} + 12'd1;" "prev_after[k] <= {1'b0, prev_rdata[18:8]} + 12'd0;"
mutate snapshot_early dpc_label_table.sv "assign seen_now = seen | update_onehot;" "assign seen_now = seen;"
mutate no_root_bypass dpc_label_table.sv "lookup_root = bypass ? pending_winner : stored_root;" "lookup_root = stored_root;"
mutate batch_limit dpc_close.sv "(patches == 4'd15);" "(patches == 4'd14);"
mutate ysum_shift dpc_region_store.sv "accumulator.ysum <= source.ysum + weighted_count;" "accumulator.ysum <= source.ysum;"
mutate history_forward dpc_region_store.sv "forward_history2 <= history1_valid && (history1_addr == stage2.read_addr);" "forward_history2 <= 1'b0;"
mutate wait_misses_snapshot dpc_label_table.sv "alloc_wait <= (|free) || (|closing) || link_line_end || flag_line_end;" "alloc_wait <= (|free) || (|closing);"
mutate release_late dpc_close.sv "assign close_release  = drop_oversized || drop_batch || take_patch;" "assign close_release  = drop_oversized || drop_batch || (take_patch && read_stage1);"
echo "back mutants done, $missed not caught"
[ $missed -eq 0 ]
