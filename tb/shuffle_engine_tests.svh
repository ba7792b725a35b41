// Runs of the shuffle engine bench, one task for each +test name

    // Overlapping strips at full rate
    task automatic test_workload();
      int width;
      int height;
      int strips;
      int first_row;
      int last_row;
      bit [1:0] flags [6];
      real per_column;
      cycle_limit = 40000;
      width = 30;
      height = 4;
      strips = 6;
      flags = '{2'b01, 2'b10, 2'b00, 2'b11, 2'b01, 2'b10};
      send_random_load(3);
      for (int s = 0; s < strips; s++) begin
        send_strip(width, height, flags[s][0], flags[s][1], 3);
      end
      wait_outputs();

      // Rows 0 and 1 are left out, since the pipeline is still filling.
      first_row = 2;
      last_row = strips * height - 1;
      if (row_start_cycles.size() != strips * height) begin
        fail($sformatf("%0d output rows seen, expected %0d", row_start_cycles.size(), strips * height));
      end
      per_column = real'(row_start_cycles[last_row] - row_start_cycles[first_row]) / real'((last_row - first_row) * (width + 2));
      $display("FIGURE cycles_per_pixel %.2f", per_column);
    endtask

    // Identity weights
    // With these, branch output 4o + g equals input channel 64 + 16g + o, or 0 where that is negative.
    function automatic void identity_unit_words(output beat_t words [LOAD_BEATS]);
      beat_t word;
      for (int tile = 0; tile < TILES; tile++) begin
        for (int w = 0; w < 8; w++) begin
          word = '0;
          word[8 * (2 * w) +: 8] = 8'd1;
          word[8 * (16 + 2 * w + 1) +: 8] = 8'd1;
          words[24 * tile + w] = word;
          words[24 * tile + 16 + w] = word;
          word = '0;
          word[8 * 4 +: 8] = 8'd1;
          word[8 * 13 +: 8] = 8'd1;
          for (int field = 18; field < 30; field += 2) begin
            word[8 * field +: 8] = 8'd1;
          end
          words[24 * tile + 8 + w] = word;
        end
      end
    endfunction

    // Single first-stage output probe
    function automatic void probe_unit_words(input int group, input int output_channel, input int value,
                                             output beat_t words [LOAD_BEATS]);
      identity_unit_words(words);
      for (int tile = 0; tile < TILES; tile++) begin
        for (int w = 0; w < 8; w++) begin
          words[24 * tile + w] = '0;
          words[24 * tile + 8 + w][8 * 22 +: 32] = '0;
        end
      end
      words[24 * group + 8 + output_channel / 2][8 * (23 + 2 * (output_channel % 2)) +: 8] = 8'(value);
    endfunction

    // Distinct requantization per channel
    function automatic void distinct_unit_words(output beat_t words [LOAD_BEATS]);
      int start;
      int channel;
      usable_unit_words(words);
      for (int tile = 0; tile < TILES; tile++) begin
        for (int stage = 0; stage < 3; stage++) begin
          start = stimulus.below(192);
          for (int w = 0; w < 8; w++) begin
            for (int half = 0; half < 2; half++) begin
              channel = 2 * w + half;
              words[24 * tile + 8 + w][8 * (18 + 4 * stage + 2 * half) +: 8] = 8'(64 + (start + 37 * channel + 50 * stage) % 192);
              words[24 * tile + 8 + w][8 * (19 + 4 * stage + 2 * half) +: 8] = 8'(-32 + (start + 5 * channel + 21 * stage) % 64);
            end
            words[24 * tile + 8 + w][240 +: 15] = {5'(12 + (w + 3 * tile + 2) % 8), 5'(11 + (w + 3 * tile + 1) % 8),
                                                     5'(12 + (w + 3 * tile) % 8)};
          end
        end
      end
    endfunction

    // One branch channel per group
    task automatic queue_one_hot_strip(input int width, input int height, input bit left_edge, input bit right_edge,
                                       input int unit);
      pixel_t pixels [];
      pixel_t outputs [];
      pixel_t none [];
      int strip;
      strip = strips_queued;
      strips_queued++;
      pixels = new[height * (width + 2)];
      foreach (pixels[i]) begin
        pixels[i] = stimulus.pixel();
        pixels[i][1023:512] = '0;
        for (int group = 0; group < TILES; group++) begin
          pixels[i][8 * (64 + 16 * group + stimulus.below(16)) +: 8] = 8'(stimulus.between(1, 127));
        end
      end
      weights[unit].run_strip(pixels, width, height, left_edge, right_edge, outputs);
      queue_pixels(pixels, width, height, strip);
      queue_expected(outputs, none, 0, width, height, strip);
      last_strip = strip;
    endtask

    // Channel shuffle, width 1
    task automatic test_shuffle();
      beat_t words [LOAD_BEATS];
      int probes [3][2];
      cycle_limit = 40000;
      probes = '{'{1, 0}, '{3, 15}, '{2, 5}};

      identity_unit_words(words);
      send_load(0, words);
      for (int p = 0; p < 3; p++) begin
        probe_unit_words(probes[p][0], probes[p][1], 40 + 20 * p, words);
        send_load(p + 1, words);
      end
      for (int unit = 4; unit < UNITS; unit++) begin
        distinct_unit_words(words);
        send_load(unit, words);
      end

      set_strip(1, 0, 0, 0);
      queue_one_hot_strip(1, 2, 0, 0, 0);
      set_strip(1, 1, 1, 0);
      queue_one_hot_strip(1, 1, 1, 1, 0);
      for (int unit = 1; unit < UNITS; unit++) begin
        send_strip(1, 2, 1'(unit), 1'(unit / 4), unit);
        set_strip(1, 1'(unit / 2), 1'(unit), unit);
        queue_one_hot_strip(1, 1, 1'(unit / 2), 1'(unit), unit);
      end
      send_strip(1, 3, 1, 0, 6);
    endtask

    // Idle input, then widest strips
    task automatic test_idle_end();
      cycle_limit = 30000;
      send_random_load(5);
      send_strip(7, 3, 1, 0, 5);
      waiting_for = "the strip's input beats";
      while (input_queue.size() > 0) begin
        tick();
      end
      wait_outputs(4000);
      send_strip(254, 2, 0, 1, 5);
      send_strip(254, 1, 1, 1, 5);
    endtask

    // Changing widths and units
    task automatic test_widths();
      cycle_limit = 60000;
      send_random_load(1);
      send_random_load(6);
      send_strip(254, 2, 1, 0, 1);
      send_strip(92, 2, 0, 0, 1);
      send_strip(92, 2, 0, 1, 6);
      send_strip(200, 2, 1, 1, 6);
      send_strip(1, 3, 0, 0, 1);
      send_strip(254, 1, 0, 0, 6);
      wait_outputs();

      // Gaps and stalls at row ends
      // A gap before each row's first pixel moves it past the slot where the row would start, so a
      // padding row may run before the next strip. The output then stalls after each row's last beat.
      for (int gap = 0; gap < 4; gap++) begin
        row_gap_cycles = 5 + 11 * gap;
        row_end_stall = 3 + 17 * gap;
        send_strip(1, 3, gap[0], gap[1], gap < 2 ? 1 : 6);
        send_strip(1, 2, gap[0], gap[1], gap < 2 ? 1 : 6);
        send_strip(4, 2, gap[1], gap[0], 6);
      end
      send_strip(254, 1, 1, 1, 1);
      wait_outputs();
      row_gap_cycles = 0;
      row_end_stall = 0;
    endtask

    // Gaps, stalls and sideband noise
    task automatic test_stalls();
      int widths [8];
      int unit;
      cycle_limit = 150000;
      widths = '{1, 2, 5, 17, 40, 64, 130, 254};
      input_gap_percent = 35;
      sideband_noise = 1;
      ready_mode = READY_RANDOM;
      ready_percent = 65;
      stall_permille = 3;
      stall_shortest = 40;
      stall_longest = 400;
      send_random_load(0);
      send_random_load(4);
      for (int s = 0; s < 24; s++) begin
        if (s % 8 == 7) begin
          send_random_load(s % 16 == 7 ? 4 : 0);
        end
        unit = stimulus.chance(50) ? 0 : 4;
        send_strip(widths[stimulus.below(8)], stimulus.between(1, 4), 1'(stimulus.below(2)), 1'(stimulus.below(2)), unit);
      end
      wait_outputs(60000);
    endtask

    // Load order and mid-strip writes
    task automatic test_load_order();
      int held_strip;
      int strip;
      int load;
      int held;
      int taken;
      cycle_limit = 40000;
      send_random_load(2);
      send_strip(20, 3, 1, 0, 2);
      held_strip = last_strip;

      // Hold the last two outputs
      ready_mode = READY_BUDGET;
      ready_budget = strip_beats_left[held_strip] - 8;
      load = loads_queued;
      send_random_load(2);
      send_strip(20, 2, 1, 0, 2);
      held = 0;
      waiting_for = "the held output of the strip before the load";
      while (strip_beats_left[held_strip] > 8 || held < 300) begin
        if (strip_beats_left[held_strip] == 8) begin
          held++;
        end
        tick();
      end
      // Only the input buffer's 12 beats of the load may be taken while the strip before it waits.
      if (load_beats_taken.exists(load) && load_beats_taken[load] > LOAD_BEATS_BUFFERED) begin
        fail($sformatf("%0d beats of the weight load were taken with %0d output beats of the strip before it waiting",
                       load_beats_taken[load], strip_beats_left[held_strip]));
      end
      ready_mode = READY_ALWAYS;
      wait_outputs();

      // Mid-strip settings write
      send_strip(16, 4, 1, 0, 2);
      strip = last_strip;
      wait_strip_started(strip);
      write_register(STRIP_WIDTH, 9);
      write_register(STRIP_CTRL, control_value(0, 1, 2));
      if (strip_beats_left[strip] == 0 || input_queue.size() == 0) begin
        fail("bench error: the settings were not written in the middle of the strip");
      end
      wait_cycles(SETTINGS_LEAD_CYCLES);
      queue_strip(9, 2, 0, 1, 2, strip);
      send_random_load(5);
      send_strip(9, 2, 1, 1, 5);
      wait_outputs();

      // One-pixel strip held in front of a load
      // Such a strip reserves its only output with its last padding slot, so in the slot before that the output
      // side is idle and only the branch's drain keeps the load back.
      wait_cycles(100);
      ready_mode = READY_BUDGET;
      ready_budget = 0;
      send_strip(1, 1, 0, 1, 5);
      held_strip = last_strip;
      load = loads_queued;
      send_random_load(5);
      waiting_for = "the first beat of the one-pixel strip";
      while (!strip_first_beat_cycle.exists(held_strip)) begin
        tick();
      end
      wait_cycles(400);
      taken = load_beats_taken.exists(load) ? load_beats_taken[load] : 0;
      $display("load_order: %0d beats of the weight load taken with %0d output beats of the one-pixel strip held",
               taken, strip_beats_left[held_strip]);
      if (strip_beats_left[held_strip] != 4) begin
        fail($sformatf("bench error: %0d output beats of the one-pixel strip waiting, expected 4",
                       strip_beats_left[held_strip]));
      end
      if (taken > LOAD_BEATS_BUFFERED) begin
        fail($sformatf("%0d beats of the weight load were taken with the output of the one-pixel strip before it held",
                       taken));
      end
      ready_mode = READY_ALWAYS;
      wait_outputs();
      send_strip(1, 2, 1, 0, 5);
    endtask

    // Last output beats of a strip held in front of a weight load
    // While any of the last n beats waits, the load may fill only the input buffer, busy reads 1 and the strip-done
    // bit stays clear.
    task automatic test_last_beats();
      int held_strip;
      int next_strip;
      int load;
      int taken;
      longint unsigned start;
      logic [31:0] status;
      logic [31:0] irq_status;
      cycle_limit = 40000;
      wait_outputs();
      send_random_load(3);
      for (int n = 1; n <= 4; n++) begin
        wait_cycles(50);
        write_register(IRQ_STATUS, 1);
        expect_register(IRQ_STATUS, 0, 1);
        send_strip(3, 2, 1, 0, 3);
        held_strip = last_strip;
        ready_mode = READY_BUDGET;
        ready_budget = strip_beats_left[held_strip] - n;
        load = loads_queued;
        send_random_load(3);
        send_strip(3, 2, 1, 0, 3);
        next_strip = last_strip;
        for (int left = n; left >= 1; left--) begin
          waiting_for = $sformatf("%0d waiting output beats of strip %0d", left, held_strip);
          while (strip_beats_left[held_strip] > left) begin
            tick();
          end
          wait_cycles(left == n ? 300 : 100);
          if (strip_beats_left[held_strip] != left) begin
            fail($sformatf("bench error: %0d output beats of strip %0d waiting, expected %0d", strip_beats_left[held_strip],
                           held_strip, left));
          end
          if (seen_m_tvalid !== 1'b1 || seen_m_tlast !== 1'(left == 1)) begin
            fail($sformatf("m_axis_tvalid %b m_axis_tlast %b with %0d output beats of strip %0d waiting, expected 1 and %0d",
                           seen_m_tvalid, seen_m_tlast, left, held_strip, left == 1));
          end
          read_register(STATUS, status);
          read_register(IRQ_STATUS, irq_status);
          taken = load_beats_taken.exists(load) ? load_beats_taken[load] : 0;
          if (taken > LOAD_BEATS_BUFFERED) begin
            fail($sformatf("%0d beats of the weight load were taken with %0d output beats of the strip before it waiting",
                           taken, left));
          end
          if (status[0] !== 1'b1) begin
            fail($sformatf("STATUS reads 0x%08h with %0d output beats of strip %0d waiting, expected busy 1", status, left,
                           held_strip));
          end
          if (irq_status[0] !== 1'b0) begin
            fail($sformatf("IRQ_STATUS reads 0x%08h with %0d output beats of strip %0d waiting, expected bit 0 clear",
                           irq_status, left, held_strip));
          end
          $display("last_beats: %0d of %0d held beats waiting, %0d load beats taken, STATUS 0x%08h, IRQ_STATUS 0x%08h",
                   left, n, taken, status, irq_status);
          // Release one beat
          ready_budget = 1;
        end
        waiting_for = $sformatf("the last output beat of strip %0d", held_strip);
        while (!strip_last_output_cycle.exists(held_strip)) begin
          tick();
        end
        ready_mode = READY_ALWAYS;
        start = cycle;
        do begin
          read_register(IRQ_STATUS, irq_status);
          if (cycle - start > 200) begin
            fail($sformatf("IRQ_STATUS bit 0 still clear %0d cycles after the tlast beat of strip %0d was accepted",
                           cycle - start, held_strip));
          end
        end while (irq_status[0] !== 1'b1);
        if (strip_last_output_cycle.exists(next_strip)) begin
          fail($sformatf("IRQ_STATUS bit 0 was first seen set after strip %0d after the load had also ended", next_strip));
        end
        $display("last_beats: IRQ_STATUS bit 0 set %0d cycles after the tlast beat of strip %0d was accepted",
                 cycle - strip_last_output_cycle[held_strip], held_strip);
        waiting_for = $sformatf("the outputs of strip %0d after the load", next_strip);
        wait_outputs(10000);
      end
    endtask

    // Edge flags and racing writes
    task automatic test_edge_flags();
      int width;
      int base;
      int strip;
      int previous;
      int flags;
      int delay;
      int old_count;
      int new_count;
      longint unsigned gap;
      int racy [$];
      longint unsigned racy_accept [int];
      cycle_limit = 40000;
      send_random_load(6);

      // Left edge, then right edge
      width = 30;
      base = row_start_cycles.size();
      send_strip(width, 3, 1, 0, 6);
      send_strip(width, 3, 0, 1, 6);
      wait_outputs();
      gap = row_start_cycles[base + 3] - row_start_cycles[base + 2];
      if (gap > longint'(3 * (width + 2) * SLOT_CYCLES / 2)) begin
        fail($sformatf("%0d cycles between the last output row of a strip and the first of the next, expected %0d",
                       gap, (width + 2) * SLOT_CYCLES));
      end

      // Every second write races the admission of its strip, which may then take either flags, but only one set.
      previous = 2;
      for (int j = 0; j < 24; j++) begin
        flags = (previous + 1) % 4;
        if (j % 2 == 0) begin
          send_strip(3, 2, flags[0], flags[1], 6);
        end else begin
          delay = 8 * (j / 2);
          queue_strip(3, 2, flags[0], flags[1], 6, strip, 1, previous[0], previous[1]);
          waiting_for = "the first beat of a racing strip";
          while (!strip_first_beat_cycle.exists(strip)) begin
            tick();
          end
          wait_cycles(delay);
          write_register(STRIP_CTRL, control_value(flags[0], flags[1], 6));
          racy.push_back(strip);
          racy_accept[strip] = write_accept_cycle;
          wait_cycles(SETTINGS_LEAD_CYCLES);
        end
        previous = flags;
      end
      wait_outputs();

      old_count = 0;
      new_count = 0;
      foreach (racy[i]) begin
        strip = racy[i];
        if (racy_accept[strip] > strip_first_output_cycle[strip] && strip_choice[strip] != 2) begin
          fail($sformatf("strip %0d took the flags of a write that landed after its first output", strip));
        end
        if (strip_choice[strip] == 1) begin
          new_count++;
        end else begin
          old_count++;
        end
      end
      $display("edge_flags: %0d racing strips took the new flags, %0d the old", new_count, old_count);
    endtask

    // Core reset alone
    task automatic test_core_reset();
      int strip;
      int start;
      logic [31:0] value;
      output_beat_t held;
      logic [256:0] beat;
      logic valid_at_edge;
      logic ready_at_edge;
      longint unsigned raise_cycle;
      longint unsigned edge_cycle;
      realtime raise_time;
      realtime assert_time;
      realtime edge_time;
      int load;
      int load_reset_beats [5];
      cycle_limit = 100000;
      load_reset_beats = '{1, 2, 11, 74, 95};
      send_random_load(0);
      send_random_load(1);
      write_register(IRQ_ENABLE, 2);
      ready_mode = READY_RANDOM;
      ready_percent = 80;

      // Reset mid-strip
      send_strip(40, 4, 1, 0, 0);
      strip = last_strip;
      wait_strip_started(strip);
      wait_cycles(100);
      write_register(IRQ_STATUS, 3);
      if (strip_beats_left[strip] == 0) begin
        fail("bench error: the strip ended before the reset");
      end
      core_rst_n = 1'b0;
      lose_traffic();
      fork
        expect_register(STRIP_WIDTH, 40);
        wait_cycles(RESET_CYCLES);
      join
      core_rst_n = 1'b1;
      fork
        expect_register(IRQ_STATUS, 0);
        send_strip(40, 2, 1, 0, 0);
      join
      expect_register(STRIP_CTRL, control_value(1, 0, 0));
      expect_register(WEIGHT_UNIT, 1);
      expect_register(IRQ_ENABLE, 2);
      wait_outputs();
      wait_cycles(50);
      expect_register(STATUS, 0);

      // Reset mid-load
      ready_mode = READY_ALWAYS;
      write_register(IRQ_STATUS, 3);
      input_gap_percent = 50;
      start = int'(input_beats_taken);
      send_random_load(1);
      waiting_for = "40 beats of the weight load";
      while (int'(input_beats_taken) < start + 40) begin
        tick();
      end
      core_reset();
      unit_loaded[1] = 0;
      input_gap_percent = 0;
      wait_cycles(20);
      read_register(IRQ_STATUS, value);
      if (value[1] !== 1'b0) begin
        fail("weight load done raised for a load cut off by core reset");
      end
      send_strip(13, 2, 0, 1, 0);
      send_random_load(1);
      send_strip(13, 3, 1, 1, 1);
      wait_outputs();

      // Reset with output held
      ready_mode = READY_BUDGET;
      ready_budget = 5;
      send_strip(6, 2, 0, 0, 1);
      waiting_for = "an output beat held by m_axis_tready";
      while (!(strip_beats_left[last_strip] == 4 * 6 * 2 - 5 && seen_m_tvalid === 1'b1)) begin
        tick();
      end
      wait_cycles(10);
      core_rst_n = 1'b0;
      lose_traffic();
      wait_cycles(RESET_CYCLES);
      core_rst_n = 1'b1;
      ready_mode = READY_ALWAYS;
      send_strip(6, 2, 0, 0, 1);

      // Reset on the edge that takes a held tlast beat
      wait_outputs();
      write_register(IRQ_STATUS, 1);
      expect_register(IRQ_STATUS, 0, 1);
      ready_mode = READY_BUDGET;
      ready_budget = 4 * 6 * 2 - 1;
      send_strip(6, 2, 0, 0, 1);
      strip = last_strip;
      waiting_for = $sformatf("the tlast beat of strip %0d held by m_axis_tready", strip);
      while (!(strip_beats_left[strip] == 1 && seen_m_tvalid === 1'b1)) begin
        tick();
      end
      wait_cycles(10);
      if (expected_queue.size() != 1 || seen_m_tvalid !== 1'b1 || seen_m_tlast !== 1'b1 || m_axis_tready !== 1'b0) begin
        fail($sformatf("bench error: %0d output beats expected, m_axis_tvalid %b m_axis_tlast %b m_axis_tready %b before the reset",
                       expected_queue.size(), seen_m_tvalid, seen_m_tlast, m_axis_tready));
      end
      held = expected_queue[0];

      // The output monitor drives the budget's ready at the drive time after the next edge, where we also assert
      // core_rst_n. The engine's reset pin copies it at the falling edge, so the rising edge after that is both the
      // first edge with m_axis_tready high and the first edge of the reset.
      ready_budget = 1;
      tick();
      core_rst_n = 1'b0;
      lose_traffic();
      raise_cycle = cycle;
      raise_time = $realtime;
      @(negedge pin_core_rst_n);
      assert_time = $realtime;
      @(posedge core_clk);
      edge_cycle = cycle;
      edge_time = $realtime;
      valid_at_edge = seen_m_tvalid;
      ready_at_edge = m_axis_tready;
      beat = {seen_m_tlast, seen_m_tdata};
      $display("core_reset: m_axis_tready raised and core_rst_n asserted at %0.3f ns, after the edge of cycle %0d",
               raise_time, raise_cycle);
      $display("core_reset: core_rst_n low at the engine at %0.3f ns, edge of cycle %0d at %0.3f ns with m_axis_tvalid %b m_axis_tready %b m_axis_tlast %b",
               assert_time, edge_cycle, edge_time, valid_at_edge, ready_at_edge, beat[256]);
      if (edge_cycle != raise_cycle + 1 || assert_time >= edge_time) begin
        fail("bench error: the core reset did not reach the engine before the edge that raises m_axis_tready");
      end
      if (valid_at_edge !== 1'b1 || ready_at_edge !== 1'b1 || beat[256] !== 1'b1) begin
        fail($sformatf("no tlast transfer on the first edge of the core reset (m_axis_tvalid %b m_axis_tready %b m_axis_tlast %b)",
                       valid_at_edge, ready_at_edge, beat[256]));
      end

      // The output monitor drops the expected beats on every edge with core_rst_n low, so we score this one here.
      #(drive_delay);
      expected_queue.push_front(held);
      check_output_beat(beat);
      if (strip_beats_left[strip] != 0) begin
        fail($sformatf("bench error: %0d output beats of strip %0d left after its tlast beat", strip_beats_left[strip], strip));
      end
      tick();
      $display("core_reset: tlast beat of strip %0d taken in cycle %0d, strip complete, then m_axis_tvalid %b s_axis_tready %b",
               strip, strip_last_output_cycle[strip], seen_m_tvalid, seen_s_tready);
      wait_cycles(RESET_CYCLES - 2);
      core_rst_n = 1'b1;
      ready_mode = READY_ALWAYS;
      $display("core_reset: core_rst_n released in cycle %0d, %0d cycles after assertion", cycle, cycle - raise_cycle);

      // Strip done kept
      read_register(IRQ_STATUS, value);
      $display("core_reset: IRQ_STATUS 0x%08h after the reset", value);
      if (value[0] !== 1'b1) begin
        fail($sformatf("IRQ_STATUS reads 0x%08h after a core reset whose first edge took the tlast beat of strip %0d, expected bit 0 set",
                       value, strip));
      end

      // Strip after the reset
      write_register(IRQ_STATUS, 1);
      send_strip(6, 2, 0, 0, 1);
      waiting_for = $sformatf("the outputs of strip %0d after the reset", last_strip);
      wait_outputs(10000);
      $display("core_reset: strip %0d after the reset matches the model", last_strip);

      // Resets across the phases of a slot
      // Steps of three cycles from the strip's first beat put the reset at every cycle of a slot over
      // its first rows, and the strip after it has another width and unit.
      for (int offset = 0; offset < 16; offset++) begin
        send_strip(offset % 2 == 0 ? 3 : 8, 2, 1'(offset % 3 == 0), 1'(offset % 2), offset % 2);
        strip = last_strip;
        waiting_for = $sformatf("the first beat of strip %0d", strip);
        while (!strip_first_beat_cycle.exists(strip)) begin
          tick();
        end
        wait_cycles(20 + 3 * offset);
        core_reset();
      end
      send_strip(5, 2, 1, 1, 0);
      wait_outputs();

      // Resets inside a weight load
      // The load after each reset comes from a slow source, so that its beats trickle in.
      foreach (load_reset_beats[i]) begin
        load = loads_queued;
        send_random_load(1);
        waiting_for = $sformatf("%0d beats of weight load %0d", load_reset_beats[i], load);
        while (!load_beats_taken.exists(load) || load_beats_taken[load] < load_reset_beats[i]) begin
          tick();
        end
        wait_cycles(i);
        core_reset();
        unit_loaded[1] = 0;
        input_gap_percent = 90;
        send_random_load(1);
        send_strip(4, 2, 0, 1, 1);
        wait_outputs();
        input_gap_percent = 0;
      end

      // Resets across the end of a weight load
      sweep_load_end(0);
      sweep_load_end(1);
    endtask

    // Core reset across the end of a weight load
    // The load writes unit 1, and a strip on that unit after the reset shows whether the unit holds every
    // new word. Load-done must be raised exactly when it does.
    localparam int SWEEP_UNIT = 1;
    localparam int LAST_BEAT = LOAD_BEATS - 1;
    localparam int LAST_BEAT_HOLD = 300;
    localparam int SWEEP_DENSE_EDGES = 12;
    localparam int PROBE_WIDTH = 3;
    localparam int PROBE_HEIGHT = 2;
    localparam int NO_OFFSET = -1000000;
    beat_t sweep_held_word = '0;
    int sweep_strip = -1;
    longint unsigned sweep_last_beat_edge;
    longint unsigned sweep_held_beat_edge;

    function automatic string edge_text(input int offset);
      return offset < 0 ? $sformatf("T-%0d", -offset) : $sformatf("T+%0d", offset);
    endfunction

    // Load and probe pixels
    // A lost load keeps at least its last word out of the unit, and the words of a probe strip may not
    // depend on that word where the requantization saturates. We draw again until the probe tells the new
    // last word from the one that the unit held before.
    task automatic sweep_stimulus(output beat_t words [LOAD_BEATS], output pixel_t pixels []);
      unit_weights fresh;
      unit_weights stale;
      beat_t mixed [LOAD_BEATS];
      pixel_t fresh_outputs [];
      pixel_t stale_outputs [];
      bit differ;
      fresh = new();
      stale = new();
      pixels = new[PROBE_HEIGHT * (PROBE_WIDTH + 2)];
      differ = 0;
      for (int attempt = 0; attempt < 20 && !differ; attempt++) begin
        usable_unit_words(words);
        foreach (pixels[i]) begin
          pixels[i] = stimulus.pixel();
        end
        mixed = words;
        mixed[LAST_BEAT] = sweep_held_word;
        fresh.decode(words);
        stale.decode(mixed);
        fresh.run_strip(pixels, PROBE_WIDTH, PROBE_HEIGHT, 0, 0, fresh_outputs);
        stale.run_strip(pixels, PROBE_WIDTH, PROBE_HEIGHT, 0, 0, stale_outputs);
        foreach (fresh_outputs[i]) begin
          differ |= fresh_outputs[i] !== stale_outputs[i];
        end
      end
      if (!differ) begin
        fail("bench error: no probe strip tells the new last weight word from the old one");
      end
    endtask

    task automatic queue_probe_strip(input int unit, input pixel_t pixels [], output int strip);
      pixel_t outputs [];
      pixel_t none [];
      strip = strips_queued;
      strips_queued++;
      weights[unit].run_strip(pixels, PROBE_WIDTH, PROBE_HEIGHT, 0, 0, outputs);
      queue_pixels(pixels, PROBE_WIDTH, PROBE_HEIGHT, strip);
      queue_expected(outputs, none, 0, PROBE_WIDTH, PROBE_HEIGHT, strip);
      probe_mismatches[strip] = 0;
      last_strip = strip;
    endtask

    // One step of the sweep
    // core_rst_n is asserted delay edges after the edge that takes beat anchor of the load, so the ports
    // close at the edge after that. A negative delay gives a step without reset, which finds the edge at
    // which irq rises. On an idle engine the last beat waits LAST_BEAT_HOLD edges after beat 94, so that
    // it reaches the feed alone, and it is then taken exactly LAST_BEAT_HOLD + 1 edges after beat 94.
    task automatic load_end_step(input bit behind_strip, input int anchor, input int delay, output bit kept,
                                 output int offset, output string place);
      beat_t words [LOAD_BEATS];
      pixel_t pixels [];
      int load;
      int taken;
      int strip;
      longint unsigned anchor_edge;
      longint unsigned close_edge;
      longint unsigned irq_edges_before;
      logic [31:0] value;
      bit irq_raised;
      string irq_text;
      string setting;
      setting = behind_strip ? "behind a strip" : "idle engine";
      sweep_stimulus(words, pixels);

      write_register(IRQ_STATUS, 3);
      expect_register(IRQ_STATUS, 0, 2);
      wait_cycles(4);
      irq_edges_before = irq_high_edges;

      // Load
      // Behind a strip, the strip starts at the same phase of the slot as the last output of the probe
      // before, so that each step repeats the calibration step up to the reset.
      if (behind_strip) begin
        set_strip(PROBE_WIDTH, 0, 0, 0);
        while (sweep_strip >= 0 && (cycle - strip_last_output_cycle[sweep_strip]) % SLOT_CYCLES != 0) begin
          tick();
        end
        queue_strip(PROBE_WIDTH, PROBE_HEIGHT, 0, 0, 0, strip);
      end
      load = loads_queued;
      queue_load(SWEEP_UNIT, words);
      if (!behind_strip) begin
        input_queue[input_queue.size() - 1].hold = LAST_BEAT_HOLD;
      end
      waiting_for = $sformatf("beat %0d of weight load %0d", anchor, load);
      taken = 0;
      while (taken <= anchor) begin
        tick();
        if (load_beats_taken.exists(load) && load_beats_taken[load] != taken) begin
          taken = load_beats_taken[load];
          if (taken == LAST_BEAT) begin
            sweep_held_beat_edge = cycle;
          end
        end
      end
      anchor_edge = cycle;

      // Reset, or none
      if (delay < 0) begin
        sweep_last_beat_edge = cycle;
        waiting_for = $sformatf("irq after weight load %0d", load);
        while (seen_irq !== 1'b1) begin
          tick();
        end
        offset = int'(cycle - sweep_last_beat_edge);
        place = $sformatf("no reset, irq high at %s", edge_text(offset));
        wait_outputs();
      end else begin
        wait_cycles(delay);
        close_edge = cycle + 1;
        core_reset();
        wait_cycles(100);
        if (anchor == LAST_BEAT) begin
          offset = int'(close_edge - anchor_edge);
          place = $sformatf("ports closed at %s", edge_text(offset));
        end else if (!behind_strip && anchor == LAST_BEAT - 1) begin
          offset = int'(close_edge - anchor_edge) - (LAST_BEAT_HOLD + 1);
          place = $sformatf("ports closed at %s", edge_text(offset));
        end else begin
          offset = NO_OFFSET;
          place = $sformatf("ports closed %0d edges after beat %0d was taken", close_edge - anchor_edge, anchor);
          if (close_edge == anchor_edge + 1) begin
            place = $sformatf("ports closed at the edge after beat %0d was taken", anchor);
          end
        end
      end
      read_register(IRQ_STATUS, value);
      irq_raised = irq_high_edges != irq_edges_before;
      irq_text = irq_raised ? "went high" : "stayed low";

      // Probe strip
      set_strip(PROBE_WIDTH, 0, 0, SWEEP_UNIT);
      queue_probe_strip(SWEEP_UNIT, pixels, strip);
      wait_outputs(10000);
      sweep_strip = strip;
      kept = probe_mismatches[strip] == 0;
      if (kept) begin
        sweep_held_word = words[LAST_BEAT];
      end
      $display("core_reset: load-end sweep, %s, %s: IRQ_STATUS 0x%08h, irq %s, strip %0d differs from the new weights in %0d of %0d beats",
               setting, place, value, irq_text, strip, probe_mismatches[strip], 4 * PROBE_WIDTH * PROBE_HEIGHT);
      if (value[1] && !kept) begin
        fail($sformatf("load-end sweep, %s, %s: load-done raised, but strip %0d differs from the new weights of unit %0d in %0d beats",
                       setting, place, strip, SWEEP_UNIT, probe_mismatches[strip]));
      end
      if (!value[1] && kept) begin
        fail($sformatf("load-end sweep, %s, %s: IRQ_STATUS 0x%08h without load-done, but strip %0d shows that unit %0d holds every new word",
                       setting, place, value, strip, SWEEP_UNIT));
      end
      if (irq_raised != value[1]) begin
        fail($sformatf("load-end sweep, %s, %s: IRQ_STATUS 0x%08h with load-done enabled, but irq %s", setting, place,
                       value, irq_text));
      end
    endtask

    // Sweep of one setting
    // A step without reset gives the edge at which irq rises after the last beat is taken (T). Every edge of
    // the SWEEP_DENSE_EDGES up to one after that is a step, and coarse steps cover the rest of the load's end.
    task automatic sweep_load_end(input bit behind_strip);
      int anchors [$];
      int delays [$];
      int offsets [$];
      string places [$];
      bit outcomes [$];
      int rise;
      int first;
      int offset;
      int kept_steps;
      bit kept;
      string place;
      string setting;
      setting = behind_strip ? "behind a strip" : "idle engine";

      load_end_step(behind_strip, LAST_BEAT, -1, kept, rise, place);
      if (!kept) begin
        fail($sformatf("load-end sweep, %s: unit %0d does not hold the new weights after a load without reset", setting,
                       SWEEP_UNIT));
      end
      if (!behind_strip && sweep_last_beat_edge != sweep_held_beat_edge + LAST_BEAT_HOLD + 1) begin
        fail($sformatf("bench error: load-end sweep, %s: the last beat was taken %0d edges after beat %0d, expected %0d",
                       setting, sweep_last_beat_edge - sweep_held_beat_edge, LAST_BEAT - 1, LAST_BEAT_HOLD + 1));
      end

      // Coarse steps up to the edge after the last beat
      if (behind_strip) begin
        anchors = '{48, LAST_BEAT - 1, LAST_BEAT};
        delays = '{0, 0, 0};
      end else begin
        anchors = '{LAST_BEAT - 1, LAST_BEAT - 1, LAST_BEAT - 1, LAST_BEAT};
        delays = '{0, LAST_BEAT_HOLD - 1, LAST_BEAT_HOLD, 0};
      end
      first = rise + 2 - SWEEP_DENSE_EDGES;

      // Halfway to the dense part, where that is far
      if (first > 16) begin
        anchors.push_back(LAST_BEAT);
        delays.push_back(first / 2);
      end

      // Every edge up to the rise of irq, then one coarse step
      for (int k = first < 2 ? 2 : first; k <= rise + 1; k++) begin
        anchors.push_back(LAST_BEAT);
        delays.push_back(k - 1);
      end
      anchors.push_back(LAST_BEAT);
      delays.push_back(rise + 8);

      foreach (anchors[i]) begin
        load_end_step(behind_strip, anchors[i], delays[i], kept, offset, place);
        outcomes.push_back(kept);
        offsets.push_back(offset);
        places.push_back(place);
      end

      // One change, from lost to kept, between neighbouring edges
      kept_steps = 0;
      foreach (outcomes[i]) begin
        kept_steps += int'(outcomes[i]);
        if (i > 0 && outcomes[i] != outcomes[i - 1]) begin
          if (!outcomes[i]) begin
            fail($sformatf("load-end sweep, %s: unit %0d kept the load with the %s, but lost it with the %s", setting,
                           SWEEP_UNIT, places[i - 1], places[i]));
          end
          if (offsets[i - 1] == NO_OFFSET || offsets[i] - offsets[i - 1] != 1) begin
            fail($sformatf("bench error: load-end sweep, %s: lost with the %s, kept with the %s, and no step between",
                           setting, places[i - 1], places[i]));
          end
        end
      end
      if (kept_steps == 0 || kept_steps == outcomes.size()) begin
        fail($sformatf("bench error: load-end sweep, %s: the load was %s at every step", setting,
                       outcomes[0] ? "kept" : "lost"));
      end
    endtask

    // Configuration reset, then access
    task automatic cfg_reset_then_access(input logic [7:0] address, input logic [31:0] expected);
      longint unsigned released;
      logic [31:0] value;
      cfg_rst_n = 1'b0;
      forget_registers();
      wait_cycles(RESET_CYCLES);
      cfg_rst_n = 1'b1;
      released = cycle;
      read_register(address, value);
      if (value !== expected) begin
        fail($sformatf("register 0x%02h reads 0x%08h after configuration reset, expected 0x%08h", address, value, expected));
      end
      if (read_accept_cycle - released > longint'(2 * CFG_ACCEPT_EDGES)) begin
        fail($sformatf("first access accepted %0d core cycles after configuration reset release", read_accept_cycle - released));
      end
    endtask

    // Configuration reset alone
    task automatic test_cfg_reset();
      int strip;
      int launches;
      logic [1:0] response;
      logic [31:0] value;
      bit aborted;
      cycle_limit = 40000;
      send_random_load(0);
      send_random_load(2);
      write_register(IRQ_ENABLE, 3);

      // Strip keeps captured settings
      send_strip(24, 5, 0, 1, 2);
      strip = last_strip;
      wait_strip_started(strip);
      cfg_reset_then_access(ID, ID_VALUE);
      if (strip_beats_left[strip] == 0) begin
        fail("bench error: the strip ended before the configuration reset");
      end
      expect_register(STRIP_WIDTH, 1);
      expect_register(STRIP_CTRL, 0);
      expect_register(WEIGHT_UNIT, 0);
      expect_register(IRQ_ENABLE, 0);
      waiting_for = "the outputs of the strip after configuration reset";
      while (expected_queue.size() > 0) begin
        if (seen_irq !== 1'b0) begin
          fail("irq high after configuration reset with IRQ_ENABLE cleared");
        end
        tick();
      end

      // Next strip on reset values
      send_strip(1, 2, 0, 0, 0);
      wait_outputs();

      // Reset at each transfer cycle
      for (int side = 0; side < 2; side++) begin
        for (int offset = 0; offset < 10; offset++) begin
          write_register(STRIP_WIDTH, 100 + offset);
          write_register(STRIP_CTRL, 32'h51);
          launches = side == 0 ? write_launches : read_launches;
          fork
            begin
              if (side == 0) begin
                axil_write(STRIP_CTRL, 32'h23, 4'hF, response, aborted);
              end else begin
                axil_read(STRIP_WIDTH, value, response, aborted);
              end
            end
            begin
              wait ((side == 0 ? write_launches : read_launches) != launches);
              wait_cycles(offset);
              cfg_reset_then_access(STRIP_WIDTH, 1);
            end
          join
          if (!aborted && side == 1 && (response !== OKAY || value !== 100 + offset)) begin
            fail($sformatf("read before configuration reset gave 0x%08h, bresp %b", value, response));
          end
          expect_register(STRIP_CTRL, 0);
        end
      end
    endtask

    // Both resets
    task automatic test_both_resets();
      int strip;
      int launches;
      logic [1:0] response;
      logic [31:0] value;
      bit aborted;
      cycle_limit = 40000;
      send_random_load(0);
      write_register(IRQ_ENABLE, 1);
      send_strip(5, 1, 1, 1, 0);
      wait_outputs();
      wait_cycles(20);
      if (seen_irq !== 1'b1) begin
        fail("irq low after a strip with strip done enabled");
      end

      // Together, in traffic
      ready_mode = READY_RANDOM;
      ready_percent = 70;
      send_strip(12, 3, 1, 1, 0);
      strip = last_strip;
      wait_strip_started(strip);
      core_rst_n = 1'b0;
      cfg_rst_n = 1'b0;
      lose_traffic();
      forget_registers();
      wait_cycles(RESET_CYCLES);
      core_rst_n = 1'b1;
      cfg_rst_n = 1'b1;
      wait_cycles(4);
      if (seen_irq !== 1'b0) begin
        fail("irq high after the common reset");
      end
      expect_register(IRQ_STATUS, 0);
      expect_register(IRQ_ENABLE, 0);
      expect_register(STRIP_WIDTH, 1);
      send_strip(1, 2, 0, 0, 0);
      wait_outputs();

      // Configuration released first
      send_strip(12, 3, 0, 1, 0);
      wait_strip_started(last_strip);
      core_rst_n = 1'b0;
      cfg_rst_n = 1'b0;
      lose_traffic();
      forget_registers();
      wait_cycles(RESET_CYCLES);
      cfg_rst_n = 1'b1;
      wait_cycles(5);
      core_rst_n = 1'b1;
      expect_register(ID, ID_VALUE);
      send_strip(3, 2, 1, 0, 0);
      wait_outputs();

      // Core released first
      send_strip(3, 4, 0, 0, 0);
      wait_strip_started(last_strip);
      core_rst_n = 1'b0;
      cfg_rst_n = 1'b0;
      lose_traffic();
      forget_registers();
      wait_cycles(RESET_CYCLES);
      core_rst_n = 1'b1;
      wait_cycles(7);
      cfg_rst_n = 1'b1;
      expect_register(STRIP_CTRL, 0);
      send_strip(1, 1, 0, 0, 0);
      wait_outputs();

      // Core reset during a write
      ready_mode = READY_ALWAYS;
      for (int offset = 0; offset < 8; offset++) begin
        write_register(STRIP_WIDTH, 50);
        launches = write_launches;
        fork
          axil_write(STRIP_WIDTH, 60 + offset, 4'hF, response, aborted);
          begin
            wait (write_launches != launches);
            wait_cycles(offset);
            core_rst_n = 1'b0;
            lose_traffic();
            wait_cycles(RESET_CYCLES);
            core_rst_n = 1'b1;
          end
        join
        read_register(STRIP_WIDTH, value);
        if (response === OKAY && value !== 60 + offset || response === SLVERR && value !== 50
            || response !== OKAY && response !== SLVERR) begin
          fail($sformatf("write during core reset: bresp %b, STRIP_WIDTH reads %0d", response, value));
        end
        current_width = int'(value);
        wait_cycles(20);
      end
      send_strip(2, 2, 0, 1, 0);
    endtask

    // Clear against strip done
    // A clear accepted a cfg_clk cycle or more before irq rises must lose to the event, and one a cycle or more
    // after must win. The cycle of the rise itself may go either way.
    task automatic sweep_irq_clear(output bit hit_before, output bit hit_same);
      int strip;
      longint unsigned irq_rise;
      longint unsigned accept;
      logic [31:0] value;
      logic [1:0] response;
      bit aborted;
      hit_before = 0;
      hit_same = 0;
      set_strip(1, 0, 0, 0);
      write_register(IRQ_ENABLE, 1);
      for (int trial = 0; trial < 24; trial++) begin
        write_register(IRQ_STATUS, 3);
        ready_mode = READY_BUDGET;
        ready_budget = 3;
        queue_strip(1, 1, 0, 0, 0, strip);
        waiting_for = "the last output beat of the strip";
        while (!(strip_beats_left[strip] == 1 && seen_m_tvalid === 1'b1)) begin
          tick();
        end
        wait_cycles(6);
        if (seen_irq !== 1'b0) begin
          fail("irq high before the strip ended");
        end
        irq_rise = 0;
        fork
          begin
            wait_cycles(12);
            axil_write(IRQ_STATUS, 1, 4'hF, response, aborted);
          end
          begin
            wait_cycles(trial);
            ready_budget = 1;
          end
          begin
            for (int edges = 0; edges < 60 && irq_rise == 0; edges++) begin
              cfg_edge();
              if (seen_irq === 1'b1) begin
                irq_rise = cycle - 2;
              end
            end
          end
        join
        accept = write_accept_cycle;
        wait_outputs();
        wait_cycles(8);
        read_register(IRQ_STATUS, value);
        if (irq_rise == 0) begin
          fail($sformatf("strip done lost: irq never rose with the clear accepted at cycle %0d and the last beat at %0d",
                         accept, strip_last_output_cycle[strip]));
        end
        if (accept + 2 <= irq_rise && value[0] !== 1'b1) begin
          fail($sformatf("IRQ_STATUS cleared by a write accepted at cycle %0d, before the event that raised irq at %0d",
                         accept, irq_rise));
        end
        if (accept >= irq_rise + 2 && value[0] !== 1'b0) begin
          fail($sformatf("IRQ_STATUS not cleared by a write accepted at cycle %0d, after irq rose at %0d", accept, irq_rise));
        end
        hit_before |= accept + 2 == irq_rise;
        hit_same |= accept == irq_rise;
        if (accept + 2 == irq_rise || accept == irq_rise) begin
          $display("registers: clear accepted %0d core cycles before irq rose, IRQ_STATUS then reads %0d", irq_rise - accept,
                   value[0]);
        end
      end
      ready_mode = READY_ALWAYS;
      write_register(IRQ_STATUS, 3);
      write_register(IRQ_ENABLE, 0);
    endtask

    // Read in test mode
    // With test_mode high the divider's clock gate passes every core edge, so the control port runs
    // on core_clk and answers a read in the core cycle after it accepts it. We keep scan_en low, so
    // that a netlist with scan chains captures rather than shifts.
    task automatic read_in_test_mode();
      bit accepted;
      int edges;
      test_mode = 1'b1;
      wait_cycles(4);
      s_axil_araddr = ID;
      s_axil_arvalid = 1'b1;
      s_axil_rready = 1'b1;
      accepted = 0;
      edges = 0;
      forever begin
        @(posedge core_clk);
        if (accepted) begin
          if (seen_rvalid !== 1'b1) begin
            fail("read of ID in test mode not answered in the core cycle after s_axil_arready");
          end
          if (seen_rdata !== ID_VALUE || seen_rresp !== OKAY) begin
            fail($sformatf("read of ID in test mode returned 0x%08h, rresp %b", seen_rdata, seen_rresp));
          end
          break;
        end
        if (seen_rvalid === 1'b1) begin
          fail("s_axil_rvalid before the read in test mode was accepted");
        end
        accepted = seen_arready === 1'b1;
        edges++;
        if (edges > 8) begin
          fail("read of ID in test mode not accepted after 8 core cycles");
        end
        #(drive_delay);
        if (accepted) begin
          s_axil_arvalid = 1'b0;
        end
      end
      #(drive_delay);
      s_axil_rready = 1'b0;
      test_mode = 1'b0;
      wait_cycles(4);
    endtask

    // Register map and interrupts
    task automatic test_registers();
      logic [31:0] value;
      logic [1:0] response;
      bit aborted;
      bit hit_before;
      bit hit_same;
      longint unsigned write_latency;
      longint unsigned read_latency;
      int start;
      logic [7:0] address;
      logic [7:0] bad_addresses [8];
      cycle_limit = 40000;
      bad_addresses = '{8'h05, 8'h06, 8'h0B, 8'h13, 8'h1C, 8'h20, 8'h80, 8'hFC};

      // Reset values
      expect_register(ID, ID_VALUE);
      expect_register(STRIP_WIDTH, 1);
      expect_register(STRIP_CTRL, 0);
      expect_register(WEIGHT_UNIT, 0);
      expect_register(STATUS, 0);
      expect_register(IRQ_STATUS, 0);
      expect_register(IRQ_ENABLE, 0);
      read_in_test_mode();
      expect_register(ID, ID_VALUE);

      // Fields, reserved bits, strobes
      axil_response_delay = 3;
      write_register(STRIP_WIDTH, 32'hFFFF_FFFE);
      expect_register(STRIP_WIDTH, 32'hFE);
      write_register(STRIP_CTRL, 32'hFFFF_FFFF);
      expect_register(STRIP_CTRL, 32'h73);
      write_register(WEIGHT_UNIT, 32'hFFFF_FFFF);
      expect_register(WEIGHT_UNIT, 32'h7);
      write_register(IRQ_ENABLE, 32'hFFFF_FFFF);
      expect_register(IRQ_ENABLE, 32'h3);
      write_register(STRIP_CTRL, 32'h0000_0042);
      expect_register(STRIP_CTRL, 32'h42);
      write_register(IRQ_ENABLE, 0);
      write_register(STRIP_WIDTH, 32'h1234_5678, 4'b0001);
      expect_register(STRIP_WIDTH, 32'h78);
      write_register(STRIP_WIDTH, 32'h0000_0011, 4'b0010);
      write_register(STRIP_WIDTH, 32'h0000_0022, 4'b0000);
      expect_register(STRIP_WIDTH, 32'h78);
      write_register(STRIP_CTRL, 32'hFFFF_FF00, 4'b1110);
      expect_register(STRIP_CTRL, 32'h42);
      write_register(WEIGHT_UNIT, 32'h0000_0005, 4'b1110);
      expect_register(WEIGHT_UNIT, 32'h7);
      write_register(ID, 32'h0);
      write_register(STATUS, 32'hFFFF_FFFF);
      expect_register(ID, ID_VALUE);
      expect_register(STATUS, 0);

      // Error responses
      write_register(STRIP_WIDTH, 0, 4'hF, SLVERR);
      write_register(STRIP_WIDTH, 255, 4'hF, SLVERR);
      write_register(STRIP_WIDTH, 32'h0000_0100, 4'b0001, SLVERR);
      write_register(STRIP_WIDTH, 32'h0000_00FF, 4'b0011, SLVERR);
      expect_register(STRIP_WIDTH, 32'h78);
      write_register(STRIP_WIDTH, 32'h0000_00FF, 4'b0010);
      write_register(STRIP_WIDTH, 254);
      write_register(STRIP_WIDTH, 1);
      expect_register(STRIP_WIDTH, 1);
      for (int i = 0; i < 8; i++) begin
        address = bad_addresses[i];
        read_register(address, value, SLVERR);
        if (value !== 0) begin
          fail($sformatf("read of 0x%02h with SLVERR returned 0x%08h", address, value));
        end
        write_register(address, 32'h0000_0033, 4'hF, SLVERR);
      end
      expect_register(STRIP_WIDTH, 1);
      expect_register(STRIP_CTRL, 32'h42);
      axil_response_delay = 0;

      // Read and write together
      write_register(STRIP_CTRL, 32'h31);
      expect_register(STRIP_CTRL, 32'h31);
      write_latency = write_accept_cycle - write_launch_cycle;
      read_latency = read_accept_cycle - read_launch_cycle;
      fork
        begin
          repeat (int'(read_latency > write_latency ? (read_latency - write_latency) / 2 : 0)) begin
            cfg_edge();
          end
          axil_write(STRIP_CTRL, 32'h52, 4'hF, response, aborted);
        end
        begin
          repeat (int'(write_latency > read_latency ? (write_latency - read_latency) / 2 : 0)) begin
            cfg_edge();
          end
          axil_read(STRIP_CTRL, value, response, aborted);
        end
      join
      if (read_accept_cycle != write_accept_cycle) begin
        fail($sformatf("bench error: read accepted at cycle %0d and write at %0d", read_accept_cycle, write_accept_cycle));
      end
      if (value !== 32'h31) begin
        fail($sformatf("read accepted with a write of 0x52 returned 0x%08h, expected the old 0x31", value));
      end
      expect_register(STRIP_CTRL, 32'h52);
      write_register(STRIP_CTRL, 0);

      // Busy with output stalled
      send_random_load(0);
      wait_outputs();
      wait_status_idle();
      write_register(IRQ_STATUS, 3);
      ready_mode = READY_BUDGET;
      ready_budget = 0;
      send_strip(254, 2, 0, 0, 0);
      wait_cycles(800);
      read_register(STATUS, value);
      if (input_queue.size() == 0 || value !== 32'h3) begin
        fail($sformatf("STATUS reads 0x%08h with a strip open and waiting, expected 0x3", value));
      end
      ready_mode = READY_ALWAYS;
      wait_outputs();
      wait_cycles(100);
      expect_register(STATUS, 0);
      expect_register(IRQ_STATUS, 1);
      if (seen_irq !== 1'b0) begin
        fail("irq high with IRQ_ENABLE clear");
      end
      write_register(IRQ_ENABLE, 1);
      wait_cycles(8);
      if (seen_irq !== 1'b1) begin
        fail("irq low with strip done pending and enabled");
      end
      write_register(IRQ_STATUS, 1);
      wait_cycles(8);
      if (seen_irq !== 1'b0) begin
        fail("irq high after strip done was cleared");
      end
      write_register(IRQ_ENABLE, 0);

      // Weight load status
      start = int'(input_beats_taken);
      send_random_load(7);
      waiting_for = "30 beats of the weight load";
      while (int'(input_beats_taken) < start + 30) begin
        tick();
      end
      stream_pause = 1;
      wait_cycles(20);
      read_register(STATUS, value);
      if (value[31:1] !== 31'h2) begin
        fail($sformatf("STATUS reads 0x%08h in the middle of a weight load, expected weight load in progress alone", value));
      end
      expect_register(IRQ_STATUS, 0);
      stream_pause = 0;
      wait_outputs();
      wait_status_idle();
      expect_register(IRQ_STATUS, 2);
      write_register(IRQ_ENABLE, 2);
      wait_cycles(8);
      if (seen_irq !== 1'b1) begin
        fail("irq low with weight load done pending and enabled");
      end
      write_register(IRQ_STATUS, 2);
      wait_cycles(8);
      if (seen_irq !== 1'b0) begin
        fail("irq high after weight load done was cleared");
      end
      send_strip(4, 2, 0, 0, 7);
      wait_outputs();
      write_register(IRQ_STATUS, 3);

      // Clear meets event
      sweep_irq_clear(hit_before, hit_same);
      if (!hit_before || !hit_same) begin
        fail("bench error: the clear never met the strip done event in the cycles around it");
      end
    endtask

    // Python model test cases
    logic [63:0] steps [0:255];
    logic [258:0] inputs [0:4095];
    logic [256:0] expected_beats [0:2047];
    logic [31:0] counts [0:2];
    string case_root;

    task automatic run_case(input string name);
      unit_weights case_weights [UNITS];
      beat_t words [LOAD_BEATS];
      pixel_t pixels [];
      pixel_t outputs [];
      pixel_t none [];
      logic [256:0] model_beats [$];
      int case_width;
      int case_unit;
      int case_control;
      int next_input;
      int end_input;
      int strip_beats;
      int height;
      int strip;
      int first_strip;
      int strip_count;
      int drained;
      int expected_base;
      int strip_sizes [$];
      input_beat_t beat;
      output_beat_t entry;

      counts = '{default: '0};
      $readmemh($sformatf("%s/%s/counts.hex", case_root, name), counts);
      if (counts[0] == 0 || counts[1] == 0 || counts[2] == 0 || counts[0] > 256 || counts[1] > 4096 || counts[2] > 2048) begin
        fail($sformatf("case %s: counts %0d %0d %0d unreadable or too large", name, counts[0], counts[1], counts[2]));
      end
      $readmemh($sformatf("%s/%s/steps.hex", case_root, name), steps);
      $readmemh($sformatf("%s/%s/input.hex", case_root, name), inputs);
      $readmemh($sformatf("%s/%s/expected.hex", case_root, name), expected_beats);

      // Bench model on same input
      for (int unit = 0; unit < UNITS; unit++) begin
        case_weights[unit] = new();
      end
      case_width = 1;
      case_control = 0;
      case_unit = 0;
      next_input = 0;
      for (int s = 0; s < int'(counts[0]); s++) begin
        if (int'(steps[s][63:56]) == STEP_WRITE && steps[s][47:40] == STRIP_WIDTH) begin
          case_width = int'(steps[s][7:0]);
        end else if (int'(steps[s][63:56]) == STEP_WRITE && steps[s][47:40] == STRIP_CTRL) begin
          case_control = int'(steps[s][6:0]);
        end else if (int'(steps[s][63:56]) == STEP_WRITE && steps[s][47:40] == WEIGHT_UNIT) begin
          case_unit = int'(steps[s][2:0]);
        end else if (int'(steps[s][63:56]) == STEP_SEND) begin
          end_input = next_input + int'(steps[s][31:0]);
          while (next_input < end_input) begin
            if (inputs[next_input][256]) begin
              for (int i = 0; i < LOAD_BEATS; i++) begin
                words[i] = inputs[next_input + i][255:0];
              end
              case_weights[case_unit].decode(words);
              next_input += LOAD_BEATS;
            end else begin
              strip_beats = 0;
              while (!inputs[next_input + strip_beats][258]) begin
                strip_beats++;
              end
              strip_beats++;
              height = strip_beats / (4 * (case_width + 2));
              pixels = new[strip_beats / 4];
              foreach (pixels[i]) begin
                for (int k = 0; k < 4; k++) begin
                  pixels[i][256 * k +: 256] = inputs[next_input + 4 * i + k][255:0];
                end
              end
              case_weights[case_control >> 4].run_strip(pixels, case_width, height, case_control[0], case_control[1], outputs);
              foreach (outputs[i]) begin
                for (int k = 0; k < 4; k++) begin
                  model_beats.push_back({1'(i == outputs.size() - 1 && k == 3), outputs[i][256 * k +: 256]});
                end
              end
              strip_sizes.push_back(4 * case_width * height);
              next_input += strip_beats;
            end
          end
        end
      end
      if (model_beats.size() != int'(counts[2])) begin
        fail($sformatf("case %s: the bench's model gives %0d output beats, the Python model %0d", name, model_beats.size(),
                       counts[2]));
      end
      foreach (model_beats[i]) begin
        if (model_beats[i] !== expected_beats[i]) begin
          fail($sformatf("case %s: models differ at output beat %0d: bench %s, Python %s", name, i, beat_text(model_beats[i]),
                         beat_text(expected_beats[i])));
        end
      end

      // Python expected beats
      first_strip = strips_queued;
      expected_base = 0;
      foreach (strip_sizes[i]) begin
        strip = strips_queued;
        strips_queued++;
        for (int b = 0; b < strip_sizes[i]; b++) begin
          entry.expected = expected_beats[expected_base + b];
          entry.alternative = '0;
          entry.has_alternative = 0;
          entry.strip = strip;
          entry.row = -1;
          entry.column = b / 4;
          entry.beat = b % 4;
          entry.row_start = 0;
          expected_queue.push_back(entry);
        end
        strip_choice[strip] = 1;
        strip_beats_left[strip] = strip_sizes[i];
        expected_base += strip_sizes[i];
      end

      // Steps through the engine
      next_input = 0;
      strip = first_strip;
      drained = int'(outputs_taken);
      for (int s = 0; s < int'(counts[0]); s++) begin
        case (int'(steps[s][63:56]))
          STEP_WRITE: begin
            write_register(steps[s][47:40], steps[s][31:0]);
            wait_cycles(SETTINGS_LEAD_CYCLES);
          end
          STEP_SEND: begin
            for (int i = 0; i < int'(steps[s][31:0]); i++) begin
              beat.data = inputs[next_input][255:0];
              beat.user = inputs[next_input][257:256];
              beat.last = inputs[next_input][258];
              beat.strip = -1;
              beat.load = -1;
              beat.first = 0;
              input_queue.push_back(beat);
              next_input++;
            end
            waiting_for = "the case's input beats";
            while (input_queue.size() > 0) begin
              tick();
            end
          end
          STEP_DRAIN: begin
            waiting_for = "the case's outputs";
            while (int'(outputs_taken) - drained < int'(steps[s][31:0])) begin
              tick();
            end
          end
          default: fail($sformatf("case %s: unknown step %h", name, steps[s]));
        endcase
      end
      wait_outputs();
      $display("vectors: case %s, %0d output beats as the Python model gives", name, counts[2]);
    endtask

    task automatic test_vectors();
      cycle_limit = 40000;
      if (!$value$plusargs("case_root=%s", case_root)) begin
        case_root = "tests/cases";
      end
      run_case("basic");
      run_case("units");
      run_case("extremes");
    endtask
