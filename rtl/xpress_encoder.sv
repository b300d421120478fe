// Encoder and output drain
module xpress_encoder (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         emit_start,
  output logic         emit_done,
  output logic         drain,

  input  logic         raw,
  input  logic [12:0]  coded_size,
  input  logic [10:0]  record_count,

  output logic [127:0] out_data,
  output logic [15:0]  out_keep,
  output logic [15:0]  out_user,
  output logic         out_valid,
  output logic         out_last,
  input  logic         out_ready,

  output logic         page_a0_ce,
  output logic         page_a0_we,
  output logic [7:0]   page_a0_addr,
  output logic [63:0]  page_a0_wdata,
  input  logic [63:0]  page_a0_rdata,

  output logic         page_a1_ce,
  output logic         page_a1_we,
  output logic [7:0]   page_a1_addr,
  output logic [63:0]  page_a1_wdata,
  input  logic [63:0]  page_a1_rdata,

  output logic         page_b0_ce,
  output logic         page_b0_we,
  output logic [7:0]   page_b0_addr,
  output logic [63:0]  page_b0_wdata,
  input  logic [63:0]  page_b0_rdata,

  output logic         page_b1_ce,
  output logic         page_b1_we,
  output logic [7:0]   page_b1_addr,
  output logic [63:0]  page_b1_wdata,
  input  logic [63:0]  page_b1_rdata,

  output logic         record_0_ce,
  output logic         record_0_we,
  output logic [7:0]   record_0_addr,
  output logic [63:0]  record_0_wdata,
  input  logic [63:0]  record_0_rdata,

  output logic         record_1_ce,
  output logic         record_1_we,
  output logic [7:0]   record_1_addr,
  output logic [63:0]  record_1_wdata,
  input  logic [63:0]  record_1_rdata,

  output logic         count_0_ce,
  output logic         count_0_we,
  output logic [7:0]   count_0_addr,
  output logic [31:0]  count_0_wdata,
  input  logic [31:0]  count_0_rdata,

  output logic         count_1_ce,
  output logic         count_1_we,
  output logic [7:0]   count_1_addr,
  output logic [31:0]  count_1_wdata,
  input  logic [31:0]  count_1_rdata,

  output logic         work_0_ce,
  output logic         work_0_we,
  output logic [7:0]   work_0_addr,
  output logic [31:0]  work_0_wdata,
  input  logic [31:0]  work_0_rdata,

  output logic         work_1_ce,
  output logic         work_1_we,
  output logic [7:0]   work_1_addr,
  output logic [31:0]  work_1_wdata,
  input  logic [31:0]  work_1_rdata
);

  // Start the tokens so that their first line follows the last table line
  localparam logic [5:0] TOKEN_START = 6'd24;

  logic       coded;
  logic       coded_start;
  logic       raw_drain;
  logic [5:0] emit_cycle;
  logic       token_run;

  assign coded_start = emit_start && !raw;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coded      <= 1'b0;
      raw_drain  <= 1'b0;
      emit_cycle <= 6'd0;
      token_run  <= 1'b0;
    end else if (emit_start) begin
      coded      <= !raw;
      raw_drain  <= raw;
      emit_cycle <= 6'd0;
      token_run  <= 1'b0;
    end else begin
      if (emit_done) begin
        coded     <= 1'b0;
        raw_drain <= 1'b0;
        token_run <= 1'b0;
      end else if (coded && emit_cycle == TOKEN_START) begin
        token_run <= 1'b1;
      end
      if (coded && emit_cycle != TOKEN_START) begin
        emit_cycle <= emit_cycle + 6'd1;
      end
    end
  end

  // Copy the length table, one page word a cycle
  logic [5:0]  table_read;
  logic        table_issue;
  logic        table_valid_1;
  logic        table_valid_2;
  logic        table_odd_1;
  logic        table_odd_2;
  logic [3:0]  table_line_1;
  logic [3:0]  table_line_2;
  logic [63:0] table_even;
  logic        table_write;
  logic [4:0]  table_lines;

  assign table_issue = coded && !table_read[5];

  always_ff @(posedge clk) begin
    if (!rst_n || emit_start) begin
      table_read    <= 6'd0;
      table_valid_1 <= 1'b0;
      table_valid_2 <= 1'b0;
    end else begin
      table_valid_1 <= table_issue;
      table_valid_2 <= table_valid_1;
      if (table_issue) begin
        table_read <= table_read + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    table_odd_1  <= table_read[0];
    table_odd_2  <= table_odd_1;
    table_line_1 <= table_read[4:1];
    table_line_2 <= table_line_1;
  end

  always_ff @(posedge clk) begin
    if (table_valid_2 && !table_odd_2) begin
      table_even <= {work_1_rdata, work_0_rdata};
    end
  end

  assign table_write = table_valid_2 && table_odd_2;

  always_ff @(posedge clk) begin
    if (!rst_n || emit_start) begin
      table_lines <= 5'd0;
    end else if (table_write) begin
      table_lines <= table_lines + 5'd1;
    end
  end

  assign work_0_ce    = table_issue;
  assign work_0_we    = 1'b0;
  assign work_0_addr  = {3'd0, table_read[4:0]};
  assign work_0_wdata = 32'd0;
  assign work_1_ce    = table_issue;
  assign work_1_we    = 1'b0;
  assign work_1_addr  = {3'd0, table_read[4:0]};
  assign work_1_wdata = 32'd0;

  // Read tokens from records, copy A and the codes
  logic        token_valid;
  logic        token_final;
  logic [14:0] token_code;
  logic [3:0]  token_code_length;
  logic        token_escape;
  logic [7:0]  token_escape_byte;
  logic [3:0]  token_extra_count;
  logic [10:0] token_extra_value;
  logic        literal_a0_ce;
  logic [7:0]  literal_a0_addr;
  logic        literal_a1_ce;
  logic [7:0]  literal_a1_addr;

  xpress_token_reader u_token_reader (
    .clk               (clk),
    .rst_n             (rst_n),
    .start             (coded_start),
    .run               (token_run),
    .record_count      (record_count),
    .record_0_ce       (record_0_ce),
    .record_0_addr     (record_0_addr),
    .record_0_rdata    (record_0_rdata),
    .record_1_ce       (record_1_ce),
    .record_1_addr     (record_1_addr),
    .record_1_rdata    (record_1_rdata),
    .page_a0_ce        (literal_a0_ce),
    .page_a0_addr      (literal_a0_addr),
    .page_a0_rdata     (page_a0_rdata),
    .page_a1_ce        (literal_a1_ce),
    .page_a1_addr      (literal_a1_addr),
    .page_a1_rdata     (page_a1_rdata),
    .count_0_ce        (count_0_ce),
    .count_0_addr      (count_0_addr),
    .count_0_rdata     (count_0_rdata[19:0]),
    .count_1_ce        (count_1_ce),
    .count_1_addr      (count_1_addr),
    .count_1_rdata     (count_1_rdata[19:0]),
    .token_valid       (token_valid),
    .token_final       (token_final),
    .token_code        (token_code),
    .token_code_length (token_code_length),
    .token_escape      (token_escape),
    .token_escape_byte (token_escape_byte),
    .token_extra_count (token_extra_count),
    .token_extra_value (token_extra_value)
  );

  assign record_0_we    = 1'b0;
  assign record_0_wdata = 64'd0;
  assign record_1_we    = 1'b0;
  assign record_1_wdata = 64'd0;
  assign count_0_we     = 1'b0;
  assign count_0_wdata  = 32'd0;
  assign count_1_we     = 1'b0;
  assign count_1_wdata  = 32'd0;

  // Pack the bit stream into lines of copy B
  logic         packer_write;
  logic [7:0]   packer_line;
  logic [127:0] packer_data;
  logic [8:0]   packer_lines;
  logic         complete;

  xpress_bit_packer u_bit_packer (
    .clk               (clk),
    .rst_n             (rst_n),
    .start             (coded_start),
    .size              (coded_size),
    .token_valid       (token_valid),
    .token_final       (token_final),
    .token_code        (token_code),
    .token_code_length (token_code_length),
    .token_escape      (token_escape),
    .token_escape_byte (token_escape_byte),
    .token_extra_count (token_extra_count),
    .token_extra_value (token_extra_value),
    .line_write        (packer_write),
    .line_index        (packer_line),
    .line_data         (packer_data),
    .lines_written     (packer_lines),
    .complete          (complete)
  );

  // Drain copy B behind the encoder, or copy A for a raw page
  logic         copy_b_write;
  logic [8:0]   lines_ready;
  logic         drain_issue;
  logic [7:0]   drain_line;
  logic [127:0] drain_data;
  logic         drain_raw_1;
  logic         drain_raw_2;

  assign copy_b_write = table_write || packer_write;
  assign lines_ready  = raw_drain ? 9'd256 : (table_lines[4] ? packer_lines : {4'd0, table_lines});

  always_ff @(posedge clk) begin
    drain_raw_1 <= raw_drain;
    drain_raw_2 <= drain_raw_1;
  end

  assign drain_data = drain_raw_2 ? {page_a1_rdata, page_a0_rdata} : {page_b1_rdata, page_b0_rdata};

  xpress_out_drain u_out_drain (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (emit_start),
    .raw         (raw),
    .size        (coded_size),
    .lines_ready (lines_ready),
    .hold        (copy_b_write),
    .read_issue  (drain_issue),
    .read_line   (drain_line),
    .read_data   (drain_data),
    .out_data    (out_data),
    .out_keep    (out_keep),
    .out_user    (out_user),
    .out_valid   (out_valid),
    .out_last    (out_last),
    .out_ready   (out_ready),
    .done        (emit_done)
  );

  // Report the page complete once its last line is in copy B
  assign drain = raw_drain || (coded && complete);

  // Share copy A between literal reads and the raw drain
  assign page_a0_ce    = literal_a0_ce || (drain_issue && raw_drain);
  assign page_a0_we    = 1'b0;
  assign page_a0_addr  = raw_drain ? drain_line : literal_a0_addr;
  assign page_a0_wdata = 64'd0;
  assign page_a1_ce    = literal_a1_ce || (drain_issue && raw_drain);
  assign page_a1_we    = 1'b0;
  assign page_a1_addr  = raw_drain ? drain_line : literal_a1_addr;
  assign page_a1_wdata = 64'd0;

  // Give copy B to table and packer lines before drain reads
  assign page_b0_ce    = copy_b_write || (drain_issue && !raw_drain);
  assign page_b0_we    = copy_b_write;
  assign page_b0_addr  = table_write ? {4'd0, table_line_2} : (packer_write ? packer_line : drain_line);
  assign page_b0_wdata = table_write ? table_even : packer_data[63:0];
  assign page_b1_ce    = copy_b_write || (drain_issue && !raw_drain);
  assign page_b1_we    = copy_b_write;
  assign page_b1_addr  = table_write ? {4'd0, table_line_2} : (packer_write ? packer_line : drain_line);
  assign page_b1_wdata = table_write ? {work_1_rdata, work_0_rdata} : packer_data[127:64];

  // Check that the table and packer lines never meet
  `ifndef SYNTHESIS
  // Check only after the first reset. A random start state, as in a netlist
  // simulation, breaks these rules until the reset has reached every unit.
  bit checks_on = 1'b0;
  always @(posedge clk) if (!rst_n) checks_on <= 1'b1;

  always_ff @(posedge clk) begin
    if (rst_n && checks_on) begin
      assert (!(table_write && packer_write))
        else $error("table and packer lines in one cycle");
    end
  end
  `endif

endmodule
