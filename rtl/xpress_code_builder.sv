// Canonical Huffman code builder
module xpress_code_builder (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        build_start,
  input  logic        force_raw,
  output logic        build_done,

  input  logic [14:0] extra_bits,
  input  logic [10:0] escape_count,
  output logic [12:0] coded_size,
  output logic        raw,

  output logic        count_0_ce,
  output logic        count_0_we,
  output logic [7:0]  count_0_addr,
  output logic [31:0] count_0_wdata,
  input  logic [31:0] count_0_rdata,

  output logic        count_1_ce,
  output logic        count_1_we,
  output logic [7:0]  count_1_addr,
  output logic [31:0] count_1_wdata,
  input  logic [31:0] count_1_rdata,

  output logic        work_0_ce,
  output logic        work_0_we,
  output logic [7:0]  work_0_addr,
  output logic [31:0] work_0_wdata,
  input  logic [31:0] work_0_rdata,

  output logic        work_1_ce,
  output logic        work_1_we,
  output logic [7:0]  work_1_addr,
  output logic [31:0] work_1_wdata,
  input  logic [31:0] work_1_rdata
);

  typedef enum logic [3:0] {
    IDLE,
    GATHER,
    COUNT_LOW,
    SCATTER_LOW,
    COUNT_HIGH,
    SCATTER_HIGH,
    GATHER_SMALL,
    TREE,
    LEVELS,
    LIMIT,
    PREPARE,
    CODES,
    TAIL,
    TOTAL,
    SIZE,
    DECIDE
  } state_t;

  state_t state;
  state_t state_next;
  logic [15:0] phase;

  // Add in three blocks, the upper two for both carries, to shorten the carry chain
  function automatic logic [16:0] split_sum(input logic [16:0] a, input logic [16:0] b, input logic carry);
    logic [7:0] low;
    logic [6:0] middle;
    logic [7:0] middle_carried;
    logic [6:0] middle_sum;
    logic [4:0] high;
    logic [5:0] high_carried;
    low            = {1'b0, a[5:0], carry} + {1'b0, b[5:0], carry};
    middle         = {1'b0, a[11:6]} + {1'b0, b[11:6]};
    middle_carried = {1'b0, a[11:6], 1'b1} + {1'b0, b[11:6], 1'b1};
    high           = a[16:12] + b[16:12];
    high_carried   = {a[16:12], 1'b1} + {b[16:12], 1'b1};
    middle_sum     = low[7] ? middle_carried[7:1] : middle;
    return {middle_sum[6] ? high_carried[5:1] : high, middle_sum[5:0], low[6:1]};
  endfunction

  // Register the reset and the start, off the late reset port; nothing they clear is read within a few cycles
  logic reset_held;
  logic restart;

  always_ff @(posedge clk) begin
    reset_held <= !rst_n;
    restart    <= !rst_n || build_start;
  end

  // Page totals
  logic [8:0]  used_total;
  logic [6:0]  large_total;
  logic [8:0]  small_total;
  logic        force_raw_page;
  logic [8:0]  node_final;

  always_ff @(posedge clk) begin
    if (phase[COUNT_LOW]) begin
      small_total <= used_total - 9'(large_total);
      node_final  <= used_total - 9'd1;
    end
  end

  // Issue stream shared by the sequential steps
  logic [8:0] step;
  logic       step_last;
  logic       issue;
  logic       issue_bank;
  logic [8:0] issue_index;
  logic [1:0] flight_valid;
  logic       flight_bank [2];
  logic [8:0] flight_index [2];
  logic       stage_valid;
  logic       stage_bank;
  logic [8:0] stage_index;
  logic       drained;
  logic       large_none;
  logic       key_count;
  logic       bin_pending;
  logic       flight_end_block;

  assign stage_valid = flight_valid[1];
  assign stage_bank  = flight_bank[1];
  assign stage_index = flight_index[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flight_valid <= 2'b00;
    end else begin
      flight_valid <= {flight_valid[0], issue};
    end
  end

  always_ff @(posedge clk) begin
    flight_bank[0]  <= issue_bank;
    flight_bank[1]  <= flight_bank[0];
    flight_index[0] <= issue_index;
    flight_index[1] <= flight_index[0];
    flight_end_block <= (flight_index[0][7:0] == 8'd128);
  end

  // Words returned by the memories
  logic [31:0] count_word;
  logic [31:0] work_word;

  assign count_word = stage_bank ? count_1_rdata : count_0_rdata;
  assign work_word  = stage_bank ? work_1_rdata : work_0_rdata;

  // Bin counters
  logic       bins_clear;
  logic [5:0] read_key;
  logic [8:0] bin_value;

  // Sum the partial histograms and the end of block
  logic        gather_valid;
  logic        gather_second;
  logic [7:0]  gather_addr;
  logic [12:0] gather_count [2];
  logic        gather_used [2];
  logic        gather_large [2];
  logic        gather_phase;

  assign gather_phase = phase[GATHER] || phase[GATHER_SMALL];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gather_valid  <= 1'b0;
      gather_second <= 1'b0;
    end else begin
      gather_valid  <= stage_valid && gather_phase;
      gather_second <= gather_valid && phase[GATHER_SMALL];
    end
  end

  always_ff @(posedge clk) begin
    gather_addr     <= stage_index[7:0];
    gather_count[0] <= 13'(split_sum(17'(count_0_rdata[12:0]), 17'(count_1_rdata[12:0]), flight_end_block));
    gather_count[1] <= 13'(split_sum(17'(count_0_rdata[28:16]), 17'(count_1_rdata[28:16]), 1'b0));
  end

  for (genvar k = 0; k < 2; k++) begin : g_lane
    assign gather_used[k]  = (gather_count[k] != 13'd0);
    assign gather_large[k] = (gather_count[k][12:6] != 7'd0);
  end

  // List the counts of 64 or more
  logic       list_write [2];
  logic [5:0] list_slot [2];

  assign list_write[0] = gather_valid && phase[GATHER] && gather_large[0];
  assign list_write[1] = gather_valid && phase[GATHER] && gather_large[1];
  assign list_slot[0]  = large_total[5:0];
  assign list_slot[1]  = large_total[5:0] + 6'(gather_large[0]);

  always_ff @(posedge clk) begin
    if (restart) begin
      used_total  <= 9'd0;
      large_total <= 7'd0;
    end else if (gather_valid && phase[GATHER]) begin
      used_total  <= 9'(split_sum(17'(used_total), 17'({gather_used[0] && gather_used[1], gather_used[0] ^ gather_used[1]}), 1'b0));
      large_total <= 7'(split_sum(17'(large_total), 17'({gather_large[0] && gather_large[1], gather_large[0] ^ gather_large[1]}), 1'b0));
    end
  end

  // Flag an empty large list a cycle late; the steps that read it start later still
  always_ff @(posedge clk) begin
    large_none <= (large_total == 7'd0);
  end

  // Register the work writes of both gather steps, one per bank
  logic        gather_write [2];
  logic [7:0]  gather_write_addr [2];
  logic [24:0] gather_write_data [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gather_write[0] <= 1'b0;
      gather_write[1] <= 1'b0;
    end else begin
      gather_write[0] <= (list_write[0] && !list_slot[0][0]) || (list_write[1] && !list_slot[1][0])
                      || (gather_valid && phase[GATHER_SMALL] && !gather_large[0]);
      gather_write[1] <= (list_write[0] && list_slot[0][0]) || (list_write[1] && list_slot[1][0])
                      || (gather_valid && phase[GATHER_SMALL] && !gather_large[1]);
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (phase[GATHER_SMALL]) begin
        gather_write_addr[b] <= gather_addr;
        gather_write_data[b] <= {12'd0, gather_count[b]};
      end else if (list_write[1] && list_slot[1][0] == 1'(b)) begin
        gather_write_addr[b] <= {3'b111, list_slot[1][5:1]};
        gather_write_data[b] <= {gather_addr, 1'b1, 3'd0, gather_count[1]};
      end else begin
        gather_write_addr[b] <= {3'b111, list_slot[0][5:1]};
        gather_write_data[b] <= {gather_addr, 1'b0, 3'd0, gather_count[0]};
      end
    end
  end

  // Hold each word for two cycles while its bin key is registered and decoded
  logic        key_low;
  logic        key_high;
  logic        key_code;
  logic [31:0] key_entry;
  logic [8:0]  key_index;
  logic        sort_low;
  logic        sort_high;
  logic        sort_code;
  logic [31:0] sort_entry;
  logic [8:0]  sort_index;
  logic [5:0]  high_key;

  assign high_key = 6'(count_word[12:6] - 7'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      key_low   <= 1'b0;
      key_high  <= 1'b0;
      key_code  <= 1'b0;
      sort_low  <= 1'b0;
      sort_high <= 1'b0;
      sort_code <= 1'b0;
    end else begin
      key_low   <= stage_valid && phase[SCATTER_LOW];
      key_high  <= stage_valid && phase[SCATTER_HIGH];
      key_code  <= stage_valid && phase[CODES];
      sort_low  <= key_low;
      sort_high <= key_high;
      sort_code <= key_code;
    end
  end

  always_ff @(posedge clk) begin
    key_entry  <= phase[SCATTER_HIGH] ? count_word : work_word;
    key_index  <= stage_index;
    sort_entry <= key_entry;
    sort_index <= key_index;
  end

  // Large entries through both radix passes
  logic [31:0] placed_entry;
  logic [8:0]  placed_rank;
  logic [8:0]  high_position;
  logic        low_write;
  logic        high_pos_write;
  logic        high_count_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      low_write        <= 1'b0;
      high_pos_write   <= 1'b0;
      high_count_write <= 1'b0;
    end else begin
      low_write        <= sort_low;
      high_count_write <= sort_high;
      high_pos_write   <= high_count_write;
    end
  end

  always_ff @(posedge clk) begin
    if (sort_low || sort_high) begin
      placed_entry <= sort_entry;
      placed_rank  <= bin_value;
    end
  end

  // Place the sorted large entries after the small ones; the count goes out first
  always_ff @(posedge clk) begin
    high_position <= 9'(split_sum(17'(small_total), 17'(placed_rank), 1'b0));
  end

  // Tree: leaf and node queues
  logic [8:0]  leaf_index;
  logic [8:0]  root_index;
  logic [8:0]  node_index;
  logic        second_pick;
  logic [12:0] first_value;

  logic [12:0] leaf_queue [4];
  logic [2:0]  leaf_fill;
  logic [8:0]  leaf_issue;
  logic [1:0]  leaf_flight;
  logic        leaf_flight_memory [2];
  logic        leaf_flight_bank [2];
  logic [5:0]  leaf_flight_value [2];

  logic [12:0] node_queue [4];
  logic [2:0]  node_fill;
  logic [8:0]  node_fetch;
  logic [1:0]  node_flight;
  logic        node_flight_memory [2];
  logic [8:0]  node_flight_tag [2];
  logic [12:0] node_flight_value [2];

  logic        new_live;
  logic        new_pending;
  logic [8:0]  new_index;
  logic [12:0] new_value;
  logic [8:0]  new_root;

  logic        tree_phase;

  assign tree_phase = phase[TREE];

  // Choose the smaller head, a leaf on a tie
  logic        leaf_exists;
  logic        node_exists;
  logic        leaf_ready;
  logic        node_ready;
  logic        node_bypass;
  logic [12:0] leaf_head;
  logic [12:0] node_head;
  logic        take_node;
  logic        pick;
  logic [12:0] pick_value;
  logic [12:0] sum_leaf;
  logic [12:0] sum_node;
  logic        form;

  assign leaf_ready  = (leaf_fill != 3'd0);
  assign node_bypass = (node_fill == 3'd0) && new_live && (new_index == root_index);
  assign node_ready  = (node_fill != 3'd0) || node_bypass;
  assign leaf_head   = leaf_queue[0];
  assign node_head   = (node_fill != 3'd0) ? node_queue[0] : new_value;
  assign take_node   = node_exists && (!leaf_exists || node_head < leaf_head);

  always_comb begin
    pick = 1'b0;
    if (tree_phase) begin
      if (leaf_exists && node_exists) begin
        pick = leaf_ready && node_ready;
      end else if (leaf_exists) begin
        pick = leaf_ready;
      end else if (node_exists) begin
        pick = node_ready;
      end
    end
  end

  assign pick_value = take_node ? node_head : leaf_head;
  assign sum_leaf   = first_value + leaf_head;
  assign sum_node   = first_value + node_head;
  assign form       = pick && second_pick;

  // Count what the queues lose this cycle
  logic       leaf_pop;
  logic       node_pop;
  logic       node_taken;
  logic [8:0] root_plus;
  logic [8:0] root_next;
  logic [2:0] node_fill_kept;

  assign leaf_pop       = pick && !take_node;
  assign node_taken     = pick && take_node;
  assign node_pop       = node_taken && (node_fill != 3'd0);
  assign root_plus      = root_index + 9'd1;
  assign root_next      = node_taken ? root_plus : root_index;
  assign node_fill_kept = node_fill - 3'(node_pop);

  always_ff @(posedge clk) begin
    if (restart) begin
      leaf_index  <= 9'd0;
      root_index  <= 9'd0;
      node_index  <= 9'd0;
      second_pick <= 1'b0;
    end else if (pick) begin
      second_pick <= !second_pick;
      if (take_node) begin
        root_index <= root_plus;
      end else begin
        leaf_index <= leaf_index + 9'd1;
      end
      if (second_pick) begin
        node_index <= node_index + 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pick && !second_pick) begin
      first_value <= pick_value;
    end
  end

  // Track which queues still hold entries
  always_ff @(posedge clk) begin
    if (restart) begin
      leaf_exists <= 1'b1;
      node_exists <= 1'b0;
    end else begin
      if (leaf_pop && leaf_index == node_final) begin
        leaf_exists <= 1'b0;
      end
      if (form) begin
        node_exists <= 1'b1;
      end else if (node_taken) begin
        node_exists <= (root_plus != node_index);
      end
    end
  end

  // Hold the newest node until it reaches memory
  always_ff @(posedge clk) begin
    if (restart) begin
      new_live    <= 1'b0;
      new_pending <= 1'b0;
    end else begin
      new_pending <= form;
      if (form) begin
        new_live <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (form) begin
      new_index <= node_index;
      new_value <= take_node ? sum_node : sum_leaf;
      new_root  <= root_next;
    end
  end

  // Issue leaves: small ones from the bins, large ones from the work memories
  logic        leaf_credit;
  logic        leaf_small;
  logic [8:0]  leaf_bin_end;
  logic        leaf_end_ready;
  logic        leaf_bin_step;
  logic        leaf_issue_small;
  logic        leaf_issue_memory;
  logic [5:0]  leaf_large_index;
  logic        leaf_left;
  logic [8:0]  leaf_issue_plus;
  logic [5:0]  leaf_bin_above;
  logic [5:0]  leaf_bin_beyond;

  assign leaf_credit       = (leaf_fill + 3'(leaf_flight[0]) + 3'(leaf_flight[1])) < 3'd4;
  assign leaf_issue_small  = tree_phase && leaf_credit && leaf_small && leaf_end_ready && (leaf_issue < leaf_bin_end);
  assign leaf_issue_memory = tree_phase && leaf_credit && !leaf_small && leaf_left;
  assign leaf_bin_step     = tree_phase && leaf_small && leaf_end_ready && (leaf_issue >= leaf_bin_end);
  assign leaf_issue_plus   = leaf_issue + 9'd1;

  // Register the end of the current bin; a step to the next bin costs one cycle more
  always_ff @(posedge clk) begin
    leaf_bin_end <= (leaf_bin_above == 6'd0) ? small_total : bin_value;
  end

  always_ff @(posedge clk) begin
    if (restart) begin
      leaf_issue     <= 9'd0;
      leaf_bin_above  <= 6'd2;
      leaf_bin_beyond <= 6'd3;
      leaf_end_ready <= 1'b0;
      leaf_flight    <= 2'b00;
    end else begin
      leaf_flight    <= {leaf_flight[0], leaf_issue_small || leaf_issue_memory};
      leaf_end_ready <= tree_phase && !leaf_bin_step;
      if (leaf_issue_small || leaf_issue_memory) begin
        leaf_issue <= leaf_issue_plus;
      end
      if (leaf_bin_step) begin
        leaf_bin_above  <= leaf_bin_beyond;
        leaf_bin_beyond <= leaf_bin_beyond + 6'd1;
      end
    end
  end

  // Compare the next leaf with the totals a cycle ahead; an issue only needs an equality test
  always_ff @(posedge clk) begin
    if (leaf_issue_small || leaf_issue_memory) begin
      leaf_small <= leaf_small && (leaf_issue_plus != small_total);
      leaf_left  <= leaf_left && (leaf_issue_plus != used_total);
    end else begin
      leaf_small <= (leaf_issue < small_total);
      leaf_left  <= (leaf_issue < used_total);
    end
  end

  // Count the large leaves from the first one; the issue count stays zero until the tree
  always_ff @(posedge clk) begin
    if (!tree_phase) begin
      leaf_large_index <= 6'(9'd0 - small_total);
    end else if (leaf_issue_small || leaf_issue_memory) begin
      leaf_large_index <= leaf_large_index + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    leaf_flight_memory[0] <= leaf_issue_memory;
    leaf_flight_memory[1] <= leaf_flight_memory[0];
    leaf_flight_bank[0]   <= leaf_large_index[0];
    leaf_flight_bank[1]   <= leaf_flight_bank[0];
    leaf_flight_value[0]  <= leaf_bin_above - 6'd1;
    leaf_flight_value[1]  <= leaf_flight_value[0];
  end

  // Leaf queue
  logic [12:0] leaf_arrival;

  assign leaf_arrival = leaf_flight_memory[1] ? (leaf_flight_bank[1] ? work_1_rdata[12:0] : work_0_rdata[12:0])
                                              : 13'(leaf_flight_value[1]);

  always_ff @(posedge clk) begin
    if (restart) begin
      leaf_fill <= 3'd0;
    end else begin
      leaf_fill <= leaf_fill - 3'(leaf_pop) + 3'(leaf_flight[1]);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (leaf_pop && i < 3) begin
        leaf_queue[i] <= leaf_queue[i + 1];
      end
      if (leaf_flight[1] && 3'(i) == leaf_fill - 3'(leaf_pop)) begin
        leaf_queue[i] <= leaf_arrival;
      end
    end
  end

  // Fetch nodes from memory, or the newest one from its register
  logic       node_credit;
  logic       node_fetch_forward;
  logic       node_fetch_memory;
  logic       node_bank_busy;
  logic       node_fetch_at_root;
  logic [8:0] node_fetch_next;

  assign node_credit        = (node_fill + 3'(node_flight[0]) + 3'(node_flight[1])) < 3'd4;
  assign node_bank_busy     = new_pending && (new_index[0] == node_fetch[0]);
  assign node_fetch_forward = tree_phase && node_credit && new_live && (node_fetch == new_index);
  assign node_fetch_memory  = tree_phase && node_credit && new_live && (node_fetch < new_index) && !node_bank_busy;
  assign node_fetch_at_root = (node_fetch == root_index);

  // Skip past a node that the bypass took before its fetch
  assign node_fetch_next = (node_fetch_forward || node_fetch_memory || (node_taken && node_fetch_at_root))
                         ? node_fetch + 9'd1 : node_fetch;

  always_ff @(posedge clk) begin
    if (restart) begin
      node_fetch  <= 9'd0;
      node_flight <= 2'b00;
    end else begin
      node_fetch  <= node_fetch_next;
      node_flight <= {node_flight[0], node_fetch_forward || node_fetch_memory};
    end
  end

  always_ff @(posedge clk) begin
    node_flight_memory[0] <= node_fetch_memory;
    node_flight_memory[1] <= node_flight_memory[0];
    node_flight_tag[0]    <= node_fetch;
    node_flight_tag[1]    <= node_flight_tag[0];
    node_flight_value[0]  <= new_value;
    node_flight_value[1]  <= node_flight_value[0];
  end

  // Node queue keeps consecutive entries from the root on
  logic [12:0] node_arrival;
  logic [8:0]  node_expect;
  logic        node_accept;

  assign node_arrival = node_flight_memory[1] ? (node_flight_tag[1][0] ? count_1_rdata[12:0] : count_0_rdata[12:0])
                                              : node_flight_value[1];
  assign node_expect  = root_index + 9'(node_fill);
  assign node_accept  = node_flight[1] && (node_flight_tag[1] == ((node_taken && node_fill == 3'd0) ? node_expect + 9'd1 : node_expect));

  always_ff @(posedge clk) begin
    if (restart) begin
      node_fill <= 3'd0;
    end else begin
      node_fill <= node_fill_kept + 3'(node_accept);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (node_pop && i < 3) begin
        node_queue[i] <= node_queue[i + 1];
      end
      if (node_accept && 3'(i) == node_fill_kept) begin
        node_queue[i] <= node_arrival;
      end
    end
  end

  // Level walk: internal nodes not yet given a level, and the depth table
  logic [8:0] level_top;
  logic [8:0] level_index;
  logic       level_open;
  logic [7:0] level_previous;
  logic [8:0] level_bias;
  logic [4:0] level_depth;
  logic [4:0] level_below;
  logic       level_wait;
  logic [8:0] level_root;
  logic [8:0] level_size;
  logic       level_last;

  logic [8:0] bits [1:16];

  assign level_root = count_word[24:16];
  assign level_size = level_top - level_root;
  assign level_last = !level_wait && !level_open;

  // Length limit moves one pair every other cycle from the deepest used level below 15, or level 1
  logic        limit_step;
  logic        limit_apply;
  logic        limit_needed;
  logic [16:0] limit_choice;
  logic [14:2] level_used;
  logic [16:0] limit_donor;

  for (genvar i = 2; i < 15; i++) begin : g_level_used
    assign level_used[i] = (bits[i] != 9'd0);
  end

  for (genvar i = 2; i < 14; i++) begin : g_limit_donor
    assign limit_donor[i] = level_used[i] && (level_used[14:i+1] == '0);
  end

  assign limit_donor[0]  = 1'b0;
  assign limit_donor[1]  = (level_used[14:2] == '0);
  assign limit_donor[14] = level_used[14];
  assign limit_donor[15] = 1'b0;
  assign limit_donor[16] = 1'b0;

  // Choose the donor in one cycle and move the pair in the next
  always_ff @(posedge clk) begin
    limit_apply  <= phase[LIMIT] && !limit_apply;
    limit_needed <= (bits[16] != 9'd0);
    limit_choice <= limit_donor;
  end

  assign limit_step = limit_apply && phase[LIMIT] && limit_needed;

  // Thresholds and first codes
  logic [15:1] prepare_hit;
  logic [8:0]  prepare_bits;
  logic [8:0]  threshold_total;
  logic [15:0] code_total;
  logic [8:0]  threshold [1:15];

  // Code stage pipeline
  logic        code_stage_valid;
  logic [8:0]  code_symbol;
  logic [12:0] code_count;
  logic        code_used;
  logic [8:0]  code_position;
  logic        length_valid;
  logic [8:0]  length_symbol;
  logic [12:0] length_count;
  logic [3:0]  length_value;
  logic        code_small;

  assign code_small = (work_word[12:0] != 13'd0) && !work_word[31];

  // Length from the sorted position; the thresholds fall with the length, so the position is below a run of them
  logic [16:1] position_below;
  logic [15:1] position_hit;
  logic [3:0]  position_length;

  always_comb begin
    for (int l = 1; l < 16; l++) begin
      position_below[l] = (code_position < threshold[l]);
    end
    position_below[16] = 1'b0;
    position_length    = 4'd0;
    for (int l = 1; l < 16; l++) begin
      position_hit[l] = code_used && position_below[l] && !position_below[l + 1];
      position_length = position_length | (position_hit[l] ? 4'(l) : 4'd0);
    end
  end

  // Next code of each length, as wide as the length, each with its own increment
  logic [14:0] symbol_code;
  logic [14:0] code_choice [1:15];
  logic [15:1] length_hit;

  for (genvar l = 1; l < 16; l++) begin : g_code
    logic [l-1:0] next_code;

    always_ff @(posedge clk) begin
      if (phase[PREPARE] && prepare_hit[l]) begin
        next_code <= code_total[l-1:0];
      end else if (length_valid && length_hit[l]) begin
        next_code <= next_code + 1'b1;
      end
    end

    assign code_choice[l] = length_hit[l] ? 15'(next_code) : 15'd0;
  end

  always_comb begin
    symbol_code = 15'd0;
    for (int l = 1; l < 16; l++) begin
      symbol_code = symbol_code | code_choice[l];
    end
  end

  // Coded bits of each symbol
  logic        bits_valid;
  logic [16:0] size_addend;
  logic [14:0] symbol_high;
  logic [16:0] size_sum;
  logic [16:0] size_high;

  // Packed length table
  logic [27:0] table_shift;
  logic        table_pending;
  logic        table_bank;
  logic [4:0]  table_addr;
  logic [31:0] table_word;
  logic        table_write_0;
  logic        table_write_1;

  assign table_write_0 = table_pending && !table_bank && !(issue && !issue_bank);
  assign table_write_1 = table_pending && table_bank && !(issue && issue_bank);

  // Tail clean-up
  logic [5:0] tail_index;
  logic [5:0] tail_end;

  // Size
  logic [12:0] stream_words;
  logic [13:0] page_size;

  assign stream_words = 13'((size_sum + 17'd15) >> 4);

  // Steps
  logic issue_done;
  logic issue_slot;

  assign drained = !issue && (flight_valid == 2'b00) && !gather_valid && !gather_second
                   && !gather_write[0] && !gather_write[1] && !key_count && !bin_pending
                   && !key_low && !key_high && !key_code && !sort_low && !sort_high && !sort_code && !low_write && !high_pos_write && !high_count_write
                   && !code_stage_valid && !length_valid && !bits_valid && !table_pending;

  always_comb begin
    step_last = 1'b0;
    case (state)
      GATHER, GATHER_SMALL: step_last = (step == 9'd223);
      COUNT_LOW, SCATTER_LOW, COUNT_HIGH, SCATTER_HIGH: step_last = (step == 9'(large_total) - 9'd1);
      CODES: step_last = (step == 9'd447);
      default: step_last = 1'b0;
    endcase
  end

  // Issue reads for the sequential steps
  // The one-hot phase is decoded as a plain case, first bit first. A unique
  // case would stop simulation from a random start, where several phase bits
  // may be set until reset acts.
  always_comb begin
    issue       = 1'b0;
    issue_bank  = 1'b0;
    issue_index = step;
    case (1'b1)
      phase[GATHER]: begin
        issue = !issue_done;
      end
      phase[GATHER_SMALL]: begin
        issue = !issue_done && !issue_slot;
      end
      phase[COUNT_LOW], phase[SCATTER_LOW]: begin
        issue      = !issue_done && !large_none;
        issue_bank = step[0];
      end
      phase[COUNT_HIGH]: begin
        issue      = !issue_done && !large_none;
        issue_bank = step[5];
      end
      phase[SCATTER_HIGH]: begin
        issue      = !issue_done && !large_none && !issue_slot;
        issue_bank = step[5];
      end
      phase[LEVELS]: begin
        issue       = !level_wait && level_open;
        issue_index = level_index;
        issue_bank  = level_index[0];
      end
      phase[CODES]: begin
        issue      = !issue_done;
        issue_bank = step[0];
      end
      default: begin
        issue = 1'b0;
      end
    endcase
  end

  // Next step
  logic step_finished;
  logic step_restart;

  assign step_finished = issue_done || (!phase[GATHER] && large_none);
  assign step_restart  = (phase[IDLE] && build_start) || (phase[PREPARE] && prepare_hit[15])
                      || ((phase[GATHER] || phase[COUNT_LOW] || phase[SCATTER_LOW] || phase[COUNT_HIGH] || phase[SCATTER_HIGH])
                          && step_finished && drained);

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (build_start) begin
          state_next = GATHER;
        end
      end
      GATHER, COUNT_LOW, SCATTER_LOW, COUNT_HIGH, SCATTER_HIGH: begin
        if (step_finished && drained) begin
          state_next = state_t'(state + 4'd1);
        end
      end
      GATHER_SMALL: begin
        if (issue_done && drained) begin
          state_next = TREE;
        end
      end
      TREE: begin
        if (node_index == node_final && !new_pending) begin
          state_next = LEVELS;
        end
      end
      LEVELS: begin
        if (level_last) begin
          state_next = LIMIT;
        end
      end
      LIMIT: begin
        if (bits[16] == 9'd0) begin
          state_next = PREPARE;
        end
      end
      PREPARE: begin
        if (prepare_hit[15]) begin
          state_next = CODES;
        end
      end
      CODES: begin
        if (issue_done && drained) begin
          state_next = TAIL;
        end
      end
      TAIL: begin
        if (tail_index == tail_end - 6'd1) begin
          state_next = TOTAL;
        end
      end
      TOTAL: begin
        state_next = SIZE;
      end
      SIZE: begin
        state_next = DECIDE;
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  // Keep a one-hot copy of the state for the decodes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      phase <= 16'd1;
    end else begin
      state <= state_next;
      phase <= 16'd1 << state_next;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_held) begin
      step           <= 9'd0;
      issue_done     <= 1'b0;
      issue_slot     <= 1'b0;
      build_done     <= 1'b0;
      force_raw_page <= 1'b0;
    end else begin
      build_done <= phase[DECIDE];
      issue_slot <= issue && (phase[SCATTER_HIGH] || phase[GATHER_SMALL]);
      if (issue && !phase[LEVELS]) begin
        step <= step + 9'd1;
        if (step_last) begin
          issue_done <= 1'b1;
        end
      end
      if (step_restart) begin
        step       <= 9'd0;
        issue_done <= 1'b0;
      end
      if (phase[IDLE] && build_start) begin
        force_raw_page <= force_raw;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset_held) begin
      raw        <= 1'b0;
      coded_size <= 13'd0;
    end else if (phase[DECIDE]) begin
      raw        <= force_raw_page || (page_size > 14'd4096);
      coded_size <= (force_raw_page || page_size > 14'd4096) ? 13'd4096 : page_size[12:0];
    end
  end

  // Walk the levels from the root down
  always_ff @(posedge clk) begin
    if (phase[TREE]) begin
      level_top      <= used_total - 9'd2;
      level_index    <= used_total - 9'd3;
      level_open     <= (used_total != 9'd2);
      level_previous <= 8'd1;
      level_depth    <= 5'd0;
      level_below    <= 5'd1;
      level_wait     <= 1'b0;
    end else if (phase[LEVELS]) begin
      if (issue) begin
        level_wait <= 1'b1;
      end
      if (level_wait && !stage_valid) begin
        level_bias <= {level_previous, 1'b0} - level_top;
      end
      if (stage_valid) begin
        level_wait     <= 1'b0;
        level_top      <= level_root;
        level_index    <= level_root - 9'd1;
        level_open     <= (level_root != 9'd0);
        level_previous <= level_size[7:0];
        level_depth    <= level_below;
        level_below    <= level_below + 5'd1;
      end
    end
  end

  // Write each level's leaf count a cycle after its root arrives
  logic       level_write;
  logic [8:0] level_leaves;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      level_write <= 1'b0;
    end else begin
      level_write <= stage_valid && phase[LEVELS];
    end
  end

  always_ff @(posedge clk) begin
    level_leaves <= 9'(split_sum(17'(level_bias), 17'(level_root), 1'b0));
  end

  // Depth table, then the limit, then shift it down for the thresholds
  logic [8:0] bits_above [1:16];

  always_comb begin
    for (int d = 1; d < 16; d++) begin
      bits_above[d] = bits[d + 1];
    end
    bits_above[16] = 9'd0;
  end

  always_ff @(posedge clk) begin
    for (int d = 1; d <= 16; d++) begin
      if (phase[TREE]) begin
        bits[d] <= 9'd0;
      end else if (level_write && 5'(d) == level_depth) begin
        bits[d] <= level_leaves;
      end else if (phase[LEVELS] && level_last && 5'(d) == level_below) begin
        bits[d] <= {level_previous, 1'b0};
      end else if (phase[PREPARE]) begin
        bits[d] <= bits_above[d];
      end else if (limit_step) begin
        if (d == 16) begin
          bits[d] <= bits[d] - 9'd2;
        end else if (d == 15) begin
          bits[d] <= bits[d] + (limit_choice[14] ? 9'd3 : 9'd1);
        end else if (limit_choice[d]) begin
          bits[d] <= bits[d] - 9'd1;
        end else if (limit_choice[d - 1]) begin
          bits[d] <= bits[d] + 9'd2;
        end
      end
    end
  end

  // Thresholds of each length and the first code of each length
  assign prepare_bits = bits[1];

  always_ff @(posedge clk) begin
    if (phase[LIMIT]) begin
      prepare_hit     <= 15'd1;
      threshold_total <= used_total;
      code_total      <= 16'd0;
    end else if (phase[PREPARE]) begin
      prepare_hit     <= {prepare_hit[14:1], 1'b0};
      threshold_total <= threshold_total - prepare_bits;
      code_total      <= 16'(split_sum(17'(code_total), 17'(prepare_bits), 1'b0)) << 1;
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 1; l < 16; l++) begin
      if (phase[PREPARE] && prepare_hit[l]) begin
        threshold[l] <= threshold_total;
      end
    end
  end

  // Code stages
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      code_stage_valid <= 1'b0;
      length_valid     <= 1'b0;
      bits_valid       <= 1'b0;
    end else begin
      code_stage_valid <= sort_code;
      length_valid     <= code_stage_valid;
      bits_valid       <= length_valid;
    end
  end

  always_ff @(posedge clk) begin
    code_symbol   <= sort_index;
    code_count    <= sort_entry[12:0];
    code_used     <= (sort_entry[12:0] != 13'd0);
    code_position <= sort_entry[31] ? sort_entry[24:16] : bin_value;
    length_symbol <= code_symbol;
    length_count  <= code_count;
    length_value  <= position_length;
  end

  // Decode the length once for the code counters
  always_ff @(posedge clk) begin
    length_hit <= position_hit;
  end

  // Multiply by the two halves of the length; in the tail, fold in the upper sum and X
  always_ff @(posedge clk) begin
    if (length_valid) begin
      size_addend <= split_sum(length_value[0] ? 17'(length_count) : 17'd0,
                               length_value[1] ? 17'({length_count, 1'b0}) : 17'd0, 1'b0);
      symbol_high <= 15'(split_sum(length_value[2] ? 17'(length_count) : 17'd0,
                                   length_value[3] ? 17'({length_count, 1'b0}) : 17'd0, 1'b0));
    end else if (phase[TAIL] && tail_index == 6'd0) begin
      size_addend <= {size_high[14:0], 2'b00};
      symbol_high <= 15'd0;
    end else if (phase[TAIL] && tail_index == 6'd1) begin
      size_addend <= 17'(extra_bits);
      symbol_high <= 15'd0;
    end else begin
      size_addend <= 17'd0;
      symbol_high <= 15'd0;
    end
  end

  // Sum the coded bits; the adders see registers only, and an idle addend is zero
  always_ff @(posedge clk) begin
    if (phase[PREPARE]) begin
      size_sum  <= 17'd0;
      size_high <= 17'd0;
    end else begin
      size_sum  <= split_sum(size_sum, size_addend, 1'b0);
      size_high <= split_sum(size_high, 17'(symbol_high), 1'b0);
    end
  end

  // Collect eight lengths to a table word
  always_ff @(posedge clk) begin
    if (restart) begin
      table_pending <= 1'b0;
    end else begin
      if (length_valid && length_symbol[2:0] == 3'd7) begin
        table_pending <= 1'b1;
      end else if (table_write_0 || table_write_1) begin
        table_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (length_valid) begin
      table_shift <= {length_value, table_shift[27:4]};
      if (length_symbol[2:0] == 3'd7) begin
        table_word <= {length_value, table_shift};
        table_bank <= length_symbol[3];
        table_addr <= length_symbol[8:4];
      end
    end
  end

  // Zero the large-entry area and the unused table words
  always_ff @(posedge clk) begin
    if (phase[CODES]) begin
      tail_index <= 6'd0;
      tail_end   <= (large_total > 7'd32) ? 6'd32 : (large_total > 7'd4) ? 6'(large_total) : 6'd4;
    end else if (phase[TAIL]) begin
      tail_index <= tail_index + 6'd1;
    end
  end

  // Coded size
  always_ff @(posedge clk) begin
    if (phase[SIZE]) begin
      page_size <= 14'd258 + {stream_words, 1'b0} + 14'(escape_count);
    end
  end

  // Register the bin key and count request of each word
  logic       key_below;
  logic [5:0] key_value;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      key_count   <= 1'b0;
      bin_pending <= 1'b0;
    end else begin
      key_count <= (stage_valid && (phase[COUNT_LOW] || phase[SCATTER_LOW] || phase[COUNT_HIGH] || phase[SCATTER_HIGH]))
                || (stage_valid && phase[CODES] && code_small)
                || (phase[GATHER_SMALL] && gather_valid && gather_used[0] && !gather_large[0])
                || (phase[GATHER_SMALL] && gather_second && gather_used[1] && !gather_large[1]);
      bin_pending <= key_count;
    end
  end

  always_ff @(posedge clk) begin
    key_below <= !(phase[SCATTER_LOW] || phase[SCATTER_HIGH] || phase[CODES]);
    if (phase[GATHER_SMALL]) begin
      key_value <= gather_second ? gather_count[1][5:0] : gather_count[0][5:0];
    end else if (phase[COUNT_HIGH] || phase[SCATTER_HIGH]) begin
      key_value <= high_key;
    end else begin
      key_value <= work_word[5:0];
    end
  end

  // Bin counter controls; the tree reads the bin above its current one, or the next when it steps
  always_comb begin
    bins_clear = restart || ((phase[SCATTER_LOW] || phase[SCATTER_HIGH]) && step_finished && drained);
    read_key   = (phase[SCATTER_LOW] || phase[SCATTER_HIGH] || phase[CODES]) ? key_value : leaf_bin_above;
  end

  xpress_count_bins u_bins (
    .clk          (clk),
    .clear        (bins_clear),
    .count_valid  (key_count),
    .count_below  (key_below),
    .count_key    (key_value),
    .read_key     (read_key),
    .read_advance (leaf_bin_step),
    .advance_key  (leaf_bin_beyond),
    .read_value   (bin_value)
  );

  // Memory enables as a sum of terms, each already confined to its step
  always_comb begin
    count_0_ce = (issue && (phase[GATHER] || phase[GATHER_SMALL]))
              || (issue && !issue_bank && (phase[COUNT_HIGH] || phase[SCATTER_HIGH] || phase[LEVELS]))
              || (low_write && !placed_rank[5])
              || (new_pending && !new_index[0])
              || (node_fetch_memory && !node_fetch[0])
              || (length_valid && !length_symbol[0])
              || phase[TAIL];
    count_1_ce = (issue && (phase[GATHER] || phase[GATHER_SMALL]))
              || (issue && issue_bank && (phase[COUNT_HIGH] || phase[SCATTER_HIGH] || phase[LEVELS]))
              || (low_write && placed_rank[5])
              || (new_pending && new_index[0])
              || (node_fetch_memory && node_fetch[0])
              || (length_valid && length_symbol[0])
              || phase[TAIL];
    work_0_ce  = gather_write[0]
              || (issue && !issue_bank && (phase[COUNT_LOW] || phase[SCATTER_LOW] || phase[CODES]))
              || (high_pos_write && !placed_entry[16])
              || (high_count_write && !placed_rank[0])
              || (leaf_issue_memory && !leaf_large_index[0])
              || table_write_0
              || (phase[TAIL] && tail_index < 6'd4);
    work_1_ce  = gather_write[1]
              || (issue && issue_bank && (phase[COUNT_LOW] || phase[SCATTER_LOW] || phase[CODES]))
              || (high_pos_write && placed_entry[16])
              || (high_count_write && placed_rank[0])
              || (leaf_issue_memory && leaf_large_index[0])
              || table_write_1
              || (phase[TAIL] && tail_index < 6'd4);
  end

  // Count memory ports
  always_comb begin
    count_0_we    = 1'b0;
    count_0_addr  = issue_index[7:0];
    count_0_wdata = 32'd0;
    count_1_we    = 1'b0;
    count_1_addr  = issue_index[7:0];
    count_1_wdata = 32'd0;
    case (1'b1)
      phase[SCATTER_LOW]: begin
        count_0_we    = low_write && !placed_rank[5];
        count_0_addr  = {3'b111, placed_rank[4:0]};
        count_0_wdata = placed_entry;
        count_1_we    = low_write && placed_rank[5];
        count_1_addr  = {3'b111, placed_rank[4:0]};
        count_1_wdata = placed_entry;
      end
      phase[COUNT_HIGH], phase[SCATTER_HIGH]: begin
        count_0_addr = {3'b111, issue_index[4:0]};
        count_1_addr = {3'b111, issue_index[4:0]};
      end
      phase[TREE]: begin
        count_0_we    = new_pending && !new_index[0];
        count_0_addr  = count_0_we ? new_index[8:1] : node_fetch[8:1];
        count_0_wdata = {7'd0, new_root, 3'd0, new_value};
        count_1_we    = new_pending && new_index[0];
        count_1_addr  = count_1_we ? new_index[8:1] : node_fetch[8:1];
        count_1_wdata = {7'd0, new_root, 3'd0, new_value};
      end
      phase[LEVELS]: begin
        count_0_addr = issue_index[8:1];
        count_1_addr = issue_index[8:1];
      end
      phase[CODES]: begin
        count_0_we    = length_valid && !length_symbol[0];
        count_0_addr  = length_symbol[8:1];
        count_0_wdata = {12'd0, length_value, 1'b0, symbol_code};
        count_1_we    = length_valid && length_symbol[0];
        count_1_addr  = length_symbol[8:1];
        count_1_wdata = {12'd0, length_value, 1'b0, symbol_code};
      end
      phase[TAIL]: begin
        count_0_we   = 1'b1;
        count_0_addr = {3'b111, tail_index[4:0]};
        count_1_we   = 1'b1;
        count_1_addr = {3'b111, tail_index[4:0]};
      end
      default: begin
        count_0_we = 1'b0;
      end
    endcase
  end

  // Work memory ports
  always_comb begin
    work_0_we    = 1'b0;
    work_0_addr  = issue_index[8:1];
    work_0_wdata = 32'd0;
    work_1_we    = 1'b0;
    work_1_addr  = issue_index[8:1];
    work_1_wdata = 32'd0;
    case (1'b1)
      phase[GATHER], phase[GATHER_SMALL]: begin
        work_0_we    = gather_write[0];
        work_0_addr  = gather_write_addr[0];
        work_0_wdata = {7'd0, gather_write_data[0]};
        work_1_we    = gather_write[1];
        work_1_addr  = gather_write_addr[1];
        work_1_wdata = {7'd0, gather_write_data[1]};
      end
      phase[COUNT_LOW], phase[SCATTER_LOW]: begin
        work_0_addr = {3'b111, issue_index[5:1]};
        work_1_addr = {3'b111, issue_index[5:1]};
      end
      phase[SCATTER_HIGH]: begin
        work_0_we = work_0_ce;
        work_1_we = work_1_ce;
        if (high_pos_write) begin
          work_0_addr  = placed_entry[24:17];
          work_0_wdata = {1'b1, 6'd0, high_position, 3'd0, placed_entry[12:0]};
          work_1_addr  = placed_entry[24:17];
          work_1_wdata = {1'b1, 6'd0, high_position, 3'd0, placed_entry[12:0]};
        end else begin
          work_0_addr  = {3'b111, placed_rank[5:1]};
          work_0_wdata = {19'd0, placed_entry[12:0]};
          work_1_addr  = {3'b111, placed_rank[5:1]};
          work_1_wdata = {19'd0, placed_entry[12:0]};
        end
      end
      phase[TREE]: begin
        work_0_addr = {3'b111, leaf_large_index[5:1]};
        work_1_addr = {3'b111, leaf_large_index[5:1]};
      end
      phase[CODES]: begin
        if (table_write_0) begin
          work_0_we    = 1'b1;
          work_0_addr  = {3'b000, table_addr};
          work_0_wdata = table_word;
        end
        if (table_write_1) begin
          work_1_we    = 1'b1;
          work_1_addr  = {3'b000, table_addr};
          work_1_wdata = table_word;
        end
      end
      phase[TAIL]: begin
        work_0_we   = work_0_ce;
        work_0_addr = {3'b000, 3'b111, tail_index[1:0]};
        work_1_we   = work_1_ce;
        work_1_addr = {3'b000, 3'b111, tail_index[1:0]};
      end
      default: begin
        work_0_we = 1'b0;
      end
    endcase
  end

  // Checks on the build
  `ifndef SYNTHESIS
  // Check only after the first reset. A random start state, as in a netlist
  // simulation, breaks these rules until the reset has reached every unit.
  bit checks_on = 1'b0;
  always @(posedge clk) if (!rst_n) checks_on <= 1'b1;

  always_ff @(posedge clk) begin
    if (rst_n && checks_on) begin
      assert (!(phase[GATHER] && gather_valid && gather_count[0] == 13'd0 && count_0_rdata[15:13] != 3'd0))
        else $error("partial count above 8,191");
      assert (!(phase[LEVELS] && (stage_valid || level_last) && level_depth >= 5'd16))
        else $error("tree depth over 16");
      assert (!(phase[TREE] && used_total < 9'd2))
        else $error("fewer than two symbols");
      assert (!(node_flight[1] && node_accept && node_fill_kept == 3'd4))
        else $error("node queue overflow");
      assert (!(leaf_flight[1] && leaf_fill - 3'(leaf_pop) == 3'd4))
        else $error("leaf queue overflow");
      assert (!(table_pending && length_valid && length_symbol[2:0] == 3'd7))
        else $error("table word overrun");
      assert (!(code_stage_valid && (position_below[15:2] & ~position_below[14:1]) != 14'd0))
        else $error("length thresholds out of order");
    end
  end
  `endif

endmodule
