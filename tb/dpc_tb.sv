// Hauyne-DPC top-level testbench

`timescale 1ns/1ps

module dpc_tb;
  import dpc_model_pkg::*;

  // LABELS of the design, as STATUS reports it after reset
  int labels = 128;
  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;

  // Cycles that the bench allows between an event at the ports and its counter increment. The interface fixes only the
  // access windows of the AXI4-Lite side, so this is the bench's own allowance for the core side.
  localparam int COUNT_LATENCY = 32;

  localparam logic [11:0] A_ID = 12'h000;
  localparam logic [11:0] A_THRESHOLD = 12'h004;
  localparam logic [11:0] A_LINE_NUMBER = 12'h008;
  localparam logic [11:0] A_STATUS = 12'h00C;
  localparam logic [11:0] A_CLEAR = 12'h010;
  localparam logic [11:0] A_LABEL_PEAK = 12'h014;
  localparam logic [11:0] A_COUNTER = 12'h020;

  localparam logic [3:0] I_IDCODE = 4'b0001;
  localparam logic [3:0] I_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] I_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] I_BYPASS = 4'b1111;

  // ports
  logic clk_core = 0;
  logic clk_axil = 0;
  logic clk_test = 0;
  logic rst_core_n = 0;
  logic rst_axil_n = 0;
  logic rst_test_n = 0;
  logic [63:0] pix_tdata = 0;
  logic pix_tvalid = 0;
  logic pix_tready;
  logic pix_tuser = 0;
  logic [63:0] patch_tdata;
  logic patch_tvalid;
  logic patch_tready = 0;
  logic patch_tlast;
  logic patch_tuser;
  logic [11:0] axil_awaddr = 0;
  logic axil_awvalid = 0;
  logic axil_awready;
  logic [31:0] axil_wdata = 0;
  logic [3:0] axil_wstrb = 0;
  logic axil_wvalid = 0;
  logic axil_wready;
  logic [1:0] axil_bresp;
  logic axil_bvalid;
  logic axil_bready = 0;
  logic [11:0] axil_araddr = 0;
  logic axil_arvalid = 0;
  logic axil_arready;
  logic [31:0] axil_rdata;
  logic [1:0] axil_rresp;
  logic axil_rvalid;
  logic axil_rready = 0;
  logic tap_tms = 1;
  logic tap_tdi = 0;
  logic tap_tdo;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [7:0] scan_in = 0;
  logic [7:0] scan_out;

  dpc dut (
    .clk_core(clk_core),
    .clk_axil(clk_axil),
    .clk_test(clk_test),
    .rst_core_n(rst_core_n),
    .rst_axil_n(rst_axil_n),
    .rst_test_n(rst_test_n),
    .pix_tdata(pix_tdata),
    .pix_tvalid(pix_tvalid),
    .pix_tready(pix_tready),
    .pix_tuser(pix_tuser),
    .patch_tdata(patch_tdata),
    .patch_tvalid(patch_tvalid),
    .patch_tready(patch_tready),
    .patch_tlast(patch_tlast),
    .patch_tuser(patch_tuser),
    .axil_awaddr(axil_awaddr),
    .axil_awvalid(axil_awvalid),
    .axil_awready(axil_awready),
    .axil_wdata(axil_wdata),
    .axil_wstrb(axil_wstrb),
    .axil_wvalid(axil_wvalid),
    .axil_wready(axil_wready),
    .axil_bresp(axil_bresp),
    .axil_bvalid(axil_bvalid),
    .axil_bready(axil_bready),
    .axil_araddr(axil_araddr),
    .axil_arvalid(axil_arvalid),
    .axil_arready(axil_arready),
    .axil_rdata(axil_rdata),
    .axil_rresp(axil_rresp),
    .axil_rvalid(axil_rvalid),
    .axil_rready(axil_rready),
    .tap_tms(tap_tms),
    .tap_tdi(tap_tdi),
    .tap_tdo(tap_tdo),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run control and checks

  string test_name = "virus";
  int seed = 1;
  real period_ns = 8.5;
  real watchdog_us = 2000.0;
  int errors = 0;
  int max_errors = 30;
  int checks = 0;
  int beats_checked = 0;
  int patches_checked = 0;
  int registers_checked = 0;
  int tap_checked = 0;
  int bench_faults = 0;

  function automatic void fail(string message);
    errors++;
    $display("ERROR %0.0f ns (cycle %0d): %s", $realtime, cycle, message);
    if (errors >= max_errors) begin
      $display("too many errors");
      finish_run();
    end
  endfunction

  // a fault of the bench's own schedule, which makes the run invalid
  function automatic void bench_fault(string message);
    bench_faults++;
    fail({"bench: ", message});
  endfunction

  function automatic void check(bit ok, string message);
    checks++;
    if (!ok)
      fail(message);
  endfunction

  function automatic void finish_run();
    $display("summary: %0d checks, %0d patch beats, %0d patches, %0d register reads, %0d TAP scans compared; %0d errors",
             checks, beats_checked, patches_checked, registers_checked, tap_checked, errors);
    if (errors == 0 && bench_faults == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic void phase(string text);
    $display("[%0.0f ns] %s: %s", $realtime, test_name, text);
  endfunction

  // Clocks: clk_axil rises with every other clk_core rising edge, clk_test runs on its own. In test mode the block
  // clocks every functional register from clk_test, so the bench then drives clk_core and clk_axil as copies of
  // clk_test, and its own processes keep following the clock that the block uses.
  bit clocks_from_test = 0;

  // rising edges of clk_core, counted before the edge so that every process of that edge reads the same number
  longint core_edges = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      if (!clocks_from_test) begin
        if (!clk_core)
          core_edges++;
        clk_core = ~clk_core;
        if (clk_core)
          clk_axil = ~clk_axil;
      end
    end
  end

  // TCK may be stopped low: with test_clock_stop set, it stays low from its next falling edge until the flag clears.
  bit test_clock_stop = 0;

  initial begin
    #3.7;
    forever begin
      #20.0;
      if (!test_clock_stop || clk_test) begin
        if (clocks_from_test && !clk_test && !clk_core)
          core_edges++;
        clk_test = ~clk_test;
        if (clocks_from_test) begin
          clk_core = clk_test;
          clk_axil = clk_test;
        end
      end
    end
  end

  task automatic watchdog();
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: run still going after %0.0f us", watchdog_us));
    finish_run();
  endtask

  // Core side state

  dpc_model model;
  longint cycle = 0;
  int epoch = 0;

  // line starts, counted over the whole run
  int line_index = -1;
  longint start_cycle [$];
  int start_epoch [$];
  int start_number [$];

  // pixel source
  dpc_line source_queue [$];
  int source_extra_queue [$];
  // Class handles here are never compared with null: Verilator 5.046 drops such a compare from a condition.
  dpc_line source_line;
  bit source_on = 0;
  int source_extra = 0;
  int source_beat = 0;
  int source_junk = 0;
  int source_gap_percent = 0;
  dpc_line present_line;
  bit present_on = 0;
  int present_beat = 0;
  bit source_drop_line = 0;

  // THRESHOLD as the core sees it: the old value until a write window ends
  longint line_number_from = NEVER;
  longint line_number_until = NEVER;

  // The source holds a line start while a THRESHOLD or LINE_NUMBER write may act, or while rst_axil_n resets
  // THRESHOLD, because a line start there may take either value.
  int config_writes = 0;
  longint config_until = 0;
  int threshold_old = 32;
  int threshold_new = 32;
  longint threshold_from = 0;
  longint threshold_until = 0;

  // patch sink
  int sink_ready_percent = 100;
  longint sink_low_until = 0;
  longint last_backpressure = -1000;

  // Stall across a line end. The sink drops patch_tready on a chosen data beat of the 14th patch of a full batch and
  // holds it low until a few cycles after the next line start.
  int end_stalls = 0;
  int end_stall_beat = 31;
  int end_stall_hold = 6;
  bit end_stall_on = 0;
  longint end_stall_cycle = 0;
  int end_stall_seq = -1;
  int end_stalls_reached = 0;

  // patch monitor
  dpc_batch active;
  bit active_on = 0;
  dpc_batch closing;
  bit closing_on = 0;
  longint closing_until = 0;
  bit held = 0;
  logic [63:0] held_data;
  logic held_user;
  logic held_last;
  bit header_open = 0;
  bit in_patch = 0;
  int patch_beat = 0;
  dpc_patch candidate [$];
  bit patch_failed = 0;
  dpc_batch patch_batch;
  bit patch_batch_on = 0;
  longint header_cycle = 0;
  bit patch_backpressure = 0;
  int patch_gap = -1;
  longint last_tlast_cycle = -1000;
  int last_tlast_batch = -1;
  int late_total = 0;
  int stale_total = 0;

  // Batches of lines that the link deadline may cut, by line start index. A partial batch sends only requests of the
  // model's batch, a free batch any patch, and neither counts what it leaves unsent as LATE.
  localparam int BATCH_EXACT = 0;
  localparam int BATCH_PARTIAL = 1;
  localparam int BATCH_FREE = 2;
  int relaxed_first = 0;
  int relaxed_last = -1;
  int relaxed_kind = BATCH_EXACT;
  int relaxed_epoch = -1;
  int free_patches = 0;
  int watch_seq = -1;
  int watch_first_header = -1;
  int patches_done = 0;
  bit expect_idle_output = 0;

  // BIST supervision
  bit bist_pending = 0;
  bit bist_hold = 0;
  longint bist_update_cycle = 0;
  longint bist_hold_cycle = 0;
  longint bist_restart_cycle = 0;
  int bist_restart_line = 0;
  int bist_restarts = 0;

  // core reset tracking
  bit core_reset_seen = 0;
  longint core_release_cycle = -1000;
  bit core_was_in_reset = 1;
  bit core_ready_pending = 0;
  int core_resets = 0;

  // figures of a measurement window, in line starts [window_first, window_last]
  int window_first = 1 << 30;
  int window_last = -1;
  int window_min_patches = 1 << 30;
  int window_max_patches = 0;
  int window_max_interval = 0;
  int window_min_interval = 1 << 30;
  int window_max_first_header = 0;
  int window_max_finish = 0;
  int window_lines = 0;
  longint window_patch_sum = 0;
  longint window_busy_sum = 0;
  longint window_start_ns = 0;
  longint window_end_ns = 0;
  longint prev_header_cycle = 0;
  int prev_header_batch = -1;
  int worst_line_cycles = 0;

  // Counter events. An event may be counted from its early cycle on and is counted by its late cycle.

  typedef struct packed {
    int counter;
    longint amount;
    longint early;
    longint late;
    int line;
    int event_epoch;
  } counter_event_t;

  counter_event_t counter_events [$];
  longint clear_from [COUNTERS];
  longint clear_until [COUNTERS];

  function automatic void add_event(int counter, longint amount, longint early, longint late, int line = -1);
    counter_event_t entry;
    if (amount == 0)
      return;
    entry.counter = counter;
    entry.amount = amount;
    entry.early = early;
    entry.late = late;
    entry.line = line;
    entry.event_epoch = epoch;
    counter_events.push_back(entry);
  endfunction

  // Events of line y are counted by the end of line time y+6.
  function automatic void settle_line_events(int line);
    foreach (counter_events[i])
      if (counter_events[i].line == line && counter_events[i].event_epoch == epoch)
        counter_events[i].late = cycle + COUNT_LATENCY;
  endfunction

  function automatic void clear_events();
    counter_events.delete();
    for (int n = 0; n < COUNTERS; n++) begin
      clear_from[n] = -NEVER;
      clear_until[n] = -NEVER;
    end
  endfunction

  function automatic void counter_bounds(int counter, longint sample_from, longint sample_until, output longint low,
                                         output longint high);
    low = 0;
    high = 0;
    foreach (counter_events[i])
      if (counter_events[i].counter == counter) begin
        if (counter_events[i].late <= sample_from && counter_events[i].early > clear_until[counter])
          low += counter_events[i].amount;
        if (counter_events[i].early <= sample_until && counter_events[i].late > clear_from[counter])
          high += counter_events[i].amount;
      end
  endfunction

  // Line starts and batches

  function automatic int threshold_at_start();
    if (cycle <= threshold_from)
      return threshold_old;
    if (cycle > threshold_until)
      return threshold_new;
    if (threshold_old != threshold_new)
      bench_fault($sformatf("line start in cycle %0d falls inside a THRESHOLD write window (%0d..%0d)", cycle,
                            threshold_from, threshold_until));
    return threshold_new;
  endfunction

  function automatic int batch_kind(dpc_batch b);
    if (epoch == relaxed_epoch && b.seq >= relaxed_first && b.seq <= relaxed_last)
      return relaxed_kind;
    return BATCH_EXACT;
  endfunction

  function automatic void close_window(dpc_batch b);
    int late = (batch_kind(b) == BATCH_EXACT) ? b.unsent() : 0;
    if (late > 0) begin
      add_event(C_LATE, late, cycle - 2, cycle + COUNT_LATENCY);
      late_total += late;
      if (last_backpressure < start_cycle[line_index] - 1100)
        fail($sformatf("%0d requests of batch %0d dropped as LATE without backpressure", late, b.line_number));
    end
    if (line_index - 1 >= window_first && line_index - 1 <= window_last) begin
      window_lines++;
      window_patch_sum += b.presented;
      if (b.presented < window_min_patches)
        window_min_patches = b.presented;
      if (b.presented > window_max_patches)
        window_max_patches = b.presented;
    end
    b.finished = 1;
  endfunction

  function automatic void line_started(dpc_line line);
    dpc_batch ready;
    int threshold = threshold_at_start();
    if (cycle >= line_number_from && cycle <= line_number_until)
      bench_fault($sformatf("line start in cycle %0d falls inside a LINE_NUMBER write window", cycle));
    if (line_index >= 0 && start_epoch[line_index] == epoch) begin
      int length = int'(cycle - start_cycle[line_index]);
      if (length > worst_line_cycles)
        worst_line_cycles = length;
    end
    line_index++;
    start_cycle.push_back(cycle);
    start_epoch.push_back(epoch);
    end_stall_line_start();
    ready = model.line_start(line, threshold);
    start_number.push_back(model.line_now);
    add_event(C_LINES, 1, cycle, cycle + COUNT_LATENCY);
    for (int n = C_PATCHES; n < COUNTERS; n++)
      if (n != C_LATE && n != C_STALE && n != C_PATCHES)
        add_event(n, model.line_events[model.seq % HISTORY][n], cycle, NEVER, line_index);
    if (line_index >= 7 && start_epoch[line_index - 7] == epoch)
      settle_line_events(line_index - 7);

    if (closing_on)
      close_window(closing);
    closing = active;
    closing_on = active_on;
    closing_until = cycle + 1;
    active = ready;
    active_on = model.ready_valid;
    if (line_index == window_first)
      window_start_ns = $time;
    if (line_index == window_last + 1)
      window_end_ns = $time;
  endfunction

  // Patch monitor

  function automatic void header_presented(logic [63:0] data);
    dpc_batch pick;
    bit picked = 0;
    bit from_active = 0;
    candidate.delete();
    if (closing_on && !closing.finished && closing.unsent() > 0)
      foreach (closing.request[i])
        if (!closing.request[i].sent && closing.request[i].header == data) begin
          candidate.push_back(closing.request[i]);
          pick = closing;
          picked = 1;
        end
    if (!picked && active_on && active.unsent() > 0)
      foreach (active.request[i])
        if (!active.request[i].sent && active.request[i].header == data) begin
          candidate.push_back(active.request[i]);
          pick = active;
          picked = 1;
          from_active = 1;
        end
    if (!picked && closing_on && !closing.finished && batch_kind(closing) == BATCH_FREE) begin
      pick = closing;
      picked = 1;
    end else if (!picked && active_on && batch_kind(active) == BATCH_FREE) begin
      pick = active;
      picked = 1;
      from_active = 1;
    end
    if (picked && candidate.size() == 0)
      free_patches++;
    if (picked && pick.seq == watch_seq && epoch == relaxed_epoch && watch_first_header < 0)
      watch_first_header = int'(cycle - start_cycle[line_index]);
    header_open = 1;
    header_cycle = cycle;
    patch_backpressure = 0;
    patch_gap = -1;
    patch_batch = pick;
    patch_batch_on = picked;
    if (!picked) begin
      string text = $sformatf("unexpected patch header %s", header_text(data));
      if (active_on)
        text = {text, $sformatf("; batch of line %0d has %0d of %0d requests left", active.line_number, active.unsent(),
                                active.wanted)};
      else
        text = {text, "; no batch is due in this line time"};
      fail(text);
      return;
    end
    pick.presented++;

    // timing without backpressure
    if (from_active && cycle - last_backpressure > 40 && batch_kind(pick) != BATCH_FREE) begin
      if (prev_header_batch == pick.seq && last_tlast_batch == pick.seq)
        check(cycle == last_tlast_cycle + 1,
              $sformatf("header of batch %0d %0d cycles after the previous tlast, not in the next cycle",
                        pick.line_number, cycle - last_tlast_cycle));
      if (pick.presented == 1 && last_tlast_cycle < start_cycle[line_index] && batch_kind(pick) == BATCH_EXACT)
        check(cycle - start_cycle[line_index] <= 10,
              $sformatf("first header of batch %0d presented %0d cycles after its line time started", pick.line_number,
                        cycle - start_cycle[line_index]));
    end
    if (line_index >= window_first && line_index <= window_last && from_active) begin
      if (pick.presented == 1) begin
        int first = int'(cycle - start_cycle[line_index]);
        if (first > window_max_first_header)
          window_max_first_header = first;
      end else if (prev_header_batch == pick.seq) begin
        int interval = int'(cycle - prev_header_cycle);
        if (interval > window_max_interval)
          window_max_interval = interval;
        if (interval < window_min_interval)
          window_min_interval = interval;
      end
    end
    prev_header_cycle = cycle;
    prev_header_batch = pick.seq;
  endfunction

  function automatic void data_taken(logic [63:0] data, logic user, logic last);
    dpc_patch keep [$];
    check(!user, $sformatf("patch_tuser high on data beat %0d", patch_beat));
    check(last == (patch_beat == 31), $sformatf("patch_tlast %0b on data beat %0d", last, patch_beat));
    foreach (candidate[i])
      if (patch_failed || ((candidate[i].data[patch_beat] ^ data) & candidate[i].care[patch_beat]) === 64'h0)
        keep.push_back(candidate[i]);
    beats_checked++;
    checks++;
    // Report the first wrong beat of a patch and hold the rest of it to the same request.
    if (candidate.size() > 0 && keep.size() == 0) begin
      dpc_patch want = candidate[0];
      int r = patch_beat / 2;
      fail($sformatf("patch %s beat %0d (row %0d, columns %0d..%0d): got %016h, want %016h", want.describe(),
                     patch_beat + 1, (want.cy - 8 + r) & 16'hFFFF, want.cx - 8 + 8 * (patch_beat % 2),
                     want.cx - 1 + 8 * (patch_beat % 2), data, want.data[patch_beat]));
      patch_failed = 1;
      keep.push_back(want);
    end
    candidate = keep;
    patch_beat++;
    if (patch_beat == 32) begin
      in_patch = 0;
      last_tlast_cycle = cycle;
      last_tlast_batch = patch_batch_on ? patch_batch.seq : -1;
      add_event(C_PATCHES, 1, cycle, cycle + COUNT_LATENCY);
      patches_done++;
      if (candidate.size() > 0) begin
        candidate[0].sent = 1;
        if (!patch_failed)
          patches_checked++;
        add_event(C_STALE, candidate[0].stale_rows, header_cycle - 8, cycle + COUNT_LATENCY);
        stale_total += candidate[0].stale_rows;
      end
      if (patch_batch_on) begin
        patch_batch.completed++;
        if (!patch_backpressure)
          check(cycle - header_cycle == 32,
                $sformatf("patch %s without backpressure took %0d cycles, first idle cycle before data beat %0d (%0d stale rows, patch_tready last low %0d cycles before its header)",
                          (candidate.size() > 0) ? candidate[0].describe() : "?", cycle - header_cycle + 1,
                          patch_gap + 1, (candidate.size() > 0) ? candidate[0].stale_rows : -1,
                          header_cycle - last_backpressure));
      end
      if (line_index >= window_first && line_index <= window_last + 1) begin
        int finish = int'(cycle - start_cycle[line_index]);
        if (finish > window_max_finish)
          window_max_finish = finish;
      end
      candidate.delete();
      patch_failed = 0;
    end
  endfunction

  // Drop patch_tready for the next beat when it is the chosen data beat of the 14th patch of a full batch.
  function automatic void end_stall_begin();
    if (end_stalls == 0 || end_stall_on || !in_patch || !patch_batch_on || !active_on)
      return;
    if (patch_batch.seq != active.seq || active.wanted != BATCH_LIMIT || active.presented != BATCH_LIMIT - 1)
      return;
    if (patch_beat != end_stall_beat)
      return;
    sink_low_until = NEVER;
    end_stall_on = 1;
    end_stall_cycle = cycle + 1;
    end_stall_seq = active.seq;
  endfunction

  // At the line start, the chosen beat must still be on the output, untaken, with the 15th header due well before it.
  function automatic void end_stall_line_start();
    if (!end_stall_on)
      return;
    if (held && in_patch && patch_beat == end_stall_beat && held_last == (end_stall_beat == 31)
        && active_on && active.seq == end_stall_seq && active.unsent() == 1 && cycle - end_stall_cycle >= 8)
      end_stalls_reached++;
    else
      fail($sformatf("stall across the line end not in place at the line start: beat %0d held %0b, %0d cycles stalled",
                     patch_beat, held, cycle - end_stall_cycle));
    sink_low_until = cycle + end_stall_hold;
    end_stall_on = 0;
    end_stalls--;
  endfunction

  function automatic void monitor_patch();
    logic valid = patch_tvalid;
    logic taken = patch_tvalid && patch_tready;
    if (closing_on && cycle > closing_until) begin
      close_window(closing);
      closing_on = 0;
    end
    if (!patch_tready)
      last_backpressure = cycle;
    if ($isunknown(patch_tvalid)) begin
      fail("patch_tvalid unknown after reset");
      return;
    end
    if (valid && $isunknown({patch_tuser, patch_tlast, patch_tdata}))
      fail("patch beat with unknown tuser, tlast or tdata");
    if (held && (!valid || patch_tdata !== held_data || patch_tuser !== held_user || patch_tlast !== held_last))
      fail("patch beat changed or withdrawn before it was taken");

    if (valid && !held) begin
      if (patch_tuser) begin
        if (in_patch || header_open)
          fail($sformatf("header beat inside a patch, after %0d data beats", patch_beat));
        if (bist_pending && cycle > bist_update_cycle + 8)
          fail("new patch header presented after the BIST hold");
        if (expect_idle_output)
          fail("patch header presented while no request is due");
        header_presented(patch_tdata);
      end else if (!in_patch)
        fail("data beat outside a patch");
    end
    if (!valid && in_patch && patch_gap < 0)
      patch_gap = patch_beat;
    if (!patch_tready && (header_open || in_patch))
      patch_backpressure = 1;

    if (taken) begin
      if (patch_tuser && !in_patch) begin
        in_patch = 1;
        header_open = 0;
        patch_beat = 0;
        check(!patch_tlast, "patch_tlast high on a header beat");
      end else if (in_patch) begin
        data_taken(patch_tdata, patch_tuser, patch_tlast);
        end_stall_begin();
      end
    end
    if (valid && line_index >= window_first && line_index <= window_last)
      window_busy_sum++;
    held = valid && !taken;
    held_data = patch_tdata;
    held_user = patch_tuser;
    held_last = patch_tlast;
  endfunction

  // Pixel source

  function automatic void source_drive();
    if (!source_on && source_junk == 0 && source_queue.size() > 0) begin
      source_line = source_queue.pop_front();
      source_on = 1;
      source_extra = source_extra_queue.pop_front();
      source_beat = 0;
    end
    if (source_gap_percent > 0 && random_range(1, 100) <= source_gap_percent)
      return;
    if (source_junk > 0) begin
      pix_tvalid <= 1;
      pix_tuser <= 0;
      pix_tdata <= {random_next(), random_next()} | 64'h8080_8080_8080_8080;
      present_on = 0;
      present_beat = -1;
      source_junk--;
    end else if (source_on) begin
      if (source_beat == 0 && (config_writes > 0 || cycle <= config_until || !rst_axil_n))
        return;
      pix_tvalid <= 1;
      pix_tuser <= (source_beat == 0);
      pix_tdata <= (source_beat < 256) ? source_line.beat(source_beat) : 64'hFFFF_FFFF_FFFF_FFFF;
      present_line = source_line;
      present_on = 1;
      present_beat = source_beat;
      source_beat++;
      if (source_beat >= ((source_line.beats < 256) ? source_line.beats : 256 + source_extra))
        source_on = 0;
    end
  endfunction

  function automatic void source_accept();
    if (pix_tuser) begin
      if (!present_on)
        bench_fault("tuser on a junk beat");
      else
        line_started(present_line);
    end
    if (source_drop_line) begin
      source_drop_line = 0;
      if (present_beat != 0)
        source_on = 0;
    end
  endfunction

  // Core cycle

  function automatic void bist_restart();
    if (in_patch || header_open)
      fail("datapath restarted after BIST before the patch in progress was complete");
    check(cycle - bist_hold_cycle <= 40000 + 16 + ((last_tlast_cycle > bist_hold_cycle) ? last_tlast_cycle - bist_hold_cycle : 0),
          $sformatf("BIST held the datapath for %0d cycles", cycle - bist_hold_cycle));
    bist_pending = 0;
    bist_hold = 0;
    bist_restart_cycle = cycle;
    bist_restart_line = line_index;
    bist_restarts++;
    epoch++;
    model.restart(1);
    active_on = 0;
    closing_on = 0;
    prev_header_batch = -1;
    last_tlast_batch = -1;
    in_patch = 0;
    patch_failed = 0;
    header_open = 0;
    held = 0;
    source_drop_line = 1;
  endfunction

  function automatic void core_reset();
    epoch++;
    core_resets++;
    model.restart(0);
    clear_events();
    active_on = 0;
    closing_on = 0;
    prev_header_batch = -1;
    last_tlast_batch = -1;
    in_patch = 0;
    patch_failed = 0;
    header_open = 0;
    held = 0;
    bist_pending = 0;
    source_on = 0;
    present_on = 0;
    source_junk = 0;
    late_total = 0;
    stale_total = 0;
  endfunction

  always @(posedge clk_core) begin
    cycle++;
    if (!rst_core_n) begin
      if (core_reset_seen) begin
        check(pix_tready === 1'b0, "pix_tready not low during rst_core_n");
        check(patch_tvalid === 1'b0, "patch_tvalid not low during rst_core_n");
      end
      if (!core_was_in_reset)
        core_reset();
      core_was_in_reset = 1;
      core_reset_seen = 1;
      pix_tvalid <= 0;
      pix_tuser <= 0;
    end else begin
      if (core_was_in_reset) begin
        core_release_cycle = cycle - 1;
        core_ready_pending = 1;
      end
      if (pix_tready === 1'b1 && cycle < core_release_cycle + 7)
        core_ready_pending = 0;
      core_was_in_reset = 0;
      if ($isunknown(pix_tready))
        fail("pix_tready unknown after reset");
      else if (cycle >= core_release_cycle + 7 && core_ready_pending && pix_tready === 1'b1) begin
        core_ready_pending = 0;
        check(cycle == core_release_cycle + 7 || bist_pending,
              $sformatf("pix_tready rose %0d cycles after rst_core_n was released, not within 6", cycle - core_release_cycle - 1));
      end
      else if (cycle > core_release_cycle + 7 && !bist_pending && !core_ready_pending && pix_tvalid && pix_tready !== 1'b1)
        fail("beat sent after an idle cycle not accepted, outside reset and BIST");

      // BIST hold and restart
      if (bist_pending && !bist_hold && cycle == bist_update_cycle + 9) begin
        check(pix_tready === 1'b0, "pix_tready not low 8 cycles after Update-DR of MBIST_CTRL");
        bist_hold = 1;
        bist_hold_cycle = cycle;
      end else if (bist_pending && bist_hold && pix_tready)
        bist_restart();

      monitor_patch();

      if (pix_tvalid && pix_tready)
        source_accept();
      if (!pix_tvalid || pix_tready) begin
        if (pix_tvalid) begin
          pix_tvalid <= 0;
          pix_tuser <= 0;
        end else
          source_drive();
      end
    end

    if (sink_low_until > cycle)
      patch_tready <= 0;
    else if (sink_ready_percent >= 100)
      patch_tready <= 1;
    else
      patch_tready <= (random_range(1, 100) <= sink_ready_percent);
  end

  // AXI4-Lite side

  longint axil_cycle = 0;
  bit axil_reset_seen = 0;
  bit axil_was_in_reset = 1;
  bit prev_bvalid = 0;
  bit prev_btaken = 0;
  logic [1:0] prev_bresp;
  bit prev_rvalid = 0;
  bit prev_rtaken = 0;
  logic [31:0] prev_rdata;
  int line_number_held = 0;

  // Handshakes are taken in the clk_axil process, which raises axil_tick after each edge. A task that waited on the
  // clock edge itself could run before or after the DUT's updates of that edge, so tasks wait on axil_tick.
  event axil_tick;
  int aw_count = 0;
  int w_count = 0;
  int ar_count = 0;
  int b_count = 0;
  int r_count = 0;
  longint aw_at = 0;
  longint w_at = 0;
  longint ar_at = 0;
  longint bvalid_first = 0;
  longint rvalid_first = 0;
  bit bvalid_seen = 0;
  bit rvalid_seen = 0;
  logic [31:0] r_data;
  logic [1:0] r_resp;
  logic [1:0] b_resp;

  // clk_core cycles from the edge count, so that a stamp taken at a common edge does not depend on process order
  function automatic longint core_now();
    return core_edges;
  endfunction

  // figures of the last transfer, in clk_core cycles
  longint last_handshake = 0;
  longint last_bvalid = 0;
  longint last_ar = 0;
  longint last_rvalid = 0;
  int last_wait = 0;

  function automatic int effective_threshold();
    return (cycle > threshold_until) ? threshold_new : threshold_old;
  endfunction

  function automatic void axil_reset_asserted();
    threshold_old = effective_threshold();
    threshold_new = 32;
    threshold_from = cycle - 1;
    threshold_until = NEVER;
    line_number_held = 0;
  endfunction

  always @(posedge clk_axil) begin
    axil_cycle++;
    if (!rst_axil_n) begin
      if (axil_reset_seen) begin
        check({axil_awready, axil_wready, axil_arready} === 3'b000, "AXI4-Lite ready high during rst_axil_n");
        check({axil_bvalid, axil_rvalid} === 2'b00, "AXI4-Lite valid high during rst_axil_n");
      end
      if (!axil_was_in_reset)
        axil_reset_asserted();
      axil_was_in_reset = 1;
      axil_reset_seen = 1;
      prev_bvalid = 0;
      prev_rvalid = 0;
      bvalid_seen = 0;
      rvalid_seen = 0;
    end else begin
      if (axil_was_in_reset) begin
        config_until = cycle + 8;
        if (threshold_until == NEVER)
          threshold_until = cycle;
      end
      axil_was_in_reset = 0;
      if ($isunknown({axil_awready, axil_wready, axil_arready, axil_bvalid, axil_rvalid}))
        fail("AXI4-Lite ready or valid unknown after reset");
      if (axil_bvalid && $isunknown(axil_bresp))
        fail("axil_bresp unknown");
      if (axil_rvalid && $isunknown({axil_rresp, axil_rdata}))
        fail("axil_rdata or axil_rresp unknown");
      if (prev_bvalid && !prev_btaken)
        check(axil_bvalid && axil_bresp === prev_bresp, "axil_bvalid withdrawn or bresp changed before it was taken");
      if (prev_rvalid && !prev_rtaken)
        check(axil_rvalid && axil_rdata === prev_rdata, "axil_rvalid withdrawn or rdata changed before it was taken");
      if (axil_awvalid && axil_awready) begin
        aw_count++;
        aw_at = core_now();
      end
      if (axil_wvalid && axil_wready) begin
        w_count++;
        w_at = core_now();
      end
      if (axil_arvalid && axil_arready) begin
        ar_count++;
        ar_at = core_now();
      end
      if (axil_bvalid && !bvalid_seen) begin
        bvalid_seen = 1;
        bvalid_first = core_now();
      end
      if (axil_bvalid && axil_bready) begin
        b_count++;
        b_resp = axil_bresp;
        bvalid_seen = 0;
      end
      if (axil_rvalid && !rvalid_seen) begin
        rvalid_seen = 1;
        rvalid_first = core_now();
      end
      if (axil_rvalid && axil_rready) begin
        r_count++;
        r_data = axil_rdata;
        r_resp = axil_rresp;
        rvalid_seen = 0;
      end
      prev_bvalid = axil_bvalid;
      prev_btaken = axil_bvalid && axil_bready;
      prev_bresp = axil_bresp;
      prev_rvalid = axil_rvalid;
      prev_rtaken = axil_rvalid && axil_rready;
      prev_rdata = axil_rdata;
    end
    -> axil_tick;
  end

  function automatic bit is_register(logic [11:0] address, logic [11:0] name);
    return address[11:2] == name[11:2];
  endfunction

  // Side effects of a write that the bench follows, once the write window is known.
  function automatic void register_written(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
    if (is_register(address, A_LINE_NUMBER) && (strobe[0] || strobe[1])) begin
      if (strobe[0])
        line_number_held[7:0] = data[7:0];
      if (strobe[1])
        line_number_held[15:8] = data[15:8];
      line_number_from = last_handshake;
      line_number_until = last_bvalid + 4;
      model.write_line_number(line_number_held);
    end
    if (is_register(address, A_CLEAR)) begin
      logic [9:0] bits = 10'h0;
      if (strobe[0])
        bits[7:0] = data[7:0];
      if (strobe[1])
        bits[9:8] = data[9:8];
      for (int n = 0; n < COUNTERS; n++)
        if (bits[n]) begin
          clear_from[n] = last_handshake;
          clear_until[n] = last_bvalid + 4;
          if (n == C_PEAK)
            model.clear_peak();
        end
    end
  endfunction

  task automatic axil_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF,
                            input int aw_delay = 0, input int w_delay = 0, input int b_delay = 0,
                            input bit expect_done = 1, output bit done);
    bit threshold = is_register(address, A_THRESHOLD) && strobe[0];
    bit configuration = is_register(address, A_THRESHOLD) || is_register(address, A_LINE_NUMBER);
    done = 0;
    if (configuration)
      config_writes++;
    axil_write_body(address, data, strobe, aw_delay, w_delay, b_delay, expect_done, threshold, done);
    if (configuration) begin
      config_writes--;
      config_until = cycle + 8;
    end
  endtask

  task automatic axil_write_body(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                 input int aw_delay, input int w_delay, input int b_delay, input bit expect_done,
                                 input bit threshold, output bit done);
    int aw_start = aw_count;
    int w_start = w_count;
    int b_start = b_count;
    int n = 0;
    done = 0;
    @(axil_tick);
    if (threshold) begin
      threshold_old = effective_threshold();
      threshold_new = data[7:0];
      threshold_from = NEVER;
      threshold_until = NEVER;
    end
    while (aw_count == aw_start || w_count == w_start) begin
      if (!rst_axil_n) begin
        axil_awvalid <= 0;
        axil_wvalid <= 0;
        if (expect_done)
          fail($sformatf("write of 0x%03h cut by rst_axil_n", address));
        return;
      end
      axil_awvalid <= aw_count == aw_start && n >= aw_delay;
      axil_awaddr <= address;
      axil_wvalid <= w_count == w_start && n >= w_delay;
      axil_wdata <= data;
      axil_wstrb <= strobe;
      @(axil_tick);
      n++;
      if (n > 200) begin
        fail($sformatf("write of 0x%03h: no AW or W handshake in 200 cycles", address));
        axil_awvalid <= 0;
        axil_wvalid <= 0;
        return;
      end
    end
    last_handshake = (aw_at > w_at) ? aw_at : w_at;
    last_wait = n;
    if (threshold)
      threshold_from = last_handshake - 1;
    axil_awvalid <= 0;
    axil_wvalid <= 0;
    n = 0;
    while (b_count == b_start) begin
      if (!rst_axil_n) begin
        axil_bready <= 0;
        if (expect_done)
          fail($sformatf("write of 0x%03h cut by rst_axil_n before its response", address));
        return;
      end
      if (bvalid_seen && threshold)
        threshold_until = bvalid_first + 4;
      axil_bready <= n >= b_delay;
      @(axil_tick);
      n++;
      if (n > 200) begin
        fail($sformatf("write of 0x%03h: no response in 200 cycles", address));
        axil_bready <= 0;
        return;
      end
    end
    last_bvalid = bvalid_first;
    if (threshold)
      threshold_until = bvalid_first + 4;
    check(b_resp === 2'b00, $sformatf("write of 0x%03h: bresp %0b", address, b_resp));
    axil_bready <= 0;
    register_written(address, data, strobe);
    done = 1;
  endtask

  task automatic axil_read(input logic [11:0] address, output logic [31:0] data, input int r_delay = 0,
                           input bit expect_done = 1, output bit done);
    int ar_start = ar_count;
    int r_start = r_count;
    int n = 0;
    done = 0;
    data = 0;
    @(axil_tick);
    while (ar_count == ar_start) begin
      if (!rst_axil_n) begin
        axil_arvalid <= 0;
        if (expect_done)
          fail($sformatf("read of 0x%03h cut by rst_axil_n", address));
        return;
      end
      axil_arvalid <= 1;
      axil_araddr <= address;
      @(axil_tick);
      n++;
      if (n > 200) begin
        fail($sformatf("read of 0x%03h: no AR handshake in 200 cycles", address));
        axil_arvalid <= 0;
        return;
      end
    end
    last_ar = ar_at;
    last_wait = n;
    axil_arvalid <= 0;
    n = 0;
    while (r_count == r_start) begin
      if (!rst_axil_n) begin
        axil_rready <= 0;
        if (expect_done)
          fail($sformatf("read of 0x%03h cut by rst_axil_n before its data", address));
        return;
      end
      axil_rready <= n >= r_delay;
      @(axil_tick);
      n++;
      if (n > 200) begin
        fail($sformatf("read of 0x%03h: no data in 200 cycles", address));
        axil_rready <= 0;
        return;
      end
    end
    last_rvalid = rvalid_first;
    data = r_data;
    check(r_resp === 2'b00, $sformatf("read of 0x%03h: rresp %0b", address, r_resp));
    axil_rready <= 0;
    registers_checked++;
    done = 1;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF);
    bit done;
    axil_write(address, data, strobe, random_range(0, 2), random_range(0, 2), random_range(0, 2), 1, done);
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    bit done;
    axil_read(address, data, random_range(0, 2), 1, done);
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] want, input string what);
    logic [31:0] data;
    read_register(address, data);
    check(data === want, $sformatf("%s: register 0x%03h reads 0x%08h, want 0x%08h", what, address, data, want));
  endtask

  // Read a counter (or LABEL_PEAK) and hold it to the events seen at the ports.
  task automatic check_counter(input int n, input string where, input bit quiet = 0);
    logic [31:0] data;
    longint value;
    longint low;
    longint high;
    bit done;
    logic [11:0] address = (n == C_PEAK) ? A_LABEL_PEAK : A_COUNTER + 12'(4 * n);
    axil_read(address, data, random_range(0, 1), 1, done);
    if (!done)
      return;
    value = data;
    counter_bounds(n, last_ar, last_rvalid, low, high);
    check(value >= low && value <= high, $sformatf("%s: %s reads %0d, want %0d..%0d", where, counter_name(n), value,
                                                   low, high));
    if (!quiet)
      $display("  %-11s %0d%s", counter_name(n), value, (low == high) ? "" : $sformatf(" (free in %0d..%0d)", low, high));
  endtask

  function automatic string counter_name(int n);
    case (n)
      C_LINES: return "LINES";
      C_PATCHES: return "PATCHES";
      C_RUN_DROP: return "RUN_DROP";
      C_LABEL_DROP: return "LABEL_DROP";
      C_BATCH_DROP: return "BATCH_DROP";
      C_OVERSIZED: return "OVERSIZED";
      C_LATE: return "LATE";
      C_STALE: return "STALE";
      C_LINK_DROP: return "LINK_DROP";
      default: return "LABEL_PEAK";
    endcase
  endfunction

  task automatic check_counters(input string where);
    phase({"counters ", where});
    for (int n = 0; n < COUNTERS; n++)
      check_counter(n, where);
  endtask

  // Test access port

  typedef enum int {TLR, RTI, SEL_DR, CAP_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPD_DR,
                    SEL_IR, CAP_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPD_IR} tap_state_t;
  tap_state_t tap_state = TLR;
  bit tap_reset_seen = 0;

  function automatic tap_state_t tap_next(tap_state_t state, bit tms);
    case (state)
      TLR: return tms ? TLR : RTI;
      RTI: return tms ? SEL_DR : RTI;
      SEL_DR: return tms ? SEL_IR : CAP_DR;
      CAP_DR: return tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: return tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: return tms ? UPD_DR : PAUSE_DR;
      PAUSE_DR: return tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: return tms ? UPD_DR : SHIFT_DR;
      UPD_DR: return tms ? SEL_DR : RTI;
      SEL_IR: return tms ? TLR : CAP_IR;
      CAP_IR: return tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: return tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: return tms ? UPD_IR : PAUSE_IR;
      PAUSE_IR: return tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: return tms ? UPD_IR : SHIFT_IR;
      default: return tms ? SEL_DR : RTI;
    endcase
  endfunction

  // Follow the TAP from its pins. tap_tdo is 0 outside the shift states.
  always @(posedge clk_test) begin
    if (!rst_test_n) begin
      tap_state <= TLR;
      tap_reset_seen = 1;
    end else begin
      if (tap_reset_seen) begin
        if ($isunknown(tap_tdo))
          fail("tap_tdo unknown after reset");
        else if (tap_state != SHIFT_DR && tap_state != SHIFT_IR)
          check(tap_tdo === 1'b0, $sformatf("tap_tdo high outside Shift-IR and Shift-DR (state %s)", tap_state.name()));
      end
      tap_state <= tap_next(tap_state, tap_tms);
    end
  end

  task automatic tap_step(input bit tms, input bit tdi, output bit tdo);
    @(negedge clk_test);
    tap_tms = tms;
    tap_tdi = tdi;
    @(posedge clk_test);
    tdo = tap_tdo;
  endtask

  task automatic tap_reset();
    bit tdo;
    repeat (5)
      tap_step(1, 0, tdo);
    tap_step(0, 0, tdo);
  endtask

  // From Run-Test/Idle through Shift-IR and back.
  task automatic tap_instruction(input logic [3:0] code, output logic [3:0] captured);
    bit tdo;
    tap_step(1, 0, tdo);
    tap_step(1, 0, tdo);
    tap_step(0, 0, tdo);
    tap_step(0, 0, tdo);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, code[i], tdo);
      captured[i] = tdo;
    end
    tap_step(1, 0, tdo);
    tap_step(0, 0, tdo);
    tap_checked++;
  endtask

  // From Run-Test/Idle through Shift-DR and back. update_cycle is the clk_core cycle of the Update-DR falling edge.
  task automatic tap_data(input int bits, input logic [63:0] data_in, output logic [63:0] data_out,
                          output longint update_cycle);
    bit tdo;
    data_out = 0;
    tap_step(1, 0, tdo);
    tap_step(0, 0, tdo);
    tap_step(0, 0, tdo);
    for (int i = 0; i < bits; i++) begin
      tap_step(i == bits - 1, data_in[i], tdo);
      data_out[i] = tdo;
    end
    tap_step(1, 0, tdo);
    @(negedge clk_test);
    update_cycle = cycle;
    tap_tms = 0;
    @(posedge clk_test);
    tap_checked++;
  endtask

  // Leave Exit1 for Pause, stay there, and come back through Exit2 to Shift (resume) or to Update.
  task automatic tap_pause(input int cycles, input bit resume);
    bit tdo;
    tap_step(0, 0, tdo);
    repeat (cycles)
      tap_step(0, 0, tdo);
    tap_step(1, 0, tdo);
    if (resume)
      tap_step(0, 0, tdo);
  endtask

  // Load an instruction with a stay in Pause-IR after bit split - 1.
  task automatic tap_instruction_paused(input logic [3:0] code, input int split, input int cycles,
                                        output logic [3:0] captured);
    bit tdo;
    tap_step(1, 0, tdo);
    tap_step(1, 0, tdo);
    tap_step(0, 0, tdo);
    tap_step(0, 0, tdo);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3 || i == split - 1, code[i], tdo);
      captured[i] = tdo;
      if (i == split - 1 && i != 3)
        tap_pause(cycles, 1);
    end
    tap_step(1, 0, tdo);
    tap_step(0, 0, tdo);
    tap_checked++;
  endtask

  // Scan a data register with a stay in Pause-DR after bit split - 1. With end_paused the scan also passes through
  // Pause-DR after its last bit and reaches Update-DR from Exit2-DR.
  task automatic tap_data_paused(input int bits, input logic [63:0] data_in, input int split, input int cycles,
                                 input bit end_paused, output logic [63:0] data_out, output longint update_cycle);
    bit tdo;
    data_out = 0;
    tap_step(1, 0, tdo);
    tap_step(0, 0, tdo);
    tap_step(0, 0, tdo);
    for (int i = 0; i < bits; i++) begin
      tap_step(i == bits - 1 || i == split - 1, data_in[i], tdo);
      data_out[i] = tdo;
      if (i == split - 1 && i != bits - 1)
        tap_pause(cycles, 1);
    end
    if (end_paused)
      tap_pause(cycles, 0);
    tap_step(1, 0, tdo);
    @(negedge clk_test);
    update_cycle = cycle;
    tap_tms = 0;
    @(posedge clk_test);
    tap_checked++;
  endtask

  task automatic tap_read(input logic [3:0] code, input int bits, output logic [63:0] value);
    logic [3:0] captured;
    longint update;
    tap_instruction(code, captured);
    check(captured === 4'b0001, $sformatf("IR captured %04b, want 0001", captured));
    tap_data(bits, 64'h0, value, update);
  endtask

  task automatic bist_start();
    logic [3:0] captured;
    logic [63:0] value;
    longint update;
    tap_instruction(I_MBIST_CTRL, captured);
    tap_data(1, 64'h1, value, update);
    bist_update_cycle = update;
    bist_pending = 1;
    bist_hold = 0;
  endtask

  // Start through Pause-IR and Pause-DR, reaching Update-DR from Exit2-DR.
  task automatic bist_start_paused();
    logic [3:0] captured;
    logic [63:0] value;
    longint update;
    tap_instruction_paused(I_MBIST_CTRL, 2, 2, captured);
    check(captured === 4'b0001, $sformatf("IR captured %04b through Pause-IR, want 0001", captured));
    tap_data_paused(1, 64'h1, 1, 3, 1, value, update);
    bist_update_cycle = update;
    bist_pending = 1;
    bist_hold = 0;
  endtask

  // Read a data register with both scans split by a pause.
  task automatic tap_read_paused(input logic [3:0] code, input int bits, input int split, input bit end_paused,
                                 output logic [63:0] value);
    logic [3:0] captured;
    longint update;
    tap_instruction_paused(code, 1 + split % 3, 1 + split % 4, captured);
    check(captured === 4'b0001, $sformatf("IR captured %04b through Pause-IR, want 0001", captured));
    tap_data_paused(bits, 64'h0, split, 2 + split % 5, end_paused, value, update);
  endtask

  // Traffic helpers

  task automatic wait_core(input int n);
    repeat (n) @(posedge clk_core);
  endtask

  function automatic void send(dpc_line line, int extra = 0);
    source_queue.push_back(line);
    source_extra_queue.push_back(extra);
  endfunction

  task automatic wait_line_index(input int index);
    longint limit = cycle + 2000 * (index - line_index + 2);
    while (line_index < index) begin
      @(posedge clk_core);
      if (cycle > limit) begin
        fail($sformatf("line start %0d did not come", index));
        return;
      end
    end
  endtask

  task automatic wait_source_idle();
    while (source_queue.size() > 0 || source_on || source_junk > 0 || pix_tvalid)
      @(posedge clk_core);
  endtask

  // Wait until the source is in the middle of a line, well away from a line start.
  task automatic wait_mid_line();
    while (!(source_on && source_beat >= 48 && source_beat <= 160) && (source_queue.size() > 0 || source_on))
      @(posedge clk_core);
  endtask

  function automatic bit output_idle();
    return !in_patch && !header_open && !closing_on
           && (!active_on || active.unsent() <= 0 || batch_kind(active) != BATCH_EXACT);
  endfunction

  // Flush with 8 blank lines and wait until the last batch is out.
  task automatic flush();
    longint limit;
    for (int i = 0; i < 8; i++)
      send(scene_blank());
    wait_source_idle();
    limit = cycle + 4000;
    while (!output_idle() && cycle < limit)
      @(posedge clk_core);
    if (!output_idle())
      fail($sformatf("output not drained after the flush: %0d requests of batch %0d left",
                     active_on ? active.unsent() : 0, active_on ? active.line_number : -1));
    if (model.waiting_requests() > 0)
      bench_fault("requests still wait for their line time after the flush");
    expect_idle_output = 1;
    wait_core(200);
    expect_idle_output = 0;
  endtask

  // Background lines for phases that only need line starts.
  bit background = 0;

  task automatic feed_background();
    forever begin
      @(posedge clk_core);
      if (background && source_queue.size() < 2)
        send(scene_blank());
    end
  endtask

  // Resets

  task automatic core_reset_pulse(input int cycles);
    @(posedge clk_core);
    #(period_ns * 0.3);
    rst_core_n = 0;
    repeat (cycles) @(posedge clk_core);
    #(period_ns * 0.2);
    rst_core_n = 1;
  endtask

  task automatic axil_reset_pulse(input int cycles);
    @(posedge clk_axil);
    #(period_ns * 0.4);
    rst_axil_n = 0;
    repeat (cycles) @(posedge clk_axil);
    #(period_ns * 0.3);
    rst_axil_n = 1;
  endtask

  task automatic test_reset_pulse(input int cycles);
    @(posedge clk_test);
    #7.0;
    rst_test_n = 0;
    repeat (cycles) @(posedge clk_test);
    #5.0;
    rst_test_n = 1;
  endtask

  // Power-up: all three resets from time 0, each released after its length.
  task automatic power_up(input int core_cycles = 12, input int axil_cycles = 6, input int test_cycles = 5);
    fork
      begin
        repeat (core_cycles) @(posedge clk_core);
        #(period_ns * 0.2);
        rst_core_n = 1;
      end
      begin
        repeat (axil_cycles) @(posedge clk_axil);
        #(period_ns * 0.3);
        rst_axil_n = 1;
      end
      begin
        repeat (test_cycles) @(posedge clk_test);
        #5.0;
        rst_test_n = 1;
      end
    join
    while (!pix_tready)
      @(posedge clk_core);
    wait_core(4);
    begin
      bit tdo;
      tap_step(0, 0, tdo);
    end
  endtask

  // Scenes

  function automatic dpc_line line_with(int first, int last, int low = 0, int high = 0);
    dpc_line line = scene_blank();
    if (low == 0) begin
      low = noise_level + 1;
      high = 255;
    end
    line.span(first, last, low, high);
    return line;
  endfunction

  function automatic void paint(dpc_line line, int first, int last);
    line.span(first, last, noise_level + 1, 255);
  endfunction

  function automatic int mirror(int x);
    return WIDTH - 1 - x;
  endfunction

  function automatic void paint_mirrored(dpc_line line, bit flip, int first, int last);
    if (flip)
      paint(line, mirror(last), mirror(first));
    else
      paint(line, first, last);
  endfunction

  // Load for reset sweeps: 15 lanes of merging pairs as in the virus and 30 specks that close on the next line, so
  // every batch has 35 closures and drops 20 of them.
  function automatic dpc_line scene_reset_load(int k);
    dpc_line line = scene_blank();
    for (int lane = 0; lane < 15; lane++) begin
      int row = ((k - lane % 3) % 3 + 3) % 3;
      int base = lane * 24 + 1 + lane % 5;
      if (row < 2) begin
        paint(line, base + row, base + row);
        paint(line, base + row + 2, base + row + 2);
      end
    end
    for (int i = 0; i < 30; i++) begin
      int x = 400 + 54 * i + 27 * (k % 2);
      paint(line, x, x + 1);
    end
    return line;
  endfunction

  function automatic void expect_model(string what, longint got, longint want);
    check(got == want, $sformatf("scenario %s: model gives %0d, the case needs %0d", what, got, want));
  endfunction

  // Start a region of random shape: a run that wanders line by line.
  typedef struct packed {
    int x;
    int width;
    int lines;
  } blob_t;

  // Measurement window

  task automatic start_window(input int first, input int last);
    window_first = first;
    window_last = last;
    window_min_patches = 1 << 30;
    window_max_patches = 0;
    window_max_interval = 0;
    window_min_interval = 1 << 30;
    window_max_first_header = 0;
    window_max_finish = 0;
    window_lines = 0;
    window_patch_sum = 0;
    window_busy_sum = 0;
  endtask

  task automatic report_window(input string name);
    $display("  window of %0d line times: patches a line %0d..%0d (mean %0.2f), header to header %0d..%0d cycles,",
             window_lines, window_min_patches, window_max_patches, real'(window_patch_sum) / real'(window_lines),
             window_min_interval, window_max_interval);
    $display("  first header at most %0d cycles and last tlast at most %0d cycles after the line start, %0.1f busy cycles a line",
             window_max_first_header, window_max_finish, real'(window_busy_sum) / real'(window_lines));
    $display("FIGURE %s_start_ns %0d", name, window_start_ns);
    $display("FIGURE %s_end_ns %0d", name, window_end_ns);
    window_first = 1 << 30;
    window_last = -1;
  endtask

  // sustained: throughput and the label envelope

  task automatic test_sustained();
    int base;
    int envelope = labels / 15 - 1;
    int envelope_peak;
    if (envelope > 8)
      envelope = 8;
    phase($sformatf("15 regions of %0d lines a line, every centroid off the word grid, inside the label envelope", envelope));
    base = line_index + 1;
    start_window(base + envelope + 8, base + envelope + 25);
    for (int k = 0; k < 28; k++)
      send(scene_sustained(envelope, k, 0, 19));
    flush();
    report_window("sustained");
    check(window_lines == 18, $sformatf("window saw %0d line times", window_lines));
    check(window_min_patches == 15, "sustained window: fewer than 15 patches in a line time");
    check(window_max_interval == 33 && window_min_interval == 33, "sustained window: headers not 33 cycles apart");
    $display("FIGURE patches_per_line %0d", window_min_patches);
    $display("FIGURE patch_cycles %0d", window_max_interval);
    envelope_peak = model.label_peak;
    expect_model("label peak inside the envelope", envelope_peak, 15 * (envelope + 1));
    expect_model("label drops inside the envelope", model.total[C_LABEL_DROP], 0);
    check_counters("inside the label envelope");

    phase($sformatf("taller regions: 15 regions of %0d lines a line need %0d labels", envelope + 1, 15 * (envelope + 2)));
    write_register(A_CLEAR, 32'h208);
    for (int k = 0; k < 24; k++)
      send(scene_sustained(envelope + 1, k, 0, 15));
    flush();
    if (15 * (envelope + 2) > labels) begin
      expect_model("label peak beyond the envelope", model.label_peak, labels);
      check(model.total[C_LABEL_DROP] > 0, "scenario beyond the envelope: the model drops no run");
    end
    check_counters("beyond the label envelope");
    $display("  label envelope for LABELS = %0d: height %0d peaks at %0d labels with no drop, height %0d peaks at %0d with %0d label drops",
             labels, envelope, envelope_peak, envelope + 1, model.label_peak, model.total[C_LABEL_DROP]);
  endtask

  // virus: the power workload

  task automatic test_virus();
    int base;
    phase("power virus: 128 one-pixel runs a line, 15 merges and 15 patches a line");
    base = line_index + 1;
    start_window(base + 12, base + 39);
    for (int k = 0; k < 36; k++)
      send(scene_virus(k, 0, 31));
    flush();
    report_window("virus");
    check(window_lines == 28, $sformatf("window saw %0d line times", window_lines));
    check(window_min_patches == 15, "virus window: output not saturated with 15 patches a line time");
    expect_model("virus label peak", model.label_peak, 91);
    check(late_total == 0, "virus: patches dropped as LATE");
    check_counters("after the virus");
  endtask

  // cluster: the worst linker line at full rate with crop traffic

  task automatic test_cluster();
    int base;
    phase("8 lines of 15 specks, a run over x 1792..2047, then 20 lines of 128 one-pixel runs in that band");
    for (int k = 0; k < 8; k++)
      send(scene_specks(k, 15, 1792));
    send(line_with(1792, 2047));
    base = line_index + 1 + source_queue.size();
    start_window(base, base + 26);
    worst_line_cycles = 0;
    for (int k = 0; k < 20; k++)
      send(scene_comb(1792, 128, k % 2));
    flush();
    report_window("cluster");
    $display("  worst line time %0d cycles at the input, worst batch finish %0d cycles after its line start",
             worst_line_cycles, window_max_finish);
    check(worst_line_cycles <= 514, $sformatf("input stalled: a line took %0d cycles", worst_line_cycles));
    expect_model("cluster label drops", model.total[C_LABEL_DROP], 0);
    expect_model("cluster run drops", model.total[C_RUN_DROP], 0);
    check_counters("after the cluster");
  endtask

  // drop limits

  task automatic test_drops();
    dpc_line line;
    longint prior [COUNTERS];
    int target;

    phase("run 129 and a line of 1024 runs");
    for (int n = 0; n < COUNTERS; n++)
      prior[n] = model.total[n];
    line = line_with(0, 256);
    paint(line, 300, 300);
    send(line);
    line = scene_blank();
    for (int i = 0; i < 128; i++)
      paint(line, 2 * i, 2 * i);
    paint(line, 300, 300);
    send(line);
    send(line_with(300, 300));
    send(scene_blank());
    send(scene_blank());
    send(scene_comb(0, 1024, 0));
    send(scene_blank());
    send(scene_blank());
    wait_source_idle();
    expect_model("run drops", model.total[C_RUN_DROP] - prior[C_RUN_DROP], 1 + 896);

    phase("label exhaustion: lines of 128 region starts");
    for (int n = 0; n < COUNTERS; n++)
      prior[n] = model.total[n];
    for (int k = 0; k < 3; k++) begin
      line = scene_blank();
      for (int i = 0; i < 128; i++)
        paint(line, 16 * i + 8 * (k % 2), 16 * i + 8 * (k % 2));
      send(line);
    end
    send(scene_blank());
    send(scene_blank());
    wait_source_idle();
    check(model.total[C_LABEL_DROP] > prior[C_LABEL_DROP], "scenario label exhaustion: the model drops no run");
    expect_model("label peak at exhaustion", model.label_peak, labels);
    flush();
    check_counters("after run and label limits");

    phase("16 closures in a batch, and 15 closures beside an oversized one");
    for (int n = 0; n < COUNTERS; n++)
      prior[n] = model.total[n];
    line = scene_blank();
    for (int i = 0; i < 16; i++)
      paint(line, 120 * i + 5, 120 * i + 6);
    send(line);
    send(scene_blank());
    for (int k = 0; k < 10; k++) begin
      line = line_with(1990, 1992);
      if (k == 9)
        for (int i = 0; i < 15; i++)
          paint(line, 120 * i + 9, 120 * i + 11);
      send(line);
    end
    send(scene_blank());
    send(scene_blank());
    wait_source_idle();
    expect_model("batch drops", model.total[C_BATCH_DROP] - prior[C_BATCH_DROP], 1);
    expect_model("oversized bar", model.total[C_OVERSIZED] - prior[C_OVERSIZED], 1);

    phase("8-line and 9-line regions, and 9 lines reached only through a merge");
    for (int n = 0; n < COUNTERS; n++)
      prior[n] = model.total[n];
    for (int k = 0; k < 9; k++) begin
      line = scene_blank();
      if (k < 8)
        paint(line, 100, 102);
      paint(line, 200, 202);
      send(line);
    end
    send(scene_blank());
    for (int variant = 0; variant < 4; variant++) begin
      bit flip = variant % 2;
      int shift = (variant < 2) ? 0 : 1;
      for (int k = 0; k < 9; k++) begin
        line = scene_blank();
        if (k >= shift && k <= 7)
          paint_mirrored(line, flip, 410, 412);
        if (k >= 1 && k <= 6)
          paint_mirrored(line, flip, 400, 402);
        if (k == 7)
          paint_mirrored(line, flip, 400, 405);
        if (k == 8) begin
          paint_mirrored(line, flip, 400, 401);
          paint_mirrored(line, flip, 404, 409);
        end
        send(line);
      end
      send(scene_blank());
    end
    send(scene_blank());
    wait_source_idle();
    expect_model("oversized of the height cases", model.total[C_OVERSIZED] - prior[C_OVERSIZED], 3);
    flush();
    check_counters("after batch and height limits");

    phase("late patches under patch_tready backpressure");
    for (int n = 0; n < COUNTERS; n++)
      prior[n] = model.total[n];
    line = scene_blank();
    for (int i = 0; i < 15; i++)
      paint(line, 130 * i + 17, 130 * i + 18);
    send(line);
    target = line_index + source_queue.size() + 8;
    for (int k = 0; k < 8; k++)
      send(scene_blank());
    line = scene_blank();
    for (int i = 0; i < 15; i++)
      paint(line, 130 * i + 21, 130 * i + 23);
    send(line);
    for (int k = 0; k < 10; k++)
      send(scene_blank());
    wait_line_index(target);
    sink_low_until = cycle + 400;
    wait_core(400);
    sink_ready_percent = 50;
    wait_core(300);
    sink_ready_percent = 100;
    wait_line_index(target + 9);
    sink_low_until = cycle + 700;
    wait_source_idle();
    wait_core(2000);
    $display("  %0d requests dropped as LATE so far", late_total);
    check(late_total >= 14 + 5, $sformatf("backpressure gave only %0d late requests", late_total));
    flush();
    check_counters("after late patches");

    // A stall of 38 to 53 cycles at the start of a full batch moves its 15th header across the end of the line time, half
    // a cycle further in each of 32 batches, with the specks at two column phases. The next line start then meets that
    // request in every state: not taken, taken, and header presented in each of the first cycles.
    phase("15th header of a batch at the line end, under a stall at the start of 32 batches");
    prior[C_LATE] = late_total;
    target = line_index + source_queue.size() + 1;
    for (int k = 0; k < 32; k++) begin
      line = scene_blank();
      for (int i = 0; i < 15; i++)
        paint(line, 130 * i + 17 + 60 * (k % 2), 130 * i + 18 + 60 * (k % 2));
      send(line);
    end
    for (int k = 0; k < 9; k++)
      send(scene_blank());
    for (int k = 0; k < 32; k++) begin
      wait_line_index(target + 8 + k);
      sink_low_until = cycle + 38 + k / 2;
    end
    wait_source_idle();
    wait_core(2000);
    $display("  %0d requests dropped as LATE in the 32 stalled batches", late_total - prior[C_LATE]);
    check(late_total - prior[C_LATE] >= 8, $sformatf("stalled batches gave only %0d late requests",
                                                     late_total - prior[C_LATE]));
    flush();
    check_counters("after stalled batches");

    // The sink stops on the tlast beat of the 14th patch of a full batch and holds patch_tready low until 6 cycles after
    // the next line start. The 15th header is due in the cycle after that beat is taken, so it is never presented in
    // its line time and the request must be dropped whole, with one LATE count. Two batches stop one beat earlier.
    phase("stall from the end of the 14th patch across the line end, in 4 batches");
    prior[C_LATE] = late_total;
    target = line_index + source_queue.size() + 1;
    for (int k = 0; k < 4; k++) begin
      line = scene_blank();
      for (int i = 0; i < 15; i++)
        paint(line, 130 * i + 17 + 60 * (k % 2), 130 * i + 18 + 60 * (k % 2));
      send(line);
      send(scene_blank());
    end
    for (int k = 0; k < 8; k++)
      send(scene_blank());
    end_stalls_reached = 0;
    for (int k = 0; k < 4; k++) begin
      wait_line_index(target + 8 + 2 * k);
      end_stall_beat = (k < 2) ? 31 : 30;
      end_stalls = 1;
    end
    wait_line_index(target + 15);
    wait_source_idle();
    wait_core(200);
    $display("  %0d of 4 stalls held the 14th patch's beat across the line start, %0d requests dropped as LATE",
             end_stalls_reached, late_total - prior[C_LATE]);
    check(end_stalls == 0 && end_stalls_reached == 4,
          $sformatf("only %0d of 4 stalls reached the line start in place", end_stalls_reached));
    check(late_total - prior[C_LATE] == 4,
          $sformatf("stalls across the line end gave %0d late requests, want 4", late_total - prior[C_LATE]));
    flush();
    check_counters("after stalls across the line end");


    phase("COUNTER_CLEAR one bit at a time, and by byte strobe");
    for (int n = 0; n < 8; n++) begin
      write_register(A_CLEAR, 32'h1 << n);
      for (int m = 0; m < COUNTERS; m++)
        check_counter(m, $sformatf("after clearing bit %0d", n), 1);
    end
    write_register(A_CLEAR, 32'h300, 4'b0001);
    write_register(A_CLEAR, 32'h0FF, 4'b0010);
    for (int m = 0; m < COUNTERS; m++)
      check_counter(m, "after clears with no enabled bit", 1);
    write_register(A_CLEAR, 32'h300, 4'b0010);
    for (int m = 0; m < COUNTERS; m++)
      check_counter(m, "after clearing bits 8 and 9", 1);
    expect_register(A_CLEAR, 0, "COUNTER_CLEAR read");

    phase("stale rows after a LINE_NUMBER jump");
    for (int k = 0; k < 3; k++)
      send(scene_blank());
    send(line_with(700, 702));
    send(scene_blank());
    wait_line_index(line_index + source_queue.size());
    wait_mid_line();
    write_register(A_LINE_NUMBER, model.line_now + 40);
    send(line_with(900, 901));
    line = line_with(1100, 1101);
    send(line);
    for (int k = 0; k < 3; k++)
      send(scene_blank());
    send(line_with(1300, 1302));
    wait_line_index(line_index + source_queue.size());
    wait_mid_line();
    write_register(A_LINE_NUMBER, model.line_now + 30);
    send(line_with(1301, 1303));
    flush();
    check(stale_total >= 8, $sformatf("only %0d stale rows after the jumps", stale_total));
    check_counters("after the LINE_NUMBER jumps");

    // Start from a clean datapath, so that a fault left by the jumps does not hide this case.
    phase("core reset before the next case");
    core_reset_pulse(8);
    source_queue.delete();
    source_extra_queue.delete();
    wait_core(16);

    phase("8 lines of 1024 one-pixel runs, each followed by a blank line, at full rate");
    for (int n = 0; n < COUNTERS; n++)
      prior[n] = model.total[n];
    for (int k = 0; k < 8; k++) begin
      send(scene_comb(0, 1024, k % 2));
      send(scene_blank());
    end
    send(scene_blank());
    wait_source_idle();
    expect_model("run drops of the 1024-run lines", model.total[C_RUN_DROP] - prior[C_RUN_DROP], 8 * 896);
    flush();
    check_counters("after the 1024-run lines");

    stale_late(20);
  endtask

  // image edges

  task automatic test_edges();
    dpc_line line;
    phase("junk beats before the first line, regions at columns 0 and 2047 on the first lines");
    source_junk = 5;
    line = line_with(0, 1);
    paint(line, 1000, 1003);
    paint(line, 2046, 2047);
    send(line);
    line = line_with(0, 0);
    paint(line, 2047, 2047);
    send(line);
    send(line_with(2045, 2047));
    send(scene_blank());
    send(line_with(0, 2047));
    send(scene_blank());
    send(line_with(2040, 2047));
    send(line_with(0, 5));
    send(scene_blank());

    phase("thresholds 254 and 255");
    wait_line_index(line_index + source_queue.size());
    wait_mid_line();
    write_register(A_THRESHOLD, 254);
    line = new();
    line.noise(254);
    line.span(300, 301, 255, 255);
    send(line);
    wait_line_index(line_index + 1);
    wait_mid_line();
    write_register(A_THRESHOLD, 32'hFFFF_FF00 | 255);
    line = new();
    line.noise(255);
    send(line);
    wait_line_index(line_index + 1);
    wait_mid_line();
    write_register(A_THRESHOLD, 32);
    send(scene_blank());

    phase("beats past the 256th of a line are discarded");
    send(line_with(600, 601), 4);
    send(scene_blank(), 7);
    send(line_with(10, 11));
    send(line_with(2040, 2041), 1);
    flush();
    check_counters("after the edge cases");

    short_line_runs();
    deadline_late(128, 6, 116, 10);
    deadline_late(40, 7, -1, -1);
    short_line_after_bist();
    check_counters("after the one-beat lines");
    deadline_stop();
    deadline_queued();
    deadline_burst(300);
    deadline_burst(600);
    unread_run_drop();
  endtask

  // short lines and the link deadline

  // one beat of zeros with pixels first..last at 200
  function automatic dpc_line one_beat(int first = 0, int last = -1);
    dpc_line line = new();
    line.beats = 1;
    line.span(first, last, 200, 200);
    return line;
  endfunction

  task automatic read_counter(input int n, output longint value);
    logic [31:0] data;
    read_register(A_COUNTER + 12'(4 * n), data);
    value = data;
  endtask

  // Clear every counter once the cut lines' events have settled, since the model cannot tell which of their runs
  // were linked.
  task automatic clear_counters(input string where);
    phase({"counters cleared ", where});
    write_register(A_CLEAR, 32'h3FF);
  endtask

  task automatic short_line_runs();
    dpc_line line = new();
    phase("one-beat line in the slot of a line of 200s: runs only from the pixels it wrote");
    line.span(0, WIDTH - 1, 200, 200);
    send(line);
    for (int k = 0; k < 23; k++)
      send(scene_blank());
    send(one_beat(3, 7));
    send(scene_blank());
    one_beat_patch();
  endtask

  // Hold the patch of the one-beat line's region to cx 5 and count 5.
  task automatic one_beat_patch();
    dpc_batch ready;
    wait_source_idle();
    ready = model.batch[model.seq % HISTORY];
    expect_model("regions of the one-beat line", ready.request.size(), 1);
    if (ready.request.size() == 1) begin
      expect_model("cx of the one-beat line's region", ready.request[0].cx, 5);
      expect_model("count of the one-beat line's region", ready.request[0].count, 5);
    end
    flush();
    check(ready.completed == ready.wanted, $sformatf("%0d of %0d patches of the one-beat line's batch came out",
                                                     ready.completed, ready.wanted));
  endtask

  // the three virus lines of input A: 129, 127 and 128 runs
  task automatic send_virus_lines();
    dpc_line line;
    for (int y = 0; y < 3; y++) begin
      line = scene_blank();
      for (int k = 0; k < 128; k++)
        case ((y + k) % 3)
          0: begin
            paint(line, 16 * k, 16 * k + 1);
            paint(line, 16 * k + 4, 16 * k + 5);
          end
          1: paint(line, 16 * k + 1, 16 * k + 4);
          default: ;
        endcase
      send(line);
    end
  endtask

  // an isolated one-pixel region on every other one of the full lines, each of which must give its patch
  task automatic isolated_patches(input string name, input string after, input int lines = 8, input int x0 = 300,
                                  input int dx = 200);
    dpc_line line;
    int checked;
    phase(name);
    checked = patches_checked;
    for (int k = 0; k < lines; k++) begin
      line = scene_blank();
      if (k % 2 == 0)
        paint(line, x0 + dx * k, x0 + dx * k);
      send(line);
    end
    flush();
    $display("  %0d of %0d regions gave their patch", patches_checked - checked, lines / 2);
    check(patches_checked - checked == lines / 2, $sformatf("%0d of %0d regions %s gave their patch",
                                                            patches_checked - checked, lines / 2, after));
  endtask

  // Input A: lines cut before the extractor begins them must leave the extractor and linker in step.
  task automatic deadline_stop();
    dpc_line line;
    int first;
    int last_index;
    longint link_drops;
    phase("3 full lines of the virus pattern and 10 one-beat lines, after 24 blank lines");
    for (int k = 0; k < 16; k++)
      send(scene_blank());
    wait_source_idle();
    first = model.seq + 1;
    last_index = line_index + 13;
    relaxed_first = first - 1;
    relaxed_last = first + 12;
    relaxed_kind = BATCH_FREE;
    relaxed_epoch = epoch;
    send_virus_lines();
    for (int k = 0; k < 10; k++)
      send(one_beat());
    for (int k = 0; k < 12; k++)
      send(scene_blank());
    wait_line_index(last_index + 9);
    wait_mid_line();
    read_counter(C_LINK_DROP, link_drops);
    $display("  LINK_DROP %0d after the cut lines, %0d patches of their batches", link_drops, free_patches);
    check(link_drops > 0, "no run of the cut lines counted in LINK_DROP");
    clear_counters("after the cut lines");

    isolated_patches("full lines with one isolated one-pixel region on every other line, patch_tready high",
                     "after the cut lines", 16, 100, 120);
    check_counters("after the cut lines");
  endtask

  // Input A again, counted: lines A+1 and A+2 are cut while line A is still read, and the pixel input refiles their
  // entries long before the reader is free. At most about 10 of the 383 runs can be linked in the 10 cycles of line
  // times A+4 to A+8, so the rest must be in LINK_DROP.
  task automatic deadline_queued();
    int first;
    int last_index;
    longint at_start;
    longint at_end;
    phase("3 virus lines of 383 runs and 10 one-beat lines, LINK_DROP of the queued cut lines");
    for (int k = 0; k < 16; k++)
      send(scene_blank());
    wait_source_idle();
    read_counter(C_LINK_DROP, at_start);
    first = model.seq + 1;
    last_index = line_index + 13;
    relaxed_first = first - 1;
    relaxed_last = first + 12;
    relaxed_kind = BATCH_FREE;
    relaxed_epoch = epoch;
    send_virus_lines();
    for (int k = 0; k < 10; k++)
      send(one_beat());
    for (int k = 0; k < 12; k++)
      send(scene_blank());
    wait_line_index(last_index + 9);
    wait_mid_line();
    read_counter(C_LINK_DROP, at_end);
    $display("  LINK_DROP rose by %0d for 383 runs, %0d patches of their batches", at_end - at_start, free_patches);
    check(at_end - at_start >= 359 && at_end - at_start <= 383,
          $sformatf("LINK_DROP rose by %0d for the 383 runs of the queued cut lines, want 359 to 383", at_end - at_start));
    clear_counters("after the queued cut lines");

    isolated_patches("isolated one-pixel regions after the queued cut lines", "after the queued cut lines");
    check_counters("after the queued cut lines");
  endtask

  // n one-beat lines, of four one-pixel runs or of zeros, and 12 blank lines; the run counters once the last
  // one-beat line's deadline has passed
  task automatic one_beat_tail(input int n, input bit four_runs, input int last_index, output longint value [COUNTERS]);
    dpc_line line;
    for (int k = 0; k < n; k++) begin
      line = new();
      line.beats = 1;
      if (four_runs)
        for (int x = 0; x < 8; x += 2)
          paint(line, x, x);
      send(line);
    end
    for (int k = 0; k < 12; k++)
      send(scene_blank());
    wait_line_index(last_index + 9);
    wait_mid_line();
    read_run_counters(value);
  endtask

  // Input A with n one-beat lines of four one-pixel runs after it. The virus lines hold 129, 127 and 128 runs: 383
  // below the limit, and one 129th. Line A is cut at its deadline and read on to count its runs while the one-beat
  // lines start every other cycle, so the extractor falls over 128 line starts behind and
  // the linker still has cut lines to take when the first blank line starts. The linker takes at most one run a
  // cycle, and a run of line k can be linked only by the end of line time k+6. Apart from the last six one-beat
  // lines (24 runs), every run that is linked is linked in the 2n+4 cycles between the first one-beat line's start
  // and the first blank line's start, so at most 2n+44 of the 383+4n runs are linked and the rest are in LINK_DROP.
  task automatic deadline_burst(input int n);
    dpc_line line;
    int first;
    int last_index;
    int runs;
    longint at_start [COUNTERS];
    longint at_end [COUNTERS];
    longint link_drops;
    phase($sformatf("3 virus lines of 383 runs and %0d one-beat lines of 4 runs, LINK_DROP past 128 line starts behind",
                    n));
    for (int k = 0; k < 16; k++)
      send(scene_blank());
    wait_source_idle();
    read_run_counters(at_start);
    first = model.seq + 1;
    last_index = line_index + 3 + n;
    relaxed_first = first - 1;
    relaxed_last = first + 3 + n;
    relaxed_kind = BATCH_FREE;
    relaxed_epoch = epoch;
    send_virus_lines();
    one_beat_tail(n, 1, last_index, at_end);
    runs = 383 + 4 * n;
    link_drops = at_end[C_LINK_DROP] - at_start[C_LINK_DROP];
    $display("  LINK_DROP rose by %0d for %0d runs, RUN_DROP by %0d", link_drops, runs,
             at_end[C_RUN_DROP] - at_start[C_RUN_DROP]);
    check(link_drops >= runs - (2 * n + 44) && link_drops <= runs,
          $sformatf("LINK_DROP rose by %0d for the %0d runs of the cut lines, want %0d to %0d", link_drops, runs,
                    runs - (2 * n + 44), runs));
    check(at_end[C_RUN_DROP] - at_start[C_RUN_DROP] == 1,
          $sformatf("RUN_DROP rose by %0d for the 129th run of the first virus line, want 1",
                    at_end[C_RUN_DROP] - at_start[C_RUN_DROP]));
    clear_counters($sformatf("after %0d one-beat lines", n));

    isolated_patches($sformatf("isolated one-pixel regions after %0d one-beat lines", n),
                     $sformatf("after %0d one-beat lines", n));
    check_counters($sformatf("after %0d one-beat lines", n));
  endtask

  // Three full lines of 1,024 one-pixel runs and ten one-beat lines of zeros. Line A is cut while it is read, and
  // lines A+1 and A+2 are refiled before the reader gets to them, so they are never read. Every run past the 128th of
  // each line counts in RUN_DROP, read or not: 896 a line.
  task automatic unread_run_drop();
    dpc_line line;
    int first;
    int last_index;
    longint at_start [COUNTERS];
    longint at_end [COUNTERS];
    longint link_drops;
    longint run_drops;
    phase("3 lines of 1,024 runs and 10 one-beat lines of zeros, RUN_DROP of the lines never read");
    for (int k = 0; k < 16; k++)
      send(scene_blank());
    wait_source_idle();
    read_run_counters(at_start);
    first = model.seq + 1;
    last_index = line_index + 13;
    relaxed_first = first - 1;
    relaxed_last = first + 13;
    relaxed_kind = BATCH_FREE;
    relaxed_epoch = epoch;
    for (int y = 0; y < 3; y++) begin
      line = scene_blank();
      for (int x = 0; x < WIDTH; x += 2)
        paint(line, x, x);
      send(line);
    end
    one_beat_tail(10, 0, last_index, at_end);
    link_drops = at_end[C_LINK_DROP] - at_start[C_LINK_DROP];
    run_drops = at_end[C_RUN_DROP] - at_start[C_RUN_DROP];
    $display("  RUN_DROP rose by %0d, LINK_DROP by %0d, for 3 lines of 1,024 runs", run_drops, link_drops);
    check(run_drops == 3 * 896, $sformatf("RUN_DROP rose by %0d for 3 lines of 1,024 runs, want 2688", run_drops));
    check(link_drops >= 256 && link_drops <= 384,
          $sformatf("LINK_DROP rose by %0d for the first 128 runs of 3 lines, 2 of them never read, want 256 to 384",
                    link_drops));
    clear_counters("after the lines of 1,024 runs");

    isolated_patches("isolated one-pixel regions after the lines of 1,024 runs", "after the lines of 1,024 runs");
    check_counters("after the lines of 1,024 runs");
  endtask

  // read the counters that account for the runs of a cut line
  task automatic read_run_counters(output longint value [COUNTERS]);
    foreach (value[n])
      value[n] = 0;
    foreach (value[n])
      if (n inside {C_RUN_DROP, C_LABEL_DROP, C_BATCH_DROP, C_OVERSIZED, C_LATE, C_LINK_DROP})
        read_counter(n, value[n]);
  endtask

  // Input B: a line of one-pixel runs followed by one-beat lines is cut when line time y+7 starts, and the batch that
  // holds its regions goes out in line time y+8 with no LATE. With 7 one-beat lines, line y+1 is cut too
  // while line y is still read. Each linked run is one region of the next batch, so every run that gave no request,
  // BATCH_DROP, LABEL_DROP or OVERSIZED count must be in LINK_DROP.
  task automatic deadline_late(input int runs, input int short_lines, input int drops_min, input int header_max);
    dpc_line line = scene_blank();
    dpc_batch closing_batch;
    int first;
    longint link_drops;
    longint late;
    longint at_start [COUNTERS];
    longint at_end [COUNTERS];
    longint linked;
    phase($sformatf("%0d one-pixel runs, then %0d one-beat lines and blank lines, after 24 blank lines", runs,
                    short_lines));
    for (int k = 0; k < 16; k++)
      send(scene_blank());
    wait_source_idle();
    read_run_counters(at_start);
    first = model.seq + 1;
    relaxed_first = first + 1;
    relaxed_last = first + 1;
    relaxed_kind = BATCH_PARTIAL;
    relaxed_epoch = epoch;
    watch_seq = first + 1;
    watch_first_header = -1;
    for (int k = 0; k < runs; k++)
      paint(line, 16 * k + 3, 16 * k + 3);
    send(line);
    for (int k = 0; k < short_lines; k++)
      send(one_beat());
    send(scene_blank());
    send(scene_blank());
    wait_source_idle();
    closing_batch = model.batch[(first + 1) % HISTORY];
    flush();
    read_run_counters(at_end);
    link_drops = at_end[C_LINK_DROP] - at_start[C_LINK_DROP];
    late = at_end[C_LATE] - at_start[C_LATE];
    linked = closing_batch.presented + late;
    foreach (at_end[n])
      if (n inside {C_LABEL_DROP, C_BATCH_DROP, C_OVERSIZED})
        linked += at_end[n] - at_start[n];
    $display("  LINK_DROP %0d, LATE %0d, %0d of the model's %0d requests of the next batch came out, the first %0d cycles into its line time",
             link_drops, late, closing_batch.completed, closing_batch.wanted, watch_first_header);
    $display("  %0d runs sent, %0d linked, %0d not linked", runs, linked, runs - linked);
    check(at_end[C_RUN_DROP] == at_start[C_RUN_DROP], $sformatf("RUN_DROP %0d after the cut line of %0d runs, want 0",
                                                           at_end[C_RUN_DROP] - at_start[C_RUN_DROP], runs));
    check(link_drops == runs - linked, $sformatf("LINK_DROP %0d after the cut line of %0d runs, %0d of them not linked",
                                                 link_drops, runs, runs - linked));
    if (drops_min >= 0)
      check(link_drops >= drops_min, $sformatf("LINK_DROP %0d after the cut line of %0d runs, want at least %0d",
                                              link_drops, runs, drops_min));
    if (header_max >= 0)
      check(watch_first_header <= header_max,
            $sformatf("first header of the cut line's regions %0d cycles into its line time, want 0..%0d",
                      watch_first_header, header_max));
    check(late == 0, $sformatf("LATE %0d after the cut line of %0d runs, want 0", late, runs));
    check(closing_batch.completed == closing_batch.presented,
          $sformatf("%0d of %0d patches presented completed", closing_batch.completed, closing_batch.presented));
    clear_counters($sformatf("after the cut line of %0d runs", runs));
    check_counters($sformatf("after the cut line of %0d runs", runs));
  endtask

  // The ring holds March C- data after a BIST, and the first line of 1 beat must not read it.
  task automatic short_line_after_bist();
    phase("BIST, then a one-beat first line");
    bist_start();
    while (bist_pending)
      @(posedge clk_core);
    send(one_beat(3, 7));
    send(scene_blank());
    one_beat_patch();
  endtask

  // wrap of the line number

  task automatic test_wrap();
    dpc_line line;
    int base;
    phase("LINE_NUMBER written to 65518 before the first line, regions across the wrap");
    write_register(A_LINE_NUMBER, 65518);
    base = line_index + 1;
    for (int k = 0; k < 26; k++) begin
      line = scene_blank();
      if (k == 1)
        paint(line, 1700, 1702);
      if (k >= 10 && k <= 12)
        paint(line, 1500, 1510);
      if (k >= 14 && k <= 21)
        paint(line, 300, 302);
      if (k >= 15 && k <= 23)
        paint(line, 600, 601);
      if (k >= 17 && k <= 18)
        paint(line, 900, 903);
      if (k >= 18 && k <= 20)
        paint(line, 1200, 1200);
      send(line);
    end
    for (int k = 16; k <= 19; k++) begin
      wait_line_index(base + k);
      wait_mid_line();
      expect_line_number($sformatf("line %0d of the wrap", k));
      check(model.line_now == (65518 + k) % 65536, "scenario: model line number across the wrap");
    end
    flush();
    check(model.total[C_STALE] == 0 && stale_total == 0, "wrap: stale rows");
    check_counters("after the wrap");

    renumbered_rate("pairs", 24);
    renumbered_rate("bank row 3", 20);
    renumbered_rate("bank row 0", 20);
    oldest_row_late(32);
    stale_first_rows(6);
  endtask

  // Patch rows and patch rate across LINE_NUMBER writes

  // number of line k of a renumbered phase whose first line is numbered first
  function automatic int renumbered(string pattern, int first, int k);
    int number;
    case (pattern)
      "pairs": number = first + k + k % 2;
      "bank row 3": number = first + k + ((k % 5 == 4) ? 1 : 0);
      "bank row 0": number = first + k + ((k % 5 == 4) ? 4 : 0);
      "odd low": number = first + k - ((k % 2 == 1) ? 22 : 0);
      default: number = first + 100 * k;
    endcase
    return number & 16'hFFFF;
  endfunction

  function automatic dpc_line renumbered_line(int k);
    dpc_line line = scene_blank();
    for (int i = 0; i < 15; i++)
      paint(line, 130 * i + 17 + 60 * (k % 2), 130 * i + 17 + 60 * (k % 2));
    return line;
  endfunction

  // Write the number of line k of the phase during line k-1, in the middle of the line.
  task automatic renumber_next(input string pattern, input int first, input int base, input int k);
    wait_line_index(base + k - 1);
    wait_mid_line();
    write_register(A_LINE_NUMBER, renumbered(pattern, first, k));
  endtask

  // Full lines with 15 one-pixel regions each and patch_tready high, numbered by a pattern. With "pairs" line k is
  // numbered k + (k mod 2), so that half the batches have cy = Y; "bank row 3" and "bank row 0" put a row with a
  // matching tag in the slot that shares the bank being written at row 3 or row 0 of every patch of every fifth batch.
  // Every patch must take 33 cycles, with back-to-back headers and the first header within 10 cycles of its line start.
  task automatic renumbered_rate(input string pattern, input int lines);
    int base;
    int first = model.line_next;
    int patches_before = patches_done;
    int late_before = late_total;
    phase($sformatf("%0d full lines of 15 one-pixel regions, numbered by pattern \"%s\", patch_tready high", lines,
                    pattern));
    wait_source_idle();
    write_register(A_LINE_NUMBER, renumbered(pattern, first, 0));
    base = line_index + 1;
    for (int k = 0; k < lines; k++)
      send(renumbered_line(k));
    start_window(base + 8, base + lines + 6);
    for (int k = 1; k < lines; k++)
      renumber_next(pattern, first, base, k);
    flush();
    $display("  %0d patches in %0d batches: %0d..%0d a batch, header to header %0d..%0d cycles, first header at most %0d cycles after the line start",
             patches_done - patches_before, window_lines, window_min_patches, window_max_patches,
             window_min_interval, window_max_interval, window_max_first_header);
    check(window_lines == lines - 1 && window_min_patches == 15,
          $sformatf("pattern %s: %0d batches seen, fewest patches in a batch %0d", pattern, window_lines,
                    window_min_patches));
    check(window_min_interval == 33 && window_max_interval == 33,
          $sformatf("pattern %s: headers %0d..%0d cycles apart, want 33", pattern, window_min_interval,
                    window_max_interval));
    check(window_max_first_header <= 10, $sformatf("pattern %s: first header %0d cycles after its line start",
                                                   pattern, window_max_first_header));
    check(late_total == late_before, $sformatf("pattern %s: %0d requests dropped as LATE", pattern,
                                               late_total - late_before));
    window_first = 1 << 30;
    window_last = -1;
    check_counters($sformatf("after lines numbered by pattern %s", pattern));
  endtask

  // Number the odd lines 22 below the even ones and put 15 one-pixel regions on each odd line. A patch of an even
  // batch y then has rows 0 to 14 outside the ring and row 15 on line y-16, whose slot the line start of y+8
  // rewrites. A stall of 34 to 42 cycles at every line start sends the 15th patch of a batch into line time y+8.
  task automatic oldest_row_late(input int lines);
    int base;
    int first = model.line_next;
    int oldest = 0;
    int batches = 0;
    int late_before = late_total;
    dpc_line line;
    phase($sformatf("%0d lines, odd lines numbered 22 below the even ones, a stall of 34 to 42 cycles at each line start",
                    lines));
    wait_source_idle();
    write_register(A_LINE_NUMBER, renumbered("odd low", first, 0));
    base = line_index + 1;
    for (int k = 0; k < lines + 8; k++) begin
      line = scene_blank();
      if (k % 2 == 1 && k < lines)
        line = renumbered_line(k / 2);
      send(line);
    end
    for (int k = 1; k <= lines + 8; k++) begin
      wait_line_index(base + k - 1);
      sink_low_until = cycle + 34 + (k / 2) % 9;
      // The model must give row 15 of every patch of batch 16 on as the pixels of its line.
      if (active_on && line_index - base - 7 >= 16) begin
        batches++;
        foreach (active.request[i])
          if (active.request[i].stale_rows == 15)
            oldest++;
      end
      if (k < lines + 8) begin
        wait_mid_line();
        write_register(A_LINE_NUMBER, renumbered("odd low", first, k));
      end
    end
    wait_source_idle();
    flush();
    $display("  %0d batches with the oldest row in the ring, %0d patches whose only row in the ring is the oldest, %0d LATE",
             batches, oldest, late_total - late_before);
    expect_model("patches of the oldest row", oldest, 15 * ((lines - 16) / 2 + 1));
    check_counters("after the oldest rows at the line end");
  endtask

  // Patches with patch_tready high whose first rows are sent as 0 by their slot tag, or hold pixels, ahead of a row in
  // the bank being written. In the first case line 25 is numbered as line 19 again, so that the region on lines 24 to 29
  // (cy = Y + 2) has row 0 on line 24, stale, and row 1 on line 25, in the bank that line 37 is written to. The random
  // cases put 0 to 4 stale rows, or rows with pixels, ahead of that row, in the first and later requests of a batch.
  task automatic stale_first_rows(input int cases);
    int base;
    int first = model.line_next;
    int number [$];
    dpc_line lines [$];
    int late_before = late_total;
    int patches_before = patches_done;
    int stale_before;
    longint write_at;
    dpc_line line;

    phase("one region of 6 lines, row 0 stale and row 1 in the bank being written, patch_tready high");
    wait_source_idle();
    write_register(A_LINE_NUMBER, first);
    base = line_index + 1;
    for (int k = 0; k < 31; k++) begin
      line = scene_blank();
      if (k >= 24 && k <= 29)
        paint(line, 100, 100);
      send(line);
    end
    wait_line_index(base + 24);
    write_at = start_cycle[line_index] + random_range(150, 250);
    while (cycle < write_at)
      @(posedge clk_core);
    write_register(A_LINE_NUMBER, (first + 19) & 16'hFFFF);
    stale_before = stale_total;
    flush();

    // The monitor keeps the cycles of the last header and tlast, and the data beat before the first idle cycle.
    $display("  %0d patch, header %0d cycles after the line start, patch of %0d cycles, first idle cycle before data beat %0d, %0d stale rows",
             patches_done - patches_before, header_cycle - start_cycle[base + 37], last_tlast_cycle - header_cycle + 1,
             patch_gap + 1, stale_total - stale_before);
    check(patches_done - patches_before == 1, $sformatf("stale row 0: %0d patches sent", patches_done - patches_before));
    expect_model("stale rows of the patch", stale_total - stale_before, 4);
    check(header_cycle - start_cycle[base + 37] <= 10,
          $sformatf("stale row 0: header %0d cycles after the line start", header_cycle - start_cycle[base + 37]));
    check(last_tlast_cycle - header_cycle == 32 && patch_gap < 0,
          $sformatf("stale row 0: patch of %0d cycles, first idle cycle before data beat %0d",
                    last_tlast_cycle - header_cycle + 1, patch_gap + 1));
    check_counters("after a patch with a stale row 0");

    phase($sformatf("%0d cases of stale first rows before a row in the bank being written, random jumps and columns",
                    cases));
    wait_source_idle();
    first = model.line_next;
    patches_before = patches_done;
    late_before = late_total;
    number.delete();
    lines.delete();
    repeat (2) begin
      number.push_back((number.size() == 0) ? first : (number[$] + 1) & 16'hFFFF);
      lines.push_back(scene_blank());
    end
    for (int c = 0; c < cases; c++) begin
      int k = lines.size();
      int y;
      if (c % 2 == 0) begin
        // Jump back by J at line K = y - 5. Regions with tops 1 to 3 lines above K then have 7 - J, 7 - J and 8 - J
        // stale rows ahead of the row on line K.
        int jump = random_range(4, 7);
        y = k + 8;
        for (int i = k; i <= y; i++) begin
          number.push_back((number[i - 1] + 1 - ((i == y - 5) ? jump : 0)) & 16'hFFFF);
          lines.push_back(scene_blank());
        end
        for (int a = 1; a <= 3; a++) begin
          int x = 600 * a - 500 + random_range(0, 300);
          for (int i = y - 5 - a; i < y; i++)
            paint(lines[i], x, x);
        end
      end else begin
        // Number lines y-4 to y-1 U above the rest. A region on them has cy = Y - 3 + U, with rows of lines y-7 to y-5
        // in the ring ahead of its stale rows.
        int up = random_range(4, 6);
        y = k + 7;
        for (int i = k; i <= y; i++) begin
          number.push_back((number[i - 1] + 1 + ((i == y - 4) ? up : 0) - ((i == y) ? up : 0)) & 16'hFFFF);
          lines.push_back(scene_blank());
        end
        for (int a = 1; a <= 2; a++) begin
          int x = 900 * a - 800 + random_range(0, 500);
          for (int i = y - 2 * a; i < y; i++)
            paint(lines[i], x, x);
        end
      end
    end
    write_register(A_LINE_NUMBER, first);
    base = line_index + 1;
    foreach (lines[k])
      send(lines[k]);
    start_window(base + 8, base + lines.size() + 6);
    for (int k = 1; k < lines.size(); k++) begin
      if (number[k] == ((number[k - 1] + 1) & 16'hFFFF))
        continue;
      wait_line_index(base + k - 1);
      write_at = start_cycle[line_index] + random_range(150, 250);
      while (cycle < write_at)
        @(posedge clk_core);
      write_register(A_LINE_NUMBER, number[k]);
    end
    flush();
    $display("  %0d patches, header to header %0d..%0d cycles, first header at most %0d cycles after the line start",
             patches_done - patches_before, window_min_interval, window_max_interval, window_max_first_header);
    check(patches_done - patches_before == 5 * (cases / 2) + 3 * (cases % 2),
          $sformatf("stale first rows: %0d patches sent", patches_done - patches_before));
    check(window_min_interval == 33 && window_max_interval == 33,
          $sformatf("stale first rows: headers %0d..%0d cycles apart, want 33", window_min_interval,
                    window_max_interval));
    check(window_max_first_header <= 10,
          $sformatf("stale first rows: first header %0d cycles after its line start", window_max_first_header));
    check(late_total == late_before, $sformatf("stale first rows: %0d requests dropped as LATE", late_total - late_before));
    window_first = 1 << 30;
    window_last = -1;
    check_counters("after the cases of stale first rows");
  endtask

  // Number every line 100 above the last, so that every row of every patch is stale, with 15 one-pixel regions on each
  // even line. In the line time of batch j, patch_tready is low from 40 + j cycles before its end until 10 cycles after
  // it, which in one batch leaves the 15th header waiting in the output stages with data beat 0 behind it.
  task automatic stale_late(input int batch_count);
    int base;
    int first = model.line_next;
    int lines = 2 * batch_count;
    int patches_before = patches_done;
    int stale_before = stale_total;
    int late_before = late_total;
    int all_stale = 0;
    int requests = 0;
    phase($sformatf("%0d batches of stale patches, each lines numbered 100 apart, patch_tready low across the line end",
                    batch_count));
    wait_source_idle();
    write_register(A_LINE_NUMBER, renumbered("hundreds", first, 0));
    base = line_index + 1;
    for (int k = 0; k < lines + 8; k++)
      send((k % 2 == 0 && k < lines) ? renumbered_line(k / 2) : scene_blank());
    for (int k = 1; k <= lines + 8; k++) begin
      int j = (k - 1 - 8) / 2;
      wait_line_index(base + k - 1);
      if (active_on) begin
        foreach (active.request[i]) begin
          requests++;
          if (active.request[i].stale_rows == 16)
            all_stale++;
        end
      end
      if (k < lines + 8) begin
        wait_mid_line();
        write_register(A_LINE_NUMBER, renumbered("hundreds", first, k));
      end
      // line time k-1 sends the batch of line k-8, whose regions lie on line k-9
      if (k - 9 >= 0 && (k - 9) % 2 == 0 && j < batch_count) begin
        longint stop = start_cycle[line_index] + 512 - (40 + j);
        while (cycle < stop)
          @(posedge clk_core);
        sink_low_until = cycle + 40 + j + 10;
      end
    end
    wait_source_idle();
    flush();
    $display("  %0d patches sent with %0d stale rows, %0d requests dropped as LATE", patches_done - patches_before,
             stale_total - stale_before, late_total - late_before);
    expect_model("requests with every row stale", all_stale, requests);
    check(late_total > late_before, "stale patches: no request dropped as LATE");
    check(stale_total - stale_before == 16 * (patches_done - patches_before),
          "stale patches: stale rows of the sent patches are not 16 a patch");
    check_counters("after stale patches dropped as LATE");
  endtask

  // merge cases

  task automatic merge_loser(input bit flip);
    dpc_line line;
    line = scene_blank();
    paint_mirrored(line, flip, 10, 12);
    paint_mirrored(line, flip, 23, 59);
    send(line);
    line = scene_blank();
    paint_mirrored(line, flip, 10, 12);
    paint_mirrored(line, flip, 20, 22);
    paint_mirrored(line, flip, 60, 62);
    send(line);
    line = scene_blank();
    paint_mirrored(line, flip, 10, 21);
    paint_mirrored(line, flip, 36, 36);
    paint_mirrored(line, flip, 60, 62);
    send(line);
    send(scene_blank());
    send(scene_blank());
  endtask

  task automatic test_merge();
    dpc_line line;
    phase("merge loser: lines 98 to 100, C5 must join the merged region");
    write_register(A_LINE_NUMBER, 98);
    merge_loser(0);
    merge_loser(1);

    phase("runs written before the merge, and a new region on the next line");
    line = line_with(10, 12);
    paint(line, 23, 59);
    send(line);
    line = line_with(10, 12);
    paint(line, 20, 22);
    paint(line, 60, 62);
    send(line);
    line = line_with(7, 9);
    paint(line, 11, 21);
    paint(line, 36, 36);
    paint(line, 60, 62);
    send(line);
    line = line_with(7, 8);
    paint(line, 40, 40);
    paint(line, 60, 61);
    send(line);
    send(scene_blank());
    send(scene_blank());

    phase("chains of merges");
    line = scene_blank();
    for (int i = 0; i < 4; i++)
      paint(line, 100 + 10 * i, 101 + 10 * i);
    for (int i = 0; i < 3; i++)
      paint(line, 300 + 10 * i, 301 + 10 * i);
    send(line);
    line = line_with(100, 111);
    paint(line, 119, 131);
    paint(line, 300, 321);
    send(line);
    send(line_with(100, 131));
    send(scene_blank());
    send(scene_blank());

    // Each last run looks up a region, merges a second one and then looks up the first or the second region again in
    // the next cycle, while the merge is still on its way into the label table. A1 and A2 create the two regions in
    // opposite orders, so that either region can lose the merge.
    phase("lookups right after a merge: a region around a speck, and a merge with a region of two runs");
    for (int k = 0; k < 4; k++) begin
      line = scene_blank();
      if (k == 0 || k == 3)
        paint(line, 100, 130);
      else begin
        paint(line, 100, 102);
        paint(line, 128, 130);
      end
      if (k == 2)
        paint(line, 114, 116);
      if (k == 1 || k == 2)
        paint(line, 300, 302);
      if (k == 1)
        paint(line, 320, 332);
      if (k == 0 || k == 1)
        paint(line, 520, 532);
      if (k == 1 || k == 2)
        paint(line, 500, 502);
      if (k == 2) begin
        paint(line, 320, 322);
        paint(line, 330, 332);
        paint(line, 520, 522);
        paint(line, 530, 532);
      end
      if (k == 3) begin
        paint(line, 300, 332);
        paint(line, 500, 532);
      end
      send(line);
    end
    send(scene_blank());
    send(scene_blank());

    phase("12 lines of one long run and 127 one-pixel runs in the last 256 columns, below a full-width run");
    send(line_with(0, 2047));
    for (int k = 0; k < 12; k++)
      send(scene_long_comb(k));
    send(scene_blank());
    send(scene_blank());

    phase($sformatf("%0d one-pixel runs joined by one run over the whole line, after the labels have cycled",
                    (labels < 128) ? labels : 128));
    send(scene_comb(1792, (labels < 128) ? labels : 128, 0));
    send(line_with(0, 2047));
    send(scene_blank());
    send(scene_blank());

    // The end-of-line token waits behind the last run of the line while that run merges n regions, one a cycle, and
    // the speck before it takes its top row from that token's line number.
    phase("end of line held behind a merge walk of 2 to 9 regions, with a speck starting on that line");
    for (int n = 2; n <= 9; n++) begin
      line = scene_blank();
      for (int i = 0; i < n; i++)
        paint(line, 1000 + 2 * i, 1000 + 2 * i);
      send(line);
      line = line_with(200 + 8 * n, 201 + 8 * n);
      paint(line, 1000, 998 + 2 * n);
      send(line);
      send(scene_blank());
    end
    flush();
    expect_model("merge run drops", model.total[C_RUN_DROP], 0);
    expect_model("merge label drops", model.total[C_LABEL_DROP], 0);
    check_counters("after the merge cases");
  endtask

  // AXI4-Lite registers

  task automatic expect_line_number(input string where);
    logic [31:0] value;
    int prior = model.line_now;
    int count_before = line_index;
    read_register(A_LINE_NUMBER, value);
    if (line_index == count_before)
      check(value === prior, $sformatf("%s: LINE_NUMBER reads %0d, want %0d", where, value, prior));
    else
      check(value === prior || value === model.line_now, $sformatf("%s: LINE_NUMBER reads %0d across a line start",
                                                                    where, value));
  endtask

  task automatic test_axil();
    logic [31:0] value;
    logic [31:0] old_value;
    logic [31:0] previous;
    bit done;
    longint low;
    longint high;
    logic [11:0] unmapped [8] = '{12'h018, 12'h01C, 12'h044, 12'h048, 12'h07C, 12'h100, 12'h800, 12'hFFC};
    logic [11:0] read_only [8] = '{A_ID, A_STATUS, A_LABEL_PEAK, A_COUNTER, 12'h03C, 12'h018, 12'h044, 12'hFFC};

    phase("reset values, unmapped addresses and address bits [1:0]");
    expect_register(A_ID, 32'h4450_4301, "ID");
    expect_register(A_THRESHOLD, 32'h20, "THRESHOLD reset");
    expect_register(A_LINE_NUMBER, 0, "LINE_NUMBER reset");
    expect_register(A_STATUS, (labels - 1) << 8, "STATUS reset");
    expect_register(A_CLEAR, 0, "COUNTER_CLEAR read");
    expect_register(A_LABEL_PEAK, 0, "LABEL_PEAK reset");
    for (int n = 0; n < 9; n++)
      expect_register(A_COUNTER + 12'(4 * n), 0, $sformatf("counter %0d reset", n));
    foreach (unmapped[i])
      expect_register(unmapped[i], 0, "unmapped address");
    expect_register(12'h001, 32'h4450_4301, "ID at offset 1");
    expect_register(12'h007, 32'h20, "THRESHOLD at offset 3");
    expect_register(12'h00E, (labels - 1) << 8, "STATUS at offset 2");

    phase("THRESHOLD with every WSTRB, and writes to read-only and unmapped addresses");
    for (int strobe = 0; strobe < 16; strobe++) begin
      old_value = effective_threshold();
      value = {8'(random_next()), 8'(random_next()), 8'(random_next()), 8'(32 + strobe)};
      write_register(12'h004 + 12'(strobe % 4), value, 4'(strobe));
      wait_core(6);
      expect_register(A_THRESHOLD, strobe[0] ? value[7:0] : old_value, $sformatf("THRESHOLD after WSTRB %04b", strobe));
    end
    write_register(A_THRESHOLD, 32);
    foreach (read_only[i])
      write_register(read_only[i], 32'hFFFF_FFFF);
    expect_register(A_ID, 32'h4450_4301, "ID after a write");
    expect_register(A_STATUS, (labels - 1) << 8, "STATUS after a write");
    expect_register(A_LABEL_PEAK, 0, "LABEL_PEAK after a write");
    expect_register(A_COUNTER, 0, "LINES after a write");
    expect_register(12'h03C, 0, "STALE after a write");
    expect_register(12'h018, 0, "unmapped after a write");
    expect_register(A_THRESHOLD, 32, "THRESHOLD after writes elsewhere");

    phase("AW and W in either order or together, with delayed BREADY and RREADY");
    for (int i = 0; i < 12; i++) begin
      int aw = (i % 3 == 0) ? 0 : random_range(0, 4);
      int w = (i % 3 == 1) ? 0 : random_range(0, 4);
      value = 33 + i;
      axil_write(A_THRESHOLD, value, 4'hF, aw, w, random_range(0, 5), 1, done);
      axil_read(A_THRESHOLD, previous, random_range(0, 5), 1, done);
      check(previous === value, $sformatf("THRESHOLD after AW delay %0d, W delay %0d reads %0d", aw, w, previous));
    end

    phase("a write and a read of THRESHOLD in the same cycle");
    for (int i = 0; i < 4; i++) begin
      old_value = effective_threshold();
      value = 60 + i;
      fork
        axil_write(A_THRESHOLD, value, 4'hF, 0, 0, 0, 1, done);
        begin
          logic [31:0] data;
          bit read_done;
          axil_read(A_THRESHOLD, data, 0, 1, read_done);
          check(data === old_value, $sformatf("read beside a write of THRESHOLD returns %0d, want the old %0d", data,
                                              old_value));
        end
      join
      wait_core(8);
      expect_register(A_THRESHOLD, value, "THRESHOLD after the write and read");
    end
    write_register(A_THRESHOLD, 32);

    phase("LINE_NUMBER byte strobes and held bytes");
    send(scene_blank());
    wait_line_index(line_index + 1);
    wait_mid_line();
    write_register(A_LINE_NUMBER, 32'h0000_1234, 4'b0011);
    expect_line_number("before the next line start");
    send(scene_blank());
    wait_line_index(line_index + 1);
    wait_mid_line();
    expect_line_number("after a full write");
    check(model.line_now == 16'h1234, "scenario LINE_NUMBER: model did not take 0x1234");
    write_register(A_LINE_NUMBER, 32'h0000_5678, 4'b0001);
    send(scene_blank());
    wait_line_index(line_index + 1);
    wait_mid_line();
    expect_line_number("after a write of byte 0");
    check(model.line_now == 16'h1278, "scenario LINE_NUMBER: held byte 1 not used");
    write_register(A_LINE_NUMBER, 32'h0000_9ABC, 4'b1100);
    send(scene_blank());
    wait_line_index(line_index + 1);
    wait_mid_line();
    expect_line_number("after a write of bytes 2 and 3 only");
    check(model.line_now == 16'h1279, "scenario LINE_NUMBER: a write without bytes 0 and 1 loaded a number");
    write_register(A_LINE_NUMBER, 32'h0000_AB00, 4'b0010);
    send(scene_blank());
    wait_line_index(line_index + 1);
    wait_mid_line();
    expect_line_number("after a write of byte 1");
    check(model.line_now == 16'hAB78, "scenario LINE_NUMBER: held byte 0 not used");

    phase("THRESHOLD written mid-line takes effect at the next line start");
    for (int i = 0; i < 4; i++) begin
      dpc_line line = scene_blank();
      line.span(100, 140, 70, 90);
      line.span(400, 401, 40, 60);
      send(line);
      wait_line_index(line_index + 1);
      wait_mid_line();
      write_register(A_THRESHOLD, (i % 2) ? 32 : 80);
    end
    write_register(A_THRESHOLD, 32);
    flush();

    phase("counter reads while they increment");
    for (int k = 0; k < 4; k++) begin
      send(scene_comb(0, 1024, 0));
      for (int j = 0; j < 3; j++)
        send(scene_blank());
    end
    previous = 0;
    while (source_queue.size() > 0 || source_on) begin
      axil_read(A_COUNTER + 12'(4 * C_RUN_DROP), value, 0, 1, done);
      counter_bounds(C_RUN_DROP, last_ar, last_rvalid, low, high);
      check(value >= low && value <= high, $sformatf("RUN_DROP read while counting: %0d, want %0d..%0d", value, low,
                                                     high));
      check(value >= previous, $sformatf("RUN_DROP went back from %0d to %0d", previous, value));
      previous = value;
      axil_read(A_COUNTER + 12'(4 * C_LINES), value, 0, 1, done);
      counter_bounds(C_LINES, last_ar, last_rvalid, low, high);
      check(value >= low && value <= high, $sformatf("LINES read while counting: %0d, want %0d..%0d", value, low, high));
    end

    phase("counters cleared while they increment");
    for (int k = 0; k < 3; k++) begin
      send(scene_comb(0, 1024, 0));
      for (int j = 0; j < 3; j++)
        send(scene_blank());
    end
    wait_line_index(line_index + 3);
    wait_core(random_range(0, 500));
    write_register(A_CLEAR, 32'h4);
    background = 1;
    for (int offset = -6; offset <= 6; offset++) begin
      longint start;
      wait_line_index(line_index + 1);
      start = start_cycle[line_index] + 512;
      while (cycle < start - 8 + offset)
        @(posedge clk_core);
      write_register(A_CLEAR, 32'h1);
      check_counter(C_LINES, $sformatf("LINES cleared %0d cycles from a line start", offset), 1);
      check_counter(C_RUN_DROP, "RUN_DROP cleared while counting", 1);
    end
    background = 0;
    flush();
    check_counters("after the register cases");

    test_scan_mode();
  endtask

  // test mode with scan_en low

  // Assert both resets on the functional clocks, then hand every register to clk_test.
  task automatic enter_test_mode();
    @(posedge clk_core);
    #(period_ns * 0.3);
    rst_core_n = 0;
    rst_axil_n = 0;
    wait_core(10);
    @(negedge clk_test);
    clocks_from_test = 1;
    test_mode = 1;
    scan_en = 0;
    repeat (6)
      @(posedge clk_test);

    // Release at the falling edge, since the raw pins now drive the registers.
    @(negedge clk_test);
    rst_core_n = 1;
    rst_axil_n = 1;
  endtask

  // Assert both resets on clk_test, then give the registers their functional clocks back.
  task automatic leave_test_mode();
    @(negedge clk_test);
    rst_core_n = 0;
    rst_axil_n = 0;
    repeat (4)
      @(posedge clk_test);
    @(negedge clk_test);
    test_mode = 0;
    clocks_from_test = 0;
    wait_core(12);
    @(posedge clk_core);
    #(period_ns * 0.2);
    rst_core_n = 1;
    @(posedge clk_axil);
    #(period_ns * 0.3);
    rst_axil_n = 1;
  endtask

  task automatic wait_input_ready(input string where);
    longint limit = cycle + 64;
    while (pix_tready !== 1'b1 && cycle < limit)
      @(posedge clk_core);
    check(pix_tready === 1'b1, $sformatf("%s: pix_tready still low 64 cycles after the reset", where));
    wait_core(2);
  endtask

  task automatic test_scan_mode();
    int done_before;
    phase("test mode with scan_en low: reset on the raw pins, every register on clk_test");
    enter_test_mode();
    wait_input_ready("test mode");
    check_idle_registers("test mode");
    expect_register(A_LINE_NUMBER, 0, "test mode: LINE_NUMBER after reset");
    for (int n = 0; n < COUNTERS; n++)
      check_counter(n, "test mode after reset", 1);
    write_register(A_THRESHOLD, 36);
    expect_register(A_THRESHOLD, 36, "test mode: THRESHOLD written");
    write_register(A_LINE_NUMBER, 16'h4321);
    expect_line_number("test mode before the first line");

    phase("test mode: lines and patches with input gaps and patch backpressure");
    done_before = patches_checked;
    source_gap_percent = 20;
    sink_ready_percent = 75;
    for (int k = 0; k < 12; k++) begin
      dpc_line line = scene_blank();
      if (k < 5)
        paint(line, 100 + k, 104 + 2 * k);
      if (k == 6) begin
        paint(line, 300, 302);
        paint(line, 306, 308);
      end
      if (k == 7)
        paint(line, 302, 306);
      repeat (random_range(2, 6)) begin
        int x = random_range(600, 2040);
        paint(line, x, x + random_range(0, 5));
      end
      send(line);
    end
    flush();
    source_gap_percent = 0;
    sink_ready_percent = 100;
    $display("  %0d patches compared in test mode", patches_checked - done_before);
    check(patches_checked - done_before >= 20, $sformatf("test mode: only %0d patches compared",
                                                          patches_checked - done_before));
    expect_line_number("test mode after the lines");
    check_counters("in test mode");

    phase("back to functional mode through both resets");
    leave_test_mode();
    wait_input_ready("functional mode after test mode");
    check_idle_registers("after test mode");
    for (int n = 0; n < COUNTERS; n++)
      check_counter(n, "after test mode", 1);
    for (int k = 0; k < 6; k++)
      random_traffic_line();
    flush();
    check_counters("after test mode");
  endtask

  // resets

  task automatic random_traffic_line();
    dpc_line line = scene_blank();
    int regions = random_range(2, 12);
    for (int i = 0; i < regions; i++) begin
      int x = random_range(0, 2040);
      line.span(x, x + random_range(0, 6), 33, 255);
    end
    send(line);
  endtask

  task automatic check_idle_registers(input string where);
    expect_register(A_ID, 32'h4450_4301, {where, ": ID"});
    expect_register(A_STATUS, (labels - 1) << 8, {where, ": STATUS"});
    expect_register(A_THRESHOLD, effective_threshold(), {where, ": THRESHOLD"});
  endtask

  task automatic tap_idcode(input string where);
    logic [63:0] value;
    longint update;
    tap_data(32, 64'h0, value, update);
    check(value[31:0] === 32'h1000_0DC3, $sformatf("%s: IDCODE after TAP reset reads 0x%08h", where, value[31:0]));
  endtask

  task automatic test_resets();
    int reset_line;
    logic [31:0] value;
    logic [31:0] old_value;
    bit done;
    longint low;
    longint high;

    phase("all three resets together at their minimum lengths from power-up");
    tap_idcode("power-up");
    check_idle_registers("power-up");
    for (int k = 0; k < 6; k++)
      random_traffic_line();
    flush();
    check_counters("after power-up traffic");

    for (int round = 0; round < 2; round++) begin
      int length = (round == 0) ? 8 : 8 + random_range(5, 40);
      phase($sformatf("rst_core_n alone for %0d cycles in mid-traffic", length));
      for (int k = 0; k < 10; k++)
        random_traffic_line();
      wait_line_index(line_index + 8);
      wait_core(random_range(0, 511));
      fork
        core_reset_pulse(length);
        begin
          wait_core(2);
          read_register(A_THRESHOLD, value);
          check(value === effective_threshold(), "THRESHOLD read during the core reset");
        end
        // queue the next lines while the core is in reset, so that the source presents a line start in the first
        // cycle after the release
        begin
          while (rst_core_n)
            @(posedge clk_core);
          reset_line = line_index;
          source_queue.delete();
          source_extra_queue.delete();
          send(line_with(500, 503));
          for (int k = 0; k < 6; k++)
            random_traffic_line();
        end
      join
      check(rst_core_n === 1'b1, "core reset not released");
      wait_line_index(reset_line + 1);
      check(start_cycle[reset_line + 1] - core_release_cycle <= 8,
            $sformatf("line start presented in the first cycle after rst_core_n taken %0d cycles after the release",
                      start_cycle[reset_line + 1] - core_release_cycle));
      check(start_number[reset_line + 1] == 0, "scenario: first line after the core reset is not 0");
      wait_mid_line();
      expect_line_number("first line after the core reset");
      flush();
      check_counters("after the core reset");

      length = (round == 0) ? 4 : 4 + random_range(2, 20);
      phase($sformatf("rst_axil_n alone for %0d cycles in mid-traffic, with a read in flight", length));
      write_register(A_THRESHOLD, 40);
      for (int k = 0; k < 10; k++)
        random_traffic_line();
      wait_line_index(line_index + 4);
      wait_mid_line();
      fork
        begin
          logic [31:0] data;
          bit read_done;
          axil_read(A_COUNTER, data, 3, 0, read_done);
        end
        begin
          wait_core(3);
          axil_reset_pulse(length);
        end
      join
      begin
        logic [31:0] data;
        bit read_done;
        axil_read(A_THRESHOLD, data, 0, 1, read_done);
        check(last_wait <= 5, $sformatf("AR presented in the first cycle after rst_axil_n waited %0d cycles", last_wait));
        check(data === 32'h20, $sformatf("THRESHOLD after rst_axil_n reads 0x%0h", data));
      end
      flush();
      check_counters("after the AXI4-Lite reset");

      length = (round == 0) ? 4 : 4 + random_range(1, 10);
      phase($sformatf("rst_test_n alone for %0d TCK cycles during a TAP scan in mid-traffic", length));
      for (int k = 0; k < 6; k++)
        random_traffic_line();
      fork
        begin
          logic [63:0] data;
          longint update;
          tap_data(32, 64'h0, data, update);
        end
        begin
          repeat (12) @(posedge clk_test);
          test_reset_pulse(length);
        end
      join
      // walk the TAP state while TRST holds it, then read IDCODE from the first edge after the release
      fork
        test_reset_pulse(length);
        begin
          bit tdo;
          repeat (length + 1)
            tap_step(random_range(0, 1), 0, tdo);
        end
      join
      begin
        logic [63:0] data;
        longint update;
        bit tdo;
        tap_step(0, 0, tdo);
        tap_data(32, 64'h0, data, update);
        check(data[31:0] === 32'h1000_0DC3, $sformatf("IDCODE after rst_test_n reads 0x%08h", data[31:0]));
      end
      flush();
      check_counters("after the TAP reset");

      phase("all three resets together in mid-traffic");
      for (int k = 0; k < 8; k++)
        random_traffic_line();
      wait_line_index(line_index + 5);
      wait_core(random_range(0, 511));
      fork
        core_reset_pulse((round == 0) ? 8 : 20);
        axil_reset_pulse((round == 0) ? 4 : 9);
        test_reset_pulse((round == 0) ? 4 : 6);
      join
      source_queue.delete();
      source_extra_queue.delete();
      tap_reset();
      tap_idcode("after all resets");
      check_idle_registers("after all resets");
      for (int k = 0; k < 4; k++)
        random_traffic_line();
      flush();
      check_counters("after all resets");
    end

    phase("rst_core_n in each cycle of a counter read, a THRESHOLD write, a clear and a LINE_NUMBER write");
    for (int offset = 0; offset < 8; offset++) begin
      send(scene_comb(0, 1024, 0));
      for (int k = 0; k < 8; k++)
        send(scene_blank());
      wait_source_idle();
      counter_bounds(C_RUN_DROP, cycle, cycle, low, high);
      old_value = low;
      fork
        axil_read(A_COUNTER + 12'(4 * C_RUN_DROP), value, 0, 1, done);
        begin
          @(posedge clk_axil);
          repeat (offset) @(posedge clk_core);
          core_reset_pulse(8);
        end
      join
      check(value === 0 || value === old_value, $sformatf("RUN_DROP read across a core reset at offset %0d: %0d, want 0 or %0d",
                                                          offset, value, old_value));
      old_value = effective_threshold();
      fork
        axil_write(A_THRESHOLD, 40 + offset, 4'hF, 0, 0, 0, 1, done);
        begin
          @(posedge clk_axil);
          repeat (offset) @(posedge clk_core);
          core_reset_pulse(8);
        end
      join
      wait_core(8);
      expect_register(A_THRESHOLD, 40 + offset, "THRESHOLD written across a core reset");
      fork
        axil_write(A_LINE_NUMBER, 1000 + offset, 4'hF, 0, 0, 0, 1, done);
        begin
          @(posedge clk_axil);
          repeat (offset) @(posedge clk_core);
          core_reset_pulse(8);
        end
      join
      line_number_from = NEVER;
      line_number_until = NEVER;
      send(scene_blank());
      wait_line_index(line_index + 1);
      wait_mid_line();
      read_register(A_LINE_NUMBER, value);
      check(value === 0 || value === 1000 + offset, $sformatf("first line after a LINE_NUMBER write met by a core reset is %0d",
                                                              value));
      model.renumber(value);
      send(line_with(700, 701));
      flush();
      check_counters($sformatf("after core resets at offset %0d", offset));
    end

    phase("rst_axil_n in each cycle of a counter read, a THRESHOLD write, a clear and a LINE_NUMBER write");
    send(scene_comb(0, 1024, 0));
    for (int k = 0; k < 8; k++)
      send(scene_blank());
    wait_source_idle();
    for (int offset = 0; offset < 8; offset++) begin
      counter_bounds(C_RUN_DROP, cycle, cycle, low, high);
      old_value = low;
      check(low == high, "bench: RUN_DROP not settled before an AXI4-Lite reset");
      fork
        axil_read(A_COUNTER + 12'(4 * C_RUN_DROP), value, 0, 0, done);
        begin
          @(posedge clk_axil);
          repeat (offset) @(posedge clk_core);
          axil_reset_pulse(4);
        end
      join
      if (done)
        check(value === old_value, $sformatf("RUN_DROP read before an AXI4-Lite reset reads %0d, want %0d", value, old_value));
      expect_register(A_COUNTER + 12'(4 * C_RUN_DROP), old_value, "RUN_DROP after an AXI4-Lite reset");
      fork
        axil_write(A_THRESHOLD, 50 + offset, 4'hF, 0, 0, 0, 0, done);
        begin
          @(posedge clk_axil);
          repeat (offset) @(posedge clk_core);
          axil_reset_pulse(4);
        end
      join
      expect_register(A_THRESHOLD, 32'h20, "THRESHOLD after a write met by rst_axil_n");
      fork
        axil_write(A_CLEAR, 32'h4, 4'hF, 0, 0, 0, 0, done);
        begin
          @(posedge clk_axil);
          repeat (offset) @(posedge clk_core);
          axil_reset_pulse(4);
        end
      join
      read_register(A_COUNTER + 12'(4 * C_RUN_DROP), value);
      check(value === 0 || value === old_value, $sformatf("RUN_DROP after a clear met by rst_axil_n: %0d, want 0 or %0d",
                                                          value, old_value));
      if (value === 0 && old_value != 0) begin
        clear_from[C_RUN_DROP] = cycle - 400;
        clear_until[C_RUN_DROP] = cycle;
      end
      if (value != 0 || old_value == 0) begin
        send(scene_comb(0, 1024, 0));
        for (int k = 0; k < 8; k++)
          send(scene_blank());
        wait_source_idle();
      end
      old_value = model.line_now;
      fork
        axil_write(A_LINE_NUMBER, 2000 + offset, 4'hF, 0, 0, 0, 0, done);
        begin
          @(posedge clk_axil);
          repeat (offset) @(posedge clk_core);
          axil_reset_pulse(4);
        end
      join
      line_number_from = NEVER;
      line_number_until = NEVER;
      send(scene_blank());
      wait_line_index(line_index + 1);
      wait_mid_line();
      read_register(A_LINE_NUMBER, value);
      check(value === ((old_value + 1) & 16'hFFFF) || value === 2000 + offset,
            $sformatf("line after a LINE_NUMBER write met by rst_axil_n is %0d, want %0d or %0d", value,
                      (old_value + 1) & 16'hFFFF, 2000 + offset));
      model.renumber(value);
      wait_source_idle();
    end

    phase("held LINE_NUMBER bytes are cleared by rst_axil_n");
    write_register(A_LINE_NUMBER, 32'h0000_3300, 4'b0010);
    wait_core(20);
    axil_reset_pulse(4);
    send(scene_blank());
    wait_line_index(line_index + 1);
    wait_mid_line();
    check(model.line_now == 16'h3300, "scenario: model did not take 0x3300");
    expect_line_number("after a write of byte 1");
    write_register(A_LINE_NUMBER, 32'h0000_0044, 4'b0001);
    send(scene_blank());
    wait_line_index(line_index + 1);
    wait_mid_line();
    expect_line_number("after rst_axil_n and a write of byte 0");
    check(model.line_now == 16'h0044, "scenario: held byte 1 not 0 after rst_axil_n");
    flush();
    check_counters("after AXI4-Lite resets");

    sweep_core_resets(32);
    test_core_reset_with_test_clock_stopped();
  endtask

  // Assert rst_core_n at points spread over the line time of a heavy load, each time 9 line times after the last
  // reset, and hold the block to a fresh start: counters in its first line time, then its patches.
  task automatic sweep_core_resets(input int points);
    int base;
    phase($sformatf("rst_core_n at %0d points of a line time under load: merges, 35 closures a batch, line starts", points));
    for (int i = 0; i <= points; i++) begin
      int offset = i * 512 / points + random_range(0, 512 / points - 1);
      int length = (i % 2 == 0) ? 8 : 8 + random_range(1, 32);
      base = line_index + 1;
      for (int k = 0; k < 12; k++)
        send(scene_reset_load(k));
      wait_line_index(base);
      for (int n = 0; n < COUNTERS; n++)
        check_counter(n, $sformatf("sweep point %0d, first line", i), 1);
      if (i == points)
        break;
      wait_line_index(base + 9);
      while (cycle < start_cycle[base + 9] + offset)
        @(posedge clk_core);
      core_reset_pulse(length);
      source_queue.delete();
      source_extra_queue.delete();
    end
    flush();
    expect_model("sweep label drops", model.total[C_LABEL_DROP], 0);
    check(model.total[C_BATCH_DROP] >= 20 * 12, $sformatf("scenario sweep: the model drops only %0d closures of 12 batches",
                                                            model.total[C_BATCH_DROP]));
    $display("  last load: %0d batch drops, label peak %0d", model.total[C_BATCH_DROP], model.label_peak);
    check_counters("after the reset sweep");
  endtask

  // BIST and the TAP

  task automatic test_bist();
    logic [3:0] captured;
    logic [63:0] value;
    logic [31:0] register;
    longint update;
    longint start;
    int k = 0;
    logic [3:0] bypass_codes [8] = '{I_BYPASS, 4'b0000, 4'b0010, 4'b0110, 4'b1010, 4'b1011, 4'b1110, 4'b0111};

    phase("IDCODE after reset, IR capture, BYPASS and unused codes");
    tap_idcode("after reset");
    tap_instruction(I_IDCODE, captured);
    check(captured === 4'b0001, $sformatf("IR captures %04b", captured));
    tap_data(32, 64'h0, value, update);
    check(value[31:0] === 32'h1000_0DC3, $sformatf("IDCODE reads 0x%08h", value[31:0]));
    foreach (bypass_codes[i]) begin
      logic [3:0] code = bypass_codes[i];
      logic [31:0] pattern = random_next();
      tap_instruction(code, captured);
      tap_data(33, {32'h0, pattern}, value, update);
      check(value[32:0] === {pattern, 1'b0}, $sformatf("instruction %04b is not a 1-bit BYPASS: 0x%09h", code, value[32:0]));
    end
    tap_read(I_MBIST_STATUS, 19, value);
    check(value[18:0] === 19'h0, $sformatf("MBIST_STATUS before any BIST: 0x%05h", value[18:0]));
    tap_read(I_MBIST_CTRL, 1, value);
    check(value[0] === 1'b0, "MBIST_CTRL captures 1 with no BIST running");

    // Update-DR of MBIST_CTRL without a shift writes back the captured 0, so no BIST starts.
    phase("Capture-DR straight to Exit1-DR and Update-DR, with MBIST_CTRL loaded");
    tap_instruction(I_MBIST_CTRL, captured);
    begin
      bit tdo;
      tap_step(1, 0, tdo);
      tap_step(0, 0, tdo);
      tap_step(1, 0, tdo);
      tap_step(1, 0, tdo);
      tap_step(0, 0, tdo);
    end
    repeat (20) @(posedge clk_test);
    tap_read(I_MBIST_STATUS, 19, value);
    check(value[18:0] === 19'h0, $sformatf("MBIST_STATUS after an Update-DR without a shift: 0x%05h", value[18:0]));
    read_register(A_STATUS, register);
    check(register === (labels - 1) << 8, $sformatf("STATUS after an Update-DR without a shift reads 0x%08h", register));

    phase("scans through Pause-IR and Pause-DR");
    for (int split = 1; split <= 31; split += 6) begin
      tap_read_paused(I_IDCODE, 32, split, split % 2, value);
      check(value[31:0] === 32'h1000_0DC3, $sformatf("IDCODE split by Pause-DR after bit %0d reads 0x%08h", split - 1,
                                                     value[31:0]));
    end
    tap_read_paused(I_MBIST_STATUS, 19, 7, 1, value);
    check(value[18:0] === 19'h0, $sformatf("MBIST_STATUS split by Pause-DR before any BIST: 0x%05h", value[18:0]));
    begin
      logic [31:0] pattern = random_next();
      tap_instruction_paused(I_BYPASS, 3, 2, captured);
      check(captured === 4'b0001, $sformatf("IR captured %04b through Pause-IR, want 0001", captured));
      tap_data_paused(33, {32'h0, pattern}, 17, 3, 1, value, update);
      check(value[32:0] === {pattern, 1'b0}, $sformatf("BYPASS split by Pause-DR: 0x%09h", value[32:0]));
    end
    // load IDCODE over BYPASS through one cycle of Pause-IR
    tap_instruction_paused(I_IDCODE, 1, 0, captured);
    tap_data(32, 64'h0, value, update);
    check(value[31:0] === 32'h1000_0DC3, $sformatf("IDCODE after a load through Pause-IR reads 0x%08h", value[31:0]));

    phase("BIST started through the TAP during virus traffic");
    for (k = 0; k < 16; k++)
      send(scene_virus(k, 0, 40));
    wait_line_index(line_index + 12);
    wait_core(random_range(0, 400));
    start = cycle;
    bist_start();
    wait_core(40);
    read_register(A_STATUS, register);
    check(register === ((labels - 1) << 8 | 1), $sformatf("STATUS during BIST reads 0x%08h", register));
    tap_read(I_MBIST_STATUS, 19, value);
    check(value[1:0] === 2'b01, $sformatf("MBIST_STATUS during BIST: 0x%05h", value[18:0]));
    tap_read(I_MBIST_CTRL, 1, value);
    check(value[0] === 1'b1, "MBIST_CTRL does not capture 1 while BIST runs");
    tap_read_paused(I_MBIST_STATUS, 19, 2, 1, value);
    check(value[1:0] === 2'b01, $sformatf("MBIST_STATUS split by Pause-DR during BIST: 0x%05h", value[18:0]));
    tap_instruction(I_MBIST_CTRL, captured);
    tap_data(1, 64'h1, value, update);
    for (; k < 40; k++)
      send(scene_virus(k, 0, 40));
    while (bist_pending && cycle - start < 60000)
      @(posedge clk_core);
    check(!bist_pending, "BIST did not end within 60,000 cycles");
    $display("  BIST held the datapath for %0d cycles", bist_restart_cycle - bist_update_cycle);
    repeat (6) @(posedge clk_test);
    tap_read(I_MBIST_STATUS, 19, value);
    check(value[18:0] === 19'h2, $sformatf("MBIST_STATUS after BIST: 0x%05h, want done and no fail", value[18:0]));
    tap_read_paused(I_MBIST_STATUS, 19, 11, 0, value);
    check(value[18:0] === 19'h2, $sformatf("MBIST_STATUS split by Pause-DR after BIST: 0x%05h", value[18:0]));
    read_register(A_STATUS, register);
    check(register === (labels - 1) << 8, $sformatf("STATUS after BIST reads 0x%08h", register));
    wait_line_index(bist_restart_line + 2);
    wait_mid_line();
    expect_line_number("after BIST");
    check(start_number[bist_restart_line + 1] == 0, "scenario: line numbering did not restart at 0 after BIST");

    phase("rst_test_n during a second BIST, started through Pause-IR and Pause-DR");
    wait_line_index(line_index + 6);
    start = cycle;
    bist_start_paused();
    wait_core(3000);
    test_reset_pulse(4);
    while (bist_pending && cycle - start < 10000)
      @(posedge clk_core);
    check(!bist_pending, "datapath did not restart after rst_test_n aborted the BIST");
    $display("  aborted BIST held the datapath for %0d cycles", bist_restart_cycle - bist_update_cycle);
    tap_reset();
    repeat (6) @(posedge clk_test);
    tap_read(I_MBIST_STATUS, 19, value);
    check(value[18:0] === 19'h0, $sformatf("MBIST_STATUS after an aborted BIST: 0x%05h, want 0", value[18:0]));
    for (; k < 56; k++)
      send(scene_virus(k, 0, 60));
    flush();
    check(bist_restarts == 2, $sformatf("%0d datapath restarts seen", bist_restarts));
    check_counters("after BIST");

    // Every macro must show its own stuck cell, so a macro that the BIST skips reads as a missing fail bit. The four
    // masks after the first give each macro its own pattern of fail bits.
    phase("BIST with one stuck cell in every macro, then in the macros of each bit of the macro number");
    bist_with_stuck_cells(16'hFFFF);
    bist_with_stuck_cells(16'hAAAA);
    bist_with_stuck_cells(16'hCCCC);
    bist_with_stuck_cells(16'hF0F0);
    bist_with_stuck_cells(16'hFF00);
    for (k = 0; k < 8; k++)
      send(scene_virus(k, 0, 60));
    flush();
    check(bist_restarts == 7, $sformatf("%0d datapath restarts seen", bist_restarts));
    check_counters("after the BIST runs with stuck cells");

    test_bist_with_test_clock_stopped();
    test_bist_abort_in_hold();
  endtask

  // Run a BIST with a stuck cell in each macro of the mask and hold MBIST_STATUS to the mask. The cells are freed when
  // the datapath restarts, because the March data they leave behind is never read as a line.
  task automatic bist_with_stuck_cells(input logic [15:0] macros);
    logic [63:0] value;
    logic [18:0] want = {macros, |macros, 1'b1, 1'b0};
    longint start = cycle;
    dpc_sram_fault::stuck = macros;
    bist_start();
    while (bist_pending && cycle - start < 60000)
      @(posedge clk_core);
    dpc_sram_fault::stuck = '0;
    check(!bist_pending, $sformatf("BIST with stuck cells in macros 0x%04h did not end within 60,000 cycles", macros));
    repeat (6) @(posedge clk_test);
    tap_read(I_MBIST_STATUS, 19, value);
    check(value[18:0] === want, $sformatf("MBIST_STATUS after a BIST with stuck cells in macros 0x%04h: 0x%05h, want 0x%05h",
                                          macros, value[18:0], want));
    $display("  stuck cells in macros 0x%04h: MBIST_STATUS 0x%05h", macros, value[18:0]);
  endtask

  // BIST with TCK stopped, and rst_test_n while the BIST waits for a patch

  task automatic stop_test_clock();
    test_clock_stop = 1;
    @(negedge clk_test);
  endtask

  task automatic run_test_clock();
    test_clock_stop = 0;
    @(posedge clk_test);
  endtask

  // Start a BIST and stop TCK low, right after the falling edge in Update-DR or after the rising edge into Run-Test/Idle,
  // so that the TAP sees no further edge while the BIST runs.
  task automatic bist_start_stopped(input bit in_update);
    logic [3:0] captured;
    bit tdo;
    if (!in_update) begin
      bist_start();
      stop_test_clock();
      return;
    end
    tap_instruction(I_MBIST_CTRL, captured);
    tap_step(1, 0, tdo);
    tap_step(0, 0, tdo);
    tap_step(0, 0, tdo);
    tap_step(1, 1, tdo);
    tap_step(1, 0, tdo);
    @(negedge clk_test);
    test_clock_stop = 1;
    bist_update_cycle = cycle;
    bist_pending = 1;
    bist_hold = 0;
    tap_tms = 0;
  endtask

  task automatic wait_bist_end(input string where);
    longint start = cycle;
    while (bist_pending && cycle - start < 60000)
      @(posedge clk_core);
    check(!bist_pending, $sformatf("%s: BIST did not end within 60,000 cycles", where));
  endtask

  task automatic expect_mbist_status(input logic [18:0] want, input string where);
    logic [63:0] value;
    tap_read(I_MBIST_STATUS, 19, value);
    check(value[18:0] === want, $sformatf("%s: MBIST_STATUS 0x%05h, want 0x%05h", where, value[18:0], want));
  endtask

  // After a core reset with no traffic: pix_tready high 6 cycles after the release and for 3,000 cycles more, STATUS[0]
  // low, so no BIST runs.
  task automatic expect_ready_without_bist(input string where);
    logic [31:0] register;
    bit fell = 0;
    wait_core(2);
    while (cycle < core_release_cycle + 8)
      @(posedge clk_core);
    check(pix_tready === 1'b1, $sformatf("%s: pix_tready low 6 cycles after rst_core_n was released", where));
    repeat (3000) begin
      @(posedge clk_core);
      if (pix_tready !== 1'b1)
        fell = 1;
    end
    check(!fell, $sformatf("%s: pix_tready fell after the release with no traffic", where));
    read_register(A_STATUS, register);
    check(register[0] === 1'b0, $sformatf("%s: STATUS reads 0x%08h after the release", where, register));
  endtask

  // Resets run: a BIST with TCK stopped, ended by itself or by rst_core_n, must not run again after a core reset.
  task automatic test_core_reset_with_test_clock_stopped();
    phase("rst_core_n after a BIST that TCK, stopped from Run-Test/Idle, did not see end");
    bist_start_stopped(0);
    wait_bist_end("BIST with TCK stopped");
    wait_core(1000);
    core_reset_pulse(8);
    expect_ready_without_bist("rst_core_n after a BIST with TCK stopped");
    run_test_clock();
    expect_mbist_status(19'h0, "after rst_core_n");
    core_reset_pulse(8);
    expect_ready_without_bist("rst_core_n again with TCK running");

    phase("rst_core_n during a BIST with TCK stopped in Update-DR");
    bist_start_stopped(1);
    wait_core(3000);
    core_reset_pulse(8);
    expect_ready_without_bist("rst_core_n during a BIST with TCK stopped");
    run_test_clock();
    expect_mbist_status(19'h0, "after rst_core_n stopped the BIST");
    core_reset_pulse(8);
    expect_ready_without_bist("rst_core_n after the stopped BIST with TCK running");
    send(line_with(900, 903));
    flush();
    check_counters("after core resets with TCK stopped");
  endtask

  // BIST run: a second start after a BIST during which TCK was stopped.
  task automatic test_bist_with_test_clock_stopped();
    phase("BIST with TCK stopped in Update-DR until after its end, then a second start");
    bist_start_stopped(1);
    wait_bist_end("BIST with TCK stopped");
    wait_core(200);
    run_test_clock();
    expect_mbist_status(19'h2, "after a BIST with TCK stopped");
    bist_start();
    wait_bist_end("second BIST after TCK was stopped");
    repeat (6) @(posedge clk_test);
    expect_mbist_status(19'h2, "after the second BIST");
    check(bist_restarts == 9, $sformatf("%0d datapath restarts seen", bist_restarts));
  endtask

  // BIST run: rst_test_n while the BIST waits for a patch that patch_tready holds on the output, either a while after
  // the start or in its first cycles. The datapath then restarts as after a BIST once the patch is out.
  task automatic bist_abort_in_hold(input bit at_once);
    longint limit;
    int k;
    for (k = 0; k < 30; k++)
      send(scene_virus(k, 0, 40));
    wait_line_index(line_index + 12);
    limit = cycle + 20000;
    while (!in_patch && cycle < limit)
      @(posedge clk_core);
    check(in_patch, "scenario: no patch on the output before the BIST start");
    sink_low_until = cycle + 900;
    bist_start();
    if (!at_once)
      wait_core(400);
    test_reset_pulse(4);
    $display("  rst_test_n released %0d cycles after Update-DR, patch_tready low until cycle %0d", cycle - bist_update_cycle,
             sink_low_until);
    limit = cycle + 3000;
    while (bist_pending && cycle < limit)
      @(posedge clk_core);
    check(!bist_pending, "datapath did not restart after rst_test_n in the BIST hold");
    check(bist_restart_cycle >= sink_low_until, $sformatf("datapath restarted in cycle %0d, before patch_tready rose in %0d",
                                                          bist_restart_cycle, sink_low_until));
    $display("  datapath restarted in cycle %0d", bist_restart_cycle);
    tap_reset();
    expect_mbist_status(19'h0, "after rst_test_n in the BIST hold");
    wait_line_index(bist_restart_line + 2);
    wait_mid_line();
    expect_line_number("after rst_test_n in the BIST hold");
    check(start_number[bist_restart_line + 1] == 0, "scenario: line numbering did not restart at 0");
    flush();
    check_counters("after rst_test_n in the BIST hold");
  endtask

  task automatic test_bist_abort_in_hold();
    phase("rst_test_n 400 cycles after a BIST start that waits for a patch under backpressure");
    bist_abort_in_hold(0);
    phase("rst_test_n in the first cycles of a BIST start that waits for a patch under backpressure");
    bist_abort_in_hold(1);
    check(bist_restarts == 11, $sformatf("%0d datapath restarts seen", bist_restarts));
  endtask

  // random regions, thresholds, gaps and backpressure

  task automatic test_random();
    blob_t blob [$];
    phase($sformatf("random regions with seed %0d, from a random first line number", seed));
    write_register(A_LINE_NUMBER, 16'(random_next()));
    source_gap_percent = 10;
    for (int k = 0; k < 90; k++) begin
      dpc_line line = scene_blank();
      blob_t keep [$];
      if (k < 80)
        repeat (random_range(0, 5)) begin
          blob_t fresh;
          fresh.x = random_range(0, 2047);
          fresh.width = random_range(1, 24);
          fresh.lines = random_range(1, 11);
          blob.push_back(fresh);
        end
      foreach (blob[i]) begin
        line.span(blob[i].x, blob[i].x + blob[i].width - 1, noise_level + 1, 255);
        blob[i].x += random_range(-3, 3);
        blob[i].width = random_range(1, 24);
        blob[i].lines--;
        if (blob[i].lines > 0)
          keep.push_back(blob[i]);
      end
      blob = keep;
      send(line);
      if (k % 10 == 5) begin
        wait_line_index(line_index + source_queue.size());
        wait_mid_line();
        write_register(A_THRESHOLD, (k % 20 == 5) ? 40 : 32);
      end
      if (k == 45) begin
        wait_line_index(line_index + source_queue.size());
        wait_mid_line();
        write_register(A_LINE_NUMBER, 16'(random_next()));
      end
      if (k == 30)
        sink_ready_percent = 70;
      if (k == 50)
        sink_ready_percent = 100;
      if (source_queue.size() > 3)
        wait_line_index(line_index + 1);
      if (k % 7 == 3)
        check_counter(random_range(0, COUNTERS - 1), "during random traffic", 1);
    end
    source_gap_percent = 0;
    write_register(A_THRESHOLD, 32);
    flush();
    check_counters("after random traffic");
  endtask

  // Main

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_errors=%d", max_errors));
    random_seed(seed);
    model = new(labels);
    clear_events();
    case (test_name)
      "axil": watchdog_us = 3000.0;
      "bist": watchdog_us = 4500.0;
      "resets": watchdog_us = 6000.0;
      default: watchdog_us = 2000.0;
    endcase
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    fork
      watchdog();
      feed_background();
    join_none
    $display("dpc_tb: test %s, seed %0d, clk_core period %0.3f ns", test_name, seed, period_ns);
    if (test_name == "resets")
      power_up(8, 4, 4);
    else
      power_up();
    begin
      logic [31:0] status;
      read_register(A_STATUS, status);
      labels = status[15:8] + 1;
      check(labels >= 96 && labels <= 192, $sformatf("STATUS reports LABELS = %0d, outside 96..192", labels));
      $display("STATUS reports LABELS = %0d", labels);
      model = new(labels);
    end
    case (test_name)
      "sustained": test_sustained();
      "virus": test_virus();
      "cluster": test_cluster();
      "drops": test_drops();
      "edges": test_edges();
      "wrap": test_wrap();
      "merge": test_merge();
      "axil": test_axil();
      "resets": test_resets();
      "bist": test_bist();
      "random": test_random();
      default: fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule


