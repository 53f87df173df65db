// Request side of a four-phase word crossing. After its own reset it waits until the
// acknowledge synchronizer has settled and the acknowledge is low, so a transfer that the
// reset cut off can never be taken for a new one.
module fsp_handshake_request (
  input  logic clk,
  input  logic rst,
  input  logic send,
  output logic start,
  output logic finish,
  output logic req,
  input  logic ack
);

  logic       ack_sync;
  logic       drain;
  logic [1:0] settle;

  fsp_sync #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk (clk),
    .rst (rst),
    .d   (ack),
    .q   (ack_sync)
  );

  assign start = send && !req && !drain;
  assign finish = req && ack_sync;

  // The synchronizer reads low for two cycles after reset whatever the acknowledge is.
  always_ff @(posedge clk) begin
    if (rst) begin
      settle <= 2'd2;
    end else if (settle != 2'd0) begin
      settle <= settle - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      req <= 1'b0;
      drain <= 1'b1;
    end else if (start) begin
      req <= 1'b1;
    end else if (finish) begin
      req <= 1'b0;
      drain <= 1'b1;
    end else if (drain && (settle == 2'd0) && !ack_sync) begin
      drain <= 1'b0;
    end
  end

endmodule
