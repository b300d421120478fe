// Compressor top testbench

module xpress_top_tb;

  localparam int PAGE_WORDS = 256;
  localparam int PAGE_BEATS = 128;
  localparam int ENGINES = 8;
  localparam int MAX_PAGES = 128;
  localparam int MAX_STREAM = 256;
  localparam int MAX_WRITES = 256;
  localparam int STALL_LIMIT = 60000;
  localparam int PRINT_LIMIT = 40;
  localparam int NORMAL = 0;
  localparam int EARLY_LAST = 1;
  localparam int MISSING_LAST = 2;
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] PAGES_IN = 12'h010;
  localparam logic [11:0] PAGES_OUT = 12'h014;
  localparam logic [11:0] RAW_PAGES = 12'h018;
  localparam logic [11:0] RECORD_OVERFLOWS = 12'h01c;
  localparam logic [11:0] FRAMING_ERRORS = 12'h020;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // Clocks and resets
  logic clk;
  logic ctl_clk;
  logic strobe;
  logic ctl_strobe;
  logic rst_n;
  logic ctl_rst_n;
  real period_ns;
  int unsigned high_ps;
  int unsigned low_ps;

  // Top ports
  logic [255:0] s_axis_tdata;
  logic s_axis_tvalid;
  logic s_axis_tready;
  logic s_axis_tlast;
  logic [255:0] m_axis_tdata;
  logic [31:0] m_axis_tkeep;
  logic [15:0] m_axis_tuser;
  logic m_axis_tvalid;
  logic m_axis_tready;
  logic m_axis_tlast;
  logic [11:0] s_axil_awaddr;
  logic s_axil_awvalid;
  logic s_axil_awready;
  logic [31:0] s_axil_wdata;
  logic [3:0] s_axil_wstrb;
  logic s_axil_wvalid;
  logic s_axil_wready;
  logic [1:0] s_axil_bresp;
  logic s_axil_bvalid;
  logic s_axil_bready;
  logic [11:0] s_axil_araddr;
  logic s_axil_arvalid;
  logic s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic s_axil_rvalid;
  logic s_axil_rready;
  logic scan_en;
  logic [35:0] scan_in;
  logic [35:0] scan_out;

  xpress_top dut (
    .clk(clk),
    .ctl_clk(ctl_clk),
    .rst_n(rst_n),
    .ctl_rst_n(ctl_rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tlast(s_axis_tlast),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tkeep(m_axis_tkeep),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tlast(m_axis_tlast),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Case files
  logic [127:0] page_words [MAX_PAGES * PAGE_WORDS];
  logic [127:0] coded_words [MAX_PAGES * PAGE_WORDS];
  logic [63:0] meta_words [MAX_PAGES];
  logic [31:0] count_words [1];
  int page_count;
  string case_root;
  string set_name;
  string test_name;

  // Page stream
  int stream_length;
  int stream_page [MAX_STREAM];
  int stream_kind [MAX_STREAM];
  int stream_beats [MAX_STREAM];
  int stream_start [MAX_STREAM];
  int stream_parity [MAX_STREAM];
  bit stream_forced [MAX_STREAM];
  bit stream_lost [MAX_STREAM];
  bit stream_done [MAX_STREAM];
  int unsigned first_in_edge [MAX_STREAM];
  int unsigned first_out_edge [MAX_STREAM];
  int unsigned last_out_edge [MAX_STREAM];
  int page_errors [MAX_STREAM];

  // Pages awaited at the output, in order
  int order_queue [MAX_STREAM];
  int queue_head;
  int queue_tail;
  int out_beat;

  // Expected counters
  int unsigned expect_pages_in;
  int unsigned expect_pages_out;
  int unsigned expect_raw;
  int unsigned expect_overflows;
  int unsigned expect_framing;
  bit [1:0] parity_in;
  bit [1:0] parity_out;
  bit [1:0] parity_last;
  bit [1:0] parity_overflow;
  bit [1:0] parity_raw;

  // Run state
  int unsigned cycle;
  int errors;
  bit monitor_on;
  bit input_gaps;
  int output_mode;
  int wanted_parity;
  bit abort_input;
  bit force_now;
  int driver_seq;
  int pages_done;
  int unsigned padding_from;
  int unsigned last_beat_edge;
  int unsigned padding_until;
  int unsigned in_random;
  int unsigned out_random;
  int unsigned since_progress;
  int unsigned cycle_limit;
  bit [1:0] rst_history;
  bit [1:0] ctl_rst_history;
  bit prev_m_valid;
  bit prev_m_ready;
  logic [255:0] prev_m_data;
  logic [31:0] prev_m_keep;
  logic [15:0] prev_m_user;
  logic prev_m_last;

  // CTRL writes, by the clk edge at which each took effect
  int unsigned ctrl_edge [MAX_WRITES];
  bit ctrl_force [MAX_WRITES];
  int ctrl_writes;
  logic [11:0] open_address;
  logic [31:0] open_data;
  logic [3:0] open_strobes;
  bit bvalid_seen;
  int same_edge_pages;

  // Random sources of the scan inputs and the CTRL toggles
  int unsigned control_random;
  int scan_toggle;
  int unsigned scan_random;
  int unsigned scan_changes;

  localparam int OUT_READY = 0;
  localparam int OUT_RANDOM = 1;
  localparam int OUT_HOLD = 2;
  localparam int OUT_PARITY = 3;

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
  function automatic bit expect_raw_page(input int s);
    return stream_forced[s] || meta_words[stream_page[s]][16];
  endfunction

  function automatic int expect_length(input int s);
    if (stream_forced[s])
      return 4096;
    return int'(meta_words[stream_page[s]][15:0]);
  endfunction

  function automatic logic [255:0] expect_beat(input int s, input int beat);
    int base;
    base = stream_page[s] * PAGE_WORDS + 2 * beat;
    if (stream_forced[s])
      return {page_words[base + 1], page_words[base]};
    return {coded_words[base + 1], coded_words[base]};
  endfunction

  function automatic logic [31:0] expect_keep(input int length, input int beat);
    int remaining;
    remaining = length - 32 * beat;
    if (remaining >= 32)
      return 32'hffffffff;
    return 32'((64'd1 << remaining) - 1);
  endfunction

  // Give the FORCE_RAW that a page with its first beat at an edge must see
  // Only a write that took effect at an earlier edge counts: a page whose first beat is taken at the very edge at
  // which a write takes effect keeps the value from before it.
  function automatic bit force_at(input int unsigned edge_number);
    bit value;
    value = 1'b0;
    for (int i = 0; i < ctrl_writes; i++)
      if (ctrl_edge[i] < edge_number)
        value = ctrl_force[i];
    return value;
  endfunction

  function automatic bit force_latest();
    return ctrl_writes > 0 && ctrl_force[ctrl_writes - 1];
  endfunction

  function automatic int zero_tail(input int page);
    int beats;
    beats = 0;
    for (int b = PAGE_BEATS - 1; b >= 0; b--) begin
      if (page_words[page * PAGE_WORDS + 2 * b] != '0 || page_words[page * PAGE_WORDS + 2 * b + 1] != '0)
        break;
      beats++;
    end
    return beats;
  endfunction

  // Clocks and sampling strobes
  // Inputs change on a falling edge of clk and outputs are sampled by a strobe a quarter period before the rising
  // edge, so that neither simulator's event order can move a value across an edge. ctl_clk rises with every other
  // rising edge of clk.
  initial begin
    clk = 1'b0;
    ctl_clk = 1'b0;
    strobe = 1'b0;
    ctl_strobe = 1'b0;
    period_ns = 0.909;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ps = (int'(period_ns * 1000.0) + 1) / 2;
    low_ps = int'(period_ns * 1000.0) - high_ps;
    forever begin
      #((low_ps / 2) * 1ps);
      strobe = 1'b1;
      ctl_strobe = !ctl_clk;
      #((low_ps - low_ps / 2) * 1ps);
      clk = 1'b1;
      ctl_clk = !ctl_clk;
      strobe = 1'b0;
      ctl_strobe = 1'b0;
      #(high_ps * 1ps);
      clk = 1'b0;
    end
  end

  // Count edges and follow the reset pins
  always @(posedge clk) begin
    cycle = cycle + 1;
    rst_history = {rst_history[0], rst_n};
  end

  always @(posedge ctl_clk)
    ctl_rst_history = {ctl_rst_history[0], ctl_rst_n};

  // Wait for a point to drive the control port
  task automatic ctl_drive_point();
    do @(negedge clk); while (ctl_clk !== 1'b1);
  endtask

  // Drive m_axis_tready
  always @(negedge clk) begin
    case (output_mode)
      OUT_HOLD: m_axis_tready = 1'b0;
      OUT_RANDOM: begin
        out_random = step_random(out_random);
        m_axis_tready = out_random[3:2] != 2'b00 && !(out_random[11:8] == 4'h0 && out_random[12]);
      end
      OUT_PARITY: m_axis_tready = !(m_axis_tvalid === 1'b1 && m_axis_tlast === 1'b1 && (cycle + 1) % 2 != wanted_parity);
      default: m_axis_tready = 1'b1;
    endcase
  end

  // Drive fresh scan inputs in every cycle of functional mode
  // The functional constraints take the scan_in paths as false, so no scan input may reach a register or output that
  // the bench checks.
  always @(negedge clk) begin
    logic [35:0] previous_scan_in;
    if (scan_toggle != 0 && scan_en === 1'b0) begin
      previous_scan_in = scan_in;
      scan_random = step_random(scan_random);
      scan_in[31:0] = scan_random;
      scan_random = step_random(scan_random);
      scan_in[35:32] = scan_random[3:0];
      scan_changes += scan_in != previous_scan_in;
    end
  end

  // Note the clk edge at which each CTRL write takes effect
  // bvalid rises at that edge, so the strobe after it has the edge as its latest one.
  always @(posedge strobe) begin
    if (s_axil_bvalid === 1'b1 && !bvalid_seen && open_address == CTRL && open_strobes[0])
      note_force(cycle, open_data[1]);
    bvalid_seen = s_axil_bvalid === 1'b1;
  end

  task automatic note_force(input int unsigned edge_number, input bit value);
    if (ctrl_writes < MAX_WRITES) begin
      ctrl_edge[ctrl_writes] = edge_number;
      ctrl_force[ctrl_writes] = value;
      ctrl_writes++;
    end else begin
      fail("too many CTRL writes to follow");
    end
  endtask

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

  // Settle whether a page was forced raw, from the CTRL writes around its first beat
  task automatic resolve_force(input int s);
    stream_forced[s] = force_at(first_in_edge[s]);
    if (ctrl_writes > 0 && first_in_edge[s] == ctrl_edge[ctrl_writes - 1]) begin
      same_edge_pages++;
      $display("page %0d: first beat at edge %0d, where a FORCE_RAW write took effect; the old value is expected", s,
               first_in_edge[s]);
    end
  endtask

  // Monitor the page ports
  always @(posedge strobe) begin
    bit in_reset;
    bit m_fire;
    int s;
    int length;
    int beats;
    logic [255:0] expected;
    logic [31:0] keep;
    logic [15:0] user;
    string note;

    in_reset = rst_history[1] == 1'b0;
    m_fire = m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1;

    if (monitor_on && in_reset) begin

      // Hold both streams off during reset
      if (s_axis_tready !== 1'b0)
        fail("s_axis_tready is not low during rst_n");
      if (m_axis_tvalid !== 1'b0)
        fail("m_axis_tvalid is not low during rst_n");

      // Drop the pages in flight
      while (queue_head != queue_tail) begin
        s = order_queue[queue_head];
        $display("page %0d lost in reset after %0d output beats", s, out_beat);
        stream_lost[s] = 1'b1;
        out_beat = 0;
        queue_head++;
      end
      expect_pages_in = 0;
      expect_pages_out = 0;
      expect_raw = 0;
      expect_overflows = 0;
      expect_framing = 0;
      prev_m_valid = 1'b0;
      since_progress = 0;
    end else if (monitor_on) begin

      // Check the input stream
      if (s_axis_tready !== 1'b0 && s_axis_tready !== 1'b1)
        fail("s_axis_tready unknown");
      if (cycle + 1 > padding_from && cycle + 1 <= padding_until && s_axis_tready !== 1'b0)
        fail("s_axis_tready high while an early page is padded");
      if (s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1) begin
        if (last_beat_edge == cycle)
          fail("s_axis beats taken on two edges in a row");
        last_beat_edge = cycle + 1;
      end

      // Check that a stalled beat holds
      if (prev_m_valid && !prev_m_ready) begin
        if (m_axis_tvalid !== 1'b1)
          fail("m_axis_tvalid fell before its beat was taken");
        else if (m_axis_tdata !== prev_m_data || m_axis_tkeep !== prev_m_keep || m_axis_tuser !== prev_m_user ||
                 m_axis_tlast !== prev_m_last)
          fail("an m_axis beat changed before it was taken");
      end
      if (m_axis_tvalid !== 1'b0 && m_axis_tvalid !== 1'b1)
        fail("m_axis_tvalid unknown");

      // Check an output beat
      if (m_fire) begin
        since_progress = 0;
        if (queue_head == queue_tail) begin
          fail("an m_axis beat with no page awaited");
        end else begin
          s = order_queue[queue_head];
          if (out_beat == 0)
            resolve_force(s);
          length = expect_length(s);
          beats = (length + 31) / 32;
          keep = expect_keep(length, out_beat);
          user = {expect_raw_page(s), 2'b00, 13'(length)};
          expected = expect_beat(s, out_beat);
          if (out_beat == 0)
            first_out_edge[s] = cycle + 1;
          if (m_axis_tuser !== user) begin
            fail($sformatf("page %0d beat %0d: tuser %h, expected %h", s, out_beat, m_axis_tuser, user));
            page_errors[s]++;
          end
          if (m_axis_tkeep !== keep) begin
            fail($sformatf("page %0d beat %0d: tkeep %h, expected %h", s, out_beat, m_axis_tkeep, keep));
            page_errors[s]++;
          end
          if (m_axis_tlast !== (out_beat == beats - 1)) begin
            fail($sformatf("page %0d beat %0d of %0d: tlast %b", s, out_beat, beats, m_axis_tlast));
            page_errors[s]++;
          end
          for (int i = 0; i < 32; i++) begin
            if (keep[i] && m_axis_tdata[8 * i +: 8] !== expected[8 * i +: 8]) begin
              if (page_errors[s] < 8)
                fail($sformatf("page %0d (set page %0d) byte %0d: %h, expected %h", s, stream_page[s], 32 * out_beat + i,
                               m_axis_tdata[8 * i +: 8], expected[8 * i +: 8]));
              else
                errors++;
              page_errors[s]++;
            end
          end
          out_beat++;

          // Close the page on tlast
          if (m_axis_tlast === 1'b1 || out_beat >= beats) begin
            if (out_beat != beats)
              fail($sformatf("page %0d: %0d beats, expected %0d", s, out_beat, beats));
            last_out_edge[s] = cycle + 1;
            parity_out[(cycle + 1) % 2] = 1'b1;
            stream_done[s] = 1'b1;
            expect_pages_out++;
            expect_raw += expect_raw_page(s);
            expect_overflows += meta_words[stream_page[s]][17];
            pages_done++;
            queue_head++;
            out_beat = 0;
            note = expect_raw_page(s) ? " raw" : "";
            $display("page %0d (set page %0d) out: %0d bytes%0s, in at %0d, out %0d to %0d, %0s", s, stream_page[s], length,
                     note, first_in_edge[s], first_out_edge[s], last_out_edge[s],
                     page_errors[s] == 0 ? "ok" : "MISMATCH");
          end
        end
      end

      prev_m_valid = m_axis_tvalid === 1'b1;
      prev_m_ready = m_axis_tready === 1'b1;
      prev_m_data = m_axis_tdata;
      prev_m_keep = m_axis_tkeep;
      prev_m_user = m_axis_tuser;
      prev_m_last = m_axis_tlast;
      since_progress++;
    end
  end

  // Monitor the control port during its reset
  always @(posedge ctl_strobe) begin
    if (ctl_rst_history[1] == 1'b0 && force_latest())
      note_force(cycle, 1'b0);
    if (monitor_on && ctl_rst_history[1] == 1'b0) begin
      if (s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0 || s_axil_arready !== 1'b0 || s_axil_bvalid !== 1'b0 ||
          s_axil_rvalid !== 1'b0)
        fail($sformatf("AXI4-Lite ready or valid high during ctl_rst_n (aw %b w %b ar %b b %b r %b)", s_axil_awready,
                       s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid));
    end
  end

  // Watchdog
  always @(posedge strobe) begin
    if (monitor_on && (since_progress > STALL_LIMIT || cycle > cycle_limit)) begin
      $display("ERROR cycle %0d: no progress for %0d cycles (%0d pages out, input at page %0d)", cycle, since_progress,
               pages_done, driver_seq);
      stop_bench();
    end
  end

  // Write a register
  task automatic axil_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes,
                            input int order, input bit take_response, output logic [1:0] response);
    bit address_done;
    bit data_done;
    bit response_done;
    int waited;
    address_done = 1'b0;
    data_done = 1'b0;
    response_done = !take_response;
    response = 2'bxx;
    waited = 0;
    open_address = address;
    open_data = data;
    open_strobes = strobes;
    s_axil_awaddr = address;
    s_axil_wdata = data;
    s_axil_wstrb = strobes;
    s_axil_awvalid = order != 2;
    s_axil_wvalid = order != 1;
    s_axil_bready = take_response;
    while (!(address_done && data_done && response_done)) begin
      @(posedge ctl_strobe);
      if (s_axil_awvalid && s_axil_awready === 1'b1)
        address_done = 1'b1;
      if (s_axil_wvalid && s_axil_wready === 1'b1)
        data_done = 1'b1;
      if (s_axil_bready && s_axil_bvalid === 1'b1) begin
        if (!(address_done && data_done))
          fail("bvalid before the write was taken");
        response = s_axil_bresp;
        response_done = 1'b1;
      end
      ctl_drive_point();
      if (address_done)
        s_axil_awvalid = 1'b0;
      if (data_done)
        s_axil_wvalid = 1'b0;
      if (order == 1 && address_done && !data_done && waited >= 2)
        s_axil_wvalid = 1'b1;
      if (order == 2 && data_done && !address_done && waited >= 2)
        s_axil_awvalid = 1'b1;
      if (response_done)
        s_axil_bready = 1'b0;
      waited++;
      if (waited > 200) begin
        fail($sformatf("write to %h not answered", address));
        response = 2'b11;
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
        s_axil_bready = 1'b0;
        break;
      end
    end
  endtask

  // Read a register
  task automatic axil_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    bit address_done;
    int waited;
    address_done = 1'b0;
    data = 'x;
    response = 2'bxx;
    waited = 0;
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    s_axil_rready = 1'b1;
    forever begin
      @(posedge ctl_strobe);
      if (s_axil_arvalid && s_axil_arready === 1'b1)
        address_done = 1'b1;
      if (s_axil_rvalid === 1'b1) begin
        if (!address_done)
          fail("rvalid before the read address was taken");
        data = s_axil_rdata;
        response = s_axil_rresp;
        ctl_drive_point();
        s_axil_arvalid = 1'b0;
        s_axil_rready = 1'b0;
        break;
      end
      ctl_drive_point();
      if (address_done)
        s_axil_arvalid = 1'b0;
      waited++;
      if (waited > 200) begin
        fail($sformatf("read of %h not answered", address));
        response = 2'b11;
        s_axil_arvalid = 1'b0;
        s_axil_rready = 1'b0;
        break;
      end
    end
  endtask

  // Register access with checks
  task automatic write_register(input logic [11:0] address, input logic [31:0] data, input logic [1:0] expected);
    logic [1:0] response;
    ctl_drive_point();
    axil_write(address, data, 4'hf, 0, 1'b1, response);
    if (response !== expected)
      fail($sformatf("write to %h: bresp %b, expected %b", address, response, expected));
  endtask

  task automatic check_register(input string name, input logic [11:0] address, input logic [31:0] mask,
                                input logic [31:0] expected, input logic [1:0] expected_response);
    logic [31:0] data;
    logic [1:0] response;
    ctl_drive_point();
    axil_read(address, data, response);
    if (response !== expected_response || (data & mask) !== (expected & mask))
      fail($sformatf("%0s: read %h %0s, expected %h %0s", name, data & mask, response == OKAY ? "OKAY" : response == SLVERR ? "SLVERR" : "no answer",
                     expected & mask, expected_response == OKAY ? "OKAY" : "SLVERR"));
    else
      $display("%0s reads %h", name, data & mask);
  endtask

  // Write CTRL from where the caller stands and give the edge at which it took effect
  task automatic timed_control(input bit enable, input bit force_raw, output int unsigned effect);
    logic [1:0] response;
    int writes_before;
    writes_before = ctrl_writes;
    axil_write(CTRL, {30'd0, force_raw, enable}, 4'hf, 0, 1'b1, response);
    if (response !== OKAY)
      fail($sformatf("write to CTRL: bresp %b", response));
    if (ctrl_writes != writes_before + 1) begin
      fail("a CTRL write without a bvalid edge");
      effect = cycle;
    end else begin
      effect = ctrl_edge[ctrl_writes - 1];
    end
    force_now = force_raw;
  endtask

  // Set CTRL
  task automatic set_control(input bit enable, input bit force_raw);
    write_register(CTRL, {30'd0, force_raw, enable}, OKAY);
    force_now = force_raw;
  endtask

  // Check the five counters
  task automatic check_counters(input string when);
    $display("counters %0s", when);
    check_register("PAGES_IN", PAGES_IN, '1, expect_pages_in, OKAY);
    check_register("PAGES_OUT", PAGES_OUT, '1, expect_pages_out, OKAY);
    check_register("RAW_PAGES", RAW_PAGES, '1, expect_raw, OKAY);
    check_register("RECORD_OVERFLOWS", RECORD_OVERFLOWS, '1, expect_overflows, OKAY);
    check_register("FRAMING_ERRORS", FRAMING_ERRORS, '1, expect_framing, OKAY);
  endtask

  // Send one stream entry on s_axis
  task automatic send_entry(input int s);
    int beat;
    int total;
    int base;
    int junk;
    base = stream_page[s] * PAGE_WORDS;
    total = stream_kind[s] == EARLY_LAST ? stream_beats[s] : stream_kind[s] == MISSING_LAST ? PAGE_BEATS + stream_beats[s] :
            PAGE_BEATS;
    driver_seq = s;

    // Wait for the start edge, or for s_axis_tready on the wanted phase
    if (stream_start[s] > 0)
      while (cycle + 1 < stream_start[s])
        @(negedge clk);
    if (stream_parity[s] >= 0)
      for (int i = 0; i < 64 && !(s_axis_tready === 1'b1 && (cycle + 1) % 2 == stream_parity[s]); i++)
        @(negedge clk);

    beat = 0;
    while (beat < total && !abort_input) begin
      in_random = step_random(in_random);
      if (input_gaps && beat > 0 && in_random[6:4] == 3'b000) begin
        s_axis_tvalid = 1'b0;
      end else begin
        s_axis_tvalid = 1'b1;
        if (beat < PAGE_BEATS) begin
          s_axis_tdata = {page_words[base + 2 * beat + 1], page_words[base + 2 * beat]};
        end else begin
          junk = (stream_page[s] + 1) % page_count * PAGE_WORDS + 2 * (beat - PAGE_BEATS);
          s_axis_tdata = ~{page_words[junk + 1], page_words[junk]};
        end
        s_axis_tlast = beat == total - 1;
      end
      @(posedge strobe);
      if (s_axis_tvalid && s_axis_tready === 1'b1) begin
        since_progress = 0;

        // Count the page at its first beat
        if (beat == 0) begin
          first_in_edge[s] = cycle + 1;
          stream_forced[s] = force_now;
          stream_lost[s] = 1'b0;
          stream_done[s] = 1'b0;
          page_errors[s] = 0;
          order_queue[queue_tail] = s;
          queue_tail++;
          expect_pages_in++;
          parity_in[(cycle + 1) % 2] = 1'b1;
          if (meta_words[stream_page[s]][17])
            parity_overflow[(cycle + 1) % 2] = 1'b1;
          if (meta_words[stream_page[s]][16] || force_now)
            parity_raw[(cycle + 1) % 2] = 1'b1;
          if (stream_start[s] > 0 && cycle + 1 != stream_start[s])
            $display("page %0d started at edge %0d, not %0d", s, cycle + 1, stream_start[s]);
        end

        // Count a misframed page
        if ((stream_kind[s] == EARLY_LAST && s_axis_tlast) || (stream_kind[s] == MISSING_LAST && beat == PAGE_BEATS - 1)) begin
          expect_framing++;
          parity_last[(cycle + 1) % 2] = 1'b1;
        end
        if (stream_kind[s] == EARLY_LAST && s_axis_tlast) begin
          padding_from = cycle + 1;
          padding_until = cycle + 1 + 2 * (PAGE_BEATS - total) - 4;
        end
        beat++;
      end
      @(negedge clk);
    end
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    if (beat == 0)
      stream_lost[s] = 1'b1;
  endtask

  // Send a range of the stream
  task automatic send_stream(input int from, input int to);
    for (int s = from; s < to; s++)
      send_entry(s);
  endtask

  // Wait for pages to leave
  task automatic wait_pages(input int count);
    while (pages_done < count)
      @(posedge strobe);
    repeat (8) @(negedge clk);
  endtask

  // Add a stream entry
  function automatic int add_entry(input int page, input int kind, input int beats);
    int s;
    s = stream_length;
    stream_page[s] = page;
    stream_kind[s] = kind;
    stream_beats[s] = beats;
    stream_start[s] = 0;
    stream_parity[s] = -1;
    stream_forced[s] = 1'b0;
    stream_lost[s] = 1'b0;
    stream_done[s] = 1'b0;
    page_errors[s] = 0;
    stream_length++;
    return s;
  endfunction

  // Pick the coded page with the most or fewest tokens
  function automatic int page_by_tokens(input bit most);
    int best;
    best = -1;
    for (int p = 0; p < page_count; p++) begin
      if (meta_words[p][16] || meta_words[p][18])
        continue;
      if (best < 0 || (most ? meta_words[p][47:32] > meta_words[best][47:32] : meta_words[p][47:32] < meta_words[best][47:32]))
        best = p;
    end
    return best < 0 ? 0 : best;
  endfunction

  // Pick the n-th page that needs no force-raw control
  // Pages that the model coded with force-raw are sent only by the counters run, which sets CTRL.FORCE_RAW.
  function automatic int plain_page(input int n);
    int plain;
    int p;
    plain = 0;
    for (int i = 0; i < page_count; i++)
      plain += !meta_words[i][18];
    if (plain == 0)
      return 0;
    n = n % plain;
    p = 0;
    while (meta_words[p][18] || n > 0) begin
      n -= !meta_words[p][18];
      p++;
    end
    return p;
  endfunction

  // Pick the n-th page that the model coded, so that a forced page differs from it
  function automatic int coded_page(input int n);
    int coded;
    int p;
    coded = 0;
    for (int i = 0; i < page_count; i++)
      coded += !meta_words[i][16] && !meta_words[i][18];
    if (coded == 0)
      return 0;
    n = n % coded;
    p = 0;
    while (meta_words[p][16] || meta_words[p][18] || n > 0) begin
      n -= !meta_words[p][16] && !meta_words[p][18];
      p++;
    end
    return p;
  endfunction

  // Pick the n-th coded page of 1,800 tokens or more
  function automatic int long_page(input int n);
    int found;
    int long_pages;
    long_pages = 0;
    for (int p = 0; p < page_count; p++)
      long_pages += !meta_words[p][16] && !meta_words[p][18] && meta_words[p][47:32] >= 1800;
    if (long_pages == 0)
      return coded_page(n);
    n = n % long_pages;
    found = 0;
    for (int p = 0; p < page_count; p++) begin
      if (meta_words[p][16] || meta_words[p][18] || meta_words[p][47:32] < 1800)
        continue;
      if (found == n)
        return p;
      found++;
    end
    return 0;
  endfunction

  function automatic int page_with(input int bit_index);
    for (int p = 0; p < page_count; p++)
      if (meta_words[p][bit_index] && !meta_words[p][18])
        return p;
    return -1;
  endfunction

  // Sustained workload
  task automatic run_workload(input int pages);
    int from;
    int to;
    longint bytes;
    longint span;
    for (int s = 0; s < pages; s++)
      void'(add_entry(plain_page(s), NORMAL, 0));
    $display("sending %0d workload pages", pages);
    send_stream(0, stream_length);
    wait_pages(stream_length);

    // Measure over whole rounds of the engines, once each has turned a page
    from = ENGINES;
    to = from + (stream_length - 1 - from) / ENGINES * ENGINES;
    if (to > from) begin
      bytes = 64'd4096 * (to - from);
      span = first_in_edge[to] - first_in_edge[from];
      $display("steady state: pages %0d to %0d accepted over %0d cycles", from, to, span);
      $display("FIGURE bytes_per_kcycle %0d", bytes * 1000 / span);
    end else begin
      fail("too few pages for a steady-state figure");
    end
  endtask

  // Random back-pressure with control reads alongside
  task automatic run_backpressure(input int pages);
    for (int s = 0; s < pages; s++)
      void'(add_entry(plain_page(s), NORMAL, 0));
    input_gaps = 1'b1;
    output_mode = OUT_RANDOM;
    $display("sending %0d pages with random stalls on both streams", pages);
    fork
      send_stream(0, stream_length);
      while (pages_done < stream_length) begin
        check_register("ID during traffic", ID, '1, 32'h58484331, OKAY);
        check_register("CTRL during traffic", CTRL, 32'h3, 32'h1, OKAY);
        repeat (150) @(negedge clk);
      end
    join
    wait_pages(stream_length);
    output_mode = OUT_READY;
  endtask

  // Later pages finish first, then the engines fill while the output is held
  task automatic run_order();
    int longest;
    int shortest;
    int s;
    longest = page_by_tokens(1'b1);
    shortest = page_by_tokens(1'b0);
    $display("order: page %0d (%0d tokens) ahead of page %0d (%0d tokens)", longest, meta_words[longest][47:32], shortest,
             meta_words[shortest][47:32]);
    for (int i = 0; i < 4; i++) begin
      void'(add_entry(longest, NORMAL, 0));
      void'(add_entry(shortest, NORMAL, 0));
      void'(add_entry(plain_page(longest + i + 1), NORMAL, 0));
    end
    send_stream(0, stream_length);
    wait_pages(stream_length);

    // Fill every engine with the output held
    $display("holding m_axis_tready low while %0d pages are offered", ENGINES + 1);
    output_mode = OUT_HOLD;
    s = stream_length;
    for (int i = 0; i <= ENGINES; i++)
      void'(add_entry(plain_page(i), NORMAL, 0));
    fork
      send_stream(s, stream_length);
      begin
        while (driver_seq != s + ENGINES) @(negedge clk);
        repeat (12000) @(negedge clk);
        if (queue_tail > s + ENGINES)
          fail("a ninth page was accepted while every engine held a page");
        check_register("STATUS with every engine full", STATUS, 32'h1ff, 32'h0ff, OKAY);
        output_mode = OUT_READY;
      end
    join
    wait_pages(stream_length);
  endtask

  // Misframed pages
  task automatic run_misframe();
    int padded;
    int zero_page;
    int tail;
    int best;
    padded = -1;
    zero_page = -1;
    best = 0;
    for (int p = 0; p < page_count; p++) begin
      if (meta_words[p][18])
        continue;
      tail = zero_tail(p);
      if (tail == PAGE_BEATS && zero_page < 0)
        zero_page = p;
      if (tail > best && tail < PAGE_BEATS) begin
        best = tail;
        padded = p;
      end
    end
    if (padded < 0 && zero_page < 0) begin
      fail("the case set holds no page with a zero tail, so no padded page can be checked");
      return;
    end
    void'(add_entry(plain_page(1), NORMAL, 0));
    if (padded >= 0) begin
      $display("early tlast: page %0d sent as %0d beats", padded, PAGE_BEATS - best);
      void'(add_entry(padded, EARLY_LAST, PAGE_BEATS - best));
    end
    void'(add_entry(plain_page(2), NORMAL, 0));
    $display("missing tlast: page %0d followed by 3 discarded beats", 3 % page_count);
    void'(add_entry(plain_page(3), MISSING_LAST, 3));
    void'(add_entry(plain_page(0), NORMAL, 0));
    void'(add_entry(plain_page(4), MISSING_LAST, 1));
    if (zero_page >= 0) begin
      $display("early tlast: zero page %0d sent as 1 beat", zero_page);
      void'(add_entry(zero_page, EARLY_LAST, 1));
    end
    void'(add_entry(plain_page(5), NORMAL, 0));
    send_stream(0, stream_length);
    wait_pages(stream_length);
  endtask

  // Events on both clk phases, and raw decisions of two engines in one cycle
  task automatic run_counters();
    int overflow_page;
    int raw_page;
    int longest;
    int shortest;
    int s;
    int unsigned latency_long;
    int unsigned latency_short;
    int shift;
    int first;
    int unsigned base;

    // Start each event's page on both phases
    overflow_page = page_with(17);
    raw_page = page_with(16);
    if (overflow_page < 0 || raw_page < 0)
      fail("the case set needs a page over 1,024 matches and a raw page");
    output_mode = OUT_PARITY;
    for (int parity = 0; parity < 2; parity++) begin
      s = add_entry(overflow_page < 0 ? 0 : overflow_page, NORMAL, 0);
      stream_parity[s] = parity;
      s = add_entry(raw_page < 0 ? 0 : raw_page, NORMAL, 0);
      stream_parity[s] = 1 - parity;
      s = add_entry(plain_page(1), MISSING_LAST, 1);
      stream_parity[s] = parity;
    end
    s = stream_length;
    $display("phase pass: %0d pages", s);
    fork
      send_stream(0, s);
      for (int i = 0; i < s; i++) begin
        wanted_parity = i % 2;
        while (pages_done <= i) @(negedge clk);
      end
    join
    wait_pages(s);
    output_mode = OUT_READY;
    check_counters("after the phase pass");
    if (parity_in != 2'b11 || parity_out != 2'b11 || parity_last != 2'b11 || parity_overflow != 2'b11 || parity_raw != 2'b11)
      fail($sformatf("events missed a clk phase: first beats %b, last beats %b, framing %b, overflow starts %b, raw starts %b",
                     parity_in, parity_out, parity_last, parity_overflow, parity_raw));

    // Send the pages that the model coded with force-raw
    set_control(1'b1, 1'b1);
    for (int p = 0; p < page_count; p++) begin
      if (meta_words[p][18]) begin
        s = add_entry(p, NORMAL, 0);
        send_entry(s);
      end
    end
    wait_pages(stream_length);

    // Time two raw pages alone
    longest = page_by_tokens(1'b1);
    shortest = page_by_tokens(1'b0);
    s = add_entry(longest, NORMAL, 0);
    send_entry(s);
    wait_pages(s + 1);
    latency_long = first_out_edge[s] - first_in_edge[s];
    s = add_entry(shortest, NORMAL, 0);
    send_entry(s);
    wait_pages(s + 1);
    latency_short = first_out_edge[s] - first_in_edge[s];
    $display("forced raw pages alone: page %0d in to out %0d cycles, page %0d %0d cycles", longest, latency_long, shortest,
             latency_short);

    // Start the short page so that both finish their build together
    shift = int'(latency_long) - int'(latency_short);
    if (shift < 300) begin
      fail($sformatf("build times differ by %0d cycles, too little to line up two engines", shift));
    end else begin
      // Try three offsets around the measured one, since the far engines' links have slices of their own.
      for (int round = 0; round < 3; round++) begin
        base = cycle + 40;
        first = stream_length;
        if (shift >= 1210) begin
          for (int pair = 0; pair < 4; pair++) begin
            s = add_entry(longest, NORMAL, 0);
            stream_start[s] = base + 300 * pair;
          end
          for (int pair = 0; pair < 4; pair++) begin
            s = add_entry(shortest, NORMAL, 0);
            stream_start[s] = stream_start[first + pair] + shift + round - 1;
          end
        end else begin
          for (int pair = 0; pair < 4; pair++) begin
            s = add_entry(longest, NORMAL, 0);
            stream_start[s] = base + pair * 2 * (shift + 300);
            s = add_entry(shortest, NORMAL, 0);
            stream_start[s] = stream_start[s - 1] + shift + round - 1;
          end
        end
        $display("aligned pass %0d: offset %0d", round, shift + round - 1);
        send_stream(first, stream_length);
        wait_pages(stream_length);
      end
    end
    set_control(1'b1, 1'b0);
    check_counters("after the aligned passes");
    run_rotation();
    check_counters("after every page on every engine");
  endtask

  // Code every page of the set on every engine
  // With every engine idle, the k-th page of a round goes to engine k, so rounds that shift the pages by one give
  // each engine each page. STATUS must show the engines filling from engine 0 up.
  task automatic run_rotation();
    int plain;
    int first;
    plain = 0;
    for (int p = 0; p < page_count; p++)
      plain += !meta_words[p][18];
    $display("every page on every engine: %0d rounds of %0d pages", plain, ENGINES);
    for (int round = 0; round < plain; round++) begin
      check_register($sformatf("STATUS before round %0d", round), STATUS, 32'h1ff, 32'h000, OKAY);
      first = stream_length;
      for (int i = 0; i < ENGINES; i++)
        void'(add_entry(plain_page(i + round), NORMAL, 0));
      fork
        send_stream(first, stream_length);
        for (int i = 0; i < ENGINES; i++) begin
          while (first_in_edge[first + i] == 0) @(negedge clk);
          repeat (64) @(negedge clk);
          check_register($sformatf("STATUS after page %0d of round %0d", i, round), STATUS, 32'h1ff,
                         32'h100 | ((32'd1 << (i + 1)) - 1), OKAY);
        end
      join
      wait_pages(stream_length);
    end
  endtask

  // rst_n alone in mid-traffic
  task automatic run_reset();
    int s;
    int first;
    int unsigned release_edge;
    for (int i = 0; i < 12; i++)
      void'(add_entry(plain_page(i), NORMAL, 0));
    fork
      send_stream(0, 12);
      begin
        while (pages_done < 2 || driver_seq < 6) @(negedge clk);
        repeat (60) @(negedge clk);
        $display("rst_n low at cycle %0d with page %0d at the input", cycle, driver_seq);
        abort_input = 1'b1;
        rst_n = 1'b0;
        repeat (8) @(negedge clk);
        check_register("PAGES_IN in reset", PAGES_IN, '1, 0, OKAY);
        check_register("PAGES_OUT in reset", PAGES_OUT, '1, 0, OKAY);
        check_register("RAW_PAGES in reset", RAW_PAGES, '1, 0, OKAY);
        check_register("RECORD_OVERFLOWS in reset", RECORD_OVERFLOWS, '1, 0, OKAY);
        check_register("FRAMING_ERRORS in reset", FRAMING_ERRORS, '1, 0, OKAY);
        check_register("STATUS in reset", STATUS, '1, 0, OKAY);
        check_register("CTRL in reset", CTRL, 32'h3, 32'h1, OKAY);
        check_register("ID in reset", ID, '1, 32'h58484331, OKAY);
        @(negedge clk);
        rst_n = 1'b1;
        release_edge = cycle + 1;
      end
    join

    // Start a page in the first cycle after the reset ends
    // The pin rose before edge release_edge; the synchronizer lets the logic out of reset after the next edge.
    abort_input = 1'b0;
    s = add_entry(plain_page(12), NORMAL, 0);
    stream_start[s] = release_edge + 2;
    send_entry(s);
    if (first_in_edge[s] != release_edge + 2)
      fail($sformatf("the first page after rst_n was taken at edge %0d, not %0d", first_in_edge[s], release_edge + 2));
    for (int i = 0; i < 3; i++)
      void'(add_entry(plain_page(13 + i), NORMAL, 0));
    send_stream(s + 1, stream_length);
    while (queue_head != queue_tail) @(negedge clk);
    repeat (8) @(negedge clk);
    check_counters("after rst_n");

    // Reset again while engines 0 to 3 build their code tables
    // A page enters its build phase at most 256 + 4,096 + 16 cycles after its first beat, and a page of about 2,000
    // tokens builds for well over 1,000 cycles, so 4,500 cycles after the fourth page's first beat all four are in it.
    first = stream_length;
    for (int i = 0; i < 4; i++)
      void'(add_entry(long_page(i), NORMAL, 0));
    send_stream(first, stream_length);
    while (cycle + 1 < first_in_edge[stream_length - 1] + 4500) @(negedge clk);
    $display("rst_n low at cycle %0d, in the build phase of pages %0d to %0d", cycle, first, stream_length - 1);
    rst_n = 1'b0;
    repeat (12) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    // Give every engine a page after the reset
    first = stream_length;
    for (int i = 0; i < ENGINES; i++)
      void'(add_entry(long_page(i + 4), NORMAL, 0));
    send_stream(first, stream_length);
    while (queue_head != queue_tail) @(negedge clk);
    repeat (8) @(negedge clk);
    check_counters("after rst_n in the build phase");
  endtask

  // ctl_rst_n alone in mid-traffic
  task automatic run_ctl_reset();
    logic [1:0] response;
    logic [31:0] data;
    int unsigned fall_edge;
    int done_before;
    for (int i = 0; i < 10; i++)
      void'(add_entry(plain_page(i), NORMAL, 0));
    fork
      send_stream(0, 10);
      begin
        while (pages_done < 1 || driver_seq < 4) @(negedge clk);
        repeat (40) @(negedge clk);

        // Leave a write response pending
        ctl_drive_point();
        axil_write(CTRL, 32'h1, 4'hf, 0, 1'b0, response);
        repeat (8) @(negedge clk);
        if (s_axil_bvalid !== 1'b1)
          fail("no write response pending before ctl_rst_n");
        $display("ctl_rst_n low at cycle %0d with page %0d at the input", cycle, driver_seq);
        ctl_drive_point();
        ctl_rst_n = 1'b0;
        fall_edge = cycle + 1;
        done_before = pages_done;
        repeat (4) ctl_drive_point();
        ctl_rst_n = 1'b1;

        // Read CTRL in the first cycle after the reset ends
        repeat (2) ctl_drive_point();
        axil_read(CTRL, data, response);
        if (response !== OKAY || data[1:0] !== 2'b00)
          fail($sformatf("CTRL after ctl_rst_n reads %h %b", data, response));
        else
          $display("CTRL after ctl_rst_n reads %h", data);
        if (s_axil_bvalid !== 1'b0)
          fail("a dropped write response came back");
        force_now = 1'b0;

        // Wait while nothing new starts
        // CTRL clears two ctl_clk edges after the pin falls, four clk edges, and the input may take one more beat.
        repeat (6000) @(negedge clk);
        for (int i = 0; i < stream_length; i++)
          if (first_in_edge[i] > fall_edge + 8 && !stream_lost[i])
            fail($sformatf("page %0d started at edge %0d with CTRL cleared", i, first_in_edge[i]));
        if (pages_done <= done_before)
          fail("no page left while CTRL was cleared");
        if (s_axil_bvalid !== 1'b0)
          fail("a dropped write response came back");
        $display("%0d pages out with CTRL cleared", pages_done);
        set_control(1'b1, 1'b0);
      end
    join
    wait_pages(stream_length);
    check_counters("after ctl_rst_n");
  endtask

  // Register map and write orders
  task automatic run_registers();
    logic [1:0] write_response;
    logic [1:0] read_response;
    logic [31:0] data;
    int started;
    int held;
    check_register("ID", ID, '1, 32'h58484331, OKAY);
    check_register("unmapped 0x00c", 12'h00c, '1, 0, SLVERR);
    check_register("unmapped 0x024", 12'h024, '1, 0, SLVERR);
    check_register("unmapped 0xffc", 12'hffc, '1, 0, SLVERR);
    write_register(12'h00c, 32'hffffffff, SLVERR);
    write_register(12'h800, 32'hffffffff, SLVERR);
    write_register(ID, 32'h0, OKAY);
    check_register("ID after a write", ID, '1, 32'h58484331, OKAY);
    write_register(PAGES_IN, 32'h5, OKAY);
    check_register("PAGES_IN after a write", PAGES_IN, '1, 0, OKAY);

    // Try each write order
    for (int order = 0; order < 3; order++) begin
      ctl_drive_point();
      axil_write(CTRL, order == 1 ? 32'h2 : 32'h3, 4'hf, order, 1'b1, write_response);
      if (write_response !== OKAY)
        fail($sformatf("CTRL write order %0d: bresp %b", order, write_response));
      check_register($sformatf("CTRL after write order %0d", order), CTRL, 32'h3, order == 1 ? 32'h2 : 32'h3, OKAY);
    end

    // Check the byte strobes
    ctl_drive_point();
    axil_write(CTRL, 32'h0, 4'he, 0, 1'b1, write_response);
    check_register("CTRL after a write without byte 0", CTRL, 32'h3, 32'h3, OKAY);
    ctl_drive_point();
    axil_write(CTRL, 32'h1, 4'h1, 0, 1'b1, write_response);
    check_register("CTRL after a write of byte 0", CTRL, 32'h3, 32'h1, OKAY);

    // Read and write together
    ctl_drive_point();
    fork
      axil_write(CTRL, 32'h1, 4'hf, 0, 1'b1, write_response);
      axil_read(ID, data, read_response);
    join
    if (write_response !== OKAY || read_response !== OKAY || data !== 32'h58484331)
      fail($sformatf("a read beside a write: %h %b, bresp %b", data, read_response, write_response));
    force_now = 1'b0;

    // Count a few pages
    for (int i = 0; i < 3; i++)
      void'(add_entry(plain_page(i), NORMAL, 0));
    send_stream(0, stream_length);
    wait_pages(stream_length);

    // Clear CTRL.ENABLE in mid-page
    started = add_entry(plain_page(3), NORMAL, 0);
    held = add_entry(plain_page(4), NORMAL, 0);
    fork
      send_stream(started, held + 1);
      begin
        while (first_in_edge[started] == 0) @(negedge clk);
        repeat (80) @(negedge clk);
        $display("CTRL.ENABLE cleared in page %0d", started);
        set_control(1'b0, 1'b0);
        ctl_drive_point();
        axil_read(STATUS, data, read_response);
        if (read_response !== OKAY || data[8] !== 1'b1 || $countones(data[7:0]) != 1 || data[31:9] !== '0)
          fail($sformatf("STATUS in mid-page reads %h", data));
        else
          $display("STATUS in mid-page reads %h", data);
        repeat (1500) @(negedge clk);
        if (first_in_edge[held] != 0)
          fail("a page started with CTRL.ENABLE clear");
        if (queue_tail != held)
          fail("the page in progress did not finish its input");
        set_control(1'b1, 1'b0);
      end
    join
    wait_pages(stream_length);

    // Toggle CTRL.FORCE_RAW in mid-page
    // Each page must keep the value it found at its first beat.
    started = add_entry(plain_page(5), NORMAL, 0);
    held = add_entry(plain_page(6), NORMAL, 0);
    fork
      send_stream(started, held + 1);
      begin
        while (first_in_edge[started] == 0) @(negedge clk);
        repeat (80) @(negedge clk);
        set_control(1'b1, 1'b1);
        while (first_in_edge[held] == 0) @(negedge clk);
        repeat (80) @(negedge clk);
        set_control(1'b1, 1'b0);
      end
    join
    wait_pages(stream_length);
    if (stream_forced[started] || !stream_forced[held])
      fail("CTRL.FORCE_RAW did not change between the two pages");
    set_control(1'b1, 1'b0);
    run_force_edges();
  endtask

  // FORCE_RAW around the edge at which a write takes effect
  task automatic run_force_edges();
    int s;
    int first;
    int offset;
    int forced;
    int plain;
    int near;
    bit value;
    bit [4:0] aimed;
    int unsigned start;
    int unsigned effect;
    int unsigned latency;

    // Set ENABLE and FORCE_RAW in one write while a page waits
    // The page can only be taken after the write, so it must see the new FORCE_RAW. Each engine latches its own
    // copy, so every engine takes such a page with FORCE_RAW set and with it cleared; with every engine idle at the
    // start of a round, the k-th page goes to engine k.
    first = stream_length;
    for (int round = 0; round < 2; round++) begin
      wait_pages(stream_length);
      for (int k = 0; k < ENGINES; k++) begin
        value = (k + round) % 2 == 0;
        set_control(1'b0, !value);
        s = add_entry(coded_page(k), NORMAL, 0);
        fork
          send_entry(s);
          begin
            repeat (40) @(negedge clk);
            ctl_drive_point();
            timed_control(1'b1, value, effect);
          end
        join
        if (first_in_edge[s] <= effect)
          fail($sformatf("page %0d taken at edge %0d, before CTRL.ENABLE took effect at edge %0d", s, first_in_edge[s],
                         effect));
        $display("page %0d waited for CTRL %0d, which took effect at edge %0d; first beat at edge %0d", s, value ? 3 : 1,
                 effect, first_in_edge[s]);
        check_register($sformatf("STATUS with page %0d on engine %0d", s, k), STATUS, 32'h0ff, (32'd1 << (k + 1)) - 1, OKAY);
      end
    end
    wait_pages(stream_length);
    for (s = first; s < stream_length; s++)
      if (stream_forced[s] != (((s - first) % ENGINES + (s - first) / ENGINES) % 2 == 0))
        fail($sformatf("page %0d did not see the FORCE_RAW written with CTRL.ENABLE", s));
    set_control(1'b1, 1'b0);

    // Measure how many edges a CTRL write takes from a ctl_clk drive point
    ctl_drive_point();
    start = cycle;
    timed_control(1'b1, 1'b0, effect);
    latency = effect - start;
    $display("a CTRL write takes effect %0d clk edges after its drive point", latency);

    // Start pages two edges before to two edges after a FORCE_RAW write
    // Pages up to the write's edge keep the old value and pages after it take the new one
    value = 1'b0;
    aimed = '0;
    for (int k = 0; k < 5; k++) begin
      value = !value;
      s = add_entry(coded_page(2 + k), NORMAL, 0);
      ctl_drive_point();
      start = cycle;
      stream_start[s] = start + latency + k - 2;
      fork
        timed_control(1'b1, value, effect);
        send_entry(s);
      join
      offset = int'(first_in_edge[s]) - int'(effect);
      if (offset >= -2 && offset <= 2)
        aimed[offset + 2] = 1'b1;
      $display("page %0d: FORCE_RAW %0d took effect at edge %0d, first beat at edge %0d (%0d)", s, value, effect,
               first_in_edge[s], offset);
    end
    wait_pages(stream_length);
    if (!aimed[1] || !aimed[2] || !aimed[3])
      fail($sformatf("no page started on the edge before, the edge of and the edge after a FORCE_RAW write (offsets seen %b)",
                     aimed));

    // Toggle FORCE_RAW at random times under traffic
    first = stream_length;
    for (int i = 0; i < 16; i++)
      void'(add_entry(plain_page(i), NORMAL, 0));
    input_gaps = 1'b1;
    output_mode = OUT_RANDOM;
    $display("toggling CTRL.FORCE_RAW at random while %0d pages pass", stream_length - first);
    fork
      send_stream(first, stream_length);
      while (first_in_edge[stream_length - 1] == 0) begin
        control_random = step_random(control_random);
        repeat (20 + control_random[8:0]) @(negedge clk);
        ctl_drive_point();
        timed_control(1'b1, control_random[16], effect);
      end
    join
    wait_pages(stream_length);
    input_gaps = 1'b0;
    output_mode = OUT_READY;
    set_control(1'b1, 1'b0);

    // Check that both outcomes occurred
    forced = 0;
    plain = 0;
    near = 0;
    for (s = first; s < stream_length; s++) begin
      if (meta_words[stream_page[s]][16])
        continue;
      forced += stream_forced[s];
      plain += !stream_forced[s];
      for (int i = 0; i < ctrl_writes; i++)
        if (first_in_edge[s] + 2 >= ctrl_edge[i] && first_in_edge[s] <= ctrl_edge[i] + 2)
          near++;
    end
    $display("under traffic: %0d coded pages forced raw, %0d not, %0d first beats within two edges of a write", forced,
             plain, near);
    if (forced == 0 || plain == 0)
      fail("the FORCE_RAW toggles did not give both outcomes");
  endtask

  // Run sequence
  initial begin
    int pages;
    int seed;

    rst_n = 1'b0;
    ctl_rst_n = 1'b0;
    s_axis_tdata = '0;
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    m_axis_tready = 1'b0;
    s_axil_awaddr = '0;
    s_axil_awvalid = 1'b0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_araddr = '0;
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    cycle = 0;
    errors = 0;
    monitor_on = 1'b0;
    input_gaps = 1'b0;
    output_mode = OUT_READY;
    wanted_parity = 0;
    abort_input = 1'b0;
    force_now = 1'b0;
    driver_seq = 0;
    pages_done = 0;
    padding_from = 0;
    last_beat_edge = 0;
    padding_until = 0;
    since_progress = 0;
    rst_history = 2'b00;
    ctl_rst_history = 2'b00;
    prev_m_valid = 1'b0;
    prev_m_ready = 1'b0;
    prev_m_data = '0;
    prev_m_keep = '0;
    prev_m_user = '0;
    prev_m_last = 1'b0;
    ctrl_writes = 0;
    open_address = '0;
    open_data = '0;
    open_strobes = '0;
    bvalid_seen = 1'b0;
    same_edge_pages = 0;
    queue_head = 0;
    queue_tail = 0;
    out_beat = 0;
    stream_length = 0;
    expect_pages_in = 0;
    expect_pages_out = 0;
    expect_raw = 0;
    expect_overflows = 0;
    expect_framing = 0;
    parity_in = 2'b00;
    parity_out = 2'b00;
    parity_last = 2'b00;
    parity_overflow = 2'b00;
    parity_raw = 2'b00;
    for (int s = 0; s < MAX_STREAM; s++) begin
      first_in_edge[s] = 0;
      first_out_edge[s] = 0;
      last_out_edge[s] = 0;
    end

    // Read the run's options
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    case_root = "tests/cases";
    void'($value$plusargs("cases=%s", case_root));
    set_name = test_name == "workload" ? "workload" : "top";
    void'($value$plusargs("set=%s", set_name));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    pages = 32;
    void'($value$plusargs("pages=%d", pages));
    in_random = 32'h9e3779b9 ^ seed;
    out_random = 32'h7f4a7c15 ^ (seed * 3);
    scan_random = 32'h2545f491 ^ (seed * 5);
    control_random = 32'h61c88647 ^ (seed * 7);
    scan_toggle = 1;
    scan_changes = 0;
    void'($value$plusargs("scan_toggle=%d", scan_toggle));
    $display("top bench: test %s, set %s, seed %0d, clk %0.3f ns, ctl_clk %0.3f ns", test_name, set_name, seed, period_ns,
             2.0 * period_ns);
    if (scan_toggle != 0)
      $display("scan_en 0: scan_in[35:0] takes fresh random values in every clk cycle");
    else
      $display("scan_en 0: scan_in[35:0] held at 0");
    load_set(set_name);
    cycle_limit = 400000;

    // Reset both domains
    repeat (10) @(negedge clk);
    monitor_on = 1'b1;
    ctl_drive_point();
    rst_n = 1'b1;
    ctl_rst_n = 1'b1;
    repeat (6) @(negedge clk);

    // Check that nothing is taken while disabled
    s_axis_tvalid = 1'b1;
    repeat (20) @(posedge strobe)
      if (s_axis_tready !== 1'b0)
        fail("s_axis_tready high before CTRL.ENABLE");
    @(negedge clk);
    s_axis_tvalid = 1'b0;
    check_register("ID", ID, '1, 32'h58484331, OKAY);
    check_register("STATUS idle", STATUS, '1, 0, OKAY);
    set_control(1'b1, 1'b0);

    // Run the test
    case (test_name)
      "workload": run_workload(pages);
      "backpressure": run_backpressure(pages > 24 ? 24 : pages);
      "order": run_order();
      "misframe": run_misframe();
      "counters": run_counters();
      "reset": run_reset();
      "ctl_reset": run_ctl_reset();
      "registers": run_registers();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    // Check the end state
    repeat (20) @(negedge clk);
    if (test_name != "counters" && test_name != "reset" && test_name != "ctl_reset")
      check_counters("at the end");
    check_register("STATUS at the end", STATUS, '1, 0, OKAY);
    for (int s = 0; s < stream_length; s++)
      if (!stream_done[s] && !stream_lost[s])
        fail($sformatf("page %0d never left", s));
    if (queue_head != queue_tail)
      fail("pages still awaited at the end");
    if (scan_toggle != 0) begin
      $display("scan_in changed in %0d of %0d clk cycles", scan_changes, cycle);
      if (scan_changes < cycle / 2)
        fail("scan_in was not toggled");
    end
    if (same_edge_pages > 0)
      $display("%0d pages started on the edge at which a FORCE_RAW write took effect", same_edge_pages);
    $display("%0d pages out, %0d cycles, %0d errors", pages_done, cycle, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
