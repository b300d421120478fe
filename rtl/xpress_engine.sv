// Compression engine
module xpress_engine #(
  parameter int CANDIDATES = 2
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [127:0] in_data,
  input  logic         in_last,
  input  logic         in_valid,
  output logic         in_ready,

  output logic [127:0] out_data,
  output logic [15:0]  out_keep,
  output logic [15:0]  out_user,
  output logic         out_valid,
  output logic         out_last,
  input  logic         out_ready,

  input  logic         cfg_force_raw,
  output logic         stat_busy,
  output logic [2:0]   stat_phase,
  output logic         stat_page_done,
  output logic         stat_raw,
  output logic         stat_overflow,

  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  // Scan chains are stitched after synthesis
  assign scan_out = 4'd0;

  // Register the reset at the partition edge
  // The top's reset crosses the spine to reach the engine, so it is taken
  // through one flop here, and its fan-out to every unit gets a whole cycle.
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Control
  logic link_open;
  logic load_start;
  logic load_done;
  logic match_start;
  logic match_done;
  logic match_overflow;
  logic hist_done;
  logic build_start;
  logic force_raw;
  logic build_done;
  logic raw;
  logic emit_start;
  logic drain;
  logic emit_done;
  logic link_enable;
  logic match_enable;
  logic hist_enable;
  logic build_enable;
  logic emit_enable;

  xpress_engine_ctrl u_ctrl (
    .clk            (clk),
    .rst_n          (reset_n),
    .in_valid       (in_valid),
    .in_ready       (in_ready),
    .cfg_force_raw  (cfg_force_raw),
    .link_open      (link_open),
    .load_start     (load_start),
    .load_done      (load_done),
    .match_start    (match_start),
    .match_done     (match_done),
    .match_overflow (match_overflow),
    .hist_done      (hist_done),
    .build_start    (build_start),
    .force_raw      (force_raw),
    .build_done     (build_done),
    .raw            (raw),
    .emit_start     (emit_start),
    .drain          (drain),
    .emit_done      (emit_done),
    .link_enable    (link_enable),
    .match_enable   (match_enable),
    .hist_enable    (hist_enable),
    .build_enable   (build_enable),
    .emit_enable    (emit_enable),
    .stat_busy      (stat_busy),
    .stat_phase     (stat_phase),
    .stat_page_done (stat_page_done),
    .stat_raw       (stat_raw),
    .stat_overflow  (stat_overflow)
  );

  // Unit clocks, gated by phase
  logic link_clk;
  logic match_clk;
  logic hist_clk;
  logic build_clk;
  logic emit_clk;

  xpress_clock_gate u_link_gate (
    .clk         (clk),
    .rst_n       (reset_n),
    .enable      (link_enable),
    .test_enable (scan_en),
    .gated_clk   (link_clk)
  );

  xpress_clock_gate u_match_gate (
    .clk         (clk),
    .rst_n       (reset_n),
    .enable      (match_enable),
    .test_enable (scan_en),
    .gated_clk   (match_clk)
  );

  xpress_clock_gate u_hist_gate (
    .clk         (clk),
    .rst_n       (reset_n),
    .enable      (hist_enable),
    .test_enable (scan_en),
    .gated_clk   (hist_clk)
  );

  xpress_clock_gate u_build_gate (
    .clk         (clk),
    .rst_n       (reset_n),
    .enable      (build_enable),
    .test_enable (scan_en),
    .gated_clk   (build_clk)
  );

  xpress_clock_gate u_emit_gate (
    .clk         (clk),
    .rst_n       (reset_n),
    .enable      (emit_enable),
    .test_enable (scan_en),
    .gated_clk   (emit_clk)
  );

  // Memory ports as seen by the macros
  logic        page_a0_ce;
  logic        page_a0_we;
  logic [7:0]  page_a0_addr;
  logic [63:0] page_a0_wdata;
  logic [63:0] page_a0_rdata;
  logic        page_a1_ce;
  logic        page_a1_we;
  logic [7:0]  page_a1_addr;
  logic [63:0] page_a1_wdata;
  logic [63:0] page_a1_rdata;
  logic        page_b0_ce;
  logic        page_b0_we;
  logic [7:0]  page_b0_addr;
  logic [63:0] page_b0_wdata;
  logic [63:0] page_b0_rdata;
  logic        page_b1_ce;
  logic        page_b1_we;
  logic [7:0]  page_b1_addr;
  logic [63:0] page_b1_wdata;
  logic [63:0] page_b1_rdata;
  logic [63:0] page_c0_rdata;
  logic [63:0] page_c1_rdata;
  logic        record_0_ce;
  logic        record_0_we;
  logic [7:0]  record_0_addr;
  logic [63:0] record_0_rdata;
  logic        record_1_ce;
  logic        record_1_we;
  logic [7:0]  record_1_addr;
  logic [63:0] record_1_rdata;
  logic        count_0_ce;
  logic        count_0_we;
  logic [7:0]  count_0_addr;
  logic [31:0] count_0_wdata;
  logic [31:0] count_0_rdata;
  logic        count_1_ce;
  logic        count_1_we;
  logic [7:0]  count_1_addr;
  logic [31:0] count_1_wdata;
  logic [31:0] count_1_rdata;
  logic        work_0_ce;
  logic        work_0_we;
  logic [7:0]  work_0_addr;
  logic [31:0] work_0_rdata;
  logic        work_1_ce;
  logic        work_1_we;
  logic [7:0]  work_1_addr;
  logic [31:0] work_1_rdata;
  logic [63:0] bucket_0_rdata;
  logic [63:0] bucket_1_rdata;
  logic [63:0] bucket_2_rdata;
  logic [63:0] bucket_3_rdata;

  // Link input
  logic        link_a0_ce;
  logic        link_a0_we;
  logic [7:0]  link_a0_addr;
  logic [63:0] link_a0_wdata;
  logic        link_a1_ce;
  logic        link_a1_we;
  logic [7:0]  link_a1_addr;
  logic [63:0] link_a1_wdata;
  logic        link_b0_ce;
  logic        link_b0_we;
  logic [7:0]  link_b0_addr;
  logic [63:0] link_b0_wdata;
  logic        link_b1_ce;
  logic        link_b1_we;
  logic [7:0]  link_b1_addr;
  logic [63:0] link_b1_wdata;

  xpress_link_in u_link_in (
    .clk           (link_clk),
    .rst_n         (reset_n),
    .load_start    (link_open),
    .load_done     (load_done),
    .in_data       (in_data),
    .in_last       (in_last),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .page_a0_ce    (link_a0_ce),
    .page_a0_we    (link_a0_we),
    .page_a0_addr  (link_a0_addr),
    .page_a0_wdata (link_a0_wdata),
    .page_a1_ce    (link_a1_ce),
    .page_a1_we    (link_a1_we),
    .page_a1_addr  (link_a1_addr),
    .page_a1_wdata (link_a1_wdata),
    .page_b0_ce    (link_b0_ce),
    .page_b0_we    (link_b0_we),
    .page_b0_addr  (link_b0_addr),
    .page_b0_wdata (link_b0_wdata),
    .page_b1_ce    (link_b1_ce),
    .page_b1_we    (link_b1_we),
    .page_b1_addr  (link_b1_addr),
    .page_b1_wdata (link_b1_wdata)
  );

  // Match stage
  logic        tok_valid;
  logic        tok_match;
  logic [7:0]  tok_literal;
  logic [11:0] tok_offset;
  logic [8:0]  tok_length;
  logic        match_a0_ce;
  logic        match_a0_we;
  logic [7:0]  match_a0_addr;
  logic [63:0] match_a0_wdata;
  logic        match_a1_ce;
  logic        match_a1_we;
  logic [7:0]  match_a1_addr;
  logic [63:0] match_a1_wdata;
  logic        match_b0_ce;
  logic        match_b0_we;
  logic [7:0]  match_b0_addr;
  logic [63:0] match_b0_wdata;
  logic        match_b1_ce;
  logic        match_b1_we;
  logic [7:0]  match_b1_addr;
  logic [63:0] match_b1_wdata;
  logic        match_c0_ce;
  logic        match_c0_we;
  logic [7:0]  match_c0_addr;
  logic [63:0] match_c0_wdata;
  logic        match_c1_ce;
  logic        match_c1_we;
  logic [7:0]  match_c1_addr;
  logic [63:0] match_c1_wdata;
  logic        bucket_0_rd_en;
  logic [6:0]  bucket_0_rd_addr;
  logic        bucket_0_wr_en;
  logic [6:0]  bucket_0_wr_addr;
  logic [63:0] bucket_0_wdata;
  logic [63:0] bucket_0_wmask;
  logic        bucket_1_rd_en;
  logic [6:0]  bucket_1_rd_addr;
  logic        bucket_1_wr_en;
  logic [6:0]  bucket_1_wr_addr;
  logic [63:0] bucket_1_wdata;
  logic [63:0] bucket_1_wmask;
  logic        bucket_2_rd_en;
  logic [6:0]  bucket_2_rd_addr;
  logic        bucket_2_wr_en;
  logic [6:0]  bucket_2_wr_addr;
  logic [63:0] bucket_2_wdata;
  logic [63:0] bucket_2_wmask;
  logic        bucket_3_rd_en;
  logic [6:0]  bucket_3_rd_addr;
  logic        bucket_3_wr_en;
  logic [6:0]  bucket_3_wr_addr;
  logic [63:0] bucket_3_wdata;
  logic [63:0] bucket_3_wmask;

  xpress_match #(
    .CANDIDATES (CANDIDATES)
  ) u_match (
    .clk              (match_clk),
    .rst_n            (reset_n),
    .load_start       (load_start),
    .match_start      (match_start),
    .match_done       (match_done),
    .match_overflow   (match_overflow),
    .tok_valid        (tok_valid),
    .tok_match        (tok_match),
    .tok_literal      (tok_literal),
    .tok_offset       (tok_offset),
    .tok_length       (tok_length),
    .page_a0_ce       (match_a0_ce),
    .page_a0_we       (match_a0_we),
    .page_a0_addr     (match_a0_addr),
    .page_a0_wdata    (match_a0_wdata),
    .page_a0_rdata    (page_a0_rdata),
    .page_a1_ce       (match_a1_ce),
    .page_a1_we       (match_a1_we),
    .page_a1_addr     (match_a1_addr),
    .page_a1_wdata    (match_a1_wdata),
    .page_a1_rdata    (page_a1_rdata),
    .page_b0_ce       (match_b0_ce),
    .page_b0_we       (match_b0_we),
    .page_b0_addr     (match_b0_addr),
    .page_b0_wdata    (match_b0_wdata),
    .page_b0_rdata    (page_b0_rdata),
    .page_b1_ce       (match_b1_ce),
    .page_b1_we       (match_b1_we),
    .page_b1_addr     (match_b1_addr),
    .page_b1_wdata    (match_b1_wdata),
    .page_b1_rdata    (page_b1_rdata),
    .page_c0_ce       (match_c0_ce),
    .page_c0_we       (match_c0_we),
    .page_c0_addr     (match_c0_addr),
    .page_c0_wdata    (match_c0_wdata),
    .page_c0_rdata    (page_c0_rdata),
    .page_c1_ce       (match_c1_ce),
    .page_c1_we       (match_c1_we),
    .page_c1_addr     (match_c1_addr),
    .page_c1_wdata    (match_c1_wdata),
    .page_c1_rdata    (page_c1_rdata),
    .bucket_0_rd_en   (bucket_0_rd_en),
    .bucket_0_rd_addr (bucket_0_rd_addr),
    .bucket_0_rdata   (bucket_0_rdata),
    .bucket_0_wr_en   (bucket_0_wr_en),
    .bucket_0_wr_addr (bucket_0_wr_addr),
    .bucket_0_wdata   (bucket_0_wdata),
    .bucket_0_wmask   (bucket_0_wmask),
    .bucket_1_rd_en   (bucket_1_rd_en),
    .bucket_1_rd_addr (bucket_1_rd_addr),
    .bucket_1_rdata   (bucket_1_rdata),
    .bucket_1_wr_en   (bucket_1_wr_en),
    .bucket_1_wr_addr (bucket_1_wr_addr),
    .bucket_1_wdata   (bucket_1_wdata),
    .bucket_1_wmask   (bucket_1_wmask),
    .bucket_2_rd_en   (bucket_2_rd_en),
    .bucket_2_rd_addr (bucket_2_rd_addr),
    .bucket_2_rdata   (bucket_2_rdata),
    .bucket_2_wr_en   (bucket_2_wr_en),
    .bucket_2_wr_addr (bucket_2_wr_addr),
    .bucket_2_wdata   (bucket_2_wdata),
    .bucket_2_wmask   (bucket_2_wmask),
    .bucket_3_rd_en   (bucket_3_rd_en),
    .bucket_3_rd_addr (bucket_3_rd_addr),
    .bucket_3_rdata   (bucket_3_rdata),
    .bucket_3_wr_en   (bucket_3_wr_en),
    .bucket_3_wr_addr (bucket_3_wr_addr),
    .bucket_3_wdata   (bucket_3_wdata),
    .bucket_3_wmask   (bucket_3_wmask)
  );

  // Histogram and record writer
  logic [14:0] extra_bits;
  logic [10:0] escape_count;
  logic [10:0] record_count;
  logic        hist_count_0_ce;
  logic        hist_count_0_we;
  logic [7:0]  hist_count_0_addr;
  logic [31:0] hist_count_0_wdata;
  logic        hist_count_1_ce;
  logic        hist_count_1_we;
  logic [7:0]  hist_count_1_addr;
  logic [31:0] hist_count_1_wdata;
  logic        hist_record_0_ce;
  logic        hist_record_0_we;
  logic [7:0]  hist_record_0_addr;
  logic [63:0] hist_record_0_wdata;
  logic        hist_record_1_ce;
  logic        hist_record_1_we;
  logic [7:0]  hist_record_1_addr;
  logic [63:0] hist_record_1_wdata;

  xpress_histogram u_histogram (
    .clk            (hist_clk),
    .rst_n          (reset_n),
    .clear_start    (load_start),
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
    .count_0_ce     (hist_count_0_ce),
    .count_0_we     (hist_count_0_we),
    .count_0_addr   (hist_count_0_addr),
    .count_0_wdata  (hist_count_0_wdata),
    .count_0_rdata  (count_0_rdata),
    .count_1_ce     (hist_count_1_ce),
    .count_1_we     (hist_count_1_we),
    .count_1_addr   (hist_count_1_addr),
    .count_1_wdata  (hist_count_1_wdata),
    .count_1_rdata  (count_1_rdata),
    .record_0_ce    (hist_record_0_ce),
    .record_0_we    (hist_record_0_we),
    .record_0_addr  (hist_record_0_addr),
    .record_0_wdata (hist_record_0_wdata),
    .record_0_rdata (record_0_rdata),
    .record_1_ce    (hist_record_1_ce),
    .record_1_we    (hist_record_1_we),
    .record_1_addr  (hist_record_1_addr),
    .record_1_wdata (hist_record_1_wdata),
    .record_1_rdata (record_1_rdata)
  );

  // Code builder
  logic [12:0] coded_size;
  logic        build_count_0_ce;
  logic        build_count_0_we;
  logic [7:0]  build_count_0_addr;
  logic [31:0] build_count_0_wdata;
  logic        build_count_1_ce;
  logic        build_count_1_we;
  logic [7:0]  build_count_1_addr;
  logic [31:0] build_count_1_wdata;
  logic        build_work_0_ce;
  logic        build_work_0_we;
  logic [7:0]  build_work_0_addr;
  logic [31:0] build_work_0_wdata;
  logic        build_work_1_ce;
  logic        build_work_1_we;
  logic [7:0]  build_work_1_addr;
  logic [31:0] build_work_1_wdata;

  xpress_code_builder u_code_builder (
    .clk           (build_clk),
    .rst_n         (reset_n),
    .build_start   (build_start),
    .force_raw     (force_raw),
    .build_done    (build_done),
    .extra_bits    (extra_bits),
    .escape_count  (escape_count),
    .coded_size    (coded_size),
    .raw           (raw),
    .count_0_ce    (build_count_0_ce),
    .count_0_we    (build_count_0_we),
    .count_0_addr  (build_count_0_addr),
    .count_0_wdata (build_count_0_wdata),
    .count_0_rdata (count_0_rdata),
    .count_1_ce    (build_count_1_ce),
    .count_1_we    (build_count_1_we),
    .count_1_addr  (build_count_1_addr),
    .count_1_wdata (build_count_1_wdata),
    .count_1_rdata (count_1_rdata),
    .work_0_ce     (build_work_0_ce),
    .work_0_we     (build_work_0_we),
    .work_0_addr   (build_work_0_addr),
    .work_0_wdata  (build_work_0_wdata),
    .work_0_rdata  (work_0_rdata),
    .work_1_ce     (build_work_1_ce),
    .work_1_we     (build_work_1_we),
    .work_1_addr   (build_work_1_addr),
    .work_1_wdata  (build_work_1_wdata),
    .work_1_rdata  (work_1_rdata)
  );

  // Encoder
  logic        emit_a0_ce;
  logic        emit_a0_we;
  logic [7:0]  emit_a0_addr;
  logic [63:0] emit_a0_wdata;
  logic        emit_a1_ce;
  logic        emit_a1_we;
  logic [7:0]  emit_a1_addr;
  logic [63:0] emit_a1_wdata;
  logic        emit_b0_ce;
  logic        emit_b0_we;
  logic [7:0]  emit_b0_addr;
  logic [63:0] emit_b0_wdata;
  logic        emit_b1_ce;
  logic        emit_b1_we;
  logic [7:0]  emit_b1_addr;
  logic [63:0] emit_b1_wdata;
  logic        emit_record_0_ce;
  logic        emit_record_0_we;
  logic [7:0]  emit_record_0_addr;
  logic [63:0] emit_record_0_wdata;
  logic        emit_record_1_ce;
  logic        emit_record_1_we;
  logic [7:0]  emit_record_1_addr;
  logic [63:0] emit_record_1_wdata;
  logic        emit_count_0_ce;
  logic        emit_count_0_we;
  logic [7:0]  emit_count_0_addr;
  logic [31:0] emit_count_0_wdata;
  logic        emit_count_1_ce;
  logic        emit_count_1_we;
  logic [7:0]  emit_count_1_addr;
  logic [31:0] emit_count_1_wdata;
  logic        emit_work_0_ce;
  logic        emit_work_0_we;
  logic [7:0]  emit_work_0_addr;
  logic [31:0] emit_work_0_wdata;
  logic        emit_work_1_ce;
  logic        emit_work_1_we;
  logic [7:0]  emit_work_1_addr;
  logic [31:0] emit_work_1_wdata;

  xpress_encoder u_encoder (
    .clk            (emit_clk),
    .rst_n          (reset_n),
    .emit_start     (emit_start),
    .emit_done      (emit_done),
    .drain          (drain),
    .raw            (raw),
    .coded_size     (coded_size),
    .record_count   (record_count),
    .out_data       (out_data),
    .out_keep       (out_keep),
    .out_user       (out_user),
    .out_valid      (out_valid),
    .out_last       (out_last),
    .out_ready      (out_ready),
    .page_a0_ce     (emit_a0_ce),
    .page_a0_we     (emit_a0_we),
    .page_a0_addr   (emit_a0_addr),
    .page_a0_wdata  (emit_a0_wdata),
    .page_a0_rdata  (page_a0_rdata),
    .page_a1_ce     (emit_a1_ce),
    .page_a1_we     (emit_a1_we),
    .page_a1_addr   (emit_a1_addr),
    .page_a1_wdata  (emit_a1_wdata),
    .page_a1_rdata  (page_a1_rdata),
    .page_b0_ce     (emit_b0_ce),
    .page_b0_we     (emit_b0_we),
    .page_b0_addr   (emit_b0_addr),
    .page_b0_wdata  (emit_b0_wdata),
    .page_b0_rdata  (page_b0_rdata),
    .page_b1_ce     (emit_b1_ce),
    .page_b1_we     (emit_b1_we),
    .page_b1_addr   (emit_b1_addr),
    .page_b1_wdata  (emit_b1_wdata),
    .page_b1_rdata  (page_b1_rdata),
    .record_0_ce    (emit_record_0_ce),
    .record_0_we    (emit_record_0_we),
    .record_0_addr  (emit_record_0_addr),
    .record_0_wdata (emit_record_0_wdata),
    .record_0_rdata (record_0_rdata),
    .record_1_ce    (emit_record_1_ce),
    .record_1_we    (emit_record_1_we),
    .record_1_addr  (emit_record_1_addr),
    .record_1_wdata (emit_record_1_wdata),
    .record_1_rdata (record_1_rdata),
    .count_0_ce     (emit_count_0_ce),
    .count_0_we     (emit_count_0_we),
    .count_0_addr   (emit_count_0_addr),
    .count_0_wdata  (emit_count_0_wdata),
    .count_0_rdata  (count_0_rdata),
    .count_1_ce     (emit_count_1_ce),
    .count_1_we     (emit_count_1_we),
    .count_1_addr   (emit_count_1_addr),
    .count_1_wdata  (emit_count_1_wdata),
    .count_1_rdata  (count_1_rdata),
    .work_0_ce      (emit_work_0_ce),
    .work_0_we      (emit_work_0_we),
    .work_0_addr    (emit_work_0_addr),
    .work_0_wdata   (emit_work_0_wdata),
    .work_0_rdata   (work_0_rdata),
    .work_1_ce      (emit_work_1_ce),
    .work_1_we      (emit_work_1_we),
    .work_1_addr    (emit_work_1_addr),
    .work_1_wdata   (emit_work_1_wdata),
    .work_1_rdata   (work_1_rdata)
  );

  // Share each memory among its units: the owner alone raises ce
  assign page_a0_ce    = link_a0_ce || match_a0_ce || emit_a0_ce;
  assign page_a0_we    = (link_a0_ce && link_a0_we) || (match_a0_ce && match_a0_we) || (emit_a0_ce && emit_a0_we);
  assign page_a0_addr  = ({8{link_a0_ce}} & link_a0_addr) | ({8{match_a0_ce}} & match_a0_addr) |
                         ({8{emit_a0_ce}} & emit_a0_addr);
  assign page_a0_wdata = ({64{link_a0_ce}} & link_a0_wdata) | ({64{match_a0_ce}} & match_a0_wdata) |
                         ({64{emit_a0_ce}} & emit_a0_wdata);

  assign page_a1_ce    = link_a1_ce || match_a1_ce || emit_a1_ce;
  assign page_a1_we    = (link_a1_ce && link_a1_we) || (match_a1_ce && match_a1_we) || (emit_a1_ce && emit_a1_we);
  assign page_a1_addr  = ({8{link_a1_ce}} & link_a1_addr) | ({8{match_a1_ce}} & match_a1_addr) |
                         ({8{emit_a1_ce}} & emit_a1_addr);
  assign page_a1_wdata = ({64{link_a1_ce}} & link_a1_wdata) | ({64{match_a1_ce}} & match_a1_wdata) |
                         ({64{emit_a1_ce}} & emit_a1_wdata);

  assign page_b0_ce    = link_b0_ce || match_b0_ce || emit_b0_ce;
  assign page_b0_we    = (link_b0_ce && link_b0_we) || (match_b0_ce && match_b0_we) || (emit_b0_ce && emit_b0_we);
  assign page_b0_addr  = ({8{link_b0_ce}} & link_b0_addr) | ({8{match_b0_ce}} & match_b0_addr) |
                         ({8{emit_b0_ce}} & emit_b0_addr);
  assign page_b0_wdata = ({64{link_b0_ce}} & link_b0_wdata) | ({64{match_b0_ce}} & match_b0_wdata) |
                         ({64{emit_b0_ce}} & emit_b0_wdata);

  assign page_b1_ce    = link_b1_ce || match_b1_ce || emit_b1_ce;
  assign page_b1_we    = (link_b1_ce && link_b1_we) || (match_b1_ce && match_b1_we) || (emit_b1_ce && emit_b1_we);
  assign page_b1_addr  = ({8{link_b1_ce}} & link_b1_addr) | ({8{match_b1_ce}} & match_b1_addr) |
                         ({8{emit_b1_ce}} & emit_b1_addr);
  assign page_b1_wdata = ({64{link_b1_ce}} & link_b1_wdata) | ({64{match_b1_ce}} & match_b1_wdata) |
                         ({64{emit_b1_ce}} & emit_b1_wdata);

  assign record_0_ce    = hist_record_0_ce || emit_record_0_ce;
  assign record_0_we    = (hist_record_0_ce && hist_record_0_we) || (emit_record_0_ce && emit_record_0_we);
  assign record_0_addr  = ({8{hist_record_0_ce}} & hist_record_0_addr) | ({8{emit_record_0_ce}} & emit_record_0_addr);

  assign record_1_ce    = hist_record_1_ce || emit_record_1_ce;
  assign record_1_we    = (hist_record_1_ce && hist_record_1_we) || (emit_record_1_ce && emit_record_1_we);
  assign record_1_addr  = ({8{hist_record_1_ce}} & hist_record_1_addr) | ({8{emit_record_1_ce}} & emit_record_1_addr);

  assign count_0_ce    = hist_count_0_ce || build_count_0_ce || emit_count_0_ce;
  assign count_0_we    = (hist_count_0_ce && hist_count_0_we) || (build_count_0_ce && build_count_0_we) ||
                         (emit_count_0_ce && emit_count_0_we);
  assign count_0_addr  = ({8{hist_count_0_ce}} & hist_count_0_addr) | ({8{build_count_0_ce}} & build_count_0_addr) |
                         ({8{emit_count_0_ce}} & emit_count_0_addr);
  assign count_0_wdata = ({32{hist_count_0_ce}} & hist_count_0_wdata) | ({32{build_count_0_ce}} & build_count_0_wdata) |
                         ({32{emit_count_0_ce}} & emit_count_0_wdata);

  assign count_1_ce    = hist_count_1_ce || build_count_1_ce || emit_count_1_ce;
  assign count_1_we    = (hist_count_1_ce && hist_count_1_we) || (build_count_1_ce && build_count_1_we) ||
                         (emit_count_1_ce && emit_count_1_we);
  assign count_1_addr  = ({8{hist_count_1_ce}} & hist_count_1_addr) | ({8{build_count_1_ce}} & build_count_1_addr) |
                         ({8{emit_count_1_ce}} & emit_count_1_addr);
  assign count_1_wdata = ({32{hist_count_1_ce}} & hist_count_1_wdata) | ({32{build_count_1_ce}} & build_count_1_wdata) |
                         ({32{emit_count_1_ce}} & emit_count_1_wdata);

  assign work_0_ce   = build_work_0_ce || emit_work_0_ce;
  assign work_0_we   = (build_work_0_ce && build_work_0_we) || (emit_work_0_ce && emit_work_0_we);
  assign work_0_addr = ({8{build_work_0_ce}} & build_work_0_addr) | ({8{emit_work_0_ce}} & emit_work_0_addr);

  assign work_1_ce   = build_work_1_ce || emit_work_1_ce;
  assign work_1_we   = (build_work_1_ce && build_work_1_we) || (emit_work_1_ce && emit_work_1_we);
  assign work_1_addr = ({8{build_work_1_ce}} & build_work_1_addr) | ({8{emit_work_1_ce}} & emit_work_1_addr);

  // Page copies A and B
  xpress_sram_256x64 u_page_a0 (
    .clk   (clk),
    .ce    (page_a0_ce),
    .we    (page_a0_we),
    .addr  (page_a0_addr),
    .wdata (page_a0_wdata),
    .rdata (page_a0_rdata)
  );

  xpress_sram_256x64 u_page_a1 (
    .clk   (clk),
    .ce    (page_a1_ce),
    .we    (page_a1_we),
    .addr  (page_a1_addr),
    .wdata (page_a1_wdata),
    .rdata (page_a1_rdata)
  );

  xpress_sram_256x64 u_page_b0 (
    .clk   (clk),
    .ce    (page_b0_ce),
    .we    (page_b0_we),
    .addr  (page_b0_addr),
    .wdata (page_b0_wdata),
    .rdata (page_b0_rdata)
  );

  xpress_sram_256x64 u_page_b1 (
    .clk   (clk),
    .ce    (page_b1_ce),
    .we    (page_b1_we),
    .addr  (page_b1_addr),
    .wdata (page_b1_wdata),
    .rdata (page_b1_rdata)
  );

  // Match records: only the histogram writes them
  xpress_sram_256x64 u_record_0 (
    .clk   (clk),
    .ce    (record_0_ce),
    .we    (record_0_we),
    .addr  (record_0_addr),
    .wdata (hist_record_0_wdata),
    .rdata (record_0_rdata)
  );

  xpress_sram_256x64 u_record_1 (
    .clk   (clk),
    .ce    (record_1_ce),
    .we    (record_1_we),
    .addr  (record_1_addr),
    .wdata (hist_record_1_wdata),
    .rdata (record_1_rdata)
  );

  // Counts, then codes and lengths
  xpress_sram_256x32 u_count_0 (
    .clk   (clk),
    .ce    (count_0_ce),
    .we    (count_0_we),
    .addr  (count_0_addr),
    .wdata (count_0_wdata),
    .rdata (count_0_rdata)
  );

  xpress_sram_256x32 u_count_1 (
    .clk   (clk),
    .ce    (count_1_ce),
    .we    (count_1_we),
    .addr  (count_1_addr),
    .wdata (count_1_wdata),
    .rdata (count_1_rdata)
  );

  // Sort workspace and packed length table: only the builder writes them
  xpress_sram_256x32 u_work_0 (
    .clk   (clk),
    .ce    (work_0_ce),
    .we    (work_0_we),
    .addr  (work_0_addr),
    .wdata (build_work_0_wdata),
    .rdata (work_0_rdata)
  );

  xpress_sram_256x32 u_work_1 (
    .clk   (clk),
    .ce    (work_1_ce),
    .we    (work_1_we),
    .addr  (work_1_addr),
    .wdata (build_work_1_wdata),
    .rdata (work_1_rdata)
  );

  // Hash buckets, owned by the match stage
  xpress_sram_128x64_2p u_bucket_0 (
    .clk     (clk),
    .rd_en   (bucket_0_rd_en),
    .rd_addr (bucket_0_rd_addr),
    .rdata   (bucket_0_rdata),
    .wr_en   (bucket_0_wr_en),
    .wr_addr (bucket_0_wr_addr),
    .wdata   (bucket_0_wdata),
    .wmask   (bucket_0_wmask)
  );

  xpress_sram_128x64_2p u_bucket_1 (
    .clk     (clk),
    .rd_en   (bucket_1_rd_en),
    .rd_addr (bucket_1_rd_addr),
    .rdata   (bucket_1_rdata),
    .wr_en   (bucket_1_wr_en),
    .wr_addr (bucket_1_wr_addr),
    .wdata   (bucket_1_wdata),
    .wmask   (bucket_1_wmask)
  );

  // Copy C and the third bucket entry at three candidates
  if (CANDIDATES == 3) begin : g_third
    logic        page_c0_ce;
    logic        page_c0_we;
    logic [7:0]  page_c0_addr;
    logic [63:0] page_c0_wdata;
    logic        page_c1_ce;
    logic        page_c1_we;
    logic [7:0]  page_c1_addr;
    logic [63:0] page_c1_wdata;

    // Copy C takes the link beats of copy A
    assign page_c0_ce    = link_a0_ce || match_c0_ce;
    assign page_c0_we    = (link_a0_ce && link_a0_we) || (match_c0_ce && match_c0_we);
    assign page_c0_addr  = ({8{link_a0_ce}} & link_a0_addr) | ({8{match_c0_ce}} & match_c0_addr);
    assign page_c0_wdata = ({64{link_a0_ce}} & link_a0_wdata) | ({64{match_c0_ce}} & match_c0_wdata);

    assign page_c1_ce    = link_a1_ce || match_c1_ce;
    assign page_c1_we    = (link_a1_ce && link_a1_we) || (match_c1_ce && match_c1_we);
    assign page_c1_addr  = ({8{link_a1_ce}} & link_a1_addr) | ({8{match_c1_ce}} & match_c1_addr);
    assign page_c1_wdata = ({64{link_a1_ce}} & link_a1_wdata) | ({64{match_c1_ce}} & match_c1_wdata);

    xpress_sram_256x64 u_page_c0 (
      .clk   (clk),
      .ce    (page_c0_ce),
      .we    (page_c0_we),
      .addr  (page_c0_addr),
      .wdata (page_c0_wdata),
      .rdata (page_c0_rdata)
    );

    xpress_sram_256x64 u_page_c1 (
      .clk   (clk),
      .ce    (page_c1_ce),
      .we    (page_c1_we),
      .addr  (page_c1_addr),
      .wdata (page_c1_wdata),
      .rdata (page_c1_rdata)
    );

    xpress_sram_128x64_2p u_bucket_2 (
      .clk     (clk),
      .rd_en   (bucket_2_rd_en),
      .rd_addr (bucket_2_rd_addr),
      .rdata   (bucket_2_rdata),
      .wr_en   (bucket_2_wr_en),
      .wr_addr (bucket_2_wr_addr),
      .wdata   (bucket_2_wdata),
      .wmask   (bucket_2_wmask)
    );

    xpress_sram_128x64_2p u_bucket_3 (
      .clk     (clk),
      .rd_en   (bucket_3_rd_en),
      .rd_addr (bucket_3_rd_addr),
      .rdata   (bucket_3_rdata),
      .wr_en   (bucket_3_wr_en),
      .wr_addr (bucket_3_wr_addr),
      .wdata   (bucket_3_wdata),
      .wmask   (bucket_3_wmask)
    );
  end else begin : g_two
    assign page_c0_rdata  = 64'd0;
    assign page_c1_rdata  = 64'd0;
    assign bucket_2_rdata = 64'd0;
    assign bucket_3_rdata = 64'd0;
  end

  // Check that no two units claim one memory in the same cycle
  `ifndef SYNTHESIS
  // Check only after the first reset. A random start state, as in a netlist
  // simulation, breaks these rules until the reset has reached every unit.
  bit checks_on = 1'b0;
  always @(posedge clk) if (!reset_n) checks_on <= 1'b1;

  always_ff @(posedge clk) begin
    if (reset_n && checks_on) begin
      assert ($onehot0({link_a0_ce, match_a0_ce, emit_a0_ce}))
        else $error("copy A bank 0 claimed by two units");
      assert ($onehot0({link_a1_ce, match_a1_ce, emit_a1_ce}))
        else $error("copy A bank 1 claimed by two units");
      assert ($onehot0({link_b0_ce, match_b0_ce, emit_b0_ce}))
        else $error("copy B bank 0 claimed by two units");
      assert ($onehot0({link_b1_ce, match_b1_ce, emit_b1_ce}))
        else $error("copy B bank 1 claimed by two units");
      assert ($onehot0({hist_record_0_ce, emit_record_0_ce}) && $onehot0({hist_record_1_ce, emit_record_1_ce}))
        else $error("a record memory claimed by two units");
      assert ($onehot0({hist_count_0_ce, build_count_0_ce, emit_count_0_ce}) &&
              $onehot0({hist_count_1_ce, build_count_1_ce, emit_count_1_ce}))
        else $error("a count memory claimed by two units");
      assert ($onehot0({build_work_0_ce, emit_work_0_ce}) && $onehot0({build_work_1_ce, emit_work_1_ce}))
        else $error("a work memory claimed by two units");
    end
  end
  `endif

endmodule
