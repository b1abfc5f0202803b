// Reference model check against hand-worked cases

`timescale 1ns/1ps

module dpc_model_check;
  import dpc_model_pkg::*;

  int errors = 0;
  int checks = 0;
  dpc_model model;
  dpc_batch sent [64];
  bit sent_valid [64];

  task automatic expect_equal(string what, longint got, longint want);
    checks++;
    if (got !== want) begin
      errors++;
      $display("ERROR %s: got %0d, want %0d", what, got, want);
    end
  endtask

  function automatic dpc_line line_of(int first, int last, int value);
    dpc_line line = new();
    line.span(first, last, value, value);
    return line;
  endfunction

  function automatic void add(dpc_line line, int first, int last, int value);
    line.span(first, last, value, value);
  endfunction

  // Feed a line and keep the batch that goes out in its line time.
  function automatic void feed(dpc_line line);
    dpc_batch ready = model.line_start(line, noise_level);
    if (model.ready_valid) begin
      sent[ready.seq] = ready;
      sent_valid[ready.seq] = 1;
    end
  endfunction

  function automatic void feed_blank(int lines);
    for (int i = 0; i < lines; i++)
      feed(scene_blank());
  endfunction

  bit found;

  function automatic dpc_patch find_patch(int seq, int cx, int cy);
    dpc_patch patch;
    found = 0;
    if (!sent_valid[seq])
      return patch;
    for (int i = 0; i < sent[seq].request.size(); i++)
      if (sent[seq].request[i].cx == cx && sent[seq].request[i].cy == cy) begin
        found = 1;
        return sent[seq].request[i];
      end
    return patch;
  endfunction

  task automatic expect_patch(string what, int seq, int cx, int cy, int count, int height, int peak);
    dpc_patch patch = find_patch(seq, cx, cy);
    checks++;
    if (!found) begin
      errors++;
      $display("ERROR %s: no patch at cx %0d cy %0d in batch %0d", what, cx, cy, seq);
      if (sent_valid[seq])
        for (int i = 0; i < sent[seq].request.size(); i++)
          $display("  batch %0d has %s", seq, sent[seq].request[i].describe());
      return;
    end
    expect_equal({what, " count"}, patch.count, count);
    expect_equal({what, " height"}, patch.height, height);
    if (peak >= 0)
      expect_equal({what, " peak"}, patch.peak, peak);
  endtask

  function automatic int batch_size(int seq);
    return sent_valid[seq] ? sent[seq].request.size() : 0;
  endfunction

  task automatic start_case(string name);
    $display("case %s", name);
    model = new(128);
    for (int i = 0; i < 64; i++)
      sent_valid[i] = 0;
  endtask

  initial begin
    dpc_line line;
    dpc_patch patch;
    noise_level = 0;

    // Merge loser: C5 must join the merged region, not the speck that a freed loser label would give it.
    start_case("merge loser");
    model.write_line_number(98);
    line = line_of(10, 12, 100);
    add(line, 23, 59, 100);
    feed(line);
    line = line_of(10, 12, 100);
    add(line, 20, 22, 100);
    add(line, 60, 62, 100);
    feed(line);
    line = line_of(10, 21, 100);
    add(line, 36, 36, 100);
    add(line, 60, 62, 100);
    add(line, 61, 61, 200);
    feed(line);
    feed_blank(8);
    expect_equal("merge loser batch size", batch_size(3), 2);
    expect_patch("merged region", 3, 34, 98, 64, 3, 200);
    expect_patch("speck", 3, 36, 100, 1, 1, 100);
    expect_equal("merge loser label peak", model.label_peak, 3);
    patch = find_patch(3, 34, 98);
    if (found) begin
      expect_equal("row 90 is before the first line", patch.data[0], 0);
      expect_equal("row 98 columns 26..33", patch.data[16], 64'h6464_6464_6464_6464);
      expect_equal("row 99 columns 26..33", patch.data[18], 0);
      expect_equal("row 100 columns 34..41", patch.data[21], 64'h0000_0000_0064_0000);
      expect_equal("merge loser stale rows", patch.stale_rows, 0);
    end

    // Eight lines give a patch, nine are oversized.
    start_case("8 and 9 lines");
    for (int k = 0; k < 9; k++) begin
      line = (k < 8) ? line_of(100, 102, 90) : line_of(0, -1, 0);
      add(line, 200, 202, 90);
      feed(line);
    end
    feed_blank(9);
    expect_patch("8-line region", 8, 101, 3, 24, 8, 90);
    expect_equal("8-line batch size", batch_size(8), 1);
    expect_equal("9-line batch size", batch_size(9), 0);
    expect_equal("oversized count", model.total[C_OVERSIZED], 1);

    // Nine lines only through a merge: J is linked to B (top 1) first, then merged with A (top 0).
    start_case("9 lines through a merge");
    for (int k = 0; k < 9; k++) begin
      line = new();
      if (k <= 7)
        add(line, 110, 112, 80);
      if (k >= 1 && k <= 6)
        add(line, 100, 102, 80);
      if (k == 7)
        add(line, 100, 105, 80);
      if (k == 8) begin
        add(line, 100, 101, 80);
        add(line, 104, 109, 80);
      end
      feed(line);
    end
    feed_blank(9);
    expect_equal("merged 9-line batch size", batch_size(9), 0);
    expect_equal("merged 9-line oversized", model.total[C_OVERSIZED], 1);

    start_case("8 lines through a merge");
    for (int k = 0; k < 9; k++) begin
      line = new();
      if (k >= 1 && k <= 7)
        add(line, 110, 112, 80);
      if (k >= 1 && k <= 6)
        add(line, 100, 102, 80);
      if (k == 7)
        add(line, 100, 105, 80);
      if (k == 8) begin
        add(line, 100, 101, 80);
        add(line, 104, 109, 80);
      end
      feed(line);
    end
    feed_blank(9);
    expect_patch("merged 8-line region", 9, 105, 4, 53, 8, 80);
    expect_equal("merged 8-line oversized", model.total[C_OVERSIZED], 0);

    // A merge with a region that started later moves its y sum to the older top.
    start_case("merge with a later top");
    for (int k = 0; k < 8; k++) begin
      line = line_of(0, -1, 0);
      if (k <= 6)
        add(line, 100, 101, 70);
      if (k >= 4 && k <= 6)
        add(line, 110, 140, 70);
      if (k == 7)
        add(line, 100, 140, 70);
      feed(line);
    end
    feed_blank(9);
    expect_patch("merge with a later top", 8, 121, 5, 148, 8, 70);

    // The 129th run is dropped, so the speck above it closes and the run below it starts a region.
    start_case("run 129");
    line = line_of(0, 256, 70);
    add(line, 300, 300, 70);
    feed(line);
    line = new();
    for (int i = 0; i < 128; i++)
      add(line, 2 * i, 2 * i, 70);
    add(line, 300, 300, 70);
    feed(line);
    feed(line_of(300, 300, 70));
    feed_blank(9);
    expect_equal("run 129 run drops", model.total[C_RUN_DROP], 1);
    expect_patch("speck above the dropped run", 1, 300, 0, 1, 1, 70);
    expect_patch("long region", 2, 127, 0, 385, 2, 70);
    expect_patch("run below the dropped run", 3, 300, 2, 1, 1, 70);
    expect_equal("run 129 label peak", model.label_peak, 2);

    // 128 labels in use, then one more region start.
    start_case("label exhaustion");
    line = new();
    for (int i = 0; i < 128; i++)
      add(line, 16 * i, 16 * i, 60);
    feed(line);
    line = line_of(8, 8, 60);
    for (int i = 1; i < 128; i++)
      add(line, 16 * i, 16 * i, 60);
    feed(line);
    line = line_of(8, 8, 60);
    for (int i = 1; i < 128; i++)
      add(line, 16 * i, 16 * i, 60);
    feed(line);
    feed_blank(9);
    expect_equal("label drops", model.total[C_LABEL_DROP], 1);
    expect_equal("exhaustion label peak", model.label_peak, 128);
    expect_patch("region freed in batch 1", 1, 0, 0, 1, 1, 60);
    expect_equal("closures of batch 3", sent_valid[3] ? sent[3].closures : -1, 128);
    expect_equal("requests of batch 3", sent_valid[3] ? sent[3].wanted : -1, 15);
    expect_equal("batch drops", model.total[C_BATCH_DROP], 113);

    // 16 closures in one batch
    start_case("closure 16");
    line = new();
    for (int i = 0; i < 16; i++)
      add(line, 100 * i + 5, 100 * i + 6, 50);
    feed(line);
    feed_blank(9);
    expect_equal("closure 16 requests", sent_valid[1] ? sent[1].wanted : -1, 15);
    expect_equal("closure 16 batch drops", model.total[C_BATCH_DROP], 1);

    // Regions across the 16-bit wrap of the line number
    start_case("wrap");
    model.write_line_number(65534);
    for (int k = 0; k < 4; k++) begin
      line = line_of(500, 502, 40);
      if (k >= 2)
        add(line, 600, 601, 40);
      feed(line);
    end
    feed_blank(9);
    expect_patch("region across the wrap", 4, 501, 65535, 12, 4, 40);
    expect_patch("region after the wrap", 4, 600, 0, 4, 2, 40);
    patch = find_patch(4, 501, 65535);
    if (found) begin
      expect_equal("wrap stale rows", patch.stale_rows, 0);
      expect_equal("row 65533 is before the first line", patch.data[12], 0);
      expect_equal("row 65534 columns 493..500", patch.data[14], 64'h2800_0000_0000_0000);
    end

    // Columns outside the image and rows before the first line are 0.
    start_case("edges");
    feed(line_of(0, 0, 50));
    feed_blank(2);
    feed(line_of(2045, 2047, 60));
    feed_blank(9);
    patch = find_patch(1, 0, 0);
    expect_patch("column 0", 1, 0, 0, 1, 1, 50);
    if (found) begin
      expect_equal("column 0 row -8", patch.data[0], 0);
      expect_equal("column 0 left half", patch.data[16], 0);
      expect_equal("column 0 right half", patch.data[17], 64'h32);
    end
    patch = find_patch(4, 2046, 3);
    expect_patch("column 2047", 4, 2046, 3, 3, 1, 60);
    if (found) begin
      expect_equal("column 2047 left half", patch.data[16], 64'h3C00_0000_0000_0000);
      expect_equal("column 2047 right half", patch.data[17], 64'h3C3C);
    end

    // A LINE_NUMBER jump leaves 8 rows outside the ring.
    start_case("stale rows");
    feed_blank(20);
    model.write_line_number(60);
    feed(line_of(700, 701, 90));
    feed_blank(9);
    patch = find_patch(21, 700, 60);
    expect_patch("region after the jump", 21, 700, 60, 2, 1, 90);
    if (found) begin
      expect_equal("stale rows after the jump", patch.stale_rows, 8);
      expect_equal("stale row 52", patch.data[0], 0);
      expect_equal("row 60", patch.data[17], 64'h5A5A);
    end

    // One run joining 128 regions
    start_case("comb and full line");
    feed(scene_comb(1792, 128, 0));
    feed(line_of(0, 2047, 77));
    feed_blank(9);
    expect_patch("joined comb", 2, 1076, 0, 2176, 2, -1);
    expect_equal("comb label peak", model.label_peak, 128);

    // Labels of the power virus: 90 for the zigzag pairs and 1 for the band
    start_case("virus labels");
    noise_level = 32;
    for (int k = 0; k < 40; k++) begin
      feed(scene_virus(k, 0, 31));
      checks++;
      if (model.last_runs > 128) begin
        errors++;
        $display("ERROR virus line %0d has %0d runs", k, model.last_runs);
      end
      if (k >= 6 && k <= 31 && (model.last_merges != 15 || model.last_runs != 128)) begin
        errors++;
        $display("ERROR virus line %0d: %0d runs, %0d merges", k, model.last_runs, model.last_merges);
      end
    end
    feed_blank(9);
    expect_equal("virus label peak", model.label_peak, 91);
    expect_equal("virus label drops", model.total[C_LABEL_DROP], 0);
    expect_equal("virus run drops", model.total[C_RUN_DROP], 0);
    expect_equal("virus oversized band", model.total[C_OVERSIZED], 1);
    for (int s = 5; s <= 33; s++)
      expect_equal($sformatf("virus batch %0d requests", s), batch_size(s), 15);
    model = new(96);
    for (int i = 0; i < 64; i++)
      sent_valid[i] = 0;
    for (int k = 0; k < 40; k++)
      feed(scene_virus(k, 0, 31));
    feed_blank(9);
    expect_equal("virus label drops at 96 labels", model.total[C_LABEL_DROP], 0);

    // Sustained load inside and outside the label envelope
    for (int height = 7; height <= 8; height++) begin
      start_case($sformatf("sustained height %0d", height));
      for (int k = 0; k < 30; k++)
        feed(scene_sustained(height, k, 0, 22));
      feed_blank(9);
      if (height == 7) begin
        expect_equal("sustained 7 label peak", model.label_peak, 120);
        expect_equal("sustained 7 label drops", model.total[C_LABEL_DROP], 0);
        for (int s = 7; s <= 29; s++) begin
          expect_equal($sformatf("sustained batch %0d requests", s), batch_size(s), 15);
          if (sent_valid[s])
            for (int i = 0; i < sent[s].request.size(); i++) begin
              checks++;
              if (sent[s].request[i].cx % 8 == 0 || sent[s].request[i].height != 7) begin
                errors++;
                $display("ERROR sustained batch %0d: %s", s, sent[s].request[i].describe());
              end
            end
        end
      end else begin
        expect_equal("sustained 8 label peak", model.label_peak, 128);
        checks++;
        if (model.total[C_LABEL_DROP] == 0) begin
          errors++;
          $display("ERROR sustained height 8 gives no label drop");
        end
        $display("  height 8: label drops %0d", model.total[C_LABEL_DROP]);
      end
    end

    // the same envelope at 96 labels: 5-line regions fit, 6-line regions do not
    for (int height = 5; height <= 6; height++) begin
      start_case($sformatf("sustained height %0d at 96 labels", height));
      model = new(96);
      for (int k = 0; k < 30; k++)
        feed(scene_sustained(height, k, 0, 22));
      feed_blank(9);
      expect_equal($sformatf("height %0d label peak at 96 labels", height), model.label_peak, (height == 5) ? 90 : 96);
      checks++;
      if ((model.total[C_LABEL_DROP] == 0) != (height == 5)) begin
        errors++;
        $display("ERROR height %0d at 96 labels: %0d label drops", height, model.total[C_LABEL_DROP]);
      end
    end

    $display("model check: %0d checks, %0d errors", checks, errors);
    if (errors == 0)
      $display("MODEL PASS");
    else
      $display("MODEL FAIL");
    $finish;
  end

endmodule
