// Reset synchronizer with asynchronous assertion and release after two clock edges
module fsp_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_stage <= 1'b1;
      second_stage <= 1'b1;
    end else begin
      first_stage <= 1'b0;
      second_stage <= first_stage;
    end
  end

  // In test mode the reset pin drives the domain directly, because these two
  // flops stay out of the scan chains and patterns must control the reset.
  assign rst = test_mode ? ~rst_n : second_stage;

endmodule
