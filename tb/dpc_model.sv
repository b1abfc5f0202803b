// Patch capture reference model

`timescale 1ns/1ps

package dpc_model_pkg;

  localparam int WIDTH = 2048;
  localparam int RUN_LIMIT = 128;
  localparam int BATCH_LIMIT = 15;
  localparam int MAX_HEIGHT = 8;
  localparam int HISTORY = 64;

  // counter numbers of the register map
  localparam int C_LINES = 0;
  localparam int C_PATCHES = 1;
  localparam int C_RUN_DROP = 2;
  localparam int C_LABEL_DROP = 3;
  localparam int C_BATCH_DROP = 4;
  localparam int C_OVERSIZED = 5;
  localparam int C_LATE = 6;
  localparam int C_STALE = 7;
  localparam int C_LINK_DROP = 8;
  localparam int C_PEAK = 9;
  localparam int COUNTERS = 10;

  // Deterministic generator, so that a run repeats exactly on every simulator and netlist.
  int unsigned random_state = 32'h1234_5678;

  function automatic void random_seed(int unsigned seed);
    random_state = seed ^ 32'h9E37_79B9;
    if (random_state == 0)
      random_state = 1;
    for (int i = 0; i < 8; i++)
      void'(random_next());
  endfunction

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low)
      return low;
    return low + int'(random_next() % (high - low + 1));
  endfunction

  class dpc_line;
    byte unsigned pixel [WIDTH];
    // Beats sent. A line that ends early never sets the pixels after its last beat.
    int beats;

    function new();
      for (int x = 0; x < WIDTH; x++)
        pixel[x] = 0;
      beats = WIDTH / 8;
    endfunction

    function bit written(int x);
      return x < 8 * beats;
    endfunction

    function logic [63:0] beat(int k);
      logic [63:0] value;
      for (int i = 0; i < 8; i++)
        value[8*i +: 8] = pixel[8*k + i];
      return value;
    endfunction

    // fill with values at or below a level
    function void noise(int level);
      for (int x = 0; x < WIDTH; x++)
        pixel[x] = byte'(random_range(0, level));
    endfunction

    // set a span to values in [low, high]
    function void span(int first, int last, int low, int high);
      for (int x = first; x <= last; x++)
        if (x >= 0 && x < WIDTH)
          pixel[x] = byte'(random_range(low, high));
    endfunction

    function void copy_from(dpc_line other);
      for (int x = 0; x < WIDTH; x++)
        pixel[x] = other.pixel[x];
      beats = other.beats;
    endfunction
  endclass

  class dpc_patch;
    int cx;
    int cy;
    int count;
    int peak;
    int height;
    logic [63:0] header;
    logic [63:0] data [32];
    // Bits that the port interface specifies. The columns that a short line never wrote are left out.
    logic [63:0] care [32];
    int stale_rows;
    bit filled;
    bit sent;

    function void make_header();
      header = 64'h0;
      header[10:0] = cx[10:0];
      header[31:16] = cy[15:0];
      header[46:32] = count[14:0];
      header[55:48] = peak[7:0];
      header[59:56] = height[3:0];
    endfunction

    function string describe();
      return $sformatf("cx %0d cy %0d count %0d peak %0d height %0d", cx, cy, count, peak, height);
    endfunction
  endclass

  class dpc_batch;
    int seq;
    int line_number;
    dpc_patch request [$];
    int closures;
    int wanted;
    int presented;
    int completed;
    bit finished;

    function int unsent();
      return wanted - presented;
    endfunction
  endclass

  // Decode a header beat for messages.
  function automatic string header_text(logic [63:0] header);
    return $sformatf("cx %0d cy %0d count %0d peak %0d height %0d (0x%016h)", header[10:0], header[31:16],
                     header[46:32], header[55:48], header[59:56], header);
  endfunction

  typedef struct packed {
    int start;
    int stop;
    int peak;
    int region;
  } run_t;

  typedef struct packed {
    int parent;
    longint count;
    longint xsum;
    longint ysum;
    int top;
    int top_line;
    int bottom;
    int peak;
  } region_t;

  class dpc_model;
    int labels;

    // lines since the last reset or BIST, by start index
    int seq;
    int line_now;
    int line_next;
    dpc_line history_line [HISTORY];
    int history_number [HISTORY];

    // linking state
    run_t previous [$];
    region_t region [$];
    int in_use;
    int held_previous;
    int held_now;
    int label_peak;

    // Batches by the start index of their line. Class handles are never compared with null, because Verilator 5.046
    // can drop such a compare from a condition.
    dpc_batch batch [HISTORY];
    bit batch_valid [HISTORY];
    bit ready_valid;

    // events of each line start: counter increments that the block makes for that line
    longint line_events [HISTORY][COUNTERS];
    longint total [COUNTERS];

    // figures of the last linked line, for scenario checks
    int last_runs;
    int last_merges;
    int last_new;

    function new(int labels_in = 128);
      labels = labels_in;
      for (int i = 0; i < COUNTERS; i++)
        total[i] = 0;
      restart(0);
    endfunction

    // Clear the datapath as a core reset or a BIST does. Counters go only with a core reset.
    function void restart(bit keep_counters);
      seq = -1;
      line_now = 0;
      line_next = 0;
      previous.delete();
      region.delete();
      in_use = 0;
      held_previous = 0;
      held_now = 0;
      for (int i = 0; i < HISTORY; i++) begin
        history_number[i] = -1;
        batch_valid[i] = 0;
        for (int n = 0; n < COUNTERS; n++)
          line_events[i][n] = 0;
      end
      if (!keep_counters) begin
        label_peak = 0;
        for (int n = 0; n < COUNTERS; n++)
          total[n] = 0;
      end
    endfunction

    function void write_line_number(int value);
      line_next = value & 16'hFFFF;
    endfunction

    // Follow a line number that the block was free to choose for the current line.
    function void renumber(int value);
      line_now = value & 16'hFFFF;
      line_next = (line_now + 1) & 16'hFFFF;
      if (seq >= 0)
        history_number[seq % HISTORY] = line_now;
    endfunction

    function void clear_peak();
      label_peak = in_use;
    endfunction

    function int find(int r);
      int root = r;
      while (region[root].parent != root)
        root = region[root].parent;
      while (region[r].parent != root) begin
        int next = region[r].parent;
        region[r].parent = root;
        r = next;
      end
      return root;
    endfunction

    function int new_region(int line_seq);
      region_t fresh;
      fresh.parent = region.size();
      fresh.count = 0;
      fresh.xsum = 0;
      fresh.ysum = 0;
      fresh.top = line_seq;
      fresh.top_line = line_now;
      fresh.bottom = line_seq;
      fresh.peak = 0;
      region.push_back(fresh);
      return fresh.parent;
    endfunction

    function int merge(int a, int b);
      int top;
      if (region[b].top < region[a].top) begin
        top = region[b].top;
        region[a].ysum += region[a].count * (region[a].top - top);
        region[a].top = top;
        region[a].top_line = region[b].top_line;
      end else begin
        top = region[a].top;
        region[b].ysum += region[b].count * (region[b].top - top);
      end
      region[a].count += region[b].count;
      region[a].xsum += region[b].xsum;
      region[a].ysum += region[b].ysum;
      if (region[b].peak > region[a].peak)
        region[a].peak = region[b].peak;
      region[b].parent = a;
      return a;
    endfunction

    function void add_run(int r, run_t run, int line_seq);
      longint length = run.stop - run.start + 1;
      region[r].count += length;
      region[r].xsum += (run.start + run.stop) * length / 2;
      region[r].ysum += length * (line_seq - region[r].top);
      region[r].bottom = line_seq;
      if (run.peak > region[r].peak)
        region[r].peak = run.peak;
    endfunction

    // Runs of a line at a threshold, in x order, before the run limit.
    function void find_runs(dpc_line line, int threshold, ref run_t runs [$]);
      int start = -1;
      int peak = 0;
      runs.delete();
      for (int x = 0; x <= WIDTH; x++) begin
        bit set = (x < WIDTH) && line.written(x) && (int'(line.pixel[x]) > threshold);
        if (set) begin
          if (start < 0) begin
            start = x;
            peak = 0;
          end
          if (int'(line.pixel[x]) > peak)
            peak = line.pixel[x];
        end else if (start >= 0) begin
          run_t run;
          run.start = start;
          run.stop = x - 1;
          run.peak = peak;
          run.region = -1;
          runs.push_back(run);
          start = -1;
        end
      end
    endfunction

    function void count_event(int n, longint amount);
      line_events[seq % HISTORY][n] += amount;
      total[n] += amount;
    endfunction

    // Link one line and close its batch.
    function void link(ref run_t runs [$]);
      run_t kept [$];
      bit continued [];
      dpc_batch closing;
      int first = 0;
      int closed = 0;
      held_now = 0;
      last_merges = 0;
      last_new = 0;
      last_runs = runs.size();

      if (runs.size() > RUN_LIMIT)
        count_event(C_RUN_DROP, runs.size() - RUN_LIMIT);

      for (int i = 0; i < runs.size() && i < RUN_LIMIT; i++) begin
        run_t run = runs[i];
        int root = -1;
        while (first < previous.size() && previous[first].stop + 1 < run.start)
          first++;
        for (int p = first; p < previous.size() && previous[p].start <= run.stop + 1; p++) begin
          int r = find(previous[p].region);
          if (root < 0)
            root = r;
          else if (r != root) begin
            root = merge(root, r);
            held_now++;
            last_merges++;
          end
        end
        if (root < 0) begin
          if (in_use >= labels) begin
            count_event(C_LABEL_DROP, 1);
            continue;
          end
          root = new_region(seq);
          in_use++;
          last_new++;
        end
        add_run(root, run, seq);
        run.region = root;
        kept.push_back(run);
      end
      if (in_use > label_peak) begin
        count_event(C_PEAK, in_use - label_peak);
        label_peak = in_use;
      end

      // closures: regions seen on the line above that got no run here
      continued = new[region.size()];
      foreach (kept[i])
        continued[find(kept[i].region)] = 1;
      closing = new();
      closing.seq = seq;
      closing.line_number = line_now;
      closing.closures = 0;
      foreach (previous[p]) begin
        int r = find(previous[p].region);
        if (!continued[r]) begin
          int height = region[r].bottom - region[r].top + 1;
          continued[r] = 1;
          closed++;
          if (height > MAX_HEIGHT)
            count_event(C_OVERSIZED, 1);
          else begin
            dpc_patch patch = new();
            patch.count = int'(region[r].count);
            patch.cx = int'(region[r].xsum / region[r].count);
            patch.cy = (region[r].top_line + int'(region[r].ysum / region[r].count)) & 16'hFFFF;
            patch.peak = region[r].peak;
            patch.height = height;
            patch.make_header();
            closing.request.push_back(patch);
            closing.closures++;
          end
        end
      end
      if (closing.closures > BATCH_LIMIT) begin
        count_event(C_BATCH_DROP, closing.closures - BATCH_LIMIT);
        closing.wanted = BATCH_LIMIT;
      end else
        closing.wanted = closing.closures;
      batch[seq % HISTORY] = closing;
      batch_valid[seq % HISTORY] = 1;

      in_use -= held_previous;
      held_previous = held_now;
      in_use -= closed;
      previous = kept;
    endfunction

    // Take one row of a patch of batch line_seq from the ring.
    function int row_source(int line_seq, int row, output int stale);
      int number = history_number[line_seq % HISTORY];
      int d = (row - number) & 16'hFFFF;
      int source;
      stale = 0;
      if (d >= 32768)
        d -= 65536;
      if (d < -16 || d > 6) begin
        stale = 1;
        return -1;
      end
      source = line_seq + d;
      if (source < 0)
        return -1;
      if (history_number[source % HISTORY] != row) begin
        stale = 1;
        return -1;
      end
      return source;
    endfunction

    function void fill(dpc_patch patch, int line_seq);
      patch.stale_rows = 0;
      for (int r = 0; r < 16; r++) begin
        int row = (patch.cy - 8 + r) & 16'hFFFF;
        int stale;
        int source = row_source(line_seq, row, stale);
        patch.stale_rows += stale;
        for (int h = 0; h < 2; h++) begin
          logic [63:0] value = 64'h0;
          logic [63:0] care = '1;
          for (int j = 0; j < 8; j++) begin
            int x = patch.cx - 8 + 8*h + j;
            if (source >= 0 && x >= 0 && x < WIDTH) begin
              value[8*j +: 8] = history_line[source % HISTORY].pixel[x];
              if (!history_line[source % HISTORY].written(x))
                care[8*j +: 8] = 8'h00;
            end
          end
          patch.data[2*r + h] = value;
          patch.care[2*r + h] = care;
        end
      end
      patch.filled = 1;
    endfunction

    // A line start: store, extract and link the line, and return the batch that goes out in this line time.
    function dpc_batch line_start(dpc_line line, int threshold);
      run_t runs [$];
      dpc_batch ready;
      seq++;
      line_now = line_next;
      line_next = (line_now + 1) & 16'hFFFF;
      for (int n = 0; n < COUNTERS; n++)
        line_events[seq % HISTORY][n] = 0;
      count_event(C_LINES, 1);
      history_line[seq % HISTORY] = line;
      history_number[seq % HISTORY] = line_now;
      batch_valid[seq % HISTORY] = 0;

      find_runs(line, threshold, runs);
      link(runs);

      ready_valid = 0;
      if (seq < 7 || !batch_valid[(seq - 7) % HISTORY])
        return ready;
      ready_valid = 1;
      ready = batch[(seq - 7) % HISTORY];
      for (int i = 0; i < ready.request.size(); i++)
        fill(ready.request[i], seq - 7);
      return ready;
    endfunction

    // Requests of batches that still wait for their line time.
    function int waiting_requests();
      int n = 0;
      for (int s = seq - 6; s <= seq; s++)
        if (s >= 0 && batch_valid[s % HISTORY])
          n += batch[s % HISTORY].wanted;
      return n;
    endfunction
  endclass

  // Workload images shared by the testbench and the model check
  int noise_level = 32;

  function automatic int scene_mix(int a, int b, int c);
    int unsigned h = a * 32'h9E37_79B1 ^ b * 32'h85EB_CA77 ^ c * 32'hC2B2_AE3D;
    h ^= h >> 15;
    h *= 32'h2C1B_3C6D;
    h ^= h >> 12;
    return int'(h & 32'h7FFF_FFFF);
  endfunction

  function automatic dpc_line scene_blank();
    dpc_line line = new();
    line.noise(noise_level);
    return line;
  endfunction

  // One row of a sustained region: a bar of 2 to 4 pixels that wanders by one column.
  function automatic void scene_bar_row(int lane, int start, int row, output int first, output int last);
    int offset = scene_mix(lane, start, row) % 2;
    int width = 2 + scene_mix(start, row, lane) % 3;
    first = offset;
    last = offset + width - 1;
  endfunction

  // Shift that keeps the centroid off a multiple of 8, so that every patch row spans 3 words.
  function automatic int scene_bar_shift(int lane, int start, int height, int base);
    longint xsum = 0;
    longint count = 0;
    for (int row = 0; row < height; row++) begin
      int first;
      int last;
      scene_bar_row(lane, start, row, first, last);
      for (int x = base + first; x <= base + last; x++) begin
        xsum += x;
        count++;
      end
    end
    return ((xsum / count) % 8 == 0) ? 1 : 0;
  endfunction

  // Sustained load: 15 regions of the given height start on every line, one lane in 15*(height+1).
  function automatic dpc_line scene_sustained(int height, int k, int first_start, int last_start);
    dpc_line line = scene_blank();
    int lanes = 15 * (height + 1);
    int spacing = WIDTH / lanes;
    for (int lane = 0; lane < lanes; lane++) begin
      int phase = lane % (height + 1);
      int row = ((k - phase) % (height + 1) + (height + 1)) % (height + 1);
      int start = k - row;
      int base = lane * spacing + 2;
      if (row < height && start >= first_start && start <= last_start) begin
        int first;
        int last;
        int shift = scene_bar_shift(lane, start, height, base);
        scene_bar_row(lane, start, row, first, last);
        line.span(base + first + shift, base + last + shift, noise_level + 1, 255);
      end
    end
    return line;
  endfunction

  // Power virus: 15 zigzag pairs start and 15 merge on every line, beside a zigzag band of 68 one-pixel runs that
  // stays one region. That is 128 runs a line and 91 labels, inside LABELS = 96.
  function automatic dpc_line scene_virus(int k, int first_start, int last_start);
    dpc_line line = scene_blank();
    if (k >= first_start && k <= last_start + 2)
      for (int i = 0; i < 68; i++)
        line.span(1900 + 2 * i + k % 2, 1900 + 2 * i + k % 2, noise_level + 1, 255);
    for (int lane = 0; lane < 45; lane++) begin
      int phase = lane % 3;
      int row = ((k - phase) % 3 + 3) % 3;
      int start = k - row;
      int base = lane * 24 + 1 + lane % 5;
      if (row < 2 && start >= first_start + 3 && start <= last_start) begin
        line.span(base + row, base + row, noise_level + 1, 255);
        line.span(base + row + 2, base + row + 2, noise_level + 1, 255);
      end
    end
    return line;
  endfunction

  // 15 two-pixel specks on a line, placed apart from those of the lines next to it
  function automatic dpc_line scene_specks(int k, int count, int limit);
    dpc_line line = scene_blank();
    for (int i = 0; i < count; i++) begin
      int x = 16 + (limit - 120) / count * i + 37 * (((k % 3) + 3) % 3);
      if (x % 8 == 0)
        x++;
      line.span(x, x + 1, noise_level + 1, 255);
    end
    return line;
  endfunction

  // one-pixel runs on every other column of a band, starting at an even or odd column
  function automatic dpc_line scene_comb(int first, int runs, int odd);
    dpc_line line = scene_blank();
    for (int i = 0; i < runs; i++)
      line.span(first + odd + 2 * i, first + odd + 2 * i, noise_level + 1, 255);
    return line;
  endfunction

  // one long run and 127 one-pixel runs in the last 256 columns, shifted by one on odd lines
  function automatic dpc_line scene_long_comb(int k);
    dpc_line line = scene_comb(1792, 127, k % 2);
    line.span(k % 2, 1790 + k % 2, noise_level + 1, 255);
    return line;
  endfunction

endpackage
