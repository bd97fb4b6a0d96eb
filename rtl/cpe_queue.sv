// ============================================================================
// cpe_queue.sv : small first-in first-out queue
// ============================================================================

module cpe_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     push,
  input  logic [WIDTH-1:0]         push_data,
  input  logic                     pop,
  output logic [WIDTH-1:0]         head_data,
  output logic [$clog2(DEPTH):0]   count
);

  localparam int INDEX_BITS = $clog2(DEPTH);

  logic [DEPTH-1:0][WIDTH-1:0] entries;
  logic [INDEX_BITS-1:0]       head;
  logic [INDEX_BITS-1:0]       tail;

  // Pointers
  always_ff @(posedge clk) begin
    if (reset) begin
      head  <= '0;
      tail  <= '0;
      count <= '0;
    end else begin
      if (push) begin
        tail <= tail + 1'b1;
      end
      if (pop) begin
        head <= head + 1'b1;
      end
      count <= count + (INDEX_BITS + 1)'(push) - (INDEX_BITS + 1)'(pop);
    end
  end

  // Storage
  always_ff @(posedge clk) begin
    if (push) begin
      entries[tail] <= push_data;
    end
  end

  assign head_data = entries[head];

endmodule
