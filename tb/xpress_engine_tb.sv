// Compression engine testbench

module xpress_engine_tb;

  localparam int PAGE_BEATS = 256;
  localparam int MAX_PAGES = 128;
  localparam int MAX_STREAM = 64;
  localparam int STALL_LIMIT = 40000;
  localparam int PRINT_LIMIT = 40;
  localparam int TOKEN_BOUND = 2048;
  localparam int SHORT_TOKENS = 64;

  // Clock and reset
  logic clk;
  logic strobe;
  logic rst_n;
  real period_ns;
  int unsigned high_ps;
  int unsigned low_ps;

  // Engine ports
  logic [127:0] in_data;
  logic in_last;
  logic in_valid;
  logic in_ready;
  logic [127:0] out_data;
  logic [15:0] out_keep;
  logic [15:0] out_user;
  logic out_valid;
  logic out_last;
  logic out_ready;
  logic cfg_force_raw;
  logic stat_busy;
  logic [2:0] stat_phase;
  logic stat_page_done;
  logic stat_raw;
  logic stat_overflow;
  logic scan_en;
  logic [3:0] scan_in;
  logic [3:0] scan_out;

  xpress_engine dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_data(in_data),
    .in_last(in_last),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .out_data(out_data),
    .out_keep(out_keep),
    .out_user(out_user),
    .out_valid(out_valid),
    .out_last(out_last),
    .out_ready(out_ready),
    .cfg_force_raw(cfg_force_raw),
    .stat_busy(stat_busy),
    .stat_phase(stat_phase),
    .stat_page_done(stat_page_done),
    .stat_raw(stat_raw),
    .stat_overflow(stat_overflow),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Case files
  logic [127:0] page_words [MAX_PAGES * PAGE_BEATS];
  logic [127:0] coded_words [MAX_PAGES * PAGE_BEATS];
  logic [63:0] meta_words [MAX_PAGES];
  logic [31:0] count_words [1];
  int page_count;
  string case_root;
  string set_name;
  string test_name;

  // Page stream
  int stream_length;
  int stream_page [MAX_STREAM];
  bit stream_force [MAX_STREAM];
  bit stream_force_later [MAX_STREAM];
  int stream_idle [MAX_STREAM];
  bit stream_dropped [MAX_STREAM];
  bit stream_done [MAX_STREAM];

  // Page records
  int unsigned first_in_cycle [MAX_STREAM];
  int unsigned last_in_cycle [MAX_STREAM];
  int unsigned last_out_cycle [MAX_STREAM];
  int unsigned build_count [MAX_STREAM];
  int raw_pulses [MAX_STREAM];
  int overflow_pulses [MAX_STREAM];
  int page_errors [MAX_STREAM];
  bit [7:0] phases_seen [MAX_STREAM];
  bit served [MAX_STREAM];
  logic [2:0] first_out_phase [MAX_STREAM];

  // Run state
  int unsigned cycle;
  int errors;
  bit monitor_on;
  bit input_gaps;
  bit output_stalls;
  bit output_hold;
  bit abort_page;
  int driver_seq;
  int pages_done;
  int unsigned in_random;
  int unsigned out_random;
  int unsigned since_progress;
  int unsigned cycle_limit;

  // Monitor state
  bit holding;
  int held_seq;
  int in_beats;
  int out_beats;
  int reset_edges;
  bit busy_at_reset;
  bit prev_out_valid;
  bit prev_out_ready;
  logic [127:0] prev_out_data;
  logic [15:0] prev_out_keep;
  logic [15:0] prev_out_user;
  logic prev_out_last;
  logic [2:0] prev_phase;
  bit prev_raw;
  bit prev_overflow;
  int done_seq;

  // Report a mismatch
  task automatic fail(input string message);
    errors++;
    if (errors <= PRINT_LIMIT)
      $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  function automatic int unsigned step_random(input int unsigned state);
    int unsigned value;
    value = state;
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  // Expected page
  function automatic bit expect_raw(input int s);
    return stream_force[s] || meta_words[stream_page[s]][16];
  endfunction

  function automatic int expect_length(input int s);
    if (stream_force[s])
      return 4096;
    return int'(meta_words[stream_page[s]][15:0]);
  endfunction

  function automatic logic [127:0] expect_word(input int s, input int beat);
    if (stream_force[s])
      return page_words[stream_page[s] * PAGE_BEATS + beat];
    return coded_words[stream_page[s] * PAGE_BEATS + beat];
  endfunction

  function automatic logic [15:0] expect_keep(input int length, input int beat);
    int remaining;
    remaining = length - 16 * beat;
    if (remaining >= 16)
      return 16'hffff;
    return 16'((32'd1 << remaining) - 1);
  endfunction

  // Clock and sampling strobe
  // Inputs change on the falling edge and outputs are sampled by the strobe, a quarter period before the rising edge,
  // so that neither simulator's event order can move a value across an edge.
  initial begin
    clk = 1'b0;
    strobe = 1'b0;
    period_ns = 0.909;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ps = (int'(period_ns * 1000.0) + 1) / 2;
    low_ps = int'(period_ns * 1000.0) - high_ps;
    forever begin
      #((low_ps / 2) * 1ps) strobe = 1'b1;
      #((low_ps - low_ps / 2) * 1ps) clk = 1'b1;
      strobe = 1'b0;
      #(high_ps * 1ps) clk = 1'b0;
    end
  end

  // Count cycles
  always @(posedge clk)
    cycle = cycle + 1;

  // Drive out_ready
  always @(negedge clk) begin
    if (output_hold) begin
      out_ready = 1'b0;
    end else if (output_stalls) begin
      out_random = step_random(out_random);
      out_ready = out_random[4:3] != 2'b00 || out_random[9:6] == 4'hf;
    end else begin
      out_ready = 1'b1;
    end
  end

  // Stop at a fault that leaves nothing to run
  // The process waits after $finish, since a simulator may go on with it to the end of the time step.
  task automatic stop_bench();
    $display("BENCH FAIL");
    $finish;
    @(negedge clk);
  endtask

  // Load one case set
  task automatic load_set(input string name);
    string path;
    int handle;
    string files [4];
    files = '{"pages.hex", "coded.hex", "meta.hex", "count.hex"};
    foreach (files[i]) begin
      path = {case_root, "/", name, "/", files[i]};
      handle = $fopen(path, "r");
      if (handle == 0) begin
        $display("ERROR: cannot open %s", path);
        stop_bench();
      end
      $fclose(handle);
    end
    $readmemh({case_root, "/", name, "/count.hex"}, count_words);
    page_count = int'(count_words[0]);
    if (page_count < 1 || page_count > MAX_PAGES) begin
      $display("ERROR: %s holds %0d pages, the bench takes 1 to %0d", name, page_count, MAX_PAGES);
      stop_bench();
    end
    $readmemh({case_root, "/", name, "/pages.hex"}, page_words);
    $readmemh({case_root, "/", name, "/coded.hex"}, coded_words);
    $readmemh({case_root, "/", name, "/meta.hex"}, meta_words);
    $display("set %s: %0d pages", name, page_count);
  endtask

  // Monitor every cycle
  always @(posedge strobe) begin
    bit in_fire;
    bit out_fire;
    int s;
    int length;
    int beats;
    logic [127:0] expected;
    logic [15:0] keep;
    logic [15:0] user;
    bit first_edge;
    bit first_after_reset;
    string note;

    in_fire = in_valid === 1'b1 && in_ready === 1'b1;
    out_fire = out_valid === 1'b1 && out_ready === 1'b1;
    first_edge = 1'b0;

    if (!monitor_on) begin
      reset_edges = 0;
    end else if (rst_n !== 1'b1) begin

      // Check that the first edge of reset still runs the page
      // The engine takes rst_n through a flop of its own, so it enters reset one edge after the pin.
      if (reset_edges == 1 && busy_at_reset && stat_busy !== 1'b1)
        fail("the reset acted on the first edge at which rst_n is low");

      // Check outputs from the second edge of reset
      if (reset_edges >= 2) begin
        if (in_ready !== 1'b0)
          fail("in_ready is not low during reset");
        if (out_valid !== 1'b0)
          fail("out_valid is not low during reset");
        if (stat_busy !== 1'b0 || stat_phase !== 3'd0)
          fail($sformatf("stat_busy %b, stat_phase %0d during reset", stat_busy, stat_phase));
        if (stat_page_done !== 1'b0 || stat_raw !== 1'b0 || stat_overflow !== 1'b0)
          fail("a status pulse during reset");
      end

      // Note a page held over the first edge
      if (reset_edges == 0)
        busy_at_reset = holding && !(out_fire && out_last === 1'b1);

      // Drop the page in flight
      if (holding) begin
        stream_dropped[held_seq] = 1'b1;
        $display("page %0d dropped by reset after %0d input and %0d output beats", held_seq, in_beats, out_beats);
      end
      holding = 1'b0;
      done_seq = -1;
      reset_edges++;
      prev_out_valid = 1'b0;
      prev_phase = 3'd0;
      since_progress = 0;
    end else begin

      // Check the first cycle after reset
      first_after_reset = reset_edges > 0;
      if (first_after_reset) begin
        if (in_ready !== 1'b0 || out_valid !== 1'b0 || stat_busy !== 1'b0 || stat_phase !== 3'd0)
          fail("outputs not at reset values in the first cycle after reset");
        if (stat_page_done !== 1'b0 || stat_raw !== 1'b0 || stat_overflow !== 1'b0)
          fail("a status pulse in the first cycle after reset");
      end
      reset_edges = 0;

      // Take the first beat of a page
      if (in_fire && !holding) begin
        holding = 1'b1;
        held_seq = driver_seq;
        in_beats = 0;
        out_beats = 0;
        first_edge = 1'b1;
        s = held_seq;
        first_in_cycle[s] = cycle;
        build_count[s] = 0;
        raw_pulses[s] = 0;
        overflow_pulses[s] = 0;
        page_errors[s] = 0;
        phases_seen[s] = 8'd0;
        served[s] = out_ready === 1'b1;
      end
      s = held_seq;

      // Check the link input
      // The reset run presents a page in the first cycle after reset, while in_ready is still low.
      if (in_valid === 1'b1 && in_ready !== 1'b1 && !first_after_reset)
        fail($sformatf("page %0d beat %0d: in_ready low while in_valid is high", driver_seq, holding ? in_beats : 0));
      if (in_fire) begin
        if (in_last !== (in_beats == PAGE_BEATS - 1))
          fail($sformatf("page %0d beat %0d: in_last %b", s, in_beats, in_last));
        if (in_last === 1'b1)
          last_in_cycle[s] = cycle;
        in_beats++;
        since_progress = 0;
      end
      if (holding && !in_fire && in_beats == PAGE_BEATS && cycle > last_in_cycle[s] + 1 && in_ready !== 1'b0)
        fail($sformatf("page %0d: in_ready high before its output was taken", s));

      // Check busy and phase against the page held
      if (!first_edge) begin
        if (stat_busy !== holding)
          fail($sformatf("stat_busy %b while the engine %0s a page", stat_busy, holding ? "holds" : "holds no"));
        if ((stat_phase !== 3'd0) !== holding)
          fail($sformatf("stat_phase %0d while the engine %0s a page", stat_phase, holding ? "holds" : "holds no"));
      end
      if (stat_phase > 3'd5)
        fail($sformatf("stat_phase %0d is not a phase", stat_phase));

      // Follow the phase sequence
      if (holding && stat_phase !== prev_phase) begin
        case ({prev_phase, stat_phase})
          {3'd0, 3'd1}: ;
          {3'd1, 3'd2}: begin
            if (in_beats != PAGE_BEATS)
              fail($sformatf("page %0d: match phase after %0d of 256 beats", s, in_beats));
          end
          {3'd2, 3'd3}: ;
          {3'd3, 3'd4}: ;
          {3'd4, 3'd5}: ;
          default: fail($sformatf("page %0d: stat_phase %0d follows %0d", s, stat_phase, prev_phase));
        endcase
      end
      if (holding && stat_phase <= 3'd5)
        phases_seen[s][stat_phase] = 1'b1;
      if (holding && stat_phase === 3'd3)
        build_count[s]++;
      if (holding && out_ready !== 1'b1)
        served[s] = 1'b0;

      // Check the status pulses
      if (stat_raw === 1'b1) begin
        if (!holding || prev_raw || !(stat_phase === 3'd3 || stat_phase === 3'd4) || out_beats != 0)
          fail($sformatf("stat_raw pulse out of place (phase %0d)", stat_phase));
        else
          raw_pulses[s]++;
      end
      if (stat_overflow === 1'b1) begin
        if (!holding || prev_overflow || !(stat_phase === 3'd2 || stat_phase === 3'd3))
          fail($sformatf("stat_overflow pulse out of place (phase %0d)", stat_phase));
        else
          overflow_pulses[s]++;
      end

      // Expect stat_page_done in the cycle after the last beat only
      if (done_seq >= 0 && stat_page_done !== 1'b1)
        fail($sformatf("page %0d: no stat_page_done pulse in the cycle after its last output beat", done_seq));
      if (done_seq < 0 && stat_page_done === 1'b1)
        fail("stat_page_done pulse outside the cycle after a last output beat");
      done_seq = -1;

      // Reject unknown pulses
      if (stat_raw !== 1'b1 && stat_raw !== 1'b0)
        fail("stat_raw unknown");
      if (stat_overflow !== 1'b1 && stat_overflow !== 1'b0)
        fail("stat_overflow unknown");
      if (stat_page_done !== 1'b1 && stat_page_done !== 1'b0)
        fail("stat_page_done unknown");

      // Check that a stalled beat holds
      if (prev_out_valid && !prev_out_ready) begin
        if (out_valid !== 1'b1)
          fail("out_valid fell before its beat was taken");
        else if (out_data !== prev_out_data || out_keep !== prev_out_keep || out_user !== prev_out_user || out_last !== prev_out_last)
          fail("an output beat changed before it was taken");
      end
      if (out_valid !== 1'b0 && out_valid !== 1'b1)
        fail("out_valid unknown");
      if (out_valid === 1'b1 && !(holding && (stat_phase === 3'd4 || stat_phase === 3'd5)))
        fail($sformatf("out_valid in phase %0d", stat_phase));

      // Note the phase of the first output beat
      if (out_fire && holding && out_beats == 0)
        first_out_phase[s] = stat_phase;

      // Check an output beat
      if (out_fire && holding) begin
        length = expect_length(s);
        beats = (length + 15) / 16;
        keep = expect_keep(length, out_beats);
        user = {expect_raw(s), 2'b00, 13'(length)};
        expected = expect_word(s, out_beats);
        since_progress = 0;
        if (out_beats >= beats) begin
          fail($sformatf("page %0d: beat %0d beyond its %0d beats", s, out_beats, beats));
        end else begin
          if (out_user !== user) begin
            fail($sformatf("page %0d beat %0d: out_user %h, expected %h", s, out_beats, out_user, user));
            page_errors[s]++;
          end
          if (out_keep !== keep) begin
            fail($sformatf("page %0d beat %0d: out_keep %h, expected %h", s, out_beats, out_keep, keep));
            page_errors[s]++;
          end
          if (out_last !== (out_beats == beats - 1)) begin
            fail($sformatf("page %0d beat %0d: out_last %b", s, out_beats, out_last));
            page_errors[s]++;
          end
          for (int i = 0; i < 16; i++) begin
            if (keep[i] && out_data[8 * i +: 8] !== expected[8 * i +: 8]) begin
              if (page_errors[s] < 8)
                fail($sformatf("page %0d (set page %0d) byte %0d: %h, expected %h", s, stream_page[s], 16 * out_beats + i,
                               out_data[8 * i +: 8], expected[8 * i +: 8]));
              else
                errors++;
              page_errors[s]++;
            end
          end
        end
        out_beats++;
      end else if (out_fire) begin
        fail("an output beat with no page held");
      end

      // Close the page on its last output beat
      if (out_fire && holding && out_last === 1'b1) begin
        last_out_cycle[s] = cycle;
        if (out_beats != (expect_length(s) + 15) / 16)
          fail($sformatf("page %0d: %0d beats, expected %0d", s, out_beats, (expect_length(s) + 15) / 16));
        done_seq = s;
        if (raw_pulses[s] != int'(expect_raw(s)))
          fail($sformatf("page %0d: %0d stat_raw pulses, expected %0d", s, raw_pulses[s], expect_raw(s)));
        if (overflow_pulses[s] != int'(meta_words[stream_page[s]][17]))
          fail($sformatf("page %0d: %0d stat_overflow pulses, expected %0d", s, overflow_pulses[s],
                         meta_words[stream_page[s]][17]));
        if (phases_seen[s][4:1] != 4'b1111)
          fail($sformatf("page %0d: phases seen %b, expected load, match, build and emit", s, phases_seen[s][5:0]));

        // Expect a served coded page to start leaving while it is still being coded
        // Only then is copy B read close behind the encoder, where a line read before its reserved words are
        // filled would go out wrong.
        if (served[s] && !expect_raw(s) && first_out_phase[s] !== 3'd4)
          fail($sformatf("page %0d: out_ready was high throughout, but the first beat left in phase %0d, not in emit",
                         s, first_out_phase[s]));
        note = expect_raw(s) ? " raw" : "";
        $display("page %0d (set page %0d): %0d bytes%0s, %0d tokens, %0d cycles, build %0d cycles, %0s", s, stream_page[s],
                 expect_length(s), note, meta_words[stream_page[s]][47:32],
                 last_out_cycle[s] - first_in_cycle[s] + 1, build_count[s], page_errors[s] == 0 ? "ok" : "MISMATCH");
        stream_done[s] = 1'b1;
        holding = 1'b0;
        pages_done++;
      end

      prev_out_valid = out_valid === 1'b1;
      prev_out_ready = out_ready === 1'b1;
      prev_out_data = out_data;
      prev_out_keep = out_keep;
      prev_out_user = out_user;
      prev_out_last = out_last;
      prev_phase = stat_phase;
      prev_raw = stat_raw === 1'b1;
      prev_overflow = stat_overflow === 1'b1;
      since_progress++;
    end
  end

  // Watchdog
  always @(posedge strobe) begin
    if (monitor_on && (since_progress > STALL_LIMIT || cycle > cycle_limit)) begin
      $display("ERROR cycle %0d: no progress for %0d cycles (page %0d, %0d input and %0d output beats)", cycle, since_progress,
               held_seq, in_beats, out_beats);
      stop_bench();
    end
  end

  // Send one page over the link
  task automatic send_page(input int s, input bit at_once);
    int beat;
    int base;
    base = stream_page[s] * PAGE_BEATS;

    // Wait until the last page has left and in_ready is high
    if (!at_once) begin
      do @(posedge strobe); while (holding || in_ready !== 1'b1);
      @(negedge clk);
      repeat (stream_idle[s]) @(negedge clk);
    end
    driver_seq = s;

    beat = 0;
    while (beat < PAGE_BEATS && !abort_page) begin
      in_random = step_random(in_random);
      if (input_gaps && beat > 0 && in_random[5:3] == 3'b000) begin
        in_valid = 1'b0;
      end else begin
        in_valid = 1'b1;
        in_data = page_words[base + beat];
        in_last = beat == PAGE_BEATS - 1;
        cfg_force_raw = beat == 0 ? stream_force[s] : stream_force_later[s];
      end
      @(posedge strobe);
      if (in_valid && in_ready === 1'b1 && rst_n === 1'b1)
        beat++;
      @(negedge clk);
    end
    in_valid = 1'b0;
    in_last = 1'b0;
    in_data = '0;
  endtask

  // Send the stream in order
  task automatic send_stream(input int from, input int to);
    for (int s = from; s < to; s++)
      send_page(s, 1'b0);
  endtask

  // Wait for pages to leave
  task automatic wait_pages(input int count);
    while (pages_done < count)
      @(posedge strobe);
    repeat (4) @(negedge clk);
  endtask

  // Apply reset for a number of edges
  task automatic apply_reset(input int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
  endtask

  // Build the stream from the set
  task automatic plan_stream(input int first, input int length, input bit reverse, input int idle);
    stream_length = length > MAX_STREAM ? MAX_STREAM : length;
    for (int s = 0; s < stream_length; s++) begin
      stream_page[s] = (first + (reverse ? stream_length - 1 - s : s)) % page_count;
      stream_force[s] = meta_words[stream_page[s]][18];
      stream_force_later[s] = stream_force[s];
      stream_idle[s] = idle;
      stream_dropped[s] = 1'b0;
      stream_done[s] = 1'b0;
    end
  endtask

  // Build the stream from the set's short coded pages
  // A coded page of 64 tokens or fewer is made mostly of long matches, which carry escape bytes (the constant
  // and repeated-pattern pages). Their reserved words stay open longest, up to 20 bytes on the all-zero page,
  // where the word at byte 258 is filled only by the end of block.
  task automatic plan_short_pages(input int idle);
    stream_length = 0;
    for (int page = 0; page < page_count && stream_length < MAX_STREAM; page++) begin
      if (meta_words[page][47:32] > SHORT_TOKENS || meta_words[page][16] || meta_words[page][18])
        continue;
      stream_page[stream_length] = page;
      stream_force[stream_length] = 1'b0;
      stream_force_later[stream_length] = 1'b0;
      stream_idle[stream_length] = idle;
      stream_dropped[stream_length] = 1'b0;
      stream_done[stream_length] = 1'b0;
      stream_length++;
    end
    if (stream_length == 0) begin
      $display("ERROR: set %s holds no coded page of %0d tokens or fewer", set_name, SHORT_TOKENS);
      stop_bench();
    end
    $write("short coded pages of set %s:", set_name);
    for (int s = 0; s < stream_length; s++)
      $write(" %0d", stream_page[s]);
    $display("");
  endtask

  // Reset tests
  task automatic run_reset_test();
    int s;
    int point;
    int unsigned release_cycle;
    s = 0;
    for (point = 0; point < 5; point++) begin

      // Interrupt a page
      $display("reset case %0d: %0s", point, point == 0 ? "in load" : point == 1 ? "in match" : point == 2 ? "in build" :
               point == 3 ? "in emit after 20 beats" : "in drain with out_ready low");
      abort_page = 1'b0;
      output_hold = point == 4;
      fork
        send_page(s, 1'b0);
        begin
          case (point)
            0: while (!(holding && in_beats >= 100)) @(posedge strobe);
            1: begin
              while (!(holding && stat_phase === 3'd2)) @(posedge strobe);
              repeat (1000) @(posedge strobe);
            end
            2: begin
              while (!(holding && stat_phase === 3'd3)) @(posedge strobe);
              repeat (10) @(posedge strobe);
            end
            3: while (!(holding && out_beats >= 20)) @(posedge strobe);
            default: begin
              while (!(holding && stat_phase === 3'd5)) @(posedge strobe);
              repeat (30) @(posedge strobe);
            end
          endcase
          abort_page = 1'b1;
          apply_reset(4);
        end
      join
      s++;

      // Present a page in the first cycle after reset
      output_hold = 1'b0;
      abort_page = 1'b0;
      rst_n = 1'b1;
      release_cycle = cycle;
      send_page(s, 1'b1);

      // Check that it was taken in the second cycle
      if (first_in_cycle[s] != release_cycle + 1)
        fail($sformatf("page %0d taken in cycle %0d after reset, expected cycle 2", s, first_in_cycle[s] - release_cycle + 1));
      while (!stream_done[s]) @(posedge strobe);
      s++;
    end
    stream_length = s;
  endtask

  // Run sequence
  initial begin
    int part;
    int parts;
    int first;
    int length;
    int seed;
    int unsigned longest_page;
    int unsigned longest_build;
    bit timed;

    rst_n = 1'b0;
    in_valid = 1'b0;
    in_last = 1'b0;
    in_data = '0;
    cfg_force_raw = 1'b0;
    out_ready = 1'b0;
    scan_en = 1'b0;
    scan_in = 4'd0;
    cycle = 0;
    errors = 0;
    monitor_on = 1'b0;
    input_gaps = 1'b0;
    output_stalls = 1'b0;
    output_hold = 1'b0;
    abort_page = 1'b0;
    holding = 1'b0;
    held_seq = 0;
    driver_seq = 0;
    pages_done = 0;
    since_progress = 0;
    in_beats = 0;
    out_beats = 0;
    reset_edges = 0;
    busy_at_reset = 1'b0;
    prev_out_valid = 1'b0;
    prev_out_ready = 1'b0;
    prev_out_data = '0;
    prev_out_keep = '0;
    prev_out_user = '0;
    prev_out_last = 1'b0;
    prev_phase = 3'd0;
    prev_raw = 1'b0;
    prev_overflow = 1'b0;
    done_seq = -1;

    // Read the run's options
    test_name = "cases";
    void'($value$plusargs("test=%s", test_name));
    case_root = "tests/cases";
    void'($value$plusargs("cases=%s", case_root));
    set_name = test_name == "workload" || test_name == "reset" ? "workload" : "engine";
    void'($value$plusargs("set=%s", set_name));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    in_random = 32'h9e3779b9 ^ seed;
    out_random = 32'h7f4a7c15 ^ (seed * 3);
    $display("engine bench: test %s, set %s, seed %0d, clock %0.3f ns", test_name, set_name, seed, period_ns);
    load_set(set_name);

    // Plan the stream
    first = 0;
    void'($value$plusargs("first=%d", first));
    length = page_count;
    void'($value$plusargs("pages=%d", length));
    if ($value$plusargs("part=%d", part)) begin
      parts = 1;
      void'($value$plusargs("parts=%d", parts));
      first = part * page_count / parts;
      length = (part + 1) * page_count / parts - first;
    end
    case (test_name)
      "cases": plan_stream(first, length, 1'b0, 20);
      "workload": plan_stream(first, length, 1'b0, 0);
      "back_to_back": plan_stream(first, length, 1'b1, 0);
      "escapes": plan_short_pages(0);
      "stalls": begin
        plan_stream(first, length, 1'b0, 0);
        for (int s = 0; s < stream_length; s++)
          stream_idle[s] = s * 7 % 23;
        input_gaps = 1'b1;
        output_stalls = 1'b1;
      end
      "force_raw": begin
        plan_stream(first, length, 1'b0, 3);
        for (int s = 0; s < stream_length; s++) begin
          if (s % 2 == 0 || meta_words[stream_page[s]][18]) begin
            stream_force[s] = 1'b1;
            stream_force_later[s] = 1'b0;
          end else begin
            stream_force[s] = 1'b0;
            stream_force_later[s] = 1'b1;
          end
        end
      end
      "reset": plan_stream(first, 10, 1'b0, 0);
      default: begin
        $display("ERROR: unknown test %s", test_name);
        stop_bench();
      end
    endcase
    cycle_limit = 20000 + 30000 * stream_length;
    timed = !input_gaps && !output_stalls;

    // Reset the engine
    repeat (2) @(negedge clk);
    monitor_on = 1'b1;
    apply_reset(6);
    rst_n = 1'b1;

    // Run the pages
    if (test_name == "reset") begin
      run_reset_test();
    end else begin
      $display("sending %0d pages", stream_length);
      send_stream(0, stream_length);
      wait_pages(stream_length);
    end
    repeat (20) @(negedge clk);

    // Check that every page came back
    for (int s = 0; s < stream_length; s++) begin
      if (!stream_done[s] && !stream_dropped[s])
        fail($sformatf("page %0d never left", s));
      if (stream_done[s] && stream_dropped[s])
        fail($sformatf("dropped page %0d left", s));
    end
    if (holding)
      fail("a page is still held");

    // Report the figures
    longest_page = 0;
    longest_build = 0;
    for (int s = 0; s < stream_length; s++) begin
      if (!stream_done[s])
        continue;
      if (build_count[s] > longest_build)
        longest_build = build_count[s];
      if (timed && meta_words[stream_page[s]][47:32] <= TOKEN_BOUND && last_out_cycle[s] - first_in_cycle[s] + 1 > longest_page)
        longest_page = last_out_cycle[s] - first_in_cycle[s] + 1;
    end
    if (longest_page > 0)
      $display("FIGURE page_cycles %0d", longest_page);
    if (longest_build > 0)
      $display("FIGURE build_cycles %0d", longest_build);
    $display("%0d pages left, %0d cycles, %0d errors", pages_done, cycle, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
