// Bit packer of the coded page
module xpress_bit_packer (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         start,
  input  logic [12:0]  size,

  input  logic         token_valid,
  input  logic         token_final,
  input  logic [14:0]  token_code,
  input  logic [3:0]   token_code_length,
  input  logic         token_escape,
  input  logic [7:0]   token_escape_byte,
  input  logic [3:0]   token_extra_count,
  input  logic [10:0]  token_extra_value,

  output logic         line_write,
  output logic [7:0]   line_index,
  output logic [127:0] line_data,
  output logic [8:0]   lines_written,
  output logic         complete
);

  // Register the token
  logic        stage_0_valid;
  logic        stage_0_final;
  logic [14:0] stage_0_code;
  logic [3:0]  stage_0_code_length;
  logic        stage_0_escape;
  logic [7:0]  stage_0_escape_byte;
  logic [3:0]  stage_0_extra_count;
  logic [10:0] stage_0_extra_value;
  logic [4:0]  stage_0_token_bits;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      stage_0_valid <= 1'b0;
    end else begin
      stage_0_valid <= token_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage_0_final       <= token_final;
    stage_0_code        <= token_code;
    stage_0_code_length <= token_code_length;
    stage_0_escape      <= token_escape;
    stage_0_escape_byte <= token_escape_byte;
    stage_0_extra_count <= token_extra_count;
    stage_0_extra_value <= token_extra_value;
    stage_0_token_bits  <= 5'(token_code_length) + 5'(token_extra_count);
  end

  // Track the open word, the write position and the two reserved word slots
  logic [3:0]  fill;
  logic        has_bits;
  logic [12:0] write_position;
  logic [12:0] slot_0;
  logic [12:0] slot_1;

  logic [4:0]  fill_after_code;
  logic [5:0]  fill_after_token;
  logic        complete_1;
  logic        complete_2;
  logic        begin_1;
  logic        begin_2;
  logic [9:0]  position_high_next;
  logic [3:0]  escape_low;
  logic [3:0]  after_escape_low;
  logic [3:0]  next_low;
  logic [12:0] escape_position;
  logic [12:0] position_after_escape;
  logic [12:0] next_write_position;
  logic [12:0] next_slot_0;
  logic [12:0] next_slot_1;
  logic [1:0]  words_done;

  assign fill_after_code  = 5'(fill) + 5'(stage_0_code_length);
  assign fill_after_token = 6'(fill) + 6'(stage_0_token_bits);

  // Find the word ends and word starts, first among the code bits, then among the offset bits
  assign complete_1 = fill_after_code[4];
  assign begin_1    = (fill == 4'd0 && has_bits) || (fill_after_code[4] && fill_after_code[3:0] != 4'd0);
  assign complete_2 = (!fill_after_code[4] && fill_after_token[4]) || fill_after_token[5];
  assign begin_2    = ((!fill_after_code[4] || fill_after_code[3:0] == 4'd0) && fill_after_token > 6'd16) ||
                      (fill_after_token > 6'd32);

  // Reserve a slot at each word start, with the escape byte between the two.
  // The low three bits are added and the high ten selected, to keep the recurrence short.
  assign position_high_next    = write_position[12:3] + 10'd1;
  assign escape_low            = {1'b0, write_position[2:0]} + {2'd0, begin_1, 1'b0};
  assign after_escape_low      = {1'b0, write_position[2:0]} + {2'd0, begin_1, stage_0_escape};
  assign next_low              = {1'b0, write_position[2:0]} +
                                 {1'b0, begin_1 && begin_2, begin_1 ^ begin_2, stage_0_escape};
  assign escape_position       = {escape_low[3] ? position_high_next : write_position[12:3], escape_low[2:0]};
  assign position_after_escape = {after_escape_low[3] ? position_high_next : write_position[12:3],
                                  after_escape_low[2:0]};
  assign next_write_position   = {next_low[3] ? position_high_next : write_position[12:3], next_low[2:0]};

  always_comb begin
    logic [12:0] open_0;
    logic [12:0] open_1;
    open_0 = complete_1 ? slot_1 : slot_0;
    open_1 = begin_1 ? write_position : slot_1;
    if (complete_2) begin
      open_0 = open_1;
    end
    if (begin_2) begin
      open_1 = position_after_escape;
    end
    next_slot_0 = open_0;
    next_slot_1 = open_1;
  end

  // Store the open word and the reserved one after the end of block
  always_comb begin
    if (stage_0_final) begin
      words_done = (fill != 4'd0) ? 2'd2 : 2'd1;
    end else begin
      words_done = fill_after_token[5:4];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      fill           <= 4'd0;
      has_bits       <= 1'b0;
      write_position <= 13'd260;
      slot_0         <= 13'd256;
      slot_1         <= 13'd258;
    end else if (stage_0_valid) begin
      fill      <= fill_after_token[3:0];
      has_bits  <= 1'b1;
      if (stage_0_final) begin
        slot_0 <= write_position;
      end else begin
        write_position <= next_write_position;
        slot_0         <= next_slot_0;
        slot_1         <= next_slot_1;
      end
    end
  end

  // Left-align the code and offset bits
  logic        stage_1_valid;
  logic        stage_1_final;
  logic [3:0]  stage_1_fill;
  logic [4:0]  stage_1_fill_after_code;
  logic [14:0] stage_1_code_bits;
  logic [10:0] stage_1_extra_bits;
  logic [1:0]  stage_1_words;
  logic [5:0]  stage_1_address_0;
  logic [5:0]  stage_1_address_1;
  logic        stage_1_escape;
  logic [5:0]  stage_1_escape_position;
  logic [7:0]  stage_1_escape_byte;
  logic [8:0]  stage_1_limit;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      stage_1_valid <= 1'b0;
    end else begin
      stage_1_valid <= stage_0_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage_1_final           <= stage_0_final;
    stage_1_fill            <= fill;
    stage_1_fill_after_code <= fill_after_code;
    stage_1_code_bits       <= stage_0_code << (4'd15 - stage_0_code_length);
    stage_1_extra_bits      <= stage_0_extra_value << (4'd11 - stage_0_extra_count);
    stage_1_words           <= words_done;
    stage_1_address_0       <= slot_0[5:0];
    stage_1_address_1       <= slot_1[5:0];
    stage_1_escape          <= stage_0_escape && !stage_0_final;
    stage_1_escape_position <= escape_position[5:0];
    stage_1_escape_byte     <= stage_0_escape_byte;
    stage_1_limit           <= stage_0_final ? write_position[12:4] + 9'(write_position[3:0] != 4'd0)
                                             : next_slot_0[12:4];
  end

  // Place the bits after those already in the open word
  logic        stage_2_valid;
  logic        stage_2_final;
  logic [47:0] stage_2_bits;
  logic [1:0]  stage_2_words;
  logic [5:0]  stage_2_address_0;
  logic [5:0]  stage_2_address_1;
  logic        stage_2_escape;
  logic [5:0]  stage_2_escape_position;
  logic [7:0]  stage_2_escape_byte;
  logic [8:0]  stage_2_limit;
  logic [47:0] code_placed;
  logic [47:0] extra_placed;

  assign code_placed  = {stage_1_code_bits, 33'd0} >> stage_1_fill;
  assign extra_placed = {stage_1_extra_bits, 37'd0} >> stage_1_fill_after_code;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      stage_2_valid <= 1'b0;
    end else begin
      stage_2_valid <= stage_1_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage_2_final           <= stage_1_final;
    stage_2_bits            <= stage_1_final ? 48'd0 : (code_placed | extra_placed);
    stage_2_words           <= stage_1_words;
    stage_2_address_0       <= stage_1_address_0;
    stage_2_address_1       <= stage_1_address_1;
    stage_2_escape          <= stage_1_escape;
    stage_2_escape_position <= stage_1_escape_position;
    stage_2_escape_byte     <= stage_1_escape_byte;
    stage_2_limit           <= stage_1_limit;
  end

  // Finish words
  logic [15:0] open_word;
  logic [15:0] word_0;
  logic [15:0] word_1;

  assign word_0 = open_word | stage_2_bits[47:32];
  assign word_1 = stage_2_bits[31:16];

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      open_word <= 16'd0;
    end else if (stage_2_valid) begin
      case (stage_2_words)
        2'd0:    open_word <= word_0;
        2'd1:    open_word <= word_1;
        default: open_word <= stage_2_bits[15:0];
      endcase
    end
  end

  // Keep the unfinished end of the page in a 64-byte window. From the oldest reserved
  // slot to the write position it spans at most 36 bytes (two slots and up to 16
  // escape bytes a stream word), so with line alignment and one line of flush lag 64 suffice.
  logic [7:0]  window [64];
  logic        write_0;
  logic        write_1;
  logic        write_escape;
  logic [4:0]  even_index_0;
  logic [4:0]  odd_index_0;
  logic [7:0]  even_byte_0;
  logic [7:0]  odd_byte_0;
  logic [4:0]  even_index_1;
  logic [4:0]  odd_index_1;
  logic [7:0]  even_byte_1;
  logic [7:0]  odd_byte_1;
  logic [4:0]  escape_index;
  logic [8:0]  flush_line;
  logic [8:0]  flush_limit;
  logic        ended;

  assign write_0      = stage_2_valid && (stage_2_words != 2'd0);
  assign write_1      = stage_2_valid && (stage_2_words == 2'd2);
  assign write_escape = stage_2_valid && stage_2_escape;
  assign escape_index = stage_2_escape_position[5:1];

  // Split each word into its even and odd byte; a word at an odd slot starts in the odd column
  assign even_index_0 = stage_2_address_0[5:1] + 5'(stage_2_address_0[0]);
  assign odd_index_0  = stage_2_address_0[5:1];
  assign even_byte_0  = stage_2_address_0[0] ? word_0[15:8] : word_0[7:0];
  assign odd_byte_0   = stage_2_address_0[0] ? word_0[7:0] : word_0[15:8];
  assign even_index_1 = stage_2_address_1[5:1] + 5'(stage_2_address_1[0]);
  assign odd_index_1  = stage_2_address_1[5:1];
  assign even_byte_1  = stage_2_address_1[0] ? word_1[15:8] : word_1[7:0];
  assign odd_byte_1   = stage_2_address_1[0] ? word_1[7:0] : word_1[15:8];

  // Write a finished line into copy B, then clear it for reuse
  assign line_write = (flush_line < flush_limit);
  assign line_index = flush_line[7:0];

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      line_data[8 * i +: 8] = window[{flush_line[1:0], 4'(i)}];
    end
  end

  // Write bytes into the window, clear each line as it leaves
  always_ff @(posedge clk) begin
    for (int j = 0; j < 32; j++) begin
      if (start || (line_write && flush_line[1:0] == 2'(j / 8))) begin
        window[2 * j]     <= 8'd0;
        window[2 * j + 1] <= 8'd0;
      end else begin
        if (write_0 && even_index_0 == 5'(j)) begin
          window[2 * j] <= even_byte_0;
        end else if (write_1 && even_index_1 == 5'(j)) begin
          window[2 * j] <= even_byte_1;
        end else if (write_escape && !stage_2_escape_position[0] && escape_index == 5'(j)) begin
          window[2 * j] <= stage_2_escape_byte;
        end
        if (write_0 && odd_index_0 == 5'(j)) begin
          window[2 * j + 1] <= odd_byte_0;
        end else if (write_1 && odd_index_1 == 5'(j)) begin
          window[2 * j + 1] <= odd_byte_1;
        end else if (write_escape && stage_2_escape_position[0] && escape_index == 5'(j)) begin
          window[2 * j + 1] <= stage_2_escape_byte;
        end
      end
    end
  end

  // Flush the lines below the oldest reserved slot, and every line after the end of block
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      flush_line  <= 9'd16;
      flush_limit <= 9'd16;
      ended       <= 1'b0;
    end else begin
      if (line_write) begin
        flush_line <= flush_line + 9'd1;
      end
      if (stage_2_valid) begin
        flush_limit <= stage_2_limit;
      end
      if (stage_2_valid && stage_2_final) begin
        ended <= 1'b1;
      end
    end
  end

  assign lines_written = flush_line;
  assign complete        = ended && !line_write;

  // Check that the window holds every byte below the write position, which bounds the
  // writes of the two tokens ahead of stage 0, and check the size from the build
  logic [12:0] window_end;

  assign window_end = {flush_line[8:0], 4'd0} + 13'd64;

  `ifndef SYNTHESIS
  // Check only after the first reset. A random start state, as in a netlist
  // simulation, breaks these rules until the reset has reached every unit.
  bit checks_on = 1'b0;
  always @(posedge clk) if (!rst_n) checks_on <= 1'b1;

  always_ff @(posedge clk) begin
    if (rst_n && !start && checks_on) begin
      assert (write_position <= window_end)
        else $error("bit packer window overrun: write position %0d, window ends at %0d", write_position, window_end);
      assert (!(stage_0_valid && stage_0_final) || write_position == size)
        else $error("coded page ends at byte %0d, the build gave %0d", write_position, size);
    end
  end
  `endif

endmodule
