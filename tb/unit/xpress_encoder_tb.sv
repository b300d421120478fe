// Encoder unit testbench
`timescale 1ns / 1ps

module xpress_encoder_tb;

  localparam int MAX_CASES = 64;
  localparam int TIMEOUT = 20000;

  logic clk = 1'b0;
  logic rst_n;

  always #0.5 clk = ~clk;

  // Encoder ports
  logic         emit_start;
  logic         emit_done;
  logic         drain;
  logic         raw;
  logic [12:0]  coded_size;
  logic [10:0]  record_count;
  logic [127:0] out_data;
  logic [15:0]  out_keep;
  logic [15:0]  out_user;
  logic         out_valid;
  logic         out_last;
  logic         out_ready;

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
  logic        record_0_ce;
  logic        record_0_we;
  logic [7:0]  record_0_addr;
  logic [63:0] record_0_wdata;
  logic [63:0] record_0_rdata;
  logic        record_1_ce;
  logic        record_1_we;
  logic [7:0]  record_1_addr;
  logic [63:0] record_1_wdata;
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
  logic [31:0] work_0_wdata;
  logic [31:0] work_0_rdata;
  logic        work_1_ce;
  logic        work_1_we;
  logic [7:0]  work_1_addr;
  logic [31:0] work_1_wdata;
  logic [31:0] work_1_rdata;

  xpress_encoder dut (.*);

  // Memories behind their wrappers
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

  xpress_sram_256x64 u_record_0 (
    .clk   (clk),
    .ce    (record_0_ce),
    .we    (record_0_we),
    .addr  (record_0_addr),
    .wdata (record_0_wdata),
    .rdata (record_0_rdata)
  );

  xpress_sram_256x64 u_record_1 (
    .clk   (clk),
    .ce    (record_1_ce),
    .we    (record_1_we),
    .addr  (record_1_addr),
    .wdata (record_1_wdata),
    .rdata (record_1_rdata)
  );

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

  xpress_sram_256x32 u_work_0 (
    .clk   (clk),
    .ce    (work_0_ce),
    .we    (work_0_we),
    .addr  (work_0_addr),
    .wdata (work_0_wdata),
    .rdata (work_0_rdata)
  );

  xpress_sram_256x32 u_work_1 (
    .clk   (clk),
    .ce    (work_1_ce),
    .we    (work_1_we),
    .addr  (work_1_addr),
    .wdata (work_1_wdata),
    .rdata (work_1_rdata)
  );

  // Vectors
  logic [63:0]  page_words [MAX_CASES * 512];
  logic [63:0]  record_words [MAX_CASES * 512];
  logic [31:0]  code_words [MAX_CASES * 512];
  logic [31:0]  table_words [MAX_CASES * 64];
  logic [127:0] coded_beats [MAX_CASES * 256];
  logic [63:0]  meta_words [MAX_CASES];
  logic [31:0]  case_total [1];

  int errors;
  int case_errors;
  int cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // Copy B words written in the current case
  bit          copy_b_written [512];
  logic [63:0] copy_b_image [512];

  // Fill the memories as the match stage, histogram and builder leave them
  task automatic preload(input int c);
    for (int w = 0; w < 512; w++) begin
      copy_b_written[w] = 1'b0;
      copy_b_image[w] = 'x;
      if (w % 2 == 0)
        u_page_a0.u_macro.mem[w / 2] = page_words[c * 512 + w];
      else
        u_page_a1.u_macro.mem[w / 2] = page_words[c * 512 + w];
      u_page_b0.u_macro.mem[w % 256] = 64'ha5a5_a5a5_a5a5_a5a5;
      u_page_b1.u_macro.mem[w % 256] = 64'h5a5a_5a5a_5a5a_5a5a;
      if (w < 256)
        u_record_0.u_macro.mem[w] = record_words[c * 512 + w];
      else
        u_record_1.u_macro.mem[w - 256] = record_words[c * 512 + w];
      if (w < 256)
        u_count_0.u_macro.mem[w] = code_words[c * 512 + w];
      else
        u_count_1.u_macro.mem[w - 256] = code_words[c * 512 + w];
    end
    for (int a = 0; a < 256; a++) begin
      u_work_0.u_macro.mem[a] = 32'hdead_0000 | a;
      u_work_1.u_macro.mem[a] = 32'hbeef_0000 | a;
    end
    for (int a = 0; a < 32; a++) begin
      u_work_0.u_macro.mem[a] = table_words[c * 64 + a];
      u_work_1.u_macro.mem[a] = table_words[c * 64 + 32 + a];
    end
  endtask

  // Output monitor
  int  monitor_case;
  int  monitor_beat;
  bit  monitor_drained;

  always @(posedge clk) begin
    if (rst_n && emit_done && !monitor_drained) begin
      $display("case %0d: emit_done before drain", monitor_case);
      case_errors++;
    end
    if (rst_n && out_valid && out_ready) begin
      int size;
      int beats;
      logic [15:0] keep;
      logic [127:0] expected;
      size = int'(meta_words[monitor_case][15:0]);
      beats = (size + 15) / 16;
      keep = (monitor_beat == beats - 1 && size % 16 != 0) ? 16'((17'd1 << (size % 16)) - 1) : 16'hffff;
      expected = coded_beats[monitor_case * 256 + monitor_beat];
      if (monitor_beat >= beats) begin
        $display("case %0d: beat %0d beyond the page", monitor_case, monitor_beat);
        case_errors++;
      end
      if (out_user !== {meta_words[monitor_case][16], 2'b00, 13'(size)}) begin
        $display("case %0d beat %0d: out_user %h", monitor_case, monitor_beat, out_user);
        case_errors++;
      end
      if (out_keep !== keep || out_last !== (monitor_beat == beats - 1) || emit_done !== out_last) begin
        $display("case %0d beat %0d: out_keep %h out_last %b emit_done %b", monitor_case, monitor_beat, out_keep,
                 out_last, emit_done);
        case_errors++;
      end
      for (int i = 0; i < 16; i++) begin
        if (keep[i] && out_data[8 * i +: 8] !== expected[8 * i +: 8]) begin
          if (case_errors < 8)
            $display("case %0d: byte %0d is %h, expected %h", monitor_case, 16 * monitor_beat + i,
                     out_data[8 * i +: 8], expected[8 * i +: 8]);
          case_errors++;
        end
      end
      monitor_beat++;
    end
  end

  // Check every copy B word when the drain reads it
  // A reserved 16-bit word can be filled long after the bytes that follow it, so a word read before all of its
  // bytes are final would go out wrong. The check compares the word as last written in this case with the
  // model's page, which also catches a read whose data the drain drops.
  task automatic check_copy_b(input int bank, input logic ce, input logic we, input logic [7:0] addr,
                              input logic [63:0] wdata);
    int w;
    int size;
    logic [127:0] line;
    w = 2 * int'(addr) + bank;
    if (ce !== 1'b1)
      return;
    if (we === 1'b1) begin
      copy_b_written[w] = 1'b1;
      copy_b_image[w] = wdata;
      return;
    end
    size = int'(meta_words[monitor_case][15:0]);
    line = coded_beats[monitor_case * 256 + w / 2];
    if (!copy_b_written[w]) begin
      $display("case %0d: copy B word %0d read before it was written", monitor_case, w);
      case_errors++;
      return;
    end
    for (int i = 0; i < 8; i++) begin
      if (8 * w + i < size && copy_b_image[w][8 * i +: 8] !== line[64 * (w % 2) + 8 * i +: 8]) begin
        if (case_errors < 8)
          $display("case %0d: copy B word %0d read while byte %0d is %h, expected %h", monitor_case, w, 8 * w + i,
                   copy_b_image[w][8 * i +: 8], line[64 * (w % 2) + 8 * i +: 8]);
        case_errors++;
      end
    end
  endtask

  always @(posedge clk) begin
    if (rst_n) begin
      check_copy_b(0, page_b0_ce, page_b0_we, page_b0_addr, page_b0_wdata);
      check_copy_b(1, page_b1_ce, page_b1_we, page_b1_addr, page_b1_wdata);
    end
  end

  // Run one case: start the encoder, drive out_ready, then check copy B
  task automatic run_case(input int c, input bit stalls);
    int size;
    int beats;
    int start_cycle;
    int drain_cycle;
    int tokens;
    int budget;
    bit is_raw;

    size   = int'(meta_words[c][15:0]);
    is_raw = meta_words[c][16];
    tokens = int'(meta_words[c][63:48]);
    beats  = (size + 15) / 16;
    case_errors = 0;
    monitor_case = c;
    monitor_beat = 0;
    monitor_drained = 1'b0;
    preload(c);

    // Start
    @(negedge clk);
    raw          = is_raw;
    coded_size   = 13'(size);
    record_count = meta_words[c][42:32];
    emit_start   = 1'b1;
    @(negedge clk);
    emit_start  = 1'b0;
    start_cycle = cycle;
    drain_cycle = 0;

    // Take beats until the last one
    while (monitor_beat < beats && cycle - start_cycle < TIMEOUT) begin
      out_ready = stalls ? ($urandom_range(0, 3) != 0) : 1'b1;
      @(posedge clk);
      if (drain && !monitor_drained) begin
        monitor_drained = 1'b1;
        drain_cycle = cycle;
      end
      @(negedge clk);
    end
    out_ready = 1'b0;
    if (monitor_beat < beats) begin
      $display("case %0d: timeout after %0d of %0d beats", c, monitor_beat, beats);
      case_errors++;
    end

    // Compare the coded page left in copy B
    if (!is_raw) begin
      budget = 32 + tokens + 8;
      if (!stalls && drain_cycle - start_cycle > budget) begin
        $display("case %0d: coded page complete after %0d cycles, budget %0d", c, drain_cycle - start_cycle, budget);
        case_errors++;
      end
      for (int w = 0; w < (size + 7) / 8; w++) begin
        logic [63:0] image;
        logic [127:0] line;
        line = coded_beats[c * 256 + w / 2];
        image = (w % 2 == 0) ? u_page_b0.u_macro.mem[w / 2] : u_page_b1.u_macro.mem[w / 2];
        for (int i = 0; i < 8; i++) begin
          if (8 * w + i < size && image[8 * i +: 8] !== line[64 * (w % 2) + 8 * i +: 8]) begin
            if (case_errors < 8)
              $display("case %0d: copy B byte %0d is %h, expected %h", c, 8 * w + i, image[8 * i +: 8],
                       line[64 * (w % 2) + 8 * i +: 8]);
            case_errors++;
          end
        end
      end
    end
    $display("case %0d %0s: %0d bytes %0s, %0d tokens, %0d records, complete after %0d cycles, %0s", c,
             stalls ? "with stalls" : "at full rate", size, is_raw ? "raw" : "coded", tokens,
             int'(meta_words[c][42:32]), drain_cycle - start_cycle, case_errors == 0 ? "ok" : "MISMATCH");
    errors += case_errors;
    repeat (5) @(negedge clk);
  endtask

  initial begin
    string dir;
    int total;
    int seed;

    if (!$value$plusargs("VECTORS=%s", dir)) begin
      $display("no +VECTORS folder");
      $display("ENCODER FAIL");
      $finish;
    end
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    $readmemh({dir, "/encoder_count.hex"}, case_total);
    $readmemh({dir, "/encoder_page.hex"}, page_words);
    $readmemh({dir, "/encoder_records.hex"}, record_words);
    $readmemh({dir, "/encoder_codes.hex"}, code_words);
    $readmemh({dir, "/encoder_table.hex"}, table_words);
    $readmemh({dir, "/encoder_coded.hex"}, coded_beats);
    $readmemh({dir, "/encoder_meta.hex"}, meta_words);
    total = int'(case_total[0]);
    $display("encoder: %0d cases from %s", total, dir);

    // Reset
    errors = 0;
    emit_start = 1'b0;
    out_ready = 1'b0;
    raw = 1'b0;
    coded_size = '0;
    record_count = '0;
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // Each case at full rate, then again under back-pressure
    for (int pass = 0; pass < 2; pass++) begin
      for (int c = 0; c < total; c++) begin
        run_case(c, pass == 1);
      end
    end

    if (errors == 0)
      $display("ENCODER PASS");
    else
      $display("ENCODER FAIL: %0d errors", errors);
    $finish;
  end

endmodule
