// Retained window

module ere_window
  import ere_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // live frames committed for the window, in transmission order, each announced the cycle before
  input  logic        announce_valid,
  input  logic [15:0] announce_key,
  input  logic [31:0] announce_offset,
  input  logic        commit_valid,
  input  logic [15:0] commit_key,
  input  logic [31:0] commit_offset,
  input  logic [31:0] commit_end,
  input  logic        commit_half,
  input  logic [8:0]  commit_words,
  input  logic        commit_exact,

  // length of the newest committed frame known, and its correction
  input  logic        length_known,
  input  logic        correction_valid,
  input  logic [11:0] correction_length,
  input  logic [8:0]  correction_words,
  input  logic        correction_half,
  input  logic        correction_abort,

  // payload of the oldest committed frame
  input  logic        write_valid,
  input  logic        write_half,
  input  logic [63:0] write_data,
  input  logic        frame_end_valid,
  input  logic        frame_end_abort,

  // rewind reads
  input  logic        read_valid,
  input  logic [9:0]  read_address,
  output logic        read_grant,
  output logic        read_data_valid,
  output logic [63:0] read_data,

  // bytes held from a rewind's first word to its run's end
  input  logic        query_valid,
  input  logic [15:0] query_key,
  input  logic [9:0]  query_address,
  output logic        query_done,
  output logic        query_found,
  output logic [13:0] query_bytes,

  // SRR check
  input  logic        check_valid,
  input  logic [15:0] check_key,
  input  logic [31:0] check_offset,
  output logic        check_inside,
  output logic [31:0] check_run_end,
  output logic [9:0]  check_address
);

  localparam int ABS_BITS = 11;
  localparam logic [ABS_BITS-1:0] WINDOW_SPAN = ABS_BITS'(WINDOW_WORDS);
  localparam logic [ABS_BITS-1:0] GUARD_WORDS = ABS_BITS'(FULL_PAYLOAD_WORDS);
  localparam logic [ABS_BITS-1:0] REACH_WORDS = ABS_BITS'(WINDOW_WORDS - FULL_PAYLOAD_WORDS);

  // run table
  logic [WINDOW_RUNS-1:0]  run_valid;
  logic [15:0]             run_key [WINDOW_RUNS];
  logic [31:0]             run_start_offset [WINDOW_RUNS];
  logic [ABS_BITS-1:0]     run_start [WINDOW_RUNS];
  logic [ABS_BITS-1:0]     run_words [WINDOW_RUNS];
  logic [WINDOW_RUNS-1:0]  run_half;

  // Only the newest run has committed frames beyond its written words, so its end is kept alone.
  logic [2:0]              newest;
  logic                    newest_half;
  logic [31:0]             newest_end;
  logic                    newest_borrow;
  logic                    correction_taken;
  logic [11:0]             correction_taken_length;
  logic [8:0]              correction_taken_words;
  logic                    correction_taken_half;
  logic                    correction_taken_abort;
  logic                    length_settled;
  logic                    correction_applied;
  logic                    newest_provisional;

  // end of the run still being written after a newer run was opened
  logic                    prior_valid;
  logic [2:0]              prior_run;
  logic [31:0]             prior_end;

  // committed frames not yet ended, oldest first
  logic [1:0]              open_valid;
  logic [2:0]              open_run [2];
  logic [8:0]              open_words [2];
  logic [ABS_BITS-1:0]     head_start;
  logic [ABS_BITS-1:0]     write_pointer;

  // macro ports
  logic                    sram_enable_lower;
  logic                    sram_enable_upper;
  logic                    sram_write;
  logic [8:0]              sram_address;
  logic [63:0]             sram_data;
  logic [63:0]             lower_data;
  logic [63:0]             upper_data;
  logic [63:0]             lower_capture;
  logic [63:0]             upper_capture;
  logic                    read_access;
  logic                    read_access_upper;
  logic                    read_capture;
  logic                    read_capture_upper;

  // decode a commit
  logic                    commit_continues;
  logic [2:0]              commit_run;

  // Decide at the announcement whether the frame continues the newest run, so that the commit only selects.
  logic announced_continues;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      announced_continues <= 1'b0;
    end else if (announce_valid) begin
      announced_continues <= run_valid[newest] && run_key[newest] == announce_key
                          && newest_end == announce_offset && !newest_half;
    end
  end

  assign commit_continues = announced_continues;
  assign commit_run = commit_continues ? newest : newest + 3'd1;

  // Book each write and aborted frame in the run table a cycle after the macro write, to keep the late write strobe off the counters.
  logic                    booked_write;
  logic                    booked_half;
  logic [ABS_BITS-1:0]     booked_address;
  logic [2:0]              booked_run;
  logic                    booked_abort;
  logic [2:0]              booked_abort_run;
  logic [ABS_BITS-1:0]     booked_words;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      booked_write <= 1'b0;
      booked_half <= 1'b0;
      booked_address <= '0;
      booked_run <= '0;
      booked_abort <= 1'b0;
      booked_abort_run <= '0;
      booked_words <= '0;
    end else begin
      booked_write <= write_valid;
      booked_half <= write_half;
      booked_address <= write_pointer;
      booked_run <= open_run[0];
      booked_abort <= frame_end_valid && frame_end_abort;
      booked_abort_run <= open_run[0];
      booked_words <= write_pointer - head_start;
    end
  end

  // find the run that loses its oldest word to this write
  logic [ABS_BITS-1:0]     overwritten;
  logic [WINDOW_RUNS-1:0]  clip;

  assign overwritten = booked_address - WINDOW_SPAN;

  always_comb begin
    for (int r = 0; r < WINDOW_RUNS; r++) begin
      clip[r] = booked_write && run_valid[r] && run_words[r] != '0 && run_start[r] == overwritten;
    end
  end

  // Add one in two halves, the upper one chosen by an AND of the lower bits, to keep the carry chains short.
  function automatic logic [28:0] next_word(input logic [28:0] value);
    logic [15:0] low;
    logic [12:0] high;
    low = value[15:0] + 16'd1;
    high = (&value[15:0]) ? value[28:16] + 13'd1 : value[28:16];
    return {high, low};
  endfunction

  function automatic logic [17:0] next_high(input logic [17:0] value);
    logic [8:0] low;
    logic [8:0] high;
    low = value[8:0] + 9'd1;
    high = (&value[8:0]) ? value[17:9] + 9'd1 : value[17:9];
    return {high, low};
  endfunction

  // Test a == b + 1 without a carry chain: a + ~b is zero exactly when each bit's sum matches the carry from below.
  function automatic logic is_next(input logic [17:0] a, input logic [17:0] b);
    logic [17:0] c;
    logic result;
    c = ~b;
    result = !(a[0] ^ c[0]);
    for (int i = 1; i < 18; i++) begin
      result = result && ((a[i] ^ c[i]) == (a[i - 1] | c[i - 1]));
    end
    return result;
  endfunction

  // words left to the run of an aborted frame
  logic [ABS_BITS-1:0] aborted_words;

  assign aborted_words = run_words[booked_abort_run] - booked_words;

  // keys and first offsets of the runs, one clock gate a field
  logic [WINDOW_RUNS-1:0] opening;

  always_comb begin
    for (int r = 0; r < WINDOW_RUNS; r++) begin
      opening[r] = commit_valid && !commit_continues && commit_run == 3'(r);
    end
  end

  for (genvar r = 0; r < WINDOW_RUNS; r++) begin : g_run
    logic key_clk;
    logic offset_clk;
    logic [15:0] key;
    logic [31:0] start_offset;

    ere_clock_gate u_key_gate (
      .clk(clk),
      .enable(opening[r]),
      .scan_en(scan_en),
      .gated_clk(key_clk)
    );

    ere_clock_gate u_offset_gate (
      .clk(clk),
      .enable(opening[r] || clip[r]),
      .scan_en(scan_en),
      .gated_clk(offset_clk)
    );

    always_ff @(posedge key_clk or negedge rst_n) begin
      if (!rst_n) begin
        key <= '0;
      end else begin
        key <= commit_key;
      end
    end

    // A run opened over the clipped oldest run takes the new offset.
    always_ff @(posedge offset_clk or negedge rst_n) begin
      if (!rst_n) begin
        start_offset <= '0;
      end else if (opening[r]) begin
        start_offset <= commit_offset;
      end else begin
        start_offset <= {next_word(start_offset[31:3]), start_offset[2:0]};
      end
    end

    assign run_key[r] = key;
    assign run_start_offset[r] = start_offset;
  end

  // update the runs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_valid <= '0;
      run_half <= '0;
      for (int r = 0; r < WINDOW_RUNS; r++) begin
        run_start[r] <= '0;
        run_words[r] <= '0;
      end
    end else begin
      for (int r = 0; r < WINDOW_RUNS; r++) begin
        if (clip[r]) begin
          run_start[r] <= run_start[r] + 1'b1;
        end
        if (booked_write && booked_run == 3'(r)) begin
          if (run_words[r] == '0) begin
            run_start[r] <= booked_address;
          end
          if (!clip[r]) begin
            run_words[r] <= run_words[r] + 1'b1;
          end
          run_half[r] <= booked_half;
        end else if (clip[r]) begin
          run_words[r] <= run_words[r] - 1'b1;
        end
        if (booked_abort && booked_abort_run == 3'(r)) begin
          run_words[r] <= aborted_words;
          run_half[r] <= 1'b0;
        end
      end

      // open a run for a frame that does not continue the newest
      if (commit_valid && !commit_continues) begin
        run_valid[commit_run] <= 1'b1;
        run_words[commit_run] <= '0;
        run_half[commit_run] <= 1'b0;
      end
    end
  end

  // Take the newest end from the context's updated offset. Apply a correction over the next two cycles, which is safe because no commit follows that soon.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      newest <= 3'd7;
      newest_half <= 1'b0;
      newest_end <= '0;
      newest_borrow <= 1'b0;
      correction_taken <= 1'b0;
      correction_taken_length <= '0;
      correction_taken_words <= '0;
      correction_taken_half <= 1'b0;
      correction_taken_abort <= 1'b0;
      prior_valid <= 1'b0;
      prior_run <= '0;
      prior_end <= '0;
    end else begin
      newest_borrow <= 1'b0;
      if (newest_borrow) begin
        newest_end[31:12] <= newest_end[31:12] - 20'd1;
      end
      correction_taken <= correction_valid;
      if (correction_valid) begin
        correction_taken_length <= correction_length;
        correction_taken_words <= correction_words;
        correction_taken_half <= correction_half;
        correction_taken_abort <= correction_abort;
      end
      if (correction_taken) begin
        {newest_borrow, newest_end[11:0]} <= {1'b0, newest_end[11:0]} - {1'b0, correction_taken_length};
      end

      // keep the end of a run that a frame is still writing
      if (frame_end_valid && open_run[0] == prior_run && !(open_valid[1] && open_run[1] == prior_run)) begin
        prior_valid <= 1'b0;
      end
      if (commit_valid && !commit_continues && open_valid != '0) begin
        prior_valid <= 1'b1;
        prior_run <= newest;
        prior_end <= newest_end;
      end

      if (commit_valid) begin
        newest <= commit_run;
        newest_half <= commit_half;
        newest_end <= commit_end;
      end else if (correction_taken) begin
        newest_half <= !correction_taken_abort && correction_taken_half;
      end
    end
  end

  // A frame committed before its last word arrived counts at full size, so until its length is settled its run
  // does not end at the exchange's offset, and an SRR of that exchange finds its offset older than the window.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      length_settled <= 1'b0;
      correction_applied <= 1'b0;
      newest_provisional <= 1'b0;
    end else begin
      length_settled <= length_known && !correction_valid;
      correction_applied <= correction_taken;
      if (commit_valid) begin
        newest_provisional <= !commit_exact;
      end
      if (length_settled || correction_applied) begin
        newest_provisional <= 1'b0;
      end
    end
  end

  // track the committed frames and the write pointer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_valid <= '0;
      open_run[0] <= '0;
      open_run[1] <= '0;
      open_words[0] <= '0;
      open_words[1] <= '0;
      head_start <= '0;
      write_pointer <= '0;
    end else begin
      if (write_valid) begin
        write_pointer <= write_pointer + 1'b1;
      end

      if (frame_end_valid) begin
        if (frame_end_abort) begin
          write_pointer <= head_start;
        end else begin
          head_start <= write_pointer;
        end
        open_valid <= {1'b0, open_valid[1]};
        open_run[0] <= open_run[1];
        open_words[0] <= open_words[1];
        if (commit_valid) begin
          open_valid[0] <= 1'b1;
          if (!open_valid[1]) begin
            open_run[0] <= commit_run;
            open_words[0] <= commit_words;
          end else begin
            open_valid[1] <= 1'b1;
            open_run[1] <= commit_run;
            open_words[1] <= commit_words;
          end
        end
      end else if (commit_valid) begin
        if (!open_valid[0]) begin
          open_valid[0] <= 1'b1;
          open_run[0] <= commit_run;
          open_words[0] <= commit_words;
          head_start <= write_pointer;
        end else begin
          open_valid[1] <= 1'b1;
          open_run[1] <= commit_run;
          open_words[1] <= commit_words;
        end
      end

      // correct the newest open frame, which moves down if the oldest ends now
      if (correction_taken && !commit_valid) begin
        if (frame_end_valid) begin
          if (open_valid[1]) begin
            open_words[0] <= correction_taken_words;
          end
        end else if (open_valid[1]) begin
          open_words[1] <= correction_taken_words;
        end else begin
          open_words[0] <= correction_taken_words;
        end
      end
    end
  end

  // Give writes the macro first. Reads come only from a rewind, which never overlaps live writes of the same words.
  assign read_grant = read_valid && !write_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_enable_lower <= 1'b0;
      sram_enable_upper <= 1'b0;
      sram_write <= 1'b0;
      sram_address <= '0;
      read_access <= 1'b0;
      read_access_upper <= 1'b0;
    end else begin
      sram_enable_lower <= 1'b0;
      sram_enable_upper <= 1'b0;
      sram_write <= 1'b0;
      read_access <= 1'b0;
      if (write_valid) begin
        sram_enable_lower <= !write_pointer[9];
        sram_enable_upper <= write_pointer[9];
        sram_write <= 1'b1;
        sram_address <= write_pointer[8:0];
      end else if (read_valid) begin
        sram_enable_lower <= !read_address[9];
        sram_enable_upper <= read_address[9];
        sram_address <= read_address[8:0];
        read_access <= 1'b1;
        read_access_upper <= read_address[9];
      end
    end
  end

  // write data needs no reset
  logic write_clk;

  ere_clock_gate u_write_gate (
    .clk(clk),
    .enable(write_valid),
    .scan_en(scan_en),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    sram_data <= write_data;
  end

  ere_sram_512x64 u_sram_lower (
    .clk(clk),
    .enable(sram_enable_lower),
    .write(sram_write),
    .address(sram_address),
    .write_data(sram_data),
    .read_data(lower_data)
  );

  ere_sram_512x64 u_sram_upper (
    .clk(clk),
    .enable(sram_enable_upper),
    .write(sram_write),
    .address(sram_address),
    .write_data(sram_data),
    .read_data(upper_data)
  );

  // Capture both macro outputs every cycle, with nothing before the registers, because the read access leaves little of the cycle.
  always_ff @(posedge clk) begin
    lower_capture <= lower_data;
    upper_capture <= upper_data;
  end

  logic read_select_upper;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_capture <= 1'b0;
      read_capture_upper <= 1'b0;
      read_data_valid <= 1'b0;
      read_select_upper <= 1'b0;
    end else begin
      read_capture <= read_access;
      read_capture_upper <= read_access_upper;
      read_data_valid <= read_capture;
      read_select_upper <= read_capture_upper;
    end
  end

  assign read_data = read_select_upper ? upper_capture : lower_capture;

  // query stage 1, find the runs that hold the first word
  logic [WINDOW_RUNS-1:0] query_hit;
  logic                   query_first;
  logic                   query_second;
  logic                   query_hit_found;
  logic [ABS_BITS-1:0]    query_run_words;
  logic [ABS_BITS-1:0]    query_distance;
  logic                   query_run_half;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      query_hit <= '0;
      query_first <= 1'b0;
    end else begin
      query_first <= query_valid;
      for (int r = 0; r < WINDOW_RUNS; r++) begin
        logic [9:0] distance;
        distance = query_address - run_start[r][9:0];
        query_hit[r] <= run_valid[r] && run_words[r] != '0 && run_key[r] == query_key
                     && ABS_BITS'(distance) < run_words[r];
      end
    end
  end

  // query stage 2, the first word's distance into its run
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      query_second <= 1'b0;
      query_hit_found <= 1'b0;
      query_run_words <= '0;
      query_distance <= '0;
      query_run_half <= 1'b0;
    end else begin
      logic [2:0] run;
      run = '0;
      for (int r = WINDOW_RUNS - 1; r >= 0; r--) begin
        if (query_hit[r]) begin
          run = 3'(r);
        end
      end
      query_second <= query_first;
      if (query_first) begin
        query_hit_found <= query_hit != '0;
        query_run_words <= run_words[run];
        query_distance <= {1'b0, query_address - run_start[run][9:0]};
        query_run_half <= run_half[run];
      end
    end
  end

  // query stage 3, bytes to the end, less four for a half last word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      query_done <= 1'b0;
      query_found <= 1'b0;
      query_bytes <= '0;
    end else begin
      logic [ABS_BITS-1:0] remaining;
      logic [ABS_BITS-1:0] remaining_less;
      remaining = query_run_words - query_distance;
      remaining_less = query_run_words + ~query_distance;
      query_done <= query_second;
      if (query_second) begin
        query_found <= query_hit_found;
        query_bytes <= query_run_half ? {remaining_less, 3'd4} : {remaining, 3'd0};
      end
    end
  end

  // Check stage 1, per run. Compare the offset's word with the run's first and end words and test only equality above bit 13, so that no carry chain follows the input.
  logic                   first_valid;
  logic [WINDOW_RUNS-1:0] first_hit;
  logic [WINDOW_RUNS-1:0] first_opened;
  logic [ABS_BITS-1:0]    first_word;
  logic [ABS_BITS-1:0]    run_end_word [WINDOW_RUNS];

  always_comb begin
    for (int r = 0; r < WINDOW_RUNS; r++) begin
      run_end_word[r] = run_start_offset[r][13:3] + run_words[r];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
      first_hit <= '0;
      first_opened <= '0;
      first_word <= '0;
    end else begin
      first_valid <= check_valid;
      if (check_valid) begin
        first_word <= check_offset[13:3];
        first_opened <= opening;
        for (int r = 0; r < WINDOW_RUNS; r++) begin
          logic below_start;
          logic below_end;
          logic wraps;
          logic in_words;
          logic in_reach;
          below_start = check_offset[13:3] < run_start_offset[r][13:3];
          below_end = check_offset[13:3] < run_end_word[r];
          wraps = run_end_word[r] <= run_start_offset[r][13:3];
          in_words = wraps ? (!below_start || below_end) : (!below_start && below_end);
          in_reach = below_start ? is_next(check_offset[31:14], run_start_offset[r][31:14])
                                 : check_offset[31:14] == run_start_offset[r][31:14];
          first_hit[r] <= run_valid[r] && run_words[r] != '0 && run_key[r] == check_key
                       && check_offset[2:0] == run_start_offset[r][2:0] && in_reach && in_words;
        end
      end
    end
  end

  // Check stage 2, choose the newest run. The newest-first order is the highest hit at or below the newest run, else the highest hit.
  // A run opened as the hits were taken no longer holds the run that was hit, so its hit is dropped, and it counts as
  // the newest run for the places that the next two new runs take.
  function automatic logic [WINDOW_RUNS-1:0] highest_one(input logic [WINDOW_RUNS-1:0] value);
    logic [WINDOW_RUNS-1:0] result;
    logic seen;
    seen = 1'b0;
    for (int r = WINDOW_RUNS - 1; r >= 0; r--) begin
      result[r] = value[r] && !seen;
      seen = seen || value[r];
    end
    return result;
  endfunction

  logic                   found;
  logic [WINDOW_RUNS-1:0] found_run;
  logic                   window_filled;
  logic [ABS_BITS-1:0]    oldest_written;
  logic [ABS_BITS-1:0]    horizon;
  logic [WINDOW_RUNS-1:0] at_or_below_newest;

  always_comb begin
    logic [WINDOW_RUNS-1:0] valid_hit;
    logic [WINDOW_RUNS-1:0] early;
    for (int r = 0; r < WINDOW_RUNS; r++) begin
      at_or_below_newest[r] = 3'(r) <= newest;
    end
    valid_hit = first_hit & ~first_opened;
    early = valid_hit & at_or_below_newest;
    found = valid_hit != '0;
    found_run = (early != '0) ? highest_one(early) : highest_one(valid_hit);
  end

  // Keep the oldest word held and the reach of the frame being written a cycle ahead.
  // The oldest word held is the oldest of the last 1,024 written since rst_n, whether or not a run still holds it.
  // Count the frame being written at its full reach until its length is known, so that it and one more committed frame cannot reach a word found inside.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_filled <= 1'b0;
      oldest_written <= '0;
      horizon <= '0;
    end else begin
      if (write_pointer[ABS_BITS-1]) begin
        window_filled <= 1'b1;
      end
      oldest_written <= (window_filled || write_pointer[ABS_BITS-1]) ? write_pointer - WINDOW_SPAN : '0;
      horizon <= open_valid[0] ? head_start + ABS_BITS'(open_words[0]) : write_pointer;
    end
  end

  logic                second_valid;
  logic                second_found;
  logic [ABS_BITS-1:0] second_word;
  logic [ABS_BITS-1:0] second_start_word;
  logic [ABS_BITS-1:0] second_start;
  logic [31:0]         second_start_offset;
  logic [ABS_BITS-1:0] second_words;
  logic                second_half;
  logic                second_newest;
  logic                second_prior;
  logic                second_provisional;
  logic [31:0]         second_kept_end;
  logic                second_opened;
  logic                second_exposed;
  logic [ABS_BITS-1:0] second_oldest_written;
  logic [ABS_BITS-1:0] second_horizon;

  logic second_clk;

  ere_clock_gate u_second_gate (
    .clk(clk),
    .enable(first_valid),
    .scan_en(scan_en),
    .gated_clk(second_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_valid <= 1'b0;
    end else begin
      second_valid <= first_valid;
    end
  end

  always_ff @(posedge second_clk or negedge rst_n) begin
    if (!rst_n) begin
      second_found <= 1'b0;
      second_word <= '0;
      second_start_word <= '0;
      second_start <= '0;
      second_start_offset <= '0;
      second_words <= '0;
      second_half <= 1'b0;
      second_newest <= 1'b0;
      second_prior <= 1'b0;
      second_provisional <= 1'b0;
      second_kept_end <= '0;
      second_opened <= 1'b0;
      second_exposed <= 1'b0;
      second_oldest_written <= '0;
      second_horizon <= '0;
    end else begin
      logic [31:0] start_offset;
      logic [ABS_BITS-1:0] start;
      logic [ABS_BITS-1:0] words;
      logic half;
      start_offset = '0;
      start = '0;
      words = '0;
      half = 1'b0;
      for (int r = 0; r < WINDOW_RUNS; r++) begin
        if (found_run[r]) begin
          start_offset = start_offset | run_start_offset[r];
          start = start | run_start[r];
          words = words | run_words[r];
          half = half | run_half[r];
        end
      end
      second_found <= found;
      second_word <= first_word;
      second_start_word <= start_offset[13:3];
      second_start <= start;
      second_start_offset <= start_offset;
      second_words <= words;
      second_half <= half;
      second_newest <= found_run[newest];
      second_prior <= prior_valid && found_run[prior_run];
      second_provisional <= found_run[newest] && newest_provisional;
      second_kept_end <= found_run[newest] ? newest_end : prior_end;
      second_opened <= opening != '0;
      second_exposed <= found_run[3'(newest + 3'd1)] || found_run[3'(newest + 3'd2)];
      second_oldest_written <= oldest_written;
      second_horizon <= horizon;
    end
  end

  // Check stage 3, the word's age and the run's end. The word's address is its offset word less the run's first offset word plus the run's first address.
  // A frame committed between stages 2 and 3 that opens a new run takes the newest and prior places from the run that stage 2 chose, so stage
  // 3 then reads that run's end and provisional flag as stage 2 registered them, from the run table of the cycle in which it was chosen. A
  // frame that continues the newest run only extends it, and its exchange's context has counted the frame, so stage 3 reads the newest run's
  // end and flag as they stand.
  logic [ABS_BITS-1:0] newer_than_written;
  logic [ABS_BITS-1:0] behind_horizon;
  logic [9:0]          word_address;
  logic [31:0]         written_end;

  assign word_address = 10'(second_word - second_start_word + second_start);
  assign newer_than_written = second_word - second_start_word + second_start - second_oldest_written;
  assign behind_horizon = second_horizon - second_word + second_start_word - second_start;

  always_comb begin
    logic [14:0] low;
    low = {1'b0, second_start_offset[13:0]} + {1'b0, second_words, 3'd0} - {12'd0, second_half, 2'd0};
    written_end = {low[14] ? next_high(second_start_offset[31:14]) : second_start_offset[31:14], low[13:0]};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_inside <= 1'b0;
      check_run_end <= '0;
      check_address <= '0;
    end else if (second_valid) begin
      // Up to two live frames committed after stage 1's edge, before the rewind command stops lookups, can open
      // runs in the two places after the newest and drop a run found there before the rewind starts, so such a
      // run counts as older than the window.
      check_inside <= second_found && newer_than_written >= GUARD_WORDS && !second_exposed
                   && behind_horizon <= REACH_WORDS
                   && !(second_opened ? second_provisional : second_newest && newest_provisional);
      if (second_newest || second_prior) begin
        check_run_end <= second_opened ? second_kept_end : second_newest ? newest_end : prior_end;
      end else begin
        check_run_end <= written_end;
      end
      check_address <= word_address[9:0];
    end
  end

endmodule
