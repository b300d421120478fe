// Literal latency check
module xpress_latency_check #(
  parameter int LIMIT = 11
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        enter_valid,
  input  logic [11:0] enter_position,

  input  logic        tok_valid,
  input  logic        tok_match,
  input  logic [8:0]  tok_length
);

  // A position enters in the cycle its hash is computed (positions 4094 and
  // 4095 have no hash and enter in the cycle their hash would be computed).
  // Positions enter one a cycle in order, so position q enters q cycles after
  // position 0, and a literal's latency is the cycle count since position 0
  // entered minus the position of its token.

  logic               counting;
  logic               entered_before;
  logic [11:0]        expected_position;
  logic signed [14:0] behind;
  logic [8:0]         advance;

  assign advance = tok_match ? tok_length : 9'd1;

  // Follow entries and tokens
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counting <= 1'b0;
      entered_before <= 1'b0;
      expected_position <= 12'd0;
      behind <= '0;
    end else begin
      entered_before <= enter_valid;
      if (enter_valid) begin
        expected_position <= enter_position + 12'd1;
      end
      if (enter_valid && (enter_position == 12'd0)) begin
        counting <= 1'b1;
        behind <= 15'sd1;
      end else if (counting) begin
        behind <= behind + 15'sd1 - $signed({6'd0, tok_valid ? advance : 9'd0});
      end
    end
  end

  // Check order of entry and the age of every literal
  `ifndef SYNTHESIS
  // Check only after the first reset. A random start state, as in a netlist
  // simulation, breaks these rules until the reset has reached every unit.
  bit checks_on = 1'b0;
  always @(posedge clk) if (!rst_n) checks_on <= 1'b1;

  always_ff @(posedge clk) begin
    if (rst_n && checks_on) begin
      if (enter_valid) begin
        assert ((enter_position == 12'd0) || (entered_before && (enter_position == expected_position)))
          else $error("xpress_latency_check: position %0d entered out of turn", enter_position);
      end
      if (counting && tok_valid && !tok_match) begin
        assert (behind <= $signed(15'(LIMIT)))
          else $error("xpress_latency_check: literal left %0d cycles after its position entered, limit %0d", behind, LIMIT);
      end
    end
  end
  `endif

endmodule
