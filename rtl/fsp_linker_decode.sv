// Offset of a binding vertex of a merge window, from its line and two low bits
module fsp_linker_decode
  import fsp_pkg::*;
(
  input  logic [3:0]             rows,
  input  logic [OFFSET_BITS-1:0] offset,
  input  logic [3:0]             row,
  input  logic [1:0]             residue,
  output logic [OFFSET_BITS:0]   decoded
);

  // The vertex lies within one column of offset * row / rows, and any
  // quotient within one column of that finds it. We take row / rows from a
  // table in 64ths, rounded, which keeps the quotient within half a column
  // for every offset, so no divider is needed.
  localparam int RATIO_BITS = 6;

  function automatic logic [255:0][RATIO_BITS-1:0] ratio_table();
    logic [255:0][RATIO_BITS-1:0] ratios;
    for (int m = 0; m < 16; m++) begin
      for (int j = 0; j < 16; j++) begin
        if (m >= 2 && j < m) begin
          ratios[m * 16 + j] = RATIO_BITS'((128 * j + m) / (2 * m));
        end else begin
          ratios[m * 16 + j] = '0;
        end
      end
    end
    return ratios;
  endfunction

  localparam logic [255:0][RATIO_BITS-1:0] RATIOS = ratio_table();

  logic [RATIO_BITS-1:0]       ratio;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [13:0]          product;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [OFFSET_BITS:0] base;
  logic [1:0]                  distance;

  assign ratio = RATIOS[{rows, row}];
  assign product = signed'(offset) * signed'({1'b0, ratio});

  // f = floor(offset * row / rows) - 1, and the offset is the value of the
  // stored residue among f to f + 3
  assign base = product[13:6] - 8'sd1;
  assign distance = residue - base[1:0];
  assign decoded = base + {6'd0, distance};

endmodule
