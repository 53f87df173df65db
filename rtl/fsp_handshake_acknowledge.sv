// Acknowledge side of a four-phase word crossing: load marks the cycle to take the word
module fsp_handshake_acknowledge (
  input  logic clk,
  input  logic rst,
  input  logic req,
  output logic ack,
  output logic load
);

  logic req_sync;

  fsp_sync #(
    .WIDTH (1)
  ) u_req_sync (
    .clk (clk),
    .rst (rst),
    .d   (req),
    .q   (req_sync)
  );

  assign load = req_sync && !ack;

  always_ff @(posedge clk) begin
    if (rst) begin
      ack <= 1'b0;
    end else begin
      ack <= req_sync;
    end
  end

endmodule
