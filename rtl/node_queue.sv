module node_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 2
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  // Entries shift toward slot 0 on a pop, so the head comes straight from a register.
  // The slots are a packed vector, so that synthesis maps them to named flops and does
  // not infer a memory whose words it widens and renumbers.
  logic [DEPTH-1:0][WIDTH-1:0] slots;
  logic [COUNT_BITS-1:0] count;

  // pushes are spaced so that the queue never overflows
  always_ff @(posedge clk) begin
    if (rst)
      count <= '0;
    else if (push && !pop)
      count <= count + 1'b1;
    else if (pop && !push)
      count <= count - 1'b1;
  end

  for (genvar slot = 0; slot < DEPTH; slot++) begin : storage
    logic load_pushed;

    assign load_pushed = push && (pop ? count == COUNT_BITS'(slot + 1) : count == COUNT_BITS'(slot));

    if (slot + 1 < DEPTH) begin : inner
      always_ff @(posedge clk) begin
        if (load_pushed)
          slots[slot] <= push_data;
        else if (pop)
          slots[slot] <= slots[slot + 1];
      end
    end else begin : last
      always_ff @(posedge clk) begin
        if (load_pushed)
          slots[slot] <= push_data;
      end
    end
  end

  assign head = slots[0];

endmodule
