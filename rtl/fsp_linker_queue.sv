// Write queue of the linker, two pushes and one pop a cycle
module fsp_linker_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       flush,
  input  logic [1:0]                 push_count,
  input  logic [WIDTH-1:0]           push_first,
  input  logic [WIDTH-1:0]           push_second,
  input  logic                       pop,
  output logic                       head_valid,
  output logic [WIDTH-1:0]           head,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [WIDTH-1:0]        entry [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic                    take;

  assign head_valid = count != '0;
  assign head = entry[read_pointer];
  assign take = pop && head_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < DEPTH; i++) begin
        entry[i] <= '0;
      end
    end else begin
      if (push_count != 2'd0) begin
        entry[write_pointer] <= push_first;
      end
      if (push_count == 2'd2) begin
        entry[write_pointer + 1'b1] <= push_second;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      write_pointer <= write_pointer + POINTER_BITS'(push_count);
      read_pointer <= read_pointer + POINTER_BITS'(take);
      count <= count + COUNT_BITS'(push_count) - COUNT_BITS'(take);
    end
  end

endmodule
