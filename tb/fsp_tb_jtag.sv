// JTAG driver of the fsp testbench
module fsp_tb_jtag (
  input  logic tck,
  output logic tms,
  output logic tdi,
  input  logic tdo
);
  import fsp_tb_pkg::*;

  initial begin
    tms = 1;
    tdi = 0;
  end

  // TMS and TDI change on the falling edge, TDO is read at the rising edge.
  task automatic step(input bit mode, input bit data_in, output bit data_out);
    @(negedge tck);
    tms = mode;
    tdi = data_in;
    @(posedge tck);
    data_out = tdo;
  endtask

  task automatic move(input bit mode);
    bit unused;
    step(mode, 0, unused);
  endtask

  // five ones reach Test-Logic-Reset from any state, then Run-Test/Idle
  task automatic reset_by_tms();
    repeat (5) move(1);
    move(0);
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) move(0);
  endtask

  // From Run-Test/Idle back to Run-Test/Idle, shifting from bit 0.
  task automatic shift(input logic [63:0] data_in, input int length, output logic [63:0] data_out);
    bit out_bit;
    data_out = '0;
    for (int i = 0; i < length; i++) begin
      step(i == length - 1, data_in[i], out_bit);
      data_out[i] = out_bit;
    end
    move(1);
    move(0);
  endtask

  // As shift, with a stop in Pause after the first pause_at bits and another
  // after the last bit, leaving through Exit2 to Update.
  task automatic shift_paused(input logic [63:0] data_in, input int length, input int pause_at,
                              output logic [63:0] data_out);
    bit out_bit;
    data_out = '0;
    for (int i = 0; i < length; i++) begin
      step(i == pause_at - 1 || i == length - 1, data_in[i], out_bit);
      data_out[i] = out_bit;
      if (i == pause_at - 1 && i != length - 1) begin
        move(0);
        move(0);
        move(1);
        move(0);
      end
    end
    move(0);
    move(1);
    move(1);
    move(0);
  endtask

  task automatic scan_ir(input logic [3:0] code, output logic [3:0] captured);
    logic [63:0] out_bits;
    move(1);
    move(1);
    move(0);
    move(0);
    shift(64'(code), 4, out_bits);
    captured = out_bits[3:0];
  endtask

  task automatic scan_dr(input logic [63:0] data_in, input int length, output logic [63:0] data_out);
    move(1);
    move(0);
    move(0);
    shift(data_in, length, data_out);
  endtask

  task automatic scan_ir_paused(input logic [3:0] code, input int pause_at, output logic [3:0] captured);
    logic [63:0] out_bits;
    move(1);
    move(1);
    move(0);
    move(0);
    shift_paused(64'(code), 4, pause_at, out_bits);
    captured = out_bits[3:0];
  endtask

  task automatic scan_dr_paused(input logic [63:0] data_in, input int length, input int pause_at,
                                output logic [63:0] data_out);
    move(1);
    move(0);
    move(0);
    shift_paused(data_in, length, pause_at, data_out);
  endtask

  // Capture-DR straight to Exit1 and Update, shifting nothing
  task automatic capture_update_dr();
    move(1);
    move(0);
    move(1);
    move(1);
    move(0);
  endtask

endmodule
