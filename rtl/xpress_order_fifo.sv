// Page order FIFO
module xpress_order_fifo (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       push,
  input  logic [2:0] push_engine,
  input  logic       pop,
  output logic       head_valid,
  output logic [2:0] head_engine
);

  logic [7:0][2:0] entries;
  logic [2:0] write_pointer;
  logic [2:0] read_pointer;
  logic [3:0] count;

  // Store engine numbers
  always_ff @(posedge clk) begin
    if (push) begin
      entries[write_pointer] <= push_engine;
    end
  end

  // Move pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      write_pointer <= write_pointer + 3'(push);
      read_pointer <= read_pointer + 3'(pop);
      count <= count + 4'(push) - 4'(pop);
    end
  end

  assign head_valid = (count != 4'd0);
  assign head_engine = entries[read_pointer];

  // Check occupancy
  `ifndef SYNTHESIS
  // Check only after the first reset. A random start state, as in a netlist
  // simulation, breaks these rules until the reset has reached every unit.
  bit checks_on = 1'b0;
  always @(posedge clk) if (!rst_n) checks_on <= 1'b1;

  always_ff @(posedge clk) begin
    if (rst_n && checks_on) begin
      assert (!(push && !pop && count == 4'd8)) else $error("order FIFO pushed while full");
      assert (!(pop && count == 4'd0)) else $error("order FIFO popped while empty");
    end
  end
  `endif

endmodule
