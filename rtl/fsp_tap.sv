// IEEE 1149.1 test access port with IDCODE, BYPASS and the BIST data register.
// The controller and the shift stages run on the rising edge of tck, while
// the instruction, the BIST start bit and tdo change on the falling edge as
// the standard has them. Start crosses to the core clock as a level, and done
// comes back through a synchronizer so that the fail bits, which are stable
// once done is high, are captured only then. A core reset clears the fail
// bits, so the TAP takes that reset through its own synchronizer on tck,
// which masks done at once.
module fsp_tap #(
  parameter int MACROS = 12
) (
  input  logic              tck,
  input  logic              tms,
  input  logic              tdi,
  output logic              tdo,
  input  logic              trst_n,
  input  logic              core_clk,
  input  logic              core_rst,
  input  logic              core_rst_n,
  input  logic              test_mode,
  output logic              bist_start,
  input  logic              bist_done,
  input  logic [MACROS-1:0] bist_fail
);

  localparam int BIST_BITS = 2 + MACROS;
  localparam logic [31:0] IDCODE_VALUE = 32'h1F5A0001;
  localparam logic [3:0] INSTRUCTION_IDCODE = 4'b0001;
  localparam logic [3:0] INSTRUCTION_BIST = 4'b1000;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  tap_state_t           state;
  tap_state_t           next_state;
  logic [3:0]           instruction;
  logic [3:0]           instruction_shift;
  logic                 bypass_shift;
  logic [31:0]          idcode_shift;
  logic [BIST_BITS-1:0] bist_shift;
  logic                 start;
  logic                 done_sync;
  logic                 done_qualified;
  logic                 core_rst_tck;
  logic                 tap_reset;
  logic                 select_idcode;
  logic                 select_bist;
  logic                 data_out;

  // controller
  always_comb begin
    if (tms) begin
      case (state)
        TEST_LOGIC_RESET: next_state = TEST_LOGIC_RESET;
        RUN_TEST_IDLE:    next_state = SELECT_DR;
        SELECT_DR:        next_state = SELECT_IR;
        CAPTURE_DR:       next_state = EXIT1_DR;
        SHIFT_DR:         next_state = EXIT1_DR;
        EXIT1_DR:         next_state = UPDATE_DR;
        PAUSE_DR:         next_state = EXIT2_DR;
        EXIT2_DR:         next_state = UPDATE_DR;
        UPDATE_DR:        next_state = SELECT_DR;
        SELECT_IR:        next_state = TEST_LOGIC_RESET;
        CAPTURE_IR:       next_state = EXIT1_IR;
        SHIFT_IR:         next_state = EXIT1_IR;
        EXIT1_IR:         next_state = UPDATE_IR;
        PAUSE_IR:         next_state = EXIT2_IR;
        EXIT2_IR:         next_state = UPDATE_IR;
        UPDATE_IR:        next_state = SELECT_DR;
      endcase
    end else begin
      case (state)
        TEST_LOGIC_RESET: next_state = RUN_TEST_IDLE;
        RUN_TEST_IDLE:    next_state = RUN_TEST_IDLE;
        SELECT_DR:        next_state = CAPTURE_DR;
        CAPTURE_DR:       next_state = SHIFT_DR;
        SHIFT_DR:         next_state = SHIFT_DR;
        EXIT1_DR:         next_state = PAUSE_DR;
        PAUSE_DR:         next_state = PAUSE_DR;
        EXIT2_DR:         next_state = SHIFT_DR;
        UPDATE_DR:        next_state = RUN_TEST_IDLE;
        SELECT_IR:        next_state = CAPTURE_IR;
        CAPTURE_IR:       next_state = SHIFT_IR;
        SHIFT_IR:         next_state = SHIFT_IR;
        EXIT1_IR:         next_state = PAUSE_IR;
        PAUSE_IR:         next_state = PAUSE_IR;
        EXIT2_IR:         next_state = SHIFT_IR;
        UPDATE_IR:        next_state = RUN_TEST_IDLE;
      endcase
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= next_state;
    end
  end

  assign tap_reset = state == TEST_LOGIC_RESET;

  // instruction register
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction_shift <= '0;
    end else if (state == CAPTURE_IR) begin
      instruction_shift <= 4'b0001;
    end else if (state == SHIFT_IR) begin
      instruction_shift <= {tdi, instruction_shift[3:1]};
    end
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= INSTRUCTION_IDCODE;
    end else if (tap_reset) begin
      instruction <= INSTRUCTION_IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= instruction_shift;
    end
  end

  // Codes other than IDCODE and BIST select the bypass bit.
  assign select_idcode = instruction == INSTRUCTION_IDCODE;
  assign select_bist = instruction == INSTRUCTION_BIST;

  // data registers
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      bypass_shift <= 1'b0;
      idcode_shift <= '0;
      bist_shift <= '0;
    end else if (state == CAPTURE_DR) begin
      bypass_shift <= 1'b0;
      idcode_shift <= IDCODE_VALUE;
      bist_shift <= {bist_fail & {MACROS{done_qualified}}, done_qualified, start};
    end else if (state == SHIFT_DR) begin
      bypass_shift <= tdi;
      idcode_shift <= {tdi, idcode_shift[31:1]};
      bist_shift <= {tdi, bist_shift[BIST_BITS-1:1]};
    end
  end

  // BIST start, a tck level that only an update or a TAP reset changes
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      start <= 1'b0;
    end else if (tap_reset) begin
      start <= 1'b0;
    end else if (state == UPDATE_DR && select_bist) begin
      start <= bist_shift[0];
    end
  end

  // test data out
  always_comb begin
    if (state == SHIFT_IR) begin
      data_out = instruction_shift[0];
    end else if (select_idcode) begin
      data_out = idcode_shift[0];
    end else if (select_bist) begin
      data_out = bist_shift[0];
    end else begin
      data_out = bypass_shift;
    end
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR || state == SHIFT_DR) begin
      tdo <= data_out;
    end
  end

  // clock-domain crossings
  fsp_sync u_start_sync (
    .clk (core_clk),
    .rst (core_rst),
    .d   (start),
    .q   (bist_start)
  );

  fsp_sync u_done_sync (
    .clk (tck),
    .rst (tap_reset || core_rst_tck),
    .d   (bist_done),
    .q   (done_sync)
  );

  // core reset on tck
  fsp_reset_sync u_core_reset_sync (
    .clk       (tck),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .rst       (core_rst_tck)
  );

  assign done_qualified = done_sync && !core_rst_tck;

endmodule
