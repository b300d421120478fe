// Match stage
module xpress_match #(
  parameter int CANDIDATES = 2
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        load_start,
  input  logic        match_start,
  output logic        match_done,
  output logic        match_overflow,

  output logic        tok_valid,
  output logic        tok_match,
  output logic [7:0]  tok_literal,
  output logic [11:0] tok_offset,
  output logic [8:0]  tok_length,

  output logic        page_a0_ce,
  output logic        page_a0_we,
  output logic [7:0]  page_a0_addr,
  output logic [63:0] page_a0_wdata,
  input  logic [63:0] page_a0_rdata,

  output logic        page_a1_ce,
  output logic        page_a1_we,
  output logic [7:0]  page_a1_addr,
  output logic [63:0] page_a1_wdata,
  input  logic [63:0] page_a1_rdata,

  output logic        page_b0_ce,
  output logic        page_b0_we,
  output logic [7:0]  page_b0_addr,
  output logic [63:0] page_b0_wdata,
  input  logic [63:0] page_b0_rdata,

  output logic        page_b1_ce,
  output logic        page_b1_we,
  output logic [7:0]  page_b1_addr,
  output logic [63:0] page_b1_wdata,
  input  logic [63:0] page_b1_rdata,

  output logic        page_c0_ce,
  output logic        page_c0_we,
  output logic [7:0]  page_c0_addr,
  output logic [63:0] page_c0_wdata,
  input  logic [63:0] page_c0_rdata,

  output logic        page_c1_ce,
  output logic        page_c1_we,
  output logic [7:0]  page_c1_addr,
  output logic [63:0] page_c1_wdata,
  input  logic [63:0] page_c1_rdata,

  output logic        bucket_0_rd_en,
  output logic [6:0]  bucket_0_rd_addr,
  input  logic [63:0] bucket_0_rdata,
  output logic        bucket_0_wr_en,
  output logic [6:0]  bucket_0_wr_addr,
  output logic [63:0] bucket_0_wdata,
  output logic [63:0] bucket_0_wmask,

  output logic        bucket_1_rd_en,
  output logic [6:0]  bucket_1_rd_addr,
  input  logic [63:0] bucket_1_rdata,
  output logic        bucket_1_wr_en,
  output logic [6:0]  bucket_1_wr_addr,
  output logic [63:0] bucket_1_wdata,
  output logic [63:0] bucket_1_wmask,

  output logic        bucket_2_rd_en,
  output logic [6:0]  bucket_2_rd_addr,
  input  logic [63:0] bucket_2_rdata,
  output logic        bucket_2_wr_en,
  output logic [6:0]  bucket_2_wr_addr,
  output logic [63:0] bucket_2_wdata,
  output logic [63:0] bucket_2_wmask,

  output logic        bucket_3_rd_en,
  output logic [6:0]  bucket_3_rd_addr,
  input  logic [63:0] bucket_3_rdata,
  output logic        bucket_3_wr_en,
  output logic [6:0]  bucket_3_wr_addr,
  output logic [63:0] bucket_3_wdata,
  output logic [63:0] bucket_3_wmask
);

  // A suffix _k marks the pipeline stage of a position: stage 0 is the cycle
  // it enters (its hash is computed), stage 4 presents its page reads (its
  // slot), and stage 8 selects. An extension read takes the slot of a position
  // known to lie inside the match.

  localparam logic [2:0] CANDIDATE_MASK = (CANDIDATES == 1) ? 3'b001 : (CANDIDATES == 2) ? 3'b011 : 3'b111;
  localparam logic [2:0] LAST_CANDIDATE = (CANDIDATES == 1) ? 3'b001 : (CANDIDATES == 2) ? 3'b010 : 3'b100;

  // Read of page word w and w + 1: {w odd, bank 1 address, bank 0 address}
  function automatic logic [16:0] word_read(input logic [8:0] word);
    word_read = {word[0], word[8:1], word[8:1] + {7'd0, word[0]}};
  endfunction

  // Align eight bytes out of a word pair
  function automatic logic [63:0] extract(input logic [63:0] bank_0, input logic [63:0] bank_1,
                                          input logic odd_first, input logic [2:0] shift);
    logic [127:0] pair;
    pair = odd_first ? {bank_0, bank_1} : {bank_1, bank_0};
    extract = pair[{1'b0, shift, 3'b000} +: 64];
  endfunction

  // Compare byte by byte
  function automatic logic [7:0] byte_equal(input logic [63:0] left, input logic [63:0] right);
    for (int k = 0; k < 8; k++) begin
      byte_equal[k] = (left[8*k +: 8] == right[8*k +: 8]);
    end
  endfunction

  // Keep the leading run of equal bytes as a thermometer code
  function automatic logic [7:0] leading(input logic [7:0] equal);
    leading[0] = equal[0];
    for (int k = 1; k < 8; k++) begin
      leading[k] = leading[k-1] && equal[k];
    end
  endfunction

  // Count a thermometer code
  function automatic logic [3:0] run_length(input logic [7:0] run);
    run_length[3] = run[7];
    run_length[2] = run[3] && !run[7];
    run_length[1] = (run[1] && !run[3]) || (run[5] && !run[7]);
    run_length[0] = (run[0] && !run[1]) || (run[2] && !run[3]) || (run[4] && !run[5]) || (run[6] && !run[7]);
  endfunction

  // Make a thermometer code of a count
  function automatic logic [7:0] below(input logic [3:0] count);
    for (int k = 0; k < 8; k++) begin
      below[k] = (4'(k) < count);
    end
  endfunction

  // Mark the bytes of a first compare that lie inside the page
  function automatic logic [7:0] page_mask(input logic [11:0] position);
    logic [12:0] distance;
    distance = 13'd4096 - {1'b0, position};
    if (distance >= 13'd8) begin
      page_mask = 8'hff;
    end else begin
      page_mask = below(distance[3:0]);
    end
  endfunction

  // Compare two thermometer codes
  function automatic logic covers(input logic [7:0] wider, input logic [7:0] narrower);
    covers = ((narrower & ~wider) == 8'd0);
  endfunction

  logic [2:0]        start_delay;
  logic              running;
  logic [12:0]       hash_position;
  logic              enter_valid;
  logic              lookup_valid;
  logic              refill_slot;
  logic [8:0]        refill_word;
  logic [8:1]        valid_pipe;
  logic [11:0]       position_7;
  logic [26:0][7:0]  window;

  logic [2:0]        candidate_valid_3;
  logic [2:0][11:0]  candidate_position_3;

  logic              request_a;
  logic              request_b;
  logic              request_c;
  logic              single_b;
  logic [16:0]       read_a;
  logic [16:0]       read_b;
  logic [16:0]       read_c;
  logic [2:0]        shift_a;
  logic [2:0]        shift_b;
  logic [2:0]        shift_c;
  logic              kind_first;
  logic              kind_round_one;
  logic              kind_round;
  logic              kind_refill;
  logic              kind_preload;
  logic [2:0]        first_mask;
  logic [2:0]        round_mask;
  logic [8:0]        round_offset;
  logic [7:0]        round_bytes;
  logic              round_more;

  logic              odd_first_a_4;
  logic              odd_first_b_4;
  logic              odd_first_c_4;
  logic [2:0]        shift_a_4;
  logic [2:0]        shift_b_4;
  logic [2:0]        shift_c_4;
  logic              first_4;
  logic              round_one_4;
  logic              round_4;
  logic              refill_4;
  logic              preload_4;
  logic [2:0]        first_mask_4;
  logic [2:0]        round_mask_4;
  logic [8:0]        round_offset_4;
  logic [7:0]        round_bytes_4;
  logic              round_more_4;
  logic [2:0][11:0]  candidate_position_4;

  logic              odd_first_a_5;
  logic              odd_first_b_5;
  logic              odd_first_c_5;
  logic [2:0]        shift_a_5;
  logic [2:0]        shift_b_5;
  logic [2:0]        shift_c_5;
  logic              first_5;
  logic              round_one_5;
  logic              round_5;
  logic              refill_5;
  logic              preload_5;
  logic [2:0]        first_mask_5;
  logic [2:0]        round_mask_5;
  logic [8:0]        round_offset_5;
  logic [7:0]        round_bytes_5;
  logic              round_more_5;
  logic [2:0][11:0]  candidate_position_5;

  logic              odd_first_a_6;
  logic              odd_first_b_6;
  logic              odd_first_c_6;
  logic [2:0]        shift_a_6;
  logic [2:0]        shift_b_6;
  logic [2:0]        shift_c_6;
  logic              first_6;
  logic              round_one_6;
  logic              round_6;
  logic              refill_6;
  logic              preload_6;
  logic [2:0]        first_mask_6;
  logic [2:0]        round_mask_6;
  logic [8:0]        round_offset_6;
  logic [7:0]        round_bytes_6;
  logic              round_more_6;
  logic [2:0][11:0]  candidate_position_6;
  logic [63:0]       reference_6;

  logic [63:0]       bytes_a;
  logic [63:0]       bytes_b;
  logic [63:0]       bytes_c;
  logic [63:0]       low_b;
  logic [63:0]       high_b;

  logic [2:0][7:0]   equal_7;
  logic              first_7;
  logic              result_7;
  logic [2:0]        first_mask_7;
  logic [2:0]        round_mask_7;
  logic [8:0]        round_offset_7;
  logic [7:0]        round_bytes_7;
  logic              round_more_7;
  logic [2:0][11:0]  candidate_position_7;

  logic [7:0]        page_bytes_7;
  logic [2:0][7:0]   run_7;
  logic [7:0]        best_run_7;
  logic [2:0]        best_7;
  logic [12:0]       distance_7;
  logic [2:0][7:0]   round_run_7;

  logic              first_8;
  logic [11:0]       position_8;
  logic [7:0]        run_8;
  logic [3:0]        length_8;
  logic [2:0]        long_8;
  logic [2:0]        best_8;
  logic [2:0][11:0]  offset_8;
  logic [2:0][11:0]  candidate_position_8;
  logic [8:0]        cap_8;
  logic              cap_more_8;
  logic              page_end_8;
  logic              short_end_8;
  logic [11:0]       best_offset_8;

  logic [7:0]        run_previous;
  logic [3:0]        length_previous;
  logic [11:0]       offset_previous;
  logic              short_end_previous;

  logic              extension_busy;
  logic              extension_first_pending;
  logic [2:0]        extension_live;
  logic [2:0][8:0]   extension_length;
  logic [2:0][8:0]   extension_candidate_word;
  logic [2:0][8:0]   extension_current_word;
  logic [2:0][2:0]   extension_candidate_low;
  logic [2:0]        extension_start_low;
  logic [2:0][8:0]   extension_offset;
  logic [2:0][9:0]   extension_remaining;
  logic [9:0]        extension_first_remaining;
  logic [7:0]        extension_first_bytes;
  logic              extension_first_more;
  logic [2:0][7:0]   extension_bytes;
  logic [2:0]        extension_more;
  logic [2:0][11:0]  extension_token_offset;
  logic [8:0]        extension_cap;
  logic              extension_page_end;
  logic [63:0]       extension_reference;
  logic [2:0]        extension_last;
  logic [8:0]        extension_slot;
  logic              extension_slot_ok;
  logic [8:0]        extension_result;
  logic [2:0]        eligible;
  logic [2:0]        pick;
  logic              issue_round_one;
  logic              issue_round;
  logic              extension_complete;
  logic [2:0]        extension_best;
  logic [8:0]        extension_best_length;
  logic [11:0]       extension_best_offset;

  logic              lazy;
  logic [8:0]        run_position;
  logic [8:0]        run_span;
  logic              extension_run;
  logic [10:0]       match_count;
  logic              full;
  logic              visited;
  logic              lazy_wins;
  logic              commit;
  logic              start_extension;
  logic              select_literal;
  logic              select_literal_previous;
  logic              select_match_previous;
  logic              queue_next;
  logic              queue_valid;
  logic [11:0]       queue_offset;
  logic [3:0]        queue_length;
  logic              queue_last;

  logic              next_valid;
  logic              next_match;
  logic [7:0]        next_literal;
  logic [11:0]       next_offset;
  logic [8:0]        next_length;
  logic              next_last;
  logic              tok_last;

  // Tie off the write side of the page copies
  assign page_a0_we = 1'b0;
  assign page_a1_we = 1'b0;
  assign page_b0_we = 1'b0;
  assign page_b1_we = 1'b0;
  assign page_c0_we = 1'b0;
  assign page_c1_we = 1'b0;
  assign page_a0_wdata = 64'd0;
  assign page_a1_wdata = 64'd0;
  assign page_b0_wdata = 64'd0;
  assign page_b1_wdata = 64'd0;
  assign page_c0_wdata = 64'd0;
  assign page_c1_wdata = 64'd0;

  // Start three cycles after the window preload is requested
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_delay <= 3'b000;
      running <= 1'b0;
      hash_position <= 13'd0;
      position_7 <= 12'd0;
    end else begin
      start_delay <= {start_delay[1:0], match_start};
      if (start_delay[2]) begin
        running <= 1'b1;
        hash_position <= 13'd0;
        position_7 <= 12'd4089;
      end else if (running) begin
        running <= !(tok_valid && tok_last);
        hash_position <= hash_position + 13'd1;
        position_7 <= position_7 + 12'd1;
      end
    end
  end

  assign enter_valid = running && !hash_position[12];
  assign lookup_valid = enter_valid && (hash_position[11:1] != 11'h7ff);

  // Track which stages hold a position
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[7:1], enter_valid};
    end
  end

  // Refill in the slot of every position p with p % 8 == 7
  assign refill_slot = running && !hash_position[12] && (hash_position[2:0] == 3'd2);
  assign refill_word = hash_position[11:3] + 9'd2;

  // Shift the window, window[9] being the byte at the hashed position. A refill
  // lands in window[26:19], so the window always holds the hashed byte and
  // the eight after it for round one, and nine bytes behind it for literals.
  always_ff @(posedge clk) begin
    window[25:0] <= window[26:1];
    if (preload_6) begin
      window[16:9] <= low_b;
      window[24:17] <= high_b;
    end
    if (refill_6) begin
      window[26:19] <= low_b;
    end
  end

  xpress_hash #(
    .CANDIDATES (CANDIDATES)
  ) u_hash (
    .clk                (clk),
    .rst_n              (rst_n),
    .load_start         (load_start),
    .lookup_valid       (lookup_valid),
    .lookup_position    (hash_position[11:0]),
    .lookup_bytes       ({window[11], window[10], window[9]}),
    .candidate_valid    (candidate_valid_3),
    .candidate_position (candidate_position_3),
    .bucket_0_rd_en     (bucket_0_rd_en),
    .bucket_0_rd_addr   (bucket_0_rd_addr),
    .bucket_0_rdata     (bucket_0_rdata),
    .bucket_0_wr_en     (bucket_0_wr_en),
    .bucket_0_wr_addr   (bucket_0_wr_addr),
    .bucket_0_wdata     (bucket_0_wdata),
    .bucket_0_wmask     (bucket_0_wmask),
    .bucket_1_rd_en     (bucket_1_rd_en),
    .bucket_1_rd_addr   (bucket_1_rd_addr),
    .bucket_1_rdata     (bucket_1_rdata),
    .bucket_1_wr_en     (bucket_1_wr_en),
    .bucket_1_wr_addr   (bucket_1_wr_addr),
    .bucket_1_wdata     (bucket_1_wdata),
    .bucket_1_wmask     (bucket_1_wmask),
    .bucket_2_rd_en     (bucket_2_rd_en),
    .bucket_2_rd_addr   (bucket_2_rd_addr),
    .bucket_2_rdata     (bucket_2_rdata),
    .bucket_2_wr_en     (bucket_2_wr_en),
    .bucket_2_wr_addr   (bucket_2_wr_addr),
    .bucket_2_wdata     (bucket_2_wdata),
    .bucket_2_wmask     (bucket_2_wmask),
    .bucket_3_rd_en     (bucket_3_rd_en),
    .bucket_3_rd_addr   (bucket_3_rd_addr),
    .bucket_3_rdata     (bucket_3_rdata),
    .bucket_3_wr_en     (bucket_3_wr_en),
    .bucket_3_wr_addr   (bucket_3_wr_addr),
    .bucket_3_wdata     (bucket_3_wdata),
    .bucket_3_wmask     (bucket_3_wmask)
  );

  // Choose the slot's reads: preload, extension, refill or first compare
  always_comb begin
    request_a = 1'b0;
    request_b = 1'b0;
    request_c = 1'b0;
    single_b = 1'b0;
    read_a = word_read(candidate_position_3[0][11:3]);
    read_b = word_read(candidate_position_3[1][11:3]);
    read_c = word_read(candidate_position_3[2][11:3]);
    shift_a = candidate_position_3[0][2:0];
    shift_b = candidate_position_3[1][2:0];
    shift_c = candidate_position_3[2][2:0];
    kind_first = 1'b0;
    kind_round_one = 1'b0;
    kind_round = 1'b0;
    kind_refill = 1'b0;
    kind_preload = 1'b0;
    first_mask = 3'b000;
    round_mask = 3'b000;
    round_offset = 9'd8;
    round_bytes = extension_first_bytes;
    round_more = extension_first_more;
    if (match_start) begin
      request_b = 1'b1;
      read_b = word_read(9'd0);
      shift_b = 3'd0;
      kind_preload = 1'b1;
    end else if (issue_round_one) begin
      kind_round_one = 1'b1;
      round_mask = extension_live;
      request_a = extension_live[0];
      request_b = extension_live[1];
      request_c = extension_live[2];
      read_a = word_read(extension_candidate_word[0]);
      read_b = word_read(extension_candidate_word[1]);
      read_c = word_read(extension_candidate_word[2]);
      shift_a = extension_candidate_low[0];
      shift_b = extension_candidate_low[1];
      shift_c = extension_candidate_low[2];
    end else if (issue_round) begin
      kind_round = 1'b1;
      round_mask = pick;
      if (pick[0]) begin
        request_a = 1'b1;
        request_b = 1'b1;
        read_a = word_read(extension_candidate_word[0]);
        shift_a = extension_candidate_low[0];
        read_b = word_read(extension_current_word[0]);
        shift_b = extension_start_low;
        round_offset = extension_offset[0];
        round_bytes = extension_bytes[0];
        round_more = extension_more[0];
      end else if (pick[1]) begin
        request_a = 1'b1;
        request_b = 1'b1;
        read_b = word_read(extension_candidate_word[1]);
        shift_b = extension_candidate_low[1];
        read_a = word_read(extension_current_word[1]);
        shift_a = extension_start_low;
        round_offset = extension_offset[1];
        round_bytes = extension_bytes[1];
        round_more = extension_more[1];
      end else begin
        request_a = 1'b1;
        request_c = 1'b1;
        read_c = word_read(extension_candidate_word[2]);
        shift_c = extension_candidate_low[2];
        read_a = word_read(extension_current_word[2]);
        shift_a = extension_start_low;
        round_offset = extension_offset[2];
        round_bytes = extension_bytes[2];
        round_more = extension_more[2];
      end
    end else if (running) begin
      kind_first = 1'b1;
      first_mask = candidate_valid_3 & CANDIDATE_MASK;
      request_a = first_mask[0];
      request_b = first_mask[1];
      request_c = first_mask[2];
      if (refill_slot) begin
        request_b = 1'b1;
        single_b = 1'b1;
        read_b = word_read(refill_word);
        shift_b = 3'd0;
        kind_refill = 1'b1;
        first_mask[1] = 1'b0;
      end
    end
  end

  // Present the reads, one bank alone for a refill
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      page_a0_ce <= 1'b0;
      page_a1_ce <= 1'b0;
      page_b0_ce <= 1'b0;
      page_b1_ce <= 1'b0;
      page_c0_ce <= 1'b0;
      page_c1_ce <= 1'b0;
    end else begin
      page_a0_ce <= request_a;
      page_a1_ce <= request_a;
      page_b0_ce <= request_b && !(single_b && read_b[16]);
      page_b1_ce <= request_b && !(single_b && !read_b[16]);
      page_c0_ce <= (CANDIDATES == 3) && request_c;
      page_c1_ce <= (CANDIDATES == 3) && request_c;
    end
  end

  always_ff @(posedge clk) begin
    page_a0_addr <= read_a[7:0];
    page_a1_addr <= read_a[15:8];
    page_b0_addr <= read_b[7:0];
    page_b1_addr <= read_b[15:8];
    page_c0_addr <= (CANDIDATES == 3) ? read_c[7:0] : 8'd0;
    page_c1_addr <= (CANDIDATES == 3) ? read_c[15:8] : 8'd0;
  end

  // Carry the slot's meaning to its read data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_4 <= 1'b0;
      round_one_4 <= 1'b0;
      round_4 <= 1'b0;
      refill_4 <= 1'b0;
      preload_4 <= 1'b0;
      first_5 <= 1'b0;
      round_one_5 <= 1'b0;
      round_5 <= 1'b0;
      refill_5 <= 1'b0;
      preload_5 <= 1'b0;
      first_6 <= 1'b0;
      round_one_6 <= 1'b0;
      round_6 <= 1'b0;
      refill_6 <= 1'b0;
      preload_6 <= 1'b0;
      first_7 <= 1'b0;
      result_7 <= 1'b0;
    end else begin
      first_4 <= kind_first;
      round_one_4 <= kind_round_one;
      round_4 <= kind_round;
      refill_4 <= kind_refill;
      preload_4 <= kind_preload;
      first_5 <= first_4;
      round_one_5 <= round_one_4;
      round_5 <= round_4;
      refill_5 <= refill_4;
      preload_5 <= preload_4;
      first_6 <= first_5;
      round_one_6 <= round_one_5;
      round_6 <= round_5;
      refill_6 <= refill_5;
      preload_6 <= preload_5;
      first_7 <= first_6;
      result_7 <= round_one_6 || round_6;
    end
  end

  always_ff @(posedge clk) begin
    odd_first_a_4 <= read_a[16];
    odd_first_b_4 <= read_b[16];
    odd_first_c_4 <= read_c[16];
    shift_a_4 <= shift_a;
    shift_b_4 <= shift_b;
    shift_c_4 <= shift_c;
    first_mask_4 <= first_mask;
    round_mask_4 <= round_mask;
    round_offset_4 <= round_offset;
    round_bytes_4 <= round_bytes;
    round_more_4 <= round_more;
    candidate_position_4 <= candidate_position_3;

    odd_first_a_5 <= odd_first_a_4;
    odd_first_b_5 <= odd_first_b_4;
    odd_first_c_5 <= odd_first_c_4;
    shift_a_5 <= shift_a_4;
    shift_b_5 <= shift_b_4;
    shift_c_5 <= shift_c_4;
    first_mask_5 <= first_mask_4;
    round_mask_5 <= round_mask_4;
    round_offset_5 <= round_offset_4;
    round_bytes_5 <= round_bytes_4;
    round_more_5 <= round_more_4;
    candidate_position_5 <= candidate_position_4;

    odd_first_a_6 <= odd_first_a_5;
    odd_first_b_6 <= odd_first_b_5;
    odd_first_c_6 <= odd_first_c_5;
    shift_a_6 <= shift_a_5;
    shift_b_6 <= shift_b_5;
    shift_c_6 <= shift_c_5;
    first_mask_6 <= first_mask_5;
    round_mask_6 <= round_mask_5;
    round_offset_6 <= round_offset_5;
    round_bytes_6 <= round_bytes_5;
    round_more_6 <= round_more_5;
    candidate_position_6 <= candidate_position_5;

    first_mask_7 <= first_mask_6;
    round_mask_7 <= round_mask_6;
    round_offset_7 <= round_offset_6;
    round_bytes_7 <= round_bytes_6;
    round_more_7 <= round_more_6;
    candidate_position_7 <= candidate_position_6;
  end

  // Take the current bytes from the window, or the saved bytes for round one
  always_ff @(posedge clk) begin
    reference_6 <= round_one_5 ? extension_reference : {window[11], window[10], window[9], window[8],
                                                  window[7], window[6], window[5], window[4]};
  end

  // Align each copy's 16 bytes to the requested byte
  assign bytes_a = extract(page_a0_rdata, page_a1_rdata, odd_first_a_6, shift_a_6);
  assign bytes_b = extract(page_b0_rdata, page_b1_rdata, odd_first_b_6, shift_b_6);
  assign bytes_c = extract(page_c0_rdata, page_c1_rdata, odd_first_c_6, shift_c_6);
  assign low_b = odd_first_b_6 ? page_b1_rdata : page_b0_rdata;
  assign high_b = odd_first_b_6 ? page_b0_rdata : page_b1_rdata;

  // Register byte-equal flags; later rounds compare against the other copy
  always_ff @(posedge clk) begin
    equal_7[0] <= byte_equal(bytes_a, round_6 ? bytes_b : reference_6);
    equal_7[1] <= byte_equal(bytes_b, round_6 ? bytes_a : reference_6);
    equal_7[2] <= byte_equal(bytes_c, round_6 ? bytes_a : reference_6);
  end

  // Cut the first compare at the page end
  // The byte mask is registered with the position it belongs to, so that the
  // subtract and its decode stay off the path from the compare to the selection.
  assign distance_7 = 13'd4096 - {1'b0, position_7};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      page_bytes_7 <= page_mask(12'd0);
    end else if (start_delay[2]) begin
      page_bytes_7 <= page_mask(12'd4089);
    end else if (running) begin
      page_bytes_7 <= page_mask(position_7 + 12'd1);
    end
  end

  // Count leading equal bytes of each candidate
  always_comb begin
    for (int c = 0; c < 3; c++) begin
      run_7[c] = leading(equal_7[c]) & page_bytes_7 & {8{first_7 && first_mask_7[c]}};
    end
    if (position_7[2:0] == 3'd7) begin
      run_7[1] = 8'd0;
    end
    best_run_7 = run_7[0] | run_7[1] | run_7[2];
  end

  // Prefer the lower candidate on equal lengths
  always_comb begin
    best_7 = 3'b000;
    if (covers(run_7[0], run_7[1]) && covers(run_7[0], run_7[2])) begin
      best_7[0] = 1'b1;
    end else if (covers(run_7[1], run_7[2])) begin
      best_7[1] = 1'b1;
    end else begin
      best_7[2] = 1'b1;
    end
  end

  // Hold the lengths of position x for the selection
  always_ff @(posedge clk) begin
    first_8 <= first_7;
    position_8 <= position_7;
    run_8 <= best_run_7;
    length_8 <= run_length(best_run_7);
    long_8 <= {run_7[2][7], run_7[1][7], run_7[0][7]};
    best_8 <= best_7;
    for (int c = 0; c < 3; c++) begin
      offset_8[c] <= position_7 - candidate_position_7[c];
    end
    candidate_position_8 <= candidate_position_7;
    cap_8 <= (distance_7 > 13'd258) ? 9'd258 : distance_7[8:0];
    cap_more_8 <= (distance_7 > 13'd8);
    page_end_8 <= (distance_7 <= 13'd258);
    short_end_8 <= (distance_7 < 13'd8) && (best_run_7 == page_bytes_7);
  end

  assign best_offset_8 = ({12{best_8[0]}} & offset_8[0])
                       | ({12{best_8[1]}} & offset_8[1])
                       | ({12{best_8[2]}} & offset_8[2]);

  // Keep the previous position for the lazy step
  always_ff @(posedge clk) begin
    run_previous <= run_8;
    length_previous <= length_8;
    offset_previous <= best_offset_8;
    short_end_previous <= short_end_8;
  end

  // Measure each extension round
  always_comb begin
    for (int c = 0; c < 3; c++) begin
      round_run_7[c] = leading(equal_7[c]) & round_bytes_7;
    end
  end

  // Mask each candidate's next round at the cap before it is picked
  always_comb begin
    for (int c = 0; c < 3; c++) begin
      extension_bytes[c] = ($signed(extension_remaining[c]) >= 10'sd8) ? 8'hff : below(extension_remaining[c][3:0]);
      extension_more[c] = ($signed(extension_remaining[c]) > 10'sd8);
    end
    extension_first_bytes = ($signed(extension_first_remaining) >= 10'sd8) ? 8'hff : below(extension_first_remaining[3:0]);
    extension_first_more = ($signed(extension_first_remaining) > 10'sd8);
  end

  // Pick the next candidate to extend, in turn
  always_comb begin
    for (int c = 0; c < 3; c++) begin
      eligible[c] = extension_live[c] && !extension_remaining[c][9] && (extension_remaining[c] != 10'd0);
    end
    if (extension_last[0]) begin
      pick = eligible[1] ? 3'b010 : eligible[2] ? 3'b100 : eligible[0] ? 3'b001 : 3'b000;
    end else if (extension_last[1]) begin
      pick = eligible[2] ? 3'b100 : eligible[0] ? 3'b001 : eligible[1] ? 3'b010 : 3'b000;
    end else begin
      pick = eligible[0] ? 3'b001 : eligible[1] ? 3'b010 : eligible[2] ? 3'b100 : 3'b000;
    end
  end

  // Keep extension reads off refill slots and off positions not yet known to be covered.
  // Round one reads every live candidate at once against the saved window
  // bytes, in slot 6 or 7, because a match of exactly 8 bytes frees slot 8.
  assign issue_round_one = extension_busy && extension_first_pending && !refill_slot && (extension_live != 3'b000);
  // Compare the slot with the lengths already confirmed in the same cycle;
  // a registered compare loses a slot and can leave a third candidate unread.
  assign extension_slot_ok = (extension_slot < extension_length[0]) || (extension_slot < extension_length[1]) || (extension_slot < extension_length[2]);
  assign issue_round = extension_busy && !extension_first_pending && !refill_slot && extension_slot_ok && (pick != 3'b000);
  assign extension_complete = extension_busy && (extension_live == 3'b000);

  // Take the longest candidate, the lower one on equal lengths
  always_comb begin
    extension_best = 3'b000;
    if ((extension_length[0] >= extension_length[1]) && (extension_length[0] >= extension_length[2])) begin
      extension_best[0] = 1'b1;
    end else if (extension_length[1] >= extension_length[2]) begin
      extension_best[1] = 1'b1;
    end else begin
      extension_best[2] = 1'b1;
    end
    extension_best_length = ({9{extension_best[0]}} & extension_length[0])
                    | ({9{extension_best[1]}} & extension_length[1])
                    | ({9{extension_best[2]}} & extension_length[2]);
    extension_best_offset = ({12{extension_best[0]}} & extension_token_offset[0])
                    | ({12{extension_best[1]}} & extension_token_offset[1])
                    | ({12{extension_best[2]}} & extension_token_offset[2]);
  end

  // Track the open extension
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      extension_busy <= 1'b0;
      extension_first_pending <= 1'b0;
      extension_live <= 3'b000;
    end else if (start_extension) begin
      extension_busy <= 1'b1;
      extension_first_pending <= 1'b1;
      extension_live <= long_8 & {3{cap_more_8}};
    end else begin
      if (extension_complete) begin
        extension_busy <= 1'b0;
      end
      if (issue_round_one) begin
        extension_first_pending <= 1'b0;
      end
      if (result_7) begin
        for (int c = 0; c < 3; c++) begin
          if (round_mask_7[c] && (!round_run_7[c][7] || !round_more_7)) begin
            extension_live[c] <= 1'b0;
          end
        end
      end
    end
  end

  // Load the read pointers, then step them with each round
  always_ff @(posedge clk) begin
    if (start_extension) begin
      for (int c = 0; c < 3; c++) begin
        extension_length[c] <= long_8[c] ? 9'd8 : 9'd0;
        extension_candidate_word[c] <= candidate_position_8[c][11:3] + 9'd1;
        extension_candidate_low[c] <= candidate_position_8[c][2:0];
        extension_current_word[c] <= position_8[11:3] + 9'd2;
        extension_offset[c] <= 9'd16;
        extension_remaining[c] <= {1'b0, cap_8} - 10'd16;
        extension_token_offset[c] <= offset_8[c];
      end
      extension_first_remaining <= {1'b0, cap_8} - 10'd8;
      extension_start_low <= position_8[2:0];
      extension_cap <= cap_8;
      extension_page_end <= page_end_8;
      extension_reference <= {window[16], window[15], window[14], window[13],
                        window[12], window[11], window[10], window[9]};
      extension_last <= LAST_CANDIDATE;
      extension_slot <= 9'd6;
    end else begin
      extension_slot <= extension_slot + 9'd1;
      if (issue_round_one) begin
        for (int c = 0; c < 3; c++) begin
          if (extension_live[c]) begin
            extension_candidate_word[c] <= extension_candidate_word[c] + 9'd1;
          end
        end
      end
      if (issue_round) begin
        extension_last <= pick;
        for (int c = 0; c < 3; c++) begin
          if (pick[c]) begin
            extension_candidate_word[c] <= extension_candidate_word[c] + 9'd1;
            extension_current_word[c] <= extension_current_word[c] + 9'd1;
            extension_offset[c] <= extension_offset[c] + 9'd8;
            extension_remaining[c] <= extension_remaining[c] - 10'd8;
          end
        end
      end
      if (result_7) begin
        for (int c = 0; c < 3; c++) begin
          if (round_mask_7[c] && extension_live[c]) begin
            extension_length[c] <= round_offset_7 + {5'd0, run_length(round_run_7[c])};
          end
        end
      end
    end
  end

  // Keep the finished length for the selection
  always_ff @(posedge clk) begin
    if (extension_complete) begin
      extension_result <= extension_best_length;
    end
  end

  // Select: a position is visited once its predecessor's token is known
  assign visited = valid_pipe[8] && !lazy && !(extension_run && extension_busy)
                && (run_position == (extension_run ? extension_result : run_span));
  assign lazy_wins = (run_8 & ~run_previous) != 8'd0;

  assign select_literal = visited && (full || (!run_8[7] && !run_8[2]));
  assign select_literal_previous = valid_pipe[8] && lazy && lazy_wins;
  assign select_match_previous = valid_pipe[8] && lazy && !lazy_wins;
  assign queue_next = valid_pipe[8] && lazy && lazy_wins && !run_8[7];
  assign start_extension = (valid_pipe[8] && lazy && lazy_wins && run_8[7]) || (visited && !full && run_8[7]);
  assign commit = (valid_pipe[8] && lazy) || (visited && !full && run_8[7]);

  // Walk the page, restarting with each match phase
  always_ff @(posedge clk) begin
    if (!rst_n || start_delay[2]) begin
      lazy <= 1'b0;
      run_position <= 9'd0;
      run_span <= 9'd0;
      extension_run <= 1'b0;
      match_count <= 11'd0;
      full <= 1'b0;
      queue_valid <= 1'b0;
    end else begin
      queue_valid <= queue_next;
      if (commit) begin
        match_count <= match_count + 11'd1;
        full <= full || (match_count == 11'd1023);
      end
      if (valid_pipe[8]) begin
        if (lazy) begin
          lazy <= 1'b0;
          if (lazy_wins) begin
            run_position <= 9'd1;
            run_span <= {5'd0, length_8};
            extension_run <= run_8[7];
          end else begin
            run_position <= 9'd2;
            run_span <= {5'd0, length_previous};
            extension_run <= 1'b0;
          end
        end else if (visited) begin
          run_position <= 9'd1;
          if (full || (!run_8[7] && !run_8[2])) begin
            run_span <= 9'd1;
            extension_run <= 1'b0;
          end else if (run_8[7]) begin
            extension_run <= 1'b1;
          end else begin
            lazy <= 1'b1;
          end
        end else begin
          run_position <= run_position + 9'd1;
        end
      end
    end
  end

  // Hold the lazy step's match for one cycle behind its literal
  always_ff @(posedge clk) begin
    if (queue_next) begin
      queue_offset <= best_offset_8;
      queue_length <= length_8;
      queue_last <= short_end_8;
    end
  end

  // Raise the overflow at the 1,024th commit and hold it to the next load
  always_ff @(posedge clk) begin
    if (!rst_n || load_start) begin
      match_overflow <= 1'b0;
    end else if (commit && (match_count == 11'd1023)) begin
      match_overflow <= 1'b1;
    end
  end

  // Merge the three token sources, which never meet in one cycle
  always_comb begin
    next_valid = 1'b1;
    next_match = 1'b1;
    next_literal = window[1];
    next_offset = best_offset_8;
    next_length = {5'd0, length_8};
    next_last = 1'b0;
    if (extension_complete) begin
      next_offset = extension_best_offset;
      next_length = extension_best_length;
      next_last = extension_page_end && (extension_best_length == extension_cap);
    end else if (queue_valid) begin
      next_offset = queue_offset;
      next_length = {5'd0, queue_length};
      next_last = queue_last;
    end else if (select_literal) begin
      next_match = 1'b0;
      next_last = (position_8 == 12'd4095);
    end else if (select_literal_previous) begin
      next_match = 1'b0;
      next_literal = window[0];
    end else if (select_match_previous) begin
      next_offset = offset_previous;
      next_length = {5'd0, length_previous};
      next_last = short_end_previous;
    end else begin
      next_valid = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tok_valid <= 1'b0;
      tok_last <= 1'b0;
      match_done <= 1'b0;
    end else begin
      tok_valid <= next_valid;
      tok_last <= next_valid && next_last;
      match_done <= tok_valid && tok_last;
    end
  end

  always_ff @(posedge clk) begin
    tok_match <= next_match;
    tok_literal <= next_literal;
    tok_offset <= next_offset;
    tok_length <= next_length;
  end

  // Check the selection against the extension and slot timing
  `ifndef SYNTHESIS
  // Check only after the first reset. A random start state, as in a netlist
  // simulation, breaks these rules until the reset has reached every unit.
  bit checks_on = 1'b0;
  always @(posedge clk) if (!rst_n) checks_on <= 1'b1;

  always_ff @(posedge clk) begin
    if (rst_n && checks_on) begin
      assert (32'(extension_complete) + 32'(queue_valid) + 32'(select_literal || select_literal_previous || select_match_previous) <= 32'd1)
        else $error("xpress_match: two tokens in one cycle");
      assert (!(extension_complete && extension_run && valid_pipe[8]) || (run_position < extension_best_length))
        else $error("xpress_match: extension finished after its end position was reached");
      assert (!((visited || (valid_pipe[8] && lazy)) && !first_8))
        else $error("xpress_match: position %0d was selected but its slot held another read", position_8);
      assert (!(start_extension && extension_busy))
        else $error("xpress_match: extension started while one is open");
    end
  end
  `endif

  xpress_latency_check #(
    .LIMIT (11)
  ) u_latency_check (
    .clk            (clk),
    .rst_n          (rst_n),
    .enter_valid    (enter_valid),
    .enter_position (hash_position[11:0]),
    .tok_valid      (tok_valid),
    .tok_match      (tok_match),
    .tok_length     (tok_length)
  );

endmodule
