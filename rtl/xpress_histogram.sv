// Symbol histogram and match record writer
module xpress_histogram (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        clear_start,
  input  logic        match_done,
  output logic        hist_done,

  input  logic        tok_valid,
  input  logic        tok_match,
  input  logic [7:0]  tok_literal,
  input  logic [11:0] tok_offset,
  input  logic [8:0]  tok_length,

  output logic [14:0] extra_bits,
  output logic [10:0] escape_count,
  output logic [10:0] record_count,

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

  output logic        record_0_ce,
  output logic        record_0_we,
  output logic [7:0]  record_0_addr,
  output logic [63:0] record_0_wdata,
  input  logic [63:0] record_0_rdata,

  output logic        record_1_ce,
  output logic        record_1_we,
  output logic [7:0]  record_1_addr,
  output logic [63:0] record_1_wdata,
  input  logic [63:0] record_1_rdata
);

  // Token register
  logic        in_valid;
  logic        in_match;
  logic [7:0]  in_literal;
  logic [11:0] in_offset;
  logic [8:0]  in_length;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= tok_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_match   <= tok_match;
    in_literal <= tok_literal;
    in_offset  <= tok_offset;
    in_length  <= tok_length;
  end

  // Offset class
  logic [3:0] offset_class;

  always_comb begin
    offset_class = 4'd0;
    for (int b = 1; b < 12; b++) begin
      if (in_offset[b]) begin
        offset_class = 4'(b);
      end
    end
  end

  // Length class and escape
  logic [8:0] length_minus_3;
  logic       has_escape;
  logic [3:0] length_class;

  assign length_minus_3 = in_length - 9'd3;
  assign has_escape     = (length_minus_3 >= 9'd15);
  assign length_class   = has_escape ? 4'd15 : length_minus_3[3:0];

  // Symbol of the token
  logic [8:0] symbol;

  assign symbol = in_match ? {1'b1, offset_class, length_class} : {1'b0, in_literal};

  // Select the count memory by token parity
  logic token_parity;
  logic clearing;

  always_ff @(posedge clk) begin
    if (!rst_n || clear_start) begin
      token_parity <= 1'b0;
    end else if (in_valid) begin
      token_parity <= ~token_parity;
    end
  end

  // Read stage of each count memory
  logic       read_0;
  logic       read_1;
  logic [7:0] read_addr;
  logic       read_half;

  assign read_0    = in_valid && !token_parity;
  assign read_1    = in_valid && token_parity;
  assign read_addr = symbol[8:1];
  assign read_half = symbol[0];

  // Track reads in flight for two cycles
  logic [1:0] flight_0;
  logic [1:0] flight_1;
  logic [7:0] flight_addr_0 [2];
  logic [7:0] flight_addr_1 [2];
  logic       flight_half_0 [2];
  logic       flight_half_1 [2];

  always_ff @(posedge clk) begin
    if (!rst_n || clear_start) begin
      flight_0 <= 2'b00;
      flight_1 <= 2'b00;
    end else begin
      flight_0 <= {flight_0[0], read_0};
      flight_1 <= {flight_1[0], read_1};
    end
  end

  always_ff @(posedge clk) begin
    flight_addr_0[0] <= read_addr;
    flight_addr_0[1] <= flight_addr_0[0];
    flight_half_0[0] <= read_half;
    flight_half_0[1] <= flight_half_0[0];
    flight_addr_1[0] <= read_addr;
    flight_addr_1[1] <= flight_addr_1[0];
    flight_half_1[0] <= read_half;
    flight_half_1[1] <= flight_half_1[0];
  end

  // Latest word of each memory, which may not be written yet
  logic        latest_valid_0;
  logic        latest_valid_1;
  logic [7:0]  latest_addr_0;
  logic [7:0]  latest_addr_1;
  logic [31:0] latest_word_0;
  logic [31:0] latest_word_1;
  logic        pending_0;
  logic        pending_1;

  // Take the latest word when the read raced its write-back
  logic [31:0] base_0;
  logic [31:0] base_1;
  logic [31:0] update_0;
  logic [31:0] update_1;

  assign base_0 = (latest_valid_0 && latest_addr_0 == flight_addr_0[1]) ? latest_word_0 : count_0_rdata;
  assign base_1 = (latest_valid_1 && latest_addr_1 == flight_addr_1[1]) ? latest_word_1 : count_1_rdata;

  // Increment one half of the word
  always_comb begin
    update_0 = base_0;
    update_1 = base_1;
    if (flight_half_0[1]) begin
      update_0[31:16] = base_0[31:16] + 16'd1;
    end else begin
      update_0[15:0] = base_0[15:0] + 16'd1;
    end
    if (flight_half_1[1]) begin
      update_1[31:16] = base_1[31:16] + 16'd1;
    end else begin
      update_1[15:0] = base_1[15:0] + 16'd1;
    end
  end

  // Write back in a cycle without a read
  logic write_0;
  logic write_1;

  assign write_0 = pending_0 && !read_0;
  assign write_1 = pending_1 && !read_1;

  always_ff @(posedge clk) begin
    if (!rst_n || clear_start) begin
      latest_valid_0 <= 1'b0;
      latest_valid_1 <= 1'b0;
      pending_0      <= 1'b0;
      pending_1      <= 1'b0;
    end else begin
      if (flight_0[1]) begin
        latest_valid_0 <= 1'b1;
        pending_0      <= 1'b1;
      end else if (write_0) begin
        pending_0 <= 1'b0;
      end
      if (flight_1[1]) begin
        latest_valid_1 <= 1'b1;
        pending_1      <= 1'b1;
      end else if (write_1) begin
        pending_1 <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (flight_0[1]) begin
      latest_addr_0 <= flight_addr_0[1];
      latest_word_0 <= update_0;
    end
    if (flight_1[1]) begin
      latest_addr_1 <= flight_addr_1[1];
      latest_word_1 <= update_1;
    end
  end

  // Clear both count memories
  logic [8:0] clear_index;

  assign clearing = !clear_index[8];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_index <= 9'h100;
    end else if (clear_start) begin
      clear_index <= 9'd0;
    end else if (clearing) begin
      clear_index <= clear_index + 9'd1;
    end
  end

  // Count memory ports
  always_comb begin
    count_0_ce    = 1'b0;
    count_0_we    = 1'b0;
    count_0_addr  = read_addr;
    count_0_wdata = 32'd0;
    if (clearing) begin
      count_0_ce   = 1'b1;
      count_0_we   = 1'b1;
      count_0_addr = clear_index[7:0];
    end else if (read_0) begin
      count_0_ce = 1'b1;
    end else if (write_0) begin
      count_0_ce    = 1'b1;
      count_0_we    = 1'b1;
      count_0_addr  = latest_addr_0;
      count_0_wdata = latest_word_0;
    end
  end

  always_comb begin
    count_1_ce    = 1'b0;
    count_1_we    = 1'b0;
    count_1_addr  = read_addr;
    count_1_wdata = 32'd0;
    if (clearing) begin
      count_1_ce   = 1'b1;
      count_1_we   = 1'b1;
      count_1_addr = clear_index[7:0];
    end else if (read_1) begin
      count_1_ce = 1'b1;
    end else if (write_1) begin
      count_1_ce    = 1'b1;
      count_1_we    = 1'b1;
      count_1_addr  = latest_addr_1;
      count_1_wdata = latest_word_1;
    end
  end

  // Size sums and literal run
  logic [11:0] literal_run;

  always_ff @(posedge clk) begin
    if (!rst_n || clear_start) begin
      extra_bits   <= 15'd0;
      escape_count <= 11'd0;
      literal_run  <= 12'd0;
    end else if (in_valid) begin
      if (in_match) begin
        extra_bits   <= extra_bits + 15'(offset_class);
        escape_count <= escape_count + 11'(has_escape);
        literal_run  <= 12'd0;
      end else begin
        literal_run <= literal_run + 12'd1;
      end
    end
  end

  // Build the match record
  logic [31:0] record;
  logic [31:0] record_even;
  logic        record_write;
  logic        final_write;
  logic [8:0]  record_word;
  logic [63:0] record_data;

  assign record = {literal_run, length_minus_3[7:0], in_offset};

  always_ff @(posedge clk) begin
    if (!rst_n || clear_start) begin
      record_count <= 11'd0;
    end else if (in_valid && in_match) begin
      record_count <= record_count + 11'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid && in_match && !record_count[0]) begin
      record_even <= record;
    end
  end

  // Register the record pair write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_write <= 1'b0;
    end else begin
      record_write <= (in_valid && in_match && record_count[0]) || final_write;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid && in_match && record_count[0]) begin
      record_word <= record_count[9:1];
      record_data <= {record, record_even};
    end else if (final_write) begin
      record_word <= record_count[9:1];
      record_data <= {32'd0, record_even};
    end
  end

  assign record_0_ce    = record_write && !record_word[8];
  assign record_0_we    = record_write && !record_word[8];
  assign record_0_addr  = record_word[7:0];
  assign record_0_wdata = record_data;
  assign record_1_ce    = record_write && record_word[8];
  assign record_1_we    = record_write && record_word[8];
  assign record_1_addr  = record_word[7:0];
  assign record_1_wdata = record_data;

  // Finish after the last token
  logic done_seen;
  logic final_done;
  logic busy;

  assign final_write = done_seen && !final_done && !tok_valid && !in_valid && record_count[0];
  assign busy = tok_valid || in_valid || (|flight_0) || (|flight_1) || pending_0 || pending_1 || record_write;

  always_ff @(posedge clk) begin
    if (!rst_n || clear_start) begin
      done_seen  <= 1'b0;
      final_done <= 1'b0;
      hist_done  <= 1'b0;
    end else begin
      hist_done <= 1'b0;
      if (match_done) begin
        done_seen <= 1'b1;
      end
      if (final_write) begin
        final_done <= 1'b1;
      end
      if (done_seen && !busy && !final_write && (final_done || !record_count[0])) begin
        done_seen  <= 1'b0;
        final_done <= 1'b0;
        hist_done  <= 1'b1;
      end
    end
  end

  // Check the token spacing that the write-back relies on
  `ifndef SYNTHESIS
  // Check only after the first reset. A random start state, as in a netlist
  // simulation, breaks these rules until the reset has reached every unit.
  bit checks_on = 1'b0;
  always @(posedge clk) if (!rst_n) checks_on <= 1'b1;

  always_ff @(posedge clk) begin
    if (rst_n && checks_on) begin
      assert (!(flight_0[1] && pending_0 && !write_0))
        else $error("count_0 write-back overrun");
      assert (!(flight_1[1] && pending_1 && !write_1))
        else $error("count_1 write-back overrun");
      assert (!(in_valid && clearing))
        else $error("token during the count clear");
      assert (!(in_valid && in_match && record_count == 11'd1024))
        else $error("more than 1,024 match records");
    end
  end
  `endif

endmodule
