  // a capture restart while the first epoch chunk is replayed, and a strobe that it lets in at once

  logic [63:0] spacing_beats[$];

  task automatic collect_stream();
    forever begin
      @(posedge clk);
      if (rst_n && meas_valid && meas_ready) begin
        spacing_beats.push_back(meas_data);
      end
    end
  endtask

  task automatic run_epoch_spacing();
    logic [31:0] value;
    logic [63:0] beat;
    int first_tag;
    int second_tag;
    int set_size;
    int last_chunk;
    int tag;
    int position;
    int mismatches;
    int tags[$];
    int counts[$];
    int found;

    meas_mode = STREAM_FREE;
    status_reads = 1'b0;
    first_tag = records[0][31:0];
    set_size = epoch_end[0];
    second_tag = first_tag + trk_pkg::UPDATE_DELAY_CHUNKS + 1;
    last_chunk = second_tag + trk_pkg::UPDATE_DELAY_CHUNKS + 2;
    fork
      collect_stream();
    join_none
    start_case(1'b1);

    // both writes and the strobe fall between the headers of the first epoch chunk and the next
    wait_bursts(first_tag + 1);
    write_capture(1'b0);
    write_capture(1'b1);
    wait (launched % 256 >= 64);
    if (launched / 256 != first_tag + 1) begin
      fail($sformatf("the strobe at sample %0d comes after the header of chunk %0d", launched, first_tag + 1));
    end
    predict_strobe(launched);
    strobes_requested++;

    // the strobe waits for the loop updates of the first epoch, sent after chunk first_tag + 8
    wait_bursts(first_tag + 3);
    read_register(EPOCH_TAG, value);
    if (value != first_tag) begin
      fail($sformatf("EPOCH_TAG reads %0d two chunks after epoch chunk %0d, before its loop updates were sent", value,
                     first_tag));
    end

    wait (spacing_beats.size() >= 18 * set_size || bursts >= last_chunk);
    repeat (200) @(negedge clk);

    // records grouped by epoch in arrival order, the first epoch bit for bit against the case
    mismatches = 0;
    for (int r = 0; r < spacing_beats.size() / 9; r++) begin
      beat = spacing_beats[9 * r];
      tag = beat[31:0];
      if (tags.size() == 0 || tags[tags.size() - 1] != tag) begin
        tags.push_back(tag);
        counts.push_back(0);
      end
      position = counts[counts.size() - 1];
      counts[counts.size() - 1] = position + 1;
      if (position >= set_size) begin
        continue;
      end
      if (beat[59:55] != records[9 * position][59:55]) begin
        fail($sformatf("record %0d of epoch chunk %0d is of channel %0d, expected %0d", position, tag, beat[59:55],
                       records[9 * position][59:55]));
      end
      if (tag == first_tag) begin
        records_done++;
        for (int b = 0; b < 9; b++) begin
          if (spacing_beats[9 * r + b] !== records[9 * position + b]) begin
            if (mismatches == 0) begin
              fail($sformatf("epoch chunk %0d record %0d beat %0d is 0x%016h, expected 0x%016h", tag, position, b,
                             spacing_beats[9 * r + b], records[9 * position + b]));
            end
            mismatches++;
          end
        end
      end else if (tag == second_tag) begin
        if (beat[39:32] != trk_pkg::UPDATE_DELAY_CHUNKS + 1 || (beat[46:40] & 7'h4F) != 7'h42) begin
          fail($sformatf("epoch chunk %0d record %0d has length %0d and flags 0x%02h, expected %0d, short, skipped",
                         tag, position, beat[39:32], beat[46:40], trk_pkg::UPDATE_DELAY_CHUNKS + 1));
        end
      end
    end
    if (mismatches > 1) begin
      fail($sformatf("%0d beats of epoch chunk %0d differ from the case", mismatches, first_tag));
    end

    // no two epoch chunks closer than the release of the earlier one's loop updates
    for (int e = 1; e < tags.size(); e++) begin
      if (tags[e] - tags[e - 1] < trk_pkg::UPDATE_DELAY_CHUNKS + 1) begin
        fail($sformatf("epoch chunk %0d follows epoch chunk %0d by %0d chunks", tags[e], tags[e - 1],
                       tags[e] - tags[e - 1]));
      end
    end

    // every epoch gets its records, and no other epoch has any
    foreach (tags[e]) begin
      if (tags[e] != first_tag && tags[e] != second_tag) begin
        fail($sformatf("%0d records of epoch chunk %0d, where only chunks %0d and %0d are epoch chunks", counts[e],
                       tags[e], first_tag, second_tag));
      end
    end
    for (int k = 0; k < 2; k++) begin
      tag = (k == 0) ? first_tag : second_tag;
      found = 0;
      foreach (tags[e]) begin
        if (tags[e] == tag) begin
          found += counts[e];
        end
      end
      if (found != set_size) begin
        fail($sformatf("epoch chunk %0d has %0d of its %0d records", tag, found, set_size));
      end
    end
    foreach (tags[e]) begin
      $display("epoch chunk %0d: %0d records", tags[e], counts[e]);
    end

    expect_register(EARLY_COUNT, strobes_early, 32'hFFFF, "EARLY_COUNT");
    expect_register(EPOCH_TAG, second_tag, 32'hFFFFFFFF, "EPOCH_TAG");
    check_interrupts((5'd1 << IRQ_EPOCH) | (5'd1 << IRQ_GAP),
                     (5'd1 << IRQ_EARLY) | (5'd1 << IRQ_FORCED) | (5'd1 << IRQ_DROP));
  endtask
