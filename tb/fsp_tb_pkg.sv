// Constants and word helpers of the fsp testbench
package fsp_tb_pkg;
  import fsp_pkg::LANES;

  // register offsets
  localparam logic [11:0] REG_ID               = 12'h000;
  localparam logic [11:0] REG_STATUS           = 12'h004;
  localparam logic [11:0] REG_CLASS_ID_LO      = 12'h010;
  localparam logic [11:0] REG_CLASS_ID_HI      = 12'h014;
  localparam logic [11:0] REG_CLASS_ENABLE     = 12'h018;
  localparam logic [11:0] REG_TOLERANCE        = 12'h01C;
  localparam logic [11:0] REG_FRAME_SIZE       = 12'h020;
  localparam logic [11:0] REG_OVERFLOW_FRAMES  = 12'h030;
  localparam logic [11:0] REG_TRUNCATED_FRAMES = 12'h034;
  localparam logic [11:0] REG_DROPPED_FRAMES   = 12'h038;
  localparam logic [11:0] REG_DROPPED_BEATS    = 12'h03C;

  // reset values and writable bits
  localparam logic [31:0] ID_VALUE           = {24'h465350, 4'(LANES), 4'h1};
  localparam logic [31:0] TOLERANCE_RESET    = 32'h0000_0010;
  localparam logic [31:0] FRAME_SIZE_RESET   = 32'h03FF_007F;
  localparam logic [31:0] CLASS_ENABLE_MASK  = 32'h0000_00FF;
  localparam logic [31:0] TOLERANCE_MASK     = 32'h0000_0FFF;
  localparam logic [31:0] FRAME_SIZE_MASK    = 32'h03FF_007F;

  // JTAG
  localparam logic [31:0] IDCODE_VALUE = 32'h1F5A_0001;
  localparam logic [3:0]  IR_IDCODE    = 4'b0001;
  localparam logic [3:0]  IR_BIST      = 4'b1000;
  localparam logic [3:0]  IR_BYPASS    = 4'b1111;
  localparam logic [3:0]  IR_CAPTURE   = 4'b0001;
  localparam int          BIST_BITS    = 2 + 3 * LANES;

  // minimum reset lengths in cycles of each domain's clock
  localparam int CORE_RESET_CYCLES = 8;
  localparam int APB_RESET_CYCLES  = 4;
  localparam int TAP_RESET_CYCLES  = 1;

  localparam int CAMERAS = 12;

  // stream word types
  localparam logic [1:0] WORD_VERTEX  = 2'b00;
  localparam logic [1:0] WORD_HEADER  = 2'b01;
  localparam logic [1:0] WORD_TRAILER = 2'b10;

  bit    failed;
  string phase = "start";

  // The first failure ends the run, so later lines never hide it.
  function automatic void fail(string message);
    if (!failed) begin
      $display("BENCH FAIL: %s (at %0.1f ns, %s)", message, $realtime, phase);
    end
    failed = 1;
    $finish;
  endfunction

  function automatic logic [63:0] header_word(bit hole, bit has_parent, int id, int parent, int count,
                                              int camera, int frame);
    logic [63:0] word;
    word = '0;
    word[63:62] = WORD_HEADER;
    word[61]    = hole;
    word[60]    = has_parent;
    word[59:54] = 6'(id);
    word[53:48] = 6'(parent);
    word[47:36] = 12'(count);
    word[35:32] = 4'(camera);
    word[31:16] = 16'(frame);
    return word;
  endfunction

  function automatic logic [63:0] trailer_word(bit overflow, bit truncated, int count, int camera, int frame);
    logic [63:0] word;
    word = '0;
    word[63:62] = WORD_TRAILER;
    word[61]    = overflow;
    word[60]    = truncated;
    word[59:53] = 7'(count);
    word[35:32] = 4'(camera);
    word[31:16] = 16'(frame);
    return word;
  endfunction

  function automatic logic [63:0] vertex_word(int x, int y);
    logic [63:0] word;
    word = '0;
    word[23:12] = 12'(y);
    word[11:0]  = 12'(x);
    return word;
  endfunction

  // Frame number and camera sit at the same bits of headers and trailers.
  function automatic logic [63:0] with_frame(logic [63:0] word, int camera, int frame);
    logic [63:0] result;
    result = word;
    if (word[63:62] == WORD_HEADER || word[63:62] == WORD_TRAILER) begin
      result[35:32] = 4'(camera);
      result[31:16] = 16'(frame);
    end
    return result;
  endfunction

  function automatic string word_text(logic [64:0] word);
    string text;
    case (word[63:62])
      WORD_VERTEX:  text = $sformatf("vertex (%0d, %0d)", word[11:0], word[23:12]);
      WORD_HEADER:  text = $sformatf("header id %0d hole %0d parent %0d/%0d count %0d camera %0d frame %0d",
                                     word[59:54], word[61], word[60], word[53:48], word[47:36], word[35:32],
                                     word[31:16]);
      WORD_TRAILER: text = $sformatf("trailer overflow %0d truncated %0d count %0d camera %0d frame %0d",
                                     word[61], word[60], word[59:53], word[35:32], word[31:16]);
      default:      text = "word of type 11";
    endcase
    if (word[64]) begin
      text = {text, " with tlast"};
    end
    return text;
  endfunction

endpackage
