// Histogram and record writer unit bench
module xpress_histogram_tb;

  localparam int TIMEOUT = 20000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = ~clk;

  logic        clear_start;
  logic        match_done;
  logic        hist_done;
  logic        tok_valid;
  logic        tok_match;
  logic [7:0]  tok_literal;
  logic [11:0] tok_offset;
  logic [8:0]  tok_length;
  logic [14:0] extra_bits;
  logic [10:0] escape_count;
  logic [10:0] record_count;

  logic        count_ce [2];
  logic        count_we [2];
  logic [7:0]  count_addr [2];
  logic [31:0] count_wdata [2];
  logic [31:0] count_rdata [2];
  logic        record_ce [2];
  logic        record_we [2];
  logic [7:0]  record_addr [2];
  logic [63:0] record_wdata [2];
  logic [63:0] record_rdata [2];

  xpress_histogram dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .clear_start    (clear_start),
    .match_done     (match_done),
    .hist_done      (hist_done),
    .tok_valid      (tok_valid),
    .tok_match      (tok_match),
    .tok_literal    (tok_literal),
    .tok_offset     (tok_offset),
    .tok_length     (tok_length),
    .extra_bits     (extra_bits),
    .escape_count   (escape_count),
    .record_count   (record_count),
    .count_0_ce     (count_ce[0]),
    .count_0_we     (count_we[0]),
    .count_0_addr   (count_addr[0]),
    .count_0_wdata  (count_wdata[0]),
    .count_0_rdata  (count_rdata[0]),
    .count_1_ce     (count_ce[1]),
    .count_1_we     (count_we[1]),
    .count_1_addr   (count_addr[1]),
    .count_1_wdata  (count_wdata[1]),
    .count_1_rdata  (count_rdata[1]),
    .record_0_ce    (record_ce[0]),
    .record_0_we    (record_we[0]),
    .record_0_addr  (record_addr[0]),
    .record_0_wdata (record_wdata[0]),
    .record_0_rdata (record_rdata[0]),
    .record_1_ce    (record_ce[1]),
    .record_1_we    (record_we[1]),
    .record_1_addr  (record_addr[1]),
    .record_1_wdata (record_wdata[1]),
    .record_1_rdata (record_rdata[1])
  );

  builder_histogram_memory #(.WIDTH(32)) u_count_0 (.clk(clk), .ce(count_ce[0]), .we(count_we[0]), .addr(count_addr[0]), .wdata(count_wdata[0]), .rdata(count_rdata[0]));
  builder_histogram_memory #(.WIDTH(32)) u_count_1 (.clk(clk), .ce(count_ce[1]), .we(count_we[1]), .addr(count_addr[1]), .wdata(count_wdata[1]), .rdata(count_rdata[1]));
  builder_histogram_memory #(.WIDTH(64)) u_record_0 (.clk(clk), .ce(record_ce[0]), .we(record_we[0]), .addr(record_addr[0]), .wdata(record_wdata[0]), .rdata(record_rdata[0]));
  builder_histogram_memory #(.WIDTH(64)) u_record_1 (.clk(clk), .ce(record_ce[1]), .we(record_we[1]), .addr(record_addr[1]), .wdata(record_wdata[1]), .rdata(record_rdata[1]));

  // Token list of one page
  int unsigned token_match [4096];
  int unsigned token_value [4096];
  int unsigned token_offset [4096];
  int unsigned token_length [4096];
  int          token_gap [4096];
  int          token_total;

  // Expected results
  int unsigned expect_count [2][512];
  int unsigned expect_extra;
  int unsigned expect_escape;
  int unsigned expect_records;
  logic [31:0] expect_record [1024];
  int unsigned reference_count [512];

  int failed;
  int page_number;

  function automatic int high_bit(int unsigned value);
    int result = 0;
    for (int b = 0; b < 12; b++) begin
      if (value[b]) result = b;
    end
    return result;
  endfunction

  function automatic int symbol_of(int k);
    int length_class;
    if (!token_match[k]) return int'(token_value[k]);
    length_class = (token_length[k] - 3 >= 15) ? 15 : int'(token_length[k]) - 3;
    return 256 + 16 * high_bit(token_offset[k]) + length_class;
  endfunction

  // Compute what the memories and sums must hold
  task automatic build_expectation();
    int literals;
    for (int k = 0; k < 2; k++) begin
      for (int s = 0; s < 512; s++) expect_count[k][s] = 0;
    end
    expect_extra   = 0;
    expect_escape  = 0;
    expect_records = 0;
    literals       = 0;
    for (int k = 0; k < token_total; k++) begin
      expect_count[k % 2][symbol_of(k)]++;
      if (token_match[k]) begin
        expect_extra += high_bit(token_offset[k]);
        expect_escape += (token_length[k] - 3 >= 15) ? 1 : 0;
        expect_record[expect_records] = {12'(literals), 8'(token_length[k] - 3), 12'(token_offset[k])};
        expect_records++;
        literals = 0;
      end else begin
        literals++;
      end
    end
  endtask

  // Send one page and check everything the histogram wrote
  task automatic run_page(string name, int done_delay);
    int errors;
    int cycles;
    int unsigned total;
    logic [31:0] word;
    logic [63:0] pair;
    logic [63:0] expected_pair;
    int records_seen;

    build_expectation();

    // Scramble the memories, then clear them as in a load
    for (int a = 0; a < 256; a++) begin
      u_count_0.words[a]  = $urandom;
      u_count_1.words[a]  = $urandom;
      u_record_0.words[a] = {$urandom, $urandom};
      u_record_1.words[a] = {$urandom, $urandom};
    end
    @(negedge clk);
    clear_start = 1'b1;
    @(negedge clk);
    clear_start = 1'b0;
    repeat (258) @(negedge clk);

    // Stream the tokens, counting each symbol as it is sent
    for (int s = 0; s < 512; s++) reference_count[s] = 0;
    for (int k = 0; k < token_total; k++) begin
      repeat (token_gap[k]) @(negedge clk);
      reference_count[symbol_of(k)]++;
      tok_valid   = 1'b1;
      tok_match   = token_match[k][0];
      tok_literal = 8'(token_value[k]);
      tok_offset  = 12'(token_offset[k]);
      tok_length  = 9'(token_length[k]);
      @(negedge clk);
      tok_valid   = 1'b0;
      tok_literal = 8'($urandom);
      tok_offset  = 12'($urandom);
      tok_length  = 9'($urandom);
    end
    repeat (done_delay) @(negedge clk);
    match_done = 1'b1;
    @(negedge clk);
    match_done = 1'b0;
    cycles = 0;
    while (!hist_done && cycles < TIMEOUT) begin
      @(negedge clk);
      cycles++;
    end

    errors = 0;
    if (!hist_done) begin
      $display("  no hist_done");
      errors++;
    end

    // Count memories
    for (int a = 0; a < 256; a++) begin
      word = {16'(expect_count[0][2 * a + 1]), 16'(expect_count[0][2 * a])};
      if (u_count_0.words[a] !== word) begin
        if (errors < 6) $display("  count_0[%0d] = %h, expected %h", a, u_count_0.words[a], word);
        errors++;
      end
      word = {16'(expect_count[1][2 * a + 1]), 16'(expect_count[1][2 * a])};
      if (u_count_1.words[a] !== word) begin
        if (errors < 6) $display("  count_1[%0d] = %h, expected %h", a, u_count_1.words[a], word);
        errors++;
      end
    end

    // Sum both partial histograms for every symbol
    for (int s = 0; s < 512; s++) begin
      total = s[0] ? u_count_0.words[s >> 1][31:16] + u_count_1.words[s >> 1][31:16] :
                     u_count_0.words[s >> 1][15:0] + u_count_1.words[s >> 1][15:0];
      if (total != reference_count[s]) begin
        if (errors < 12) $display("  symbol %0d counted %0d times, sent %0d times", s, total, reference_count[s]);
        errors++;
      end
    end

    // Sums
    if (extra_bits !== 15'(expect_extra) || escape_count !== 11'(expect_escape) || record_count !== 11'(expect_records)) begin
      $display("  X %0d E %0d records %0d, expected %0d %0d %0d", extra_bits, escape_count, record_count,
               expect_extra, expect_escape, expect_records);
      errors++;
    end

    // Records, in pairs, with a zero upper half after an odd last record
    records_seen = 0;
    for (int w = 0; w < (expect_records + 1) / 2; w++) begin
      pair = w < 256 ? u_record_0.words[w] : u_record_1.words[w - 256];
      expected_pair[31:0]  = expect_record[2 * w];
      expected_pair[63:32] = (2 * w + 1 < expect_records) ? expect_record[2 * w + 1] : 32'd0;
      if (pair !== expected_pair) begin
        if (errors < 10) $display("  record word %0d = %h, expected %h", w, pair, expected_pair);
        errors++;
      end
      records_seen += (2 * w + 1 < expect_records) ? 2 : 1;
    end

    $display("page %0d %s: %s, %0d tokens, %0d records, X %0d, E %0d, done %0d cycles after match_done",
             page_number, name, errors == 0 ? "PASS" : "FAIL", token_total, records_seen, extra_bits, escape_count, cycles + 1);
    if (errors != 0) begin
      failed++;
      $error("histogram bench: page %0d %s has %0d mismatches", page_number, name, errors);
    end
    page_number++;
  endtask

  // Token makers
  function automatic void add_literal(int value, int gap);
    token_match[token_total]  = 0;
    token_value[token_total]  = value;
    token_offset[token_total] = 0;
    token_length[token_total] = 0;
    token_gap[token_total]    = gap;
    token_total++;
  endfunction

  function automatic void add_match(int offset, int length, int gap);
    token_match[token_total]  = 1;
    token_value[token_total]  = 0;
    token_offset[token_total] = offset;
    token_length[token_total] = length;
    token_gap[token_total]    = gap;
    token_total++;
  endfunction

  // Send a symbol as the literal or the match that carries it
  function automatic void add_symbol(int symbol, int gap);
    if (symbol < 256) begin
      add_literal(symbol, gap);
    end else begin
      add_match(1 << ((symbol - 256) / 16), (symbol - 256) % 16 + 3, gap);
    end
  endfunction

  // Pick the next symbol of one count memory. Relation 0 repeats its last
  // symbol, 1 takes the other half of the same count word, and 2 another word.
  int last_symbol [2];

  function automatic int related_symbol(int memory, int relation);
    if (relation == 1) begin
      last_symbol[memory] ^= 1;
    end else if (relation == 2) begin
      last_symbol[memory] ^= 2;
    end
    return last_symbol[memory];
  endfunction

  // Add an odd and an even token, with a gap of 0 to 2 cycles before each
  function automatic void add_interval(int code);
    add_symbol(related_symbol(1, (code / 9 + 1) % 3), code % 3);
    add_symbol(related_symbol(0, code / 9), (code / 3) % 3);
  endfunction

  function automatic void start_page();
    token_total    = 0;
    last_symbol[0] = 'h40;
    last_symbol[1] = 'h42;
  endfunction

  function automatic int random_gap(int busy);
    int pick = $urandom_range(0, 99);
    if (pick < busy) return 0;
    return $urandom_range(1, 3);
  endfunction

  initial begin
    int match_total;
    int positions;
    int length;

    clear_start = 1'b0;
    match_done  = 1'b0;
    tok_valid   = 1'b0;
    tok_match   = 1'b0;
    tok_literal = '0;
    tok_offset  = '0;
    tok_length  = '0;
    failed      = 0;
    page_number = 0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    $display("histogram bench: start");

    // Equal literals two tokens apart, and neighbours sharing one count word
    token_total = 0;
    for (int k = 0; k < 600; k++) add_literal((k % 4 == 0) ? 8'h61 : (k % 4 == 1) ? 8'h60 : (k % 4 == 2) ? 8'h61 : 8'h62, 0);
    run_page("aba pattern back to back", 0);

    token_total = 0;
    for (int k = 0; k < 300; k++) add_literal(k % 3 == 0 ? 8'h20 : 8'h21, k % 5 == 0 ? 1 : 0);
    for (int k = 0; k < 300; k++) add_literal(8'h69 + (k % 2), k % 7 == 0 ? 2 : 0);
    run_page("in order pattern with gaps", 3);

    // One byte all page long
    token_total = 0;
    for (int k = 0; k < 4096; k++) add_literal(8'hff, 0);
    run_page("4,096 equal literals", 1);

    // All-zero page as the match stage codes it
    token_total = 0;
    add_literal(0, 0);
    for (int k = 0; k < 15; k++) add_match(1, 258, 0);
    add_match(1, 225, 0);
    run_page("all-zero page", 0);

    // Random pages with match_total, escapes and gaps
    for (int p = 0; p < 6; p++) begin
      token_total = 0;
      positions = 0;
      match_total = 0;
      while (positions < 4096 && token_total < 4096) begin
        if ($urandom_range(0, 2) == 0 && positions > 0 && match_total < 1024 && positions + 3 <= 4096) begin
          length = $urandom_range(0, 4) == 0 ? $urandom_range(18, 258) : $urandom_range(3, 17);
          if (positions + length > 4096) length = 4096 - positions;
          if (length < 3) length = 3;
          add_match($urandom_range(1, positions > 4095 ? 4095 : positions), length, random_gap(p * 15));
          positions += length;
          match_total++;
        end else begin
          add_literal($urandom_range(0, 255), random_gap(p * 15));
          positions++;
        end
      end
      run_page($sformatf("random page %0d", p), p % 3);
    end

    // The record cap, an odd count and the last record word in record_1
    token_total = 0;
    for (int k = 0; k < 1024; k++) begin
      add_literal($urandom_range(0, 255), 0);
      add_match(k % 2 == 0 ? 4095 : 1 << (k % 12), 3 + (k % 256), 0);
    end
    run_page("1,024 matches", 0);

    token_total = 0;
    for (int k = 0; k < 1023; k++) add_match(1 + k, 4, k % 2);
    run_page("1,023 matches, odd last record", 2);

    token_total = 0;
    add_literal(8'h41, 0);
    add_match(1, 3, 0);
    run_page("one match", 0);

    token_total = 0;
    add_literal(8'h41, 0);
    add_literal(8'h41, 0);
    run_page("no match", 0);

    // Send a literal run at one token a cycle
    start_page();
    for (int k = 0; k < 2048; k++) begin
      add_symbol(related_symbol(k % 2, (k / 2 + k % 2) % 3), 0);
    end
    run_page("literal run, count_0 read in cycles 0, 2, 4", 0);

    // Leave one idle cycle after every pair, in both phases
    start_page();
    for (int k = 0; k < 1000; k++) add_symbol(related_symbol(k % 2, (k / 2) % 3), k % 2 == 0 && k > 0 ? 1 : 0);
    for (int k = 0; k < 1000; k++) add_symbol(related_symbol(k % 2, (k / 4) % 3), k % 2 == 1 ? 1 : 0);
    run_page("one idle cycle per pair, count_0 read in cycles 0 and 3", 0);

    // Delay match tokens as an extension does
    start_page();
    for (int r = 0; r < 200; r++) begin
      add_literal(8'h40 + r % 2, 0);
      add_symbol(r % 3 == 0 ? 297 : 296, 1 + r % 4);
      add_literal(8'h41, 0);
      add_symbol(296, 1 + (r / 4) % 4);
      add_literal(8'h40, r % 5 == 0 ? 33 : 0);
    end
    run_page("match tokens late after an extension", 1);

    // Cover every pair of read intervals with every symbol relation
    start_page();
    add_symbol(related_symbol(0, 0), 0);
    for (int first = 0; first < 27; first++) begin
      for (int second = 0; second < 27; second++) begin
        add_interval(first);
        add_interval(second);
      end
    end
    run_page("every pair of read intervals on one count memory", 0);

    // Start bursts of one to seven tokens after idle gaps
    start_page();
    for (int gap = 1; gap <= 6; gap++) begin
      for (int length = 1; length <= 7; length++) begin
        for (int k = 0; k < length; k++) begin
          add_symbol(related_symbol(token_total % 2, (token_total / 2) % 3), k == 0 ? gap : 0);
        end
      end
    end
    run_page("bursts after idle gaps", 2);

    // Read one count_0 word every other cycle all page long
    start_page();
    for (int k = 0; k < 4096; k++) add_literal(k % 2 == 0 ? 8'h40 + (k / 2) % 2 : (k / 2) % 256, 0);
    run_page("count_0 read every other cycle for the whole page", 0);

    if (failed != 0) begin
      $fatal(1, "histogram bench: %0d of %0d pages failed", failed, page_number);
    end
    $display("histogram bench: all %0d pages passed", page_number);
    $finish;
  end

endmodule
