`timescale 1ns/1ps
// Self-checking top-level testbench of fsp
module fsp_tb;
  import fsp_pkg::LANES;
  import fsp_tb_pkg::*;

  // clocks

  // The APB clock and TCK run a fraction of a percent off their nominal periods
  // and start at odd phases, so their edges drift across the core clock.
  localparam real APB_PERIOD = 5.013;
  localparam real TCK_PERIOD = 20.047;

  real  core_period = 1.25;
  logic core_clk = 0;
  logic apb_clk = 0;
  logic tck = 0;
  bit   apb_clock_running = 1;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 1.25;
    end
    forever begin
      #(core_period / 2);
      core_clk = ~core_clk;
    end
  end

  initial begin
    #1.9;
    forever begin
      apb_clk = apb_clock_running ? ~apb_clk : 1'b0;
      #(APB_PERIOD / 2);
    end
  end

  initial begin
    #7.3;
    forever begin
      tck = ~tck;
      #(TCK_PERIOD / 2);
    end
  end

  // design under test

  logic         core_rst_n = 0;
  logic         apb_rst_n = 0;
  logic         trst_n = 0;

  logic         mask_valid = 0;
  logic         mask_ready;
  logic [127:0] mask_labels = '0;
  logic [3:0]   mask_camera = '0;
  logic         mask_sof = 0;
  logic         mask_eor = 0;

  logic         poly_tvalid;
  logic         poly_tready = 1;
  logic [63:0]  poly_tdata;
  logic         poly_tlast;

  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [3:0]   apb_pstrb;
  logic [2:0]   apb_pprot;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  logic         scan_en = 0;
  logic         test_mode = 0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  logic         tms;
  logic         tdi;
  logic         tdo;

  fsp dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .apb_clk     (apb_clk),
    .apb_rst_n   (apb_rst_n),
    .mask_valid  (mask_valid),
    .mask_ready  (mask_ready),
    .mask_labels (mask_labels),
    .mask_camera (mask_camera),
    .mask_sof    (mask_sof),
    .mask_eor    (mask_eor),
    .poly_tvalid (poly_tvalid),
    .poly_tready (poly_tready),
    .poly_tdata  (poly_tdata),
    .poly_tlast  (poly_tlast),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_pstrb   (apb_pstrb),
    .apb_pprot   (apb_pprot),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .tck         (tck),
    .tms         (tms),
    .tdi         (tdi),
    .tdo         (tdo),
    .trst_n      (trst_n)
  );

  fsp_tb_apb u_apb (
    .clk     (apb_clk),
    .psel    (apb_psel),
    .penable (apb_penable),
    .pwrite  (apb_pwrite),
    .paddr   (apb_paddr),
    .pwdata  (apb_pwdata),
    .pstrb   (apb_pstrb),
    .pprot   (apb_pprot),
    .prdata  (apb_prdata),
    .pready  (apb_pready),
    .pslverr (apb_pslverr)
  );

  fsp_tb_jtag u_jtag (
    .tck (tck),
    .tms (tms),
    .tdi (tdi),
    .tdo (tdo)
  );

  // run options

  string test_name;
  string test_list [$];
  string case_list [$];
  int    seed;
  int    watchdog_us;
  string fault_text;
  int    fault_bit;
  real   min_rate_pct;
  bit    random_ready;

  function automatic void split_list(string text, ref string items [$]);
    int start;
    start = 0;
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text.getc(i) == ",") begin
        if (i > start) begin
          items.push_back(text.substr(start, i - 1));
        end
        start = i + 1;
      end
    end
  endfunction

  function automatic string case_at(int index);
    if (index >= case_list.size()) begin
      fail($sformatf("test %s needs at least %0d cases in +cases=", test_name, index + 1));
    end
    return case_list[index];
  endfunction

  // stall limits
  // One frame's simplification may keep the stream quiet, and a start-of-frame waiting for a
  // lane, for this long. A frame holds at most 2,048 vertices. At worst every split keeps the
  // vertex next to an end of its segment, so the ring walk and the segments read
  // 2,048 + 2,046 + 2,045 + ... + 1 = 2,096,129 vertices at three cycles each, with about 20 cycles
  // more for each of the 2,046 segments, 6.33 million cycles in all. Sending the frame at one
  // word in eight afterwards takes 17,000 more.
  localparam int FRAME_CYCLES = 6_500_000;

  // watchdog
  // The default outlasts a frame that takes the simplifier's worst case (FRAME_CYCLES, 8.1 ms)
  // after a run's other traffic, so that the checks below report a stall first.
  initial begin
    if (!$value$plusargs("watchdog_us=%d", watchdog_us)) begin
      watchdog_us = 10000;
    end
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: run still going after %0d us", watchdog_us));
  end

  // register model of the APB side

  logic [31:0] class_id_lo;
  logic [31:0] class_id_hi;
  logic [31:0] class_enable;
  logic [31:0] tolerance;
  logic [31:0] frame_size;
  int          core_frame_rows;
  int          writes_since_apb_reset;
  int          writes_since_core_reset;

  function automatic void reset_register_model();
    class_id_lo  = '0;
    class_id_hi  = '0;
    class_enable = '0;
    tolerance    = TOLERANCE_RESET;
    frame_size   = FRAME_SIZE_RESET;
  endfunction

  function automatic bit register_writable(logic [11:0] address, output logic [31:0] mask);
    mask = '0;
    case ({address[11:2], 2'b00})
      REG_CLASS_ID_LO:  mask = '1;
      REG_CLASS_ID_HI:  mask = '1;
      REG_CLASS_ENABLE: mask = CLASS_ENABLE_MASK;
      REG_TOLERANCE:    mask = TOLERANCE_MASK;
      REG_FRAME_SIZE:   mask = FRAME_SIZE_MASK;
      default:          return 0;
    endcase
    return 1;
  endfunction

  function automatic bit register_readable(logic [11:0] address);
    case ({address[11:2], 2'b00})
      REG_ID, REG_STATUS, REG_CLASS_ID_LO, REG_CLASS_ID_HI, REG_CLASS_ENABLE, REG_TOLERANCE, REG_FRAME_SIZE,
      REG_OVERFLOW_FRAMES, REG_TRUNCATED_FRAMES, REG_DROPPED_FRAMES, REG_DROPPED_BEATS: return 1;
      default: return 0;
    endcase
  endfunction

  function automatic logic [31:0] model_value(logic [11:0] address);
    case ({address[11:2], 2'b00})
      REG_ID:           return ID_VALUE;
      REG_CLASS_ID_LO:  return class_id_lo;
      REG_CLASS_ID_HI:  return class_id_hi;
      REG_CLASS_ENABLE: return class_enable;
      REG_TOLERANCE:    return tolerance;
      REG_FRAME_SIZE:   return frame_size;
      default:          return '0;
    endcase
  endfunction

  function automatic void model_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
    logic [31:0] mask;
    logic [31:0] byte_mask;
    logic [31:0] value;
    if (!register_writable(address, mask)) begin
      return;
    end
    byte_mask = {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
    value = (model_value(address) & ~byte_mask) | (data & byte_mask & mask);
    case ({address[11:2], 2'b00})
      REG_CLASS_ID_LO:  class_id_lo = value;
      REG_CLASS_ID_HI:  class_id_hi = value;
      REG_CLASS_ENABLE: class_enable = value;
      REG_TOLERANCE:    tolerance = value;
      REG_FRAME_SIZE:   frame_size = value;
      default:          ;
    endcase
  endfunction

  // APB access

  task automatic apb_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF,
                           bit any_wait = 0);
    logic [31:0] unused;
    bit          error;
    logic [31:0] mask;
    bit          writable;
    writable = register_writable(address, mask);
    u_apb.access(1, address, data, strobe, unused, error, any_wait);
    if (error == writable) begin
      fail($sformatf("APB write of 0x%03h answered pslverr %0d", address, error));
    end
    model_write(address, data, strobe);
    if (writable) begin
      writes_since_apb_reset++;
      writes_since_core_reset++;
    end
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] data, input bit any_wait = 0);
    bit error;
    u_apb.access(0, address, 32'h0, 4'h0, data, error, any_wait);
    if (error == register_readable(address)) begin
      fail($sformatf("APB read of 0x%03h answered pslverr %0d", address, error));
    end
    if (error && data != 0) begin
      fail($sformatf("APB read of unmapped 0x%03h returned 0x%08h, not 0", address, data));
    end
  endtask

  task automatic apb_expect(logic [11:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    apb_read(address, data);
    if (data != expected) begin
      fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h", what, address, data, expected));
    end
  endtask

  // The core holds the current configuration once STATUS bit 0 reads 1.
  task automatic wait_configured(string what);
    logic [31:0] status;
    int          polls;
    polls = 0;
    forever begin
      apb_read(REG_STATUS, status);
      if (status[0]) begin
        break;
      end
      polls++;
      if (polls > 2000) begin
        fail($sformatf("%s: STATUS bit 0 never rose", what));
      end
    end
    core_frame_rows = int'(frame_size[25:16]) + 1;
  endtask

  // STATUS is a copy that may lag by a few microseconds.
  task automatic wait_status_idle(string what);
    logic [31:0] status;
    for (int poll = 0; poll < 200; poll++) begin
      apb_read(REG_STATUS, status);
      if (status == 32'h1) begin
        return;
      end
      #50;
    end
    fail($sformatf("%s: STATUS reads 0x%08h, not configured and idle", what, status));
  endtask

  // expected frames

  localparam int FRAME_CAPACITY = 16384;

  typedef enum int {
    CHECK_NONE,
    CHECK_FRAMES,
    CHECK_DISCARD
  } check_mode_t;

  check_mode_t check_mode = CHECK_NONE;
  logic [64:0] word_store [$];
  int          frame_total;
  int          next_frame;
  int          frame_camera [FRAME_CAPACITY];
  int          frame_number [FRAME_CAPACITY];
  int          frame_first [FRAME_CAPACITY];
  bit          frame_started [FRAME_CAPACITY];
  bit          frame_complete [FRAME_CAPACITY];
  bit          frame_model_truncated [FRAME_CAPACITY];
  int          frame_by_key [int];
  bit          in_frame;
  int          word_index;
  bit          frame_use_model;
  longint      stream_words;

  function automatic int frame_key(int camera, int frame);
    return camera * 65536 + (frame & 32'hFFFF);
  endfunction

  function automatic void clear_frames();
    word_store.delete();
    frame_by_key.delete();
    frame_total = 0;
    next_frame = 0;
    in_frame = 0;
  endfunction

  // Takes the words of one frame from the word store's end.
  function automatic void add_frame(int first, int camera, int frame);
    int f;
    f = frame_total;
    if (f >= FRAME_CAPACITY) begin
      fail("too many expected frames in one run");
    end
    frame_camera[f]          = camera;
    frame_number[f]          = frame & 32'hFFFF;
    frame_first[f]           = first;
    frame_started[f]         = 0;
    frame_complete[f]        = 0;
    frame_model_truncated[f] = word_store[word_store.size() - 1][63:62] == WORD_TRAILER
                               && word_store[word_store.size() - 1][60];
    if (frame_by_key.exists(frame_key(camera, frame))) begin
      fail($sformatf("two expected frames of camera %0d numbered %0d", camera, frame & 32'hFFFF));
    end
    frame_by_key[frame_key(camera, frame)] = f;
    frame_total++;
  endfunction

  // mask port bookkeeping

  bit     camera_open [CAMERAS];
  bit     camera_dropping [CAMERAS];
  int     camera_rows_left [CAMERAS];
  int     camera_frame [CAMERAS];
  int     camera_next_number [CAMERAS];
  bit     camera_number_known [CAMERAS];

  // counters expected since the last core reset
  logic [31:0] expected_overflow;
  logic [31:0] expected_truncated;
  logic [31:0] expected_dropped_frames;
  logic [31:0] expected_dropped_beats;

  function automatic void clear_core_state();
    for (int c = 0; c < CAMERAS; c++) begin
      camera_open[c]        = 0;
      camera_dropping[c]    = 0;
      camera_rows_left[c]   = 0;
      camera_frame[c]       = -1;
      camera_next_number[c] = 0;
      camera_number_known[c] = 1;
    end
    clear_frames();
    expected_overflow       = 0;
    expected_truncated      = 0;
    expected_dropped_frames = 0;
    expected_dropped_beats  = 0;
  endfunction

  // Follows the interface's rules for open, dropped and truncated frames.
  function automatic void track_beat(int camera, bit sof, bit eor);
    int f;
    if (camera >= CAMERAS) begin
      expected_dropped_beats++;
      return;
    end
    if (sof) begin
      f = frame_by_key.exists(frame_key(camera, camera_next_number[camera]))
          ? frame_by_key[frame_key(camera, camera_next_number[camera])] : -1;
      camera_next_number[camera] = (camera_next_number[camera] + 1) & 32'hFFFF;
      camera_open[camera]      = 1;
      camera_rows_left[camera] = core_frame_rows;
      camera_frame[camera]     = f;
      camera_dropping[camera]  = f < 0;
      if (f < 0) begin
        expected_dropped_frames++;
      end else begin
        frame_started[f] = 1;
      end
    end
    if (!camera_open[camera] || camera_dropping[camera]) begin
      expected_dropped_beats++;
    end
    if (camera_open[camera] && eor) begin
      camera_rows_left[camera]--;
      if (camera_rows_left[camera] == 0) begin
        camera_open[camera] = 0;
        if (!camera_dropping[camera]) begin
          frame_complete[camera_frame[camera]] = 1;
        end
      end
    end
  endfunction

  // Sustained rate. The window runs from a case's first beat to the last beat
  // before its start-of-frame number LANES + 1, so every frame in it finds a
  // free lane when the case starts from idle.
  bit     rate_on;
  bit     rate_started;
  bit     rate_closed;
  int     rate_starts;
  longint rate_beats;
  longint rate_cycles;
  longint rate_cycles_at_last;
  real    rate_first_ns;
  real    rate_last_ns;

  bit expect_ready_low;
  int core_reset_edges;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      if (core_reset_edges > 0) begin
        if (mask_ready) begin
          fail("mask_ready is high during the core reset");
        end
        if (poly_tvalid) begin
          fail("poly_tvalid is high during the core reset");
        end
      end
      core_reset_edges++;
    end else begin
      core_reset_edges = 0;
      if (expect_ready_low && mask_ready) begin
        fail("mask_ready rose while the core could not hold its configuration");
      end
      if (mask_valid && mask_ready) begin
        track_beat(int'(mask_camera), mask_sof, mask_eor);
      end
      if (rate_on && mask_valid && mask_sof && int'(mask_camera) < CAMERAS && rate_starts == LANES) begin
        rate_closed = 1;
      end
      if (rate_on && !rate_closed && mask_valid) begin
        if (mask_ready && !rate_started) begin
          rate_started = 1;
          rate_first_ns = $realtime;
        end
        if (rate_started) begin
          rate_cycles++;
        end
        if (mask_ready) begin
          rate_beats++;
          rate_cycles_at_last = rate_cycles;
          rate_last_ns = $realtime;
          if (mask_sof && int'(mask_camera) < CAMERAS) begin
            rate_starts++;
          end
        end
      end
    end
  end

  // polygon stream checker

  function automatic void check_word(logic [64:0] word);
    logic [64:0] expected;
    int          f;
    if (!in_frame) begin
      if (next_frame >= frame_total) begin
        fail($sformatf("unexpected stream word %s (%h), no frame is due", word_text(word), word));
        return;
      end
      f = next_frame;
      if (word[63:62] != WORD_HEADER && word[63:62] != WORD_TRAILER) begin
        fail($sformatf("frame starts with %s (%h)", word_text(word), word));
        return;
      end
      if (int'(word[35:32]) != frame_camera[f] || int'(word[31:16]) != frame_number[f]) begin
        fail($sformatf("expected frame %0d of camera %0d next, got %s", frame_number[f], frame_camera[f],
                       word_text(word)));
        return;
      end
      if (!frame_started[f]) begin
        fail($sformatf("frame %0d of camera %0d sent before its start-of-frame was taken", frame_number[f],
                       frame_camera[f]));
        return;
      end
      frame_use_model = frame_complete[f] || frame_model_truncated[f];
      in_frame = 1;
      word_index = 0;
    end
    f = next_frame;
    if (frame_use_model) begin
      expected = word_store[frame_first[f] + word_index];
    end else begin
      expected = {1'b1, trailer_word(0, 1, 0, frame_camera[f], frame_number[f])};
    end
    if (word != expected) begin
      fail($sformatf("camera %0d frame %0d word %0d: got %s (%h), expected %s (%h)", frame_camera[f],
                     frame_number[f], word_index, word_text(word), word, word_text(expected), expected));
      return;
    end
    word_index++;
    if (word[64]) begin
      in_frame = 0;
      next_frame++;
      if (word[61]) begin
        expected_overflow++;
      end
      if (word[60]) begin
        expected_truncated++;
      end
    end
  endfunction

  logic [64:0] held_word;
  bit          held_pending;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      held_pending = 0;
    end else begin
      if (held_pending && (!poly_tvalid || {poly_tlast, poly_tdata} != held_word)) begin
        fail("the polygon stream changed a word before it was taken");
      end
      held_pending = poly_tvalid && !poly_tready;
      held_word = {poly_tlast, poly_tdata};
      if (poly_tvalid && poly_tready) begin
        stream_words++;
        case (check_mode)
          CHECK_FRAMES: check_word({poly_tlast, poly_tdata});
          CHECK_DISCARD: ;
          default: fail($sformatf("unexpected stream word %s", word_text({poly_tlast, poly_tdata})));
        endcase
      end
    end
  end

  // poly_tready
  typedef enum int {
    READY_HIGH,
    READY_RANDOM,
    READY_SLOW,
    READY_LOW
  } ready_mode_t;

  ready_mode_t ready_mode = READY_HIGH;
  int          ready_low_left;

  // Random mode takes about three words in four and now and then holds
  // poly_tready low for a few hundred cycles. Slow mode takes one in eight, so
  // the lane FIFOs stay full.
  always @(negedge core_clk) begin
    case (ready_mode)
      READY_RANDOM: begin
        if (ready_low_left > 0) begin
          ready_low_left--;
          poly_tready = 0;
        end else if ($urandom_range(1999) == 0) begin
          ready_low_left = $urandom_range(800, 100);
          poly_tready = 0;
        end else begin
          poly_tready = $urandom_range(3) != 0;
        end
      end
      READY_SLOW: poly_tready = $urandom_range(7) == 0;
      READY_LOW:  poly_tready = 0;
      default:    poly_tready = 1;
    endcase
  end

  // mask port driver

  bit beats_abort;

  // Presents one beat after its idle cycles and holds it until it is taken or
  // the sender is told to stop.
  task automatic send_beat(int idle, bit sof, bit eor, logic [3:0] camera, logic [127:0] labels,
                           output bit taken);
    int waits;
    taken = 0;
    if (idle > 0) begin
      @(negedge core_clk);
      mask_valid = 0;
      repeat (idle - 1) @(negedge core_clk);
    end
    @(negedge core_clk);
    if (beats_abort) begin
      mask_valid = 0;
      return;
    end
    mask_valid  = 1;
    mask_sof    = sof;
    mask_eor    = eor;
    mask_camera = camera;
    mask_labels = labels;
    waits = 0;
    forever begin
      @(posedge core_clk);
      if (mask_ready && core_rst_n) begin
        taken = 1;
        break;
      end
      if (beats_abort) begin
        break;
      end
      waits++;
      if (waits > FRAME_CYCLES) begin
        fail($sformatf("mask_ready stayed low for %0d cycles", FRAME_CYCLES));
      end
    end
  endtask

  task automatic end_beats();
    @(negedge core_clk);
    mask_valid = 0;
  endtask

  // cases

  localparam int BEAT_CAPACITY  = 1 << 18;
  localparam int WORD_CAPACITY  = 1 << 18;
  localparam int WRITE_CAPACITY = 256;

  logic [143:0] case_beats [BEAT_CAPACITY];
  logic [67:0]  case_words [WORD_CAPACITY];
  logic [43:0]  case_writes [WRITE_CAPACITY];
  logic [63:0]  case_later_writes [WRITE_CAPACITY];
  int           case_later_count;
  logic [31:0]  case_lengths [5];
  string        case_name;
  string        case_directory;
  int           case_beat_count;
  int           case_word_count;
  int           case_write_count;
  logic [31:0]  case_flags;
  int           case_shift;
  int           case_beats_sent;
  int           case_last_sof;
  bit           sender_busy;

  function automatic string case_file(string name, string kind);
    return {case_directory, "/", name, ".", kind, ".hex"};
  endfunction

  // A file that is missing or shorter than its count leaves the sentinel.
  task automatic load_case(string name);
    case_name = name;
    for (int i = 0; i < 5; i++) begin
      case_lengths[i] = '1;
    end
    $readmemh(case_file(name, "len"), case_lengths);
    if (case_lengths[3] === '1) begin
      fail($sformatf("case %s: %s is missing or short", name, case_file(name, "len")));
    end
    case_beat_count  = int'(case_lengths[0]);
    case_word_count  = int'(case_lengths[1]);
    case_write_count = int'(case_lengths[2]);
    case_flags       = case_lengths[3];
    if (case_flags[0] == 0) begin
      fail($sformatf("case %s asks for output in any order, which the bench does not check", name));
    end
    if (case_beat_count > BEAT_CAPACITY || case_word_count > WORD_CAPACITY || case_write_count > WRITE_CAPACITY) begin
      fail($sformatf("case %s is larger than the bench holds", name));
    end
    if (case_beat_count > 0) begin
      case_beats[case_beat_count - 1] = '1;
      $readmemh(case_file(name, "in"), case_beats, 0, case_beat_count - 1);
      if (case_beats[case_beat_count - 1] === '1) begin
        fail($sformatf("case %s: %s is missing or short", name, case_file(name, "in")));
      end
    end
    if (case_word_count > 0) begin
      case_words[case_word_count - 1] = '1;
      $readmemh(case_file(name, "out"), case_words, 0, case_word_count - 1);
      if (case_words[case_word_count - 1] === '1) begin
        fail($sformatf("case %s: %s is missing or short", name, case_file(name, "out")));
      end
    end
    if (case_write_count > 0) begin
      case_writes[case_write_count - 1] = '1;
      $readmemh(case_file(name, "apb"), case_writes, 0, case_write_count - 1);
      if (case_writes[case_write_count - 1] === '1) begin
        fail($sformatf("case %s: %s is missing or short", name, case_file(name, "apb")));
      end
    end
    // Writes due before a given beat come in an optional file, one a line:
    // beat index, address and data. A fifth length word, where present, counts
    // them, and without it the file is looked for.
    for (int i = 0; i < WRITE_CAPACITY; i++) begin
      case_later_writes[i] = '1;
    end
    case_later_count = 0;
    if (case_lengths[4] !== '1 && case_lengths[4] > WRITE_CAPACITY) begin
      fail($sformatf("case %s has more writes between beats than the bench holds", name));
    end
    if (case_lengths[4] !== 0) begin
      $readmemh(case_file(name, "apbmid"), case_later_writes);
    end
    while (case_later_count < WRITE_CAPACITY && case_later_writes[case_later_count] !== '1) begin
      case_later_count++;
    end
    if (case_lengths[4] !== '1 && case_later_count != int'(case_lengths[4])) begin
      fail($sformatf("case %s: %s is missing or short", name, case_file(name, "apbmid")));
    end

    // A write due at or after the end would never be done, and one out of order would be late.
    for (int i = 0; i < case_later_count; i++) begin
      if (int'(case_later_writes[i][63:44]) >= case_beat_count
          || (i > 0 && case_later_writes[i][63:44] < case_later_writes[i - 1][63:44])) begin
        fail($sformatf("case %s: write %0d between beats is due before beat %0d, out of order or past the %0d beats",
                       name, i, case_later_writes[i][63:44], case_beat_count));
      end
    end

    case_last_sof = -1;
    for (int i = 0; i < case_beat_count; i++) begin
      if (case_beats[i][135:134] != 0) begin
        fail($sformatf("case %s: beat %0d has bits set outside its fields", name, i));
      end
      if (case_beats[i][132]) begin
        case_last_sof = i;
      end
    end
    for (int i = 0; i < case_word_count; i++) begin
      if (case_words[i][67:65] != 0) begin
        fail($sformatf("case %s: word %0d has bits set outside its fields", name, i));
      end
    end
  endtask

  function automatic logic [3:0] shifted_camera(logic [3:0] camera);
    if (int'(camera) >= CAMERAS) begin
      return camera;
    end
    return 4'((int'(camera) + case_shift) % CAMERAS);
  endfunction

  task automatic program_case(bit extra_write = 0);
    for (int i = 0; i < case_write_count; i++) begin
      apb_write(case_writes[i][43:32], case_writes[i][31:0]);
    end
    if (extra_write) begin
      apb_write(REG_TOLERANCE, tolerance);
    end
    wait_configured({"case ", case_name});
  endtask

  // The interface leaves open whether BIST restarts the frame numbers, so a
  // camera that sent frames before a BIST is not used again until a core reset.
  function automatic void require_known_camera(int camera);
    if (!camera_number_known[camera]) begin
      fail($sformatf("case %s uses camera %0d again after BIST, give it a shift", case_name, camera));
    end
  endfunction

  function automatic void bist_ended();
    for (int c = 0; c < CAMERAS; c++) begin
      camera_open[c] = 0;
      if (camera_next_number[c] != 0) begin
        camera_number_known[c] = 0;
      end
    end
  endfunction

  // Lays the case's expected frames after those still due, with camera
  // numbers shifted and frame numbers continued from the mask port's count.
  function automatic void expect_case();
    int first;
    int camera;
    int frame;
    first = word_store.size();
    if (next_frame == frame_total && !in_frame) begin
      clear_frames();
      first = 0;
    end
    for (int i = 0; i < case_word_count; i++) begin
      logic [63:0] word;
      word = case_words[i][63:0];
      if (word_store.size() == first) begin
        if (word[63:62] != WORD_HEADER && word[63:62] != WORD_TRAILER) begin
          fail($sformatf("case %s: expected frame starts with a vertex at word %0d", case_name, i));
        end
        camera = int'(shifted_camera(word[35:32]));
        frame  = int'(word[31:16]) + camera_next_number[camera];
        require_known_camera(camera);
      end
      word_store.push_back({case_words[i][64], with_frame(word, camera, frame)});
      if (case_words[i][64]) begin
        add_frame(first, camera, frame);
        first = word_store.size();
      end
    end
    if (word_store.size() != first) begin
      fail($sformatf("case %s: expected words after the last trailer", case_name));
    end
    check_mode = CHECK_FRAMES;
  endfunction

  task automatic send_case(bit first_at_once = 0);
    bit taken;
    int later;
    case_beats_sent = 0;
    later = 0;
    for (int i = 0; i < case_beat_count; i++) begin
      logic [143:0] beat;
      if (later < case_later_count && int'(case_later_writes[later][63:44]) == i) begin
        end_beats();
        while (later < case_later_count && int'(case_later_writes[later][63:44]) == i) begin
          apb_write(case_later_writes[later][43:32], case_later_writes[later][31:0]);
          later++;
        end
        wait_configured({"case ", case_name, " between beats"});
      end
      beat = case_beats[i];
      send_beat((i == 0 && first_at_once) ? 0 : int'(beat[143:136]), beat[132], beat[133],
                shifted_camera(beat[131:128]), beat[127:0], taken);
      if (!taken) begin
        break;
      end
      case_beats_sent = i + 1;
    end
    end_beats();
  endtask

  task automatic start_sending(bit first_at_once = 0);
    case_beats_sent = 0;
    sender_busy = 1;
    beats_abort = 0;
    fork
      begin
        send_case(first_at_once);
        sender_busy = 0;
      end
    join_none
  endtask

  // Waits until every expected frame has left, failing when the stream makes
  // no progress for a long time.
  task automatic wait_frames(string what);
    longint last_words;
    int     quiet;
    last_words = stream_words;
    quiet = 0;
    while (next_frame < frame_total || in_frame) begin
      @(posedge core_clk);
      if (stream_words != last_words) begin
        last_words = stream_words;
        quiet = 0;
      end else begin
        quiet++;
      end
      if (quiet > FRAME_CYCLES) begin
        fail($sformatf("%s: %0d of %0d frames sent, the stream stopped", what, next_frame, frame_total));
      end
    end
  endtask

  // Counters are copies that may lag, so they are read until they agree.
  task automatic check_counters(string what);
    logic [31:0] overflow;
    logic [31:0] truncated;
    logic [31:0] dropped_frames;
    logic [31:0] dropped_beats;
    for (int poll = 0; poll < 200; poll++) begin
      apb_read(REG_OVERFLOW_FRAMES, overflow);
      apb_read(REG_TRUNCATED_FRAMES, truncated);
      apb_read(REG_DROPPED_FRAMES, dropped_frames);
      apb_read(REG_DROPPED_BEATS, dropped_beats);
      if (overflow == expected_overflow && truncated == expected_truncated
          && dropped_frames == expected_dropped_frames && dropped_beats == expected_dropped_beats) begin
        return;
      end
      #100;
    end
    fail($sformatf("%s: counters overflow %0d truncated %0d dropped frames %0d dropped beats %0d, expected %0d %0d %0d %0d",
                   what, overflow, truncated, dropped_frames, dropped_beats, expected_overflow,
                   expected_truncated, expected_dropped_frames, expected_dropped_beats));
  endtask


  // A case spec is a name with options after colons: random, slow or hold for
  // poly_tready, shiftN to move its cameras by N.
  int hold_cycles;

  task automatic apply_option(string option);
    if (option == "hold") begin
      hold_cycles = 20000;
    end else if (option == "random") begin
      ready_mode = READY_RANDOM;
    end else if (option == "slow") begin
      ready_mode = READY_SLOW;
    end else if (option.len() > 5 && option.substr(0, 4) == "shift") begin
      case_shift = option.substr(5, option.len() - 1).atoi();
    end else begin
      fail($sformatf("unknown case option %s", option));
    end
  endtask

  task automatic load_spec(string spec);
    string name;
    int    colon;
    name = spec;
    hold_cycles = 0;
    case_shift = 0;
    ready_mode = random_ready ? READY_RANDOM : READY_HIGH;
    colon = -1;
    for (int i = 0; i <= spec.len(); i++) begin
      if (i == spec.len() || spec.getc(i) == ":") begin
        if (colon < 0) begin
          name = spec.substr(0, i - 1);
        end else begin
          apply_option(spec.substr(colon + 1, i - 1));
        end
        colon = i;
      end
    end
    load_case(name);
  endtask

  // poly_tready low from the case's start for hold_cycles, while the sender
  // goes on, since the case's frames may need lanes that only sending frees
  task automatic hold_ready();
    ready_mode = READY_LOW;
    fork
      begin
        repeat (hold_cycles) @(posedge core_clk);
        ready_mode = READY_HIGH;
      end
    join_none
  endtask

  task automatic run_case(string spec, bit drain = 1);
    real start_ns;
    start_ns = $realtime;
    load_spec(spec);
    program_case();
    expect_case();
    if (hold_cycles > 0) begin
      hold_ready();
    end
    beats_abort = 0;
    send_case();
    if (drain) begin
      wait_frames({"case ", case_name});
    end else begin
      repeat (64) @(posedge core_clk);
    end
    $display("case %s: %0d beats, %0d words, %0.1f us", spec, case_beat_count, case_word_count,
             ($realtime - start_ns) / 1000.0);
  endtask

  // lane clock gates

  // A lane is idle when no frame is bound to it, BIST is off and the core is
  // out of reset. In functional mode its clock gate must then be closed. The
  // memory models sit on the lanes' gated clocks and count the edges that they
  // see, starting a few cycles after the gate's enable has fallen.
  localparam int GATE_SETTLE_CYCLES = 8;

  bit bist_started;

  // The watch takes the given number of core cycles in all, from falling edge
  // to falling edge, so it sees that number less the settling time and one.
  task automatic watch_idle_lanes(int cycles, string what);
    int watched;
    if (test_mode || scan_en || !core_rst_n || bist_started || mask_valid || next_frame != frame_total || in_frame) begin
      fail($sformatf("%s: lane clocks watched while a lane may be busy", what));
    end
    watched = cycles - GATE_SETTLE_CYCLES - 1;
    repeat (GATE_SETTLE_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    fsp_fault_pkg::clock_edges = 0;
    fsp_fault_pkg::clock_watch = 1;
    repeat (watched) @(posedge core_clk);
    @(negedge core_clk);
    fsp_fault_pkg::clock_watch = 0;
    if (fsp_fault_pkg::clock_edges != 0) begin
      fail($sformatf("%s: memory clock pins of idle lanes rose %0d times in %0d cycles, first %s", what,
                     fsp_fault_pkg::clock_edges, watched, fsp_fault_pkg::clock_first));
    end
  endtask

  task automatic finish_cases(string what);
    wait_frames(what);
    watch_idle_lanes(200, what);
    check_counters(what);
  endtask

  // probe frames

  // Probes are single 16 by 1 frames with the tolerance at 0. A drivable run
  // from first to last gives one outer contour whose four corners are all kept.
  localparam logic [7:0]  PROBE_LABEL_A = 8'h2A;
  localparam logic [7:0]  PROBE_LABEL_B = 8'h55;
  localparam logic [7:0]  PROBE_FILLER  = 8'hE1;
  localparam logic [31:0] PROBE_CLASSES = 32'h7B6C_552A;
  localparam int          PROBE_CAMERA  = 11;

  // An extra write makes the count since the given reset odd or even.
  task automatic pad_writes(int count, int odd);
    if (count % 2 != odd) begin
      apb_write(REG_TOLERANCE, tolerance);
    end
  endtask

  task automatic program_probe(logic [7:0] enable);
    apb_write(REG_CLASS_ID_LO, PROBE_CLASSES);
    apb_write(REG_CLASS_ENABLE, 32'(enable));
    apb_write(REG_FRAME_SIZE, 32'h0);
    apb_write(REG_TOLERANCE, 32'h0);
  endtask

  function automatic bit label_drivable(logic [7:0] label);
    logic [63:0] classes;
    classes = {class_id_hi, class_id_lo};
    for (int i = 0; i < 8; i++) begin
      if (class_enable[i] && classes[8 * i +: 8] == label) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // The expected words follow from the configuration that the bench believes
  // the core holds; a frame that stays open becomes a truncated trailer.
  task automatic send_probe(logic [7:0] label, int first = 0, int last = 16, bit first_at_once = 0);
    logic [127:0] labels;
    int           start;
    int           frame;
    bit           taken;
    bit           contour;
    contour = label_drivable(label) && last > first;
    if (contour && tolerance != 0) begin
      fail("a probe with a contour needs the tolerance at 0");
    end
    if (next_frame == frame_total && !in_frame) begin
      clear_frames();
    end
    require_known_camera(PROBE_CAMERA);
    start = word_store.size();
    frame = camera_next_number[PROBE_CAMERA];
    if (contour) begin
      word_store.push_back({1'b0, header_word(0, 0, 0, 0, 4, PROBE_CAMERA, frame)});
      word_store.push_back({1'b0, vertex_word(first, 1)});
      word_store.push_back({1'b0, vertex_word(first, 0)});
      word_store.push_back({1'b0, vertex_word(last, 0)});
      word_store.push_back({1'b0, vertex_word(last, 1)});
    end
    word_store.push_back({1'b1, trailer_word(0, 0, contour ? 1 : 0, PROBE_CAMERA, frame)});
    add_frame(start, PROBE_CAMERA, frame);
    check_mode = CHECK_FRAMES;
    for (int i = 0; i < 16; i++) begin
      labels[8 * i +: 8] = (i >= first && i < last) ? label : PROBE_FILLER;
    end
    beats_abort = 0;
    send_beat(first_at_once ? 0 : 2, 1, 1, 4'(PROBE_CAMERA), labels, taken);
    end_beats();
    if (!taken) begin
      fail("a probe beat was not taken");
    end
  endtask

  // resets

  // Each reset is asserted between a falling and the next rising edge of its
  // own clock, held for exactly its minimum number of rising edges and
  // released a quarter period after the last one.
  task automatic core_reset_pulse();
    @(negedge core_clk);
    #($urandom_range(199) * core_period / 1000.0);
    beats_abort = 1;
    check_mode = CHECK_DISCARD;
    core_rst_n = 0;
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    #(core_period / 4);
    core_rst_n = 1;
    clear_core_state();
    writes_since_core_reset = 0;
  endtask

  task automatic apb_reset_pulse();
    @(negedge apb_clk);
    #($urandom_range(199) * APB_PERIOD / 1000.0);
    apb_rst_n = 0;
    repeat (APB_RESET_CYCLES) @(posedge apb_clk);
    #(APB_PERIOD / 4);
    apb_rst_n = 1;
    reset_register_model();
    writes_since_apb_reset = 0;
  endtask

  task automatic tap_reset_pulse();
    @(negedge tck);
    #($urandom_range(199) * TCK_PERIOD / 1000.0);
    trst_n = 0;
    repeat (TAP_RESET_CYCLES) @(posedge tck);
    #(TCK_PERIOD / 4);
    trst_n = 1;
    bist_started = 0;
  endtask

  // all three, each asserted at a random moment
  task automatic all_resets_pulse();
    fork
      begin
        #($urandom_range(999) * core_period / 1000.0);
        core_reset_pulse();
      end
      begin
        #($urandom_range(999) * APB_PERIOD / 1000.0);
        apb_reset_pulse();
      end
      begin
        #($urandom_range(999) * TCK_PERIOD / 1000.0);
        tap_reset_pulse();
      end
    join
  endtask

  // JTAG

  // from Run-Test/Idle with IDCODE selected
  task automatic expect_idcode(string what);
    logic [63:0] captured;
    u_jtag.scan_dr(64'h0, 32, captured);
    if (captured[31:0] != IDCODE_VALUE) begin
      fail($sformatf("%s: IDCODE reads 0x%08h", what, captured[31:0]));
    end
  endtask

  task automatic load_ir(logic [3:0] code);
    logic [3:0] captured;
    u_jtag.scan_ir(code, captured);
    if (captured != IR_CAPTURE) begin
      fail($sformatf("the instruction register captured %b, not %b", captured, IR_CAPTURE));
    end
  endtask

  real first_ready_high_ns;
  bit  watch_ready;

  always @(posedge core_clk) begin
    if (watch_ready && mask_ready && first_ready_high_ns < 0) begin
      first_ready_high_ns = $realtime;
    end
  end

  // March C- writes every address of a macro five times and reads it five
  // times, and a wrapper acts only below its own depth.
  localparam int MARCH_WRITES = 5;
  localparam int MARCH_READS  = 5;

  task automatic check_march_accesses(string what);
    if (fsp_fault_pkg::macro_path.size() != 3 * LANES) begin
      fail($sformatf("%s: %0d memory models counted their accesses, not %0d", what,
                     fsp_fault_pkg::macro_path.size(), 3 * LANES));
    end
    foreach (fsp_fault_pkg::macro_path[i]) begin
      if (fsp_fault_pkg::macro_writes[i] != MARCH_WRITES * fsp_fault_pkg::macro_depth[i]
          || fsp_fault_pkg::macro_reads[i] != MARCH_READS * fsp_fault_pkg::macro_depth[i]) begin
        fail($sformatf("%s: %s took %0d writes and %0d reads, not %0d and %0d", what,
                       fsp_fault_pkg::macro_path[i], fsp_fault_pkg::macro_writes[i],
                       fsp_fault_pkg::macro_reads[i], MARCH_WRITES * fsp_fault_pkg::macro_depth[i],
                       MARCH_READS * fsp_fault_pkg::macro_depth[i]));
      end
    end
  endtask

  // Starts BIST and polls the data register until done. mask_ready must stay
  // low while the register still reads not done, allowing four TCK periods
  // before Capture-DR for done's crossing. With count_accesses set, the lanes
  // must be idle, so that every access at the macro pins up to done belongs to
  // the March.
  task automatic run_bist(output logic [BIST_BITS-1:0] result, input string what, input bit count_accesses);
    logic [63:0] captured;
    real         capture_ns;
    int          polls;
    load_ir(IR_BIST);
    if (count_accesses) begin
      if (mask_valid || next_frame != frame_total || in_frame) begin
        fail($sformatf("%s: March accesses counted while a lane may be busy", what));
      end
      fsp_fault_pkg::clear_accesses();
      fsp_fault_pkg::access_watch = 1;
    end
    bist_started = 1;
    u_jtag.scan_dr(64'h1, BIST_BITS, captured);
    u_jtag.idle(4);
    first_ready_high_ns = -1;
    watch_ready = 1;
    polls = 0;
    forever begin
      u_jtag.idle(40);
      capture_ns = $realtime + 2 * TCK_PERIOD;
      u_jtag.scan_dr(64'h1, BIST_BITS, captured);
      if (captured[1]) begin
        break;
      end
      if (captured[BIST_BITS-1:2] != 0) begin
        fail($sformatf("%s: fail bits 0x%0h read before done", what, captured[BIST_BITS-1:2]));
      end
      if (first_ready_high_ns >= 0 && first_ready_high_ns < capture_ns - 4 * TCK_PERIOD) begin
        fail($sformatf("%s: mask_ready rose at %0.1f ns while BIST was running", what, first_ready_high_ns));
      end
      polls++;
      if (polls > 400) begin
        fail($sformatf("%s: BIST never reported done", what));
      end
    end
    watch_ready = 0;
    if (count_accesses) begin
      fsp_fault_pkg::access_watch = 0;
      check_march_accesses(what);
    end
    result = captured[BIST_BITS-1:0];
    u_jtag.scan_dr(64'h0, BIST_BITS, captured);
    bist_started = 0;
    bist_ended();
  endtask

  task automatic wait_ready(string what);
    int cycles;
    cycles = 0;
    while (!mask_ready) begin
      @(posedge core_clk);
      cycles++;
      if (cycles > FRAME_CYCLES) begin
        fail($sformatf("%s: mask_ready stayed low", what));
      end
    end
  endtask

  // random traffic for a random start state

  bit junk_stop_beats;
  bit junk_stop_bus;
  int junk_running;

  task automatic junk_beats();
    bit taken;
    junk_running++;
    beats_abort = 0;
    while (!junk_stop_beats) begin
      logic [127:0] labels;
      for (int i = 0; i < 4; i++) begin
        labels[32 * i +: 32] = $urandom;
      end
      send_beat($urandom_range(3) == 0 ? $urandom_range(4) : 0, $urandom_range(40) == 0,
                $urandom_range(4) == 0, 4'($urandom_range(15)), labels, taken);
      if (!taken) begin
        break;
      end
    end
    end_beats();
    junk_running--;
  endtask

  task automatic junk_apb();
    logic [31:0] data;
    bit          error;
    logic [11:0] address;
    junk_running++;
    while (!junk_stop_bus) begin
      address = $urandom_range(3) == 0 ? 12'($urandom) : 12'(4 * $urandom_range(16));
      u_apb.access(1'($urandom_range(1)), address, $urandom, 4'($urandom), data, error);
    end
    junk_running--;
  endtask

  // Random scans with any instruction but BIST, stopped part way through a
  // data register scan, so BIST never starts.
  task automatic junk_tap();
    logic [3:0]  code;
    logic [3:0]  captured_code;
    logic [63:0] captured;
    bit          unused;
    junk_running++;
    while (!junk_stop_bus) begin
      do begin
        code = 4'($urandom);
      end while (code == IR_BIST);
      u_jtag.scan_ir(code, captured_code);
      u_jtag.scan_dr({$urandom, $urandom}, $urandom_range(40, 1), captured);
      u_jtag.idle($urandom_range(3));
    end
    u_jtag.move(1);
    u_jtag.move(0);
    u_jtag.move(0);
    repeat ($urandom_range(9)) u_jtag.step(0, 1'($urandom), unused);
    junk_running--;
  endtask

  // tests

  task automatic test_workload();
    longint total_beats;
    longint total_cycles;
    real    window_start_ns;
    real    window_end_ns;
    total_beats = 0;
    total_cycles = 0;
    window_start_ns = 0;
    window_end_ns = 0;
    foreach (case_list[i]) begin
      phase = {"workload ", case_list[i]};
      load_spec(case_list[i]);
      program_case();
      expect_case();
      rate_beats = 0;
      rate_cycles = 0;
      rate_cycles_at_last = 0;
      rate_starts = 0;
      rate_started = 0;
      rate_closed = 0;
      rate_on = 1;
      beats_abort = 0;
      send_case();
      rate_on = 0;
      wait_frames({"workload ", case_list[i]});
      $display("workload %s: %0d beats in %0d cycles with mask_valid high, from %0.1f to %0.1f ns", case_list[i],
               rate_beats, rate_cycles_at_last, rate_first_ns, rate_last_ns);
      if (rate_last_ns - rate_first_ns > window_end_ns - window_start_ns) begin
        window_start_ns = rate_first_ns;
        window_end_ns = rate_last_ns;
      end
      total_beats += rate_beats;
      total_cycles += rate_cycles_at_last;
    end
    check_counters("workload");
    if (total_cycles == 0) begin
      fail("the workload sent no beats");
    end
    $display("FIGURE sustained_rate_pct %0.1f", 100.0 * total_beats / total_cycles);
    $display("FIGURE workload_start_ns %0.1f", window_start_ns);
    $display("FIGURE workload_end_ns %0.1f", window_end_ns);
    if (100.0 * total_beats < min_rate_pct * total_cycles) begin
      fail($sformatf("sustained rate %0.1f%% is under %0.1f%%", 100.0 * total_beats / total_cycles, min_rate_pct));
    end
  endtask

  // Cases in order. The next case's configuration is written while the
  // previous one's frames are still on their way.
  task automatic test_cases();
    foreach (case_list[i]) begin
      phase = {"case ", case_list[i]};
      run_case(case_list[i], i == case_list.size() - 1);
    end
    finish_cases(test_name);
  endtask

  task automatic test_apb();
    logic [31:0] data;
    logic [31:0] mask;
    logic [31:0] value;
    logic [11:0] writable [5];
    logic [11:0] read_only [6];
    logic [11:0] unmapped [10];
    bit          error;
    writable  = '{REG_CLASS_ID_LO, REG_CLASS_ID_HI, REG_CLASS_ENABLE, REG_TOLERANCE, REG_FRAME_SIZE};
    read_only = '{REG_ID, REG_STATUS, REG_OVERFLOW_FRAMES, REG_TRUNCATED_FRAMES, REG_DROPPED_FRAMES,
                  REG_DROPPED_BEATS};
    unmapped  = '{12'h008, 12'h00C, 12'h024, 12'h028, 12'h02C, 12'h040, 12'h044, 12'h100, 12'h800, 12'hFFC};

    // reset values
    foreach (writable[i]) begin
      apb_expect(writable[i], model_value(writable[i]), "reset value");
    end
    apb_expect(REG_ID, ID_VALUE, "ID");
    wait_status_idle("when idle");
    for (int i = 2; i < 6; i++) begin
      apb_expect(read_only[i], 32'h0, "counter after reset");
    end

    // writable bits
    foreach (writable[i]) begin
      void'(register_writable(writable[i], mask));
      apb_write(writable[i], 32'hFFFF_FFFF);
      apb_expect(writable[i], mask, "all ones written");
      apb_write(writable[i], 32'h0);
      apb_expect(writable[i], 32'h0, "zero written");
      for (int n = 0; n < 4; n++) begin
        value = $urandom;
        apb_write(writable[i], value);
        apb_expect(writable[i], value & mask, "random value written");
      end
    end

    // byte strobes
    foreach (writable[i]) begin
      for (int strobe = 0; strobe < 16; strobe++) begin
        apb_write(writable[i], $urandom, 4'(strobe));
        apb_expect(writable[i], model_value(writable[i]), $sformatf("strobes %b", 4'(strobe)));
      end
    end

    // address bits 1 and 0 are ignored
    apb_write(REG_CLASS_ID_HI | 12'h3, 32'hA5C3_5A3C);
    apb_expect(REG_CLASS_ID_HI | 12'h1, 32'hA5C3_5A3C, "unaligned address");

    // read-only and unmapped accesses
    foreach (read_only[i]) begin
      apb_write(read_only[i], 32'hFFFF_FFFF);
    end
    foreach (unmapped[i]) begin
      apb_read(unmapped[i], data);
      apb_write(unmapped[i], $urandom);
    end
    apb_expect(REG_ID, ID_VALUE, "ID after writes");
    for (int i = 2; i < 6; i++) begin
      apb_expect(read_only[i], 32'h0, "counter after a write");
    end
    foreach (writable[i]) begin
      apb_expect(writable[i], model_value(writable[i]), "after read-only and unmapped writes");
    end

    // back-to-back accesses
    for (int n = 0; n < 20; n++) begin
      logic [11:0] address;
      logic [31:0] written;
      address = writable[$urandom_range(4)];
      written = $urandom;
      u_apb.access(1, address, written, 4'hF, data, error, 0, 1);
      if (error) begin
        fail($sformatf("back-to-back write of 0x%03h answered pslverr", address));
      end
      model_write(address, written, 4'hF);
      u_apb.access(0, address, 32'h0, 4'h0, data, error, 0, n != 19);
      if (error || data != model_value(address)) begin
        fail($sformatf("back-to-back read of 0x%03h gave 0x%08h error %0d", address, data, error));
      end
    end

    // The last of several quick writes is the one that frames use.
    phase = "quick configuration writes";
    program_probe(8'h01);
    apb_write(REG_CLASS_ENABLE, 32'h3);
    apb_write(REG_CLASS_ENABLE, 32'h2);
    wait_configured("quick writes");
    send_probe(PROBE_LABEL_A);
    send_probe(PROBE_LABEL_B, 3, 13);
    wait_frames("quick writes");
    wait_status_idle("after frames");

    // and a model case after all of it
    phase = "case after the register tests";
    if (case_list.size() > 0) begin
      run_case(case_at(0));
    end
    finish_cases("apb");
  endtask

  task automatic test_bist();
    logic [63:0]          captured;
    logic [BIST_BITS-1:0] result;
    logic [3:0]           codes [5];
    logic [3:0]           code_captured;

    // instruction register, IDCODE and BYPASS
    phase = "IDCODE and BYPASS";
    u_jtag.idle(1);
    expect_idcode("after the power-on TAP reset");
    load_ir(IR_BYPASS);
    u_jtag.reset_by_tms();
    expect_idcode("after five TMS ones");
    load_ir(IR_IDCODE);
    expect_idcode("IDCODE loaded");
    codes = '{IR_BYPASS, 4'b0000, 4'b0101, 4'b1110, 4'b0011};
    foreach (codes[i]) begin
      load_ir(codes[i]);
      u_jtag.scan_dr(64'h0000_0000_DEAD_BEEF, 33, captured);
      if (captured[32:0] != {32'hDEAD_BEEF, 1'b0}) begin
        fail($sformatf("BYPASS with code %b shifted out 0x%0h", codes[i], captured[32:0]));
      end
    end

    // scans that stop in Pause-IR and Pause-DR part way through
    phase = "scans through the pause states";
    u_jtag.scan_ir_paused(IR_IDCODE, 2, code_captured);
    if (code_captured != IR_CAPTURE) begin
      fail($sformatf("the instruction register captured %b through Pause-IR", code_captured));
    end
    u_jtag.scan_dr_paused(64'h0, 32, 13, captured);
    if (captured[31:0] != IDCODE_VALUE) begin
      fail($sformatf("IDCODE reads 0x%08h through Pause-DR", captured[31:0]));
    end
    u_jtag.scan_ir_paused(IR_BYPASS, 3, code_captured);
    if (code_captured != IR_CAPTURE) begin
      fail($sformatf("the instruction register captured %b through Pause-IR", code_captured));
    end
    u_jtag.scan_dr_paused(64'h0000_0000_1234_5678, 33, 20, captured);
    if (captured[32:0] != {32'h1234_5678, 1'b0}) begin
      fail($sformatf("BYPASS shifted out 0x%0h through Pause-DR", captured[32:0]));
    end
    load_ir(IR_BIST);
    u_jtag.scan_dr(64'h0, BIST_BITS, captured);
    if (captured[BIST_BITS-1:1] != 0) begin
      fail($sformatf("the BIST register reads 0x%0h before any run", captured[BIST_BITS-1:0]));
    end

    // BIST started in the middle of a case, passing on every macro. The
    // case's open frames end as truncated, then a clean case follows.
    phase = "BIST in mid-frame";
    load_spec(case_at(0));
    program_case();
    expect_case();
    start_sending();
    wait (case_beats_sent >= case_beat_count / 2 || !sender_busy);
    beats_abort = 1;
    wait (!sender_busy);
    for (int f = next_frame; f < frame_total; f++) begin
      if (!frame_started[f]) begin
        frame_total = f;
        break;
      end
    end
    run_bist(result, "BIST in mid-frame", 0);
    if (result[BIST_BITS-1:2] != 0) begin
      fail($sformatf("BIST fails 0x%0h with no fault", result[BIST_BITS-1:2]));
    end
    wait_frames("frames around BIST");
    wait_ready("after BIST in mid-frame");
    run_case(case_at(1));
    finish_cases("after BIST in mid-frame");

    // TAP reset while BIST runs
    phase = "TAP reset during BIST";
    load_ir(IR_BIST);
    bist_started = 1;
    u_jtag.scan_dr(64'h1, BIST_BITS, captured);

    // An update straight from Capture-DR writes back the captured start bit,
    // so the run goes on.
    u_jtag.capture_update_dr();
    repeat (500) @(posedge core_clk);
    if (mask_ready) begin
      fail("mask_ready is high while BIST runs");
    end
    tap_reset_pulse();
    u_jtag.idle(1);
    expect_idcode("first access after a TAP reset in BIST");
    wait_ready("after a TAP reset in BIST");
    bist_ended();
    run_case(case_at(2));
    finish_cases("after a TAP reset in BIST");
  endtask

  task automatic test_bist_fault();
    logic [BIST_BITS-1:0] result;
    logic [BIST_BITS-1:0] expected;
    if (fault_text == "") begin
      fail("test bist_fault needs +fault= and +fault_bit=");
    end
    expected = '0;
    expected[fault_bit] = 1;
    u_jtag.idle(1);
    fsp_fault_pkg::fault_macro = fault_text;
    run_bist(result, "BIST with a fault", 1);
    if (result[BIST_BITS-1:2] != expected[BIST_BITS-1:2]) begin
      fail($sformatf("BIST with a fault in %s reads fail bits 0x%0h, expected bit %0d alone", fault_text,
                     result[BIST_BITS-1:2], fault_bit));
    end
    fsp_fault_pkg::fault_macro = "";
    wait_ready("after the failing BIST");
    run_bist(result, "BIST after the fault is removed", 1);
    if (result[BIST_BITS-1:2] != 0) begin
      fail($sformatf("BIST after the fault was removed reads fail bits 0x%0h", result[BIST_BITS-1:2]));
    end
    wait_ready("after the second BIST");

    // then the two other kinds of macro at once, in the first and last lanes
    expected = '0;
    expected[2] = 1;
    expected[4 + 3 * (LANES - 1)] = 1;
    fsp_fault_pkg::fault_macro = $sformatf("g_lane[0].u_lane.u_point_memory,g_lane[%0d].u_lane.u_split_stack",
                                           LANES - 1);
    run_bist(result, "BIST with two faults", 1);
    if (result[BIST_BITS-1:2] != expected[BIST_BITS-1:2]) begin
      fail($sformatf("BIST with faults in %s reads fail bits 0x%0h, expected 0x%0h", fsp_fault_pkg::fault_macro,
                     result[BIST_BITS-1:2], expected[BIST_BITS-1:2]));
    end
    fsp_fault_pkg::fault_macro = "";
    wait_ready("after the third BIST");
  endtask

  // Each reset alone in mid-traffic, with an access in its first cycle after.
  task automatic test_resets();
    logic [31:0] data;
    logic [7:0]  label;
    logic [63:0] classes;

    // Core reset alone in mid-traffic. The APB clock stops first, so the
    // configuration cannot come back until it runs again.
    phase = "core reset alone in mid-traffic";
    run_case(case_at(0));
    finish_cases("first case");
    load_spec(case_at(0));
    program_case(1);
    expect_case();
    start_sending();
    wait (case_beats_sent >= case_beat_count / 2 || !sender_busy);
    apb_clock_running = 0;
    core_reset_pulse();
    wait (!sender_busy);
    expect_ready_low = 1;
    expect_case();
    start_sending(1);
    repeat (200) @(posedge core_clk);
    expect_ready_low = 0;
    apb_clock_running = 1;
    wait (!sender_busy);
    finish_cases("after a core reset alone");

    // APB reset alone in mid-traffic, after the case's last start-of-frame
    phase = "APB reset alone in mid-traffic";
    load_spec(case_at(0));
    program_case();
    expect_case();
    start_sending();
    wait (case_beats_sent > case_last_sof || !sender_busy);
    classes = {class_id_hi, class_id_lo};
    label = PROBE_LABEL_A;
    for (int i = 7; i >= 0; i--) begin
      if (class_enable[i]) begin
        label = classes[8 * i +: 8];
      end
    end
    apb_reset_pulse();
    apb_read(REG_ID, data, 1);
    if (data != ID_VALUE) begin
      fail($sformatf("the first read after an APB reset returned 0x%08h", data));
    end
    wait (!sender_busy);
    wait_frames("frames across an APB reset");
    apb_expect(REG_CLASS_ID_LO, 32'h0, "after an APB reset");
    apb_expect(REG_CLASS_ID_HI, 32'h0, "after an APB reset");
    apb_expect(REG_CLASS_ENABLE, 32'h0, "after an APB reset");
    apb_expect(REG_TOLERANCE, TOLERANCE_RESET, "after an APB reset");
    apb_expect(REG_FRAME_SIZE, FRAME_SIZE_RESET, "after an APB reset");
    wait_configured("after an APB reset");

    // With the reset frame size two one-row frames stay open, so each ends
    // as truncated. With one row a frame then completes, with no class enabled.
    send_probe(label);
    send_probe(label);
    apb_write(REG_FRAME_SIZE, 32'h0);
    wait_configured("frame size after an APB reset");
    send_probe(label);
    finish_cases("after an APB reset alone");
    run_case(case_at(0));
    finish_cases("reprogrammed after an APB reset");

    // TAP reset alone in mid-traffic
    phase = "TAP reset alone in mid-traffic";
    load_spec(case_at(0));
    program_case();
    expect_case();
    start_sending();
    wait (case_beats_sent >= case_beat_count / 2 || !sender_busy);
    tap_reset_pulse();
    u_jtag.idle(1);
    expect_idcode("first access after a TAP reset");
    wait (!sender_busy);
    finish_cases("across a TAP reset");

    // A reset alone after an even and an odd number of configuration writes.
    // The core must fetch the programmed classes by itself, and the APB side
    // must deliver its first writes after its own reset.
    for (int odd = 0; odd < 2; odd++) begin
      phase = $sformatf("core reset after writes, odd %0d", odd);
      program_probe(8'h01);
      pad_writes(writes_since_apb_reset, odd);
      wait_configured("probe configuration");
      send_probe(PROBE_LABEL_A);
      wait_frames("probe before a core reset");
      core_reset_pulse();
      send_probe(PROBE_LABEL_A, 0, 16, 1);
      send_probe(PROBE_LABEL_B);
      finish_cases("probes after a core reset");
      for (int odd_after = 0; odd_after < 2; odd_after++) begin
        phase = $sformatf("APB reset after writes, odd %0d then %0d", odd, odd_after);
        program_probe(8'h01);
        pad_writes(writes_since_core_reset, odd);
        wait_configured("probe configuration");
        apb_reset_pulse();
        apb_write(REG_CLASS_ENABLE, 32'h2, 4'hF, 1);
        apb_write(REG_CLASS_ID_LO, PROBE_CLASSES);
        apb_write(REG_FRAME_SIZE, 32'h0);
        apb_write(REG_TOLERANCE, 32'h0);
        pad_writes(writes_since_apb_reset, odd_after);
        wait_configured("probe configuration after an APB reset");
        send_probe(PROBE_LABEL_A);
        send_probe(PROBE_LABEL_B, 5, 9);
        wait_frames("probes after an APB reset");
      end
    end

    // In test mode each reset pin drives its domain directly, so a domain
    // takes its reset only at the clock edges that find the pin low. A pulse
    // inside the high phase of the clock resets nothing. Through a synchronizer
    // the same pulse would hold the domain in reset for two edges, which clears
    // the core's configuration (mask_ready falls) and the APB registers.
    phase = "reset pulses between clock edges in test mode";
    finish_cases("before test mode");
    if (!mask_ready) begin
      fail("mask_ready is low with the core configured and idle");
    end
    test_mode = 1;
    @(posedge core_clk);
    #(core_period / 8);
    core_rst_n = 0;
    #(core_period / 4);
    core_rst_n = 1;
    repeat (16) begin
      @(negedge core_clk);
      if (!mask_ready) begin
        fail("mask_ready fell after a core reset pulse that no clock edge saw in test mode");
      end
    end
    send_probe(PROBE_LABEL_B, 3, 12);
    wait_frames("probe after a core reset pulse between edges");

    // A pulse over a single rising edge resets the core at that edge.
    @(negedge core_clk);
    #(core_period / 8);
    core_rst_n = 0;
    @(posedge core_clk);
    #(core_period / 8);
    core_rst_n = 1;
    clear_core_state();
    writes_since_core_reset = 0;
    @(negedge core_clk);
    if (mask_ready) begin
      fail("mask_ready stayed high after a core reset pulse over one clock edge in test mode");
    end

    @(posedge apb_clk);
    #(APB_PERIOD / 8);
    apb_rst_n = 0;
    #(APB_PERIOD / 4);
    apb_rst_n = 1;
    apb_expect(REG_CLASS_ENABLE, class_enable, "after an APB reset pulse that no clock edge saw in test mode");
    apb_expect(REG_CLASS_ID_LO, class_id_lo, "after an APB reset pulse that no clock edge saw in test mode");

    // The APB domain leaves reset with its pin, so the first access has its
    // usual single wait state, and the block works on once test_mode falls.
    phase = "core and APB resets in test mode";
    core_reset_pulse();
    apb_reset_pulse();
    apb_read(REG_ID, data);
    if (data != ID_VALUE) begin
      fail($sformatf("the first read after an APB reset in test mode returned 0x%08h", data));
    end
    apb_expect(REG_CLASS_ENABLE, 32'h0, "after an APB reset in test mode");
    repeat (4) @(posedge core_clk);
    test_mode = 0;
    program_probe(8'h01);
    wait_configured("probe configuration after test mode");
    send_probe(PROBE_LABEL_A);
    send_probe(PROBE_LABEL_B, 4, 11);
    finish_cases("resets");
  endtask

  // The reset windows slide one core cycle at a time across the crossing of a
  // configuration write, for each reset alone and for all three together.
  task automatic test_reset_sweep();
    int          steps;
    logic [7:0]  enable;
    logic [31:0] data;
    if (!$value$plusargs("steps=%d", steps)) begin
      steps = 48;
    end
    program_probe(8'h01);
    wait_configured("sweep start");
    for (int kind = 0; kind < 3; kind++) begin
      for (int step = 0; step < steps; step++) begin
        phase = $sformatf("sweep of reset kind %0d, step %0d", kind, step);
        enable = class_enable[0] ? 8'h02 : 8'h01;
        apb_write(REG_CLASS_ENABLE, 32'(enable));
        repeat (step) @(posedge core_clk);
        case (kind)
          0: core_reset_pulse();
          1: apb_reset_pulse();
          default: all_resets_pulse();
        endcase
        if (kind == 0) begin
          send_probe(PROBE_LABEL_A, 0, 16, 1);
          send_probe(PROBE_LABEL_B, 2, 7);
        end else begin
          apb_read(REG_CLASS_ENABLE, data, 1);
          if (data != 0) begin
            fail($sformatf("CLASS_ENABLE reads 0x%0h after an APB reset", data));
          end
          apb_write(REG_CLASS_ID_LO, PROBE_CLASSES);
          apb_write(REG_FRAME_SIZE, 32'h0);
          apb_write(REG_TOLERANCE, 32'h0);
          wait_configured("after the reset");
          send_probe(PROBE_LABEL_A);
          apb_write(REG_CLASS_ENABLE, 32'(enable));
          wait_configured("sweep step");
          send_probe(PROBE_LABEL_A);
          send_probe(PROBE_LABEL_B, 2, 7);
        end
        wait_frames($sformatf("sweep of reset kind %0d, step %0d", kind, step));
      end
    end
    finish_cases("reset sweep");
  endtask

  // Resets at their minimum length from a random start state, each followed
  // by a case that must match the model. Rounds take the TAP reset alone, the
  // APB reset alone, the core reset alone and all three together in turn.
  task automatic test_reset_random();
    logic [31:0] data;
    bit          taken;
    int          rounds;
    if (!$value$plusargs("rounds=%d", rounds)) begin
      rounds = 8;
    end
    for (int round = 0; round < rounds; round++) begin
      int kind;
      kind = round % 4;
      phase = $sformatf("random reset round %0d", round);
      junk_stop_beats = 0;
      junk_stop_bus = 0;
      if (kind >= 2) begin
        check_mode = CHECK_DISCARD;
        ready_mode = READY_RANDOM;
      end
      case (kind)
        0: fork junk_tap(); join_none
        1: fork junk_apb(); join_none
        2: fork junk_beats(); join_none
        default: fork junk_beats(); junk_apb(); junk_tap(); join_none
      endcase
      repeat ($urandom_range(3000, 300)) @(posedge core_clk);
      junk_stop_bus = 1;
      if (kind == 3) begin
        wait (junk_running == 1);
      end else if (kind != 2) begin
        wait (junk_running == 0);
      end
      case (kind)
        0: begin
          tap_reset_pulse();
          u_jtag.idle(1);
          expect_idcode("first access after a TAP reset");
        end
        1: begin
          apb_reset_pulse();
          apb_read(REG_ID, data, 1);
          if (data != ID_VALUE) begin
            fail($sformatf("the first read after an APB reset returned 0x%08h", data));
          end
        end
        2: core_reset_pulse();
        default: all_resets_pulse();
      endcase
      junk_stop_beats = 1;
      wait (junk_running == 0);
      ready_mode = READY_HIGH;
      if (kind >= 2) begin
        beats_abort = 0;
        send_beat(0, 0, 0, 4'hF, '0, taken);
        end_beats();
      end
      if (kind == 1 || kind == 3) begin
        apb_expect(REG_CLASS_ENABLE, 32'h0, "after an APB reset");
        apb_expect(REG_FRAME_SIZE, FRAME_SIZE_RESET, "after an APB reset");
      end
      run_case(case_at(round % case_list.size()));
      finish_cases($sformatf("random reset round %0d", round));
    end
  endtask

  // BIST ended with frames held at a stalled stream

  // Every word taken is checked for framing as it leaves, and every frame
  // against the start-of-frame order at the mask port. All frames of these
  // rounds carry the same mask, so each whole frame must match the first.
  localparam int STALL_FRAME_ROWS = 8;
  localparam int STALL_LATER_FRAMES = 7;

  bit          stall_watch;
  int          stall_sof_camera [$];
  int          stall_sof_number [$];
  int          stall_next_number [CAMERAS];
  int          stall_frames_out [CAMERAS];
  int          stall_last_index;
  bit          stall_open;
  int          stall_camera;
  int          stall_number;
  int          stall_contours;
  int          stall_contour_count;
  int          stall_vertices_due;
  logic [64:0] stall_words [$];
  logic [64:0] stall_reference [$];

  function automatic void stall_clear();
    stall_sof_camera.delete();
    stall_sof_number.delete();
    for (int c = 0; c < CAMERAS; c++) begin
      stall_next_number[c] = 0;
      stall_frames_out[c] = 0;
    end
    stall_last_index = -1;
    stall_open = 0;
    stall_words.delete();
    stall_reference.delete();
  endfunction

  function automatic string stall_frame_text();
    return $sformatf("camera %0d frame %0d", stall_camera, stall_number);
  endfunction

  function automatic void stall_frame_start(logic [64:0] word);
    int index;
    if (word[63:62] != WORD_HEADER && word[63:62] != WORD_TRAILER) begin
      fail($sformatf("a frame starts with %s", word_text(word)));
    end
    stall_camera = int'(word[35:32]);
    stall_number = int'(word[31:16]);
    index = -1;
    foreach (stall_sof_camera[i]) begin
      if (stall_sof_camera[i] == stall_camera && stall_sof_number[i] == stall_number) begin
        index = i;
      end
    end
    if (index < 0) begin
      fail($sformatf("%s left, but no start-of-frame of it was taken", stall_frame_text()));
    end
    if (index <= stall_last_index) begin
      fail($sformatf("%s left after camera %0d frame %0d, against start-of-frame order", stall_frame_text(),
                     stall_sof_camera[stall_last_index], stall_sof_number[stall_last_index]));
    end
    stall_last_index = index;
    stall_open = 1;
    stall_contours = 0;
    stall_vertices_due = 0;
    stall_words.delete();
  endfunction

  function automatic void stall_frame_end();
    if (stall_reference.size() == 0) begin
      stall_reference = stall_words;
    end
    if (stall_words.size() != stall_reference.size()) begin
      fail($sformatf("%s has %0d words, the first whole frame had %0d", stall_frame_text(), stall_words.size(),
                     stall_reference.size()));
    end
    foreach (stall_words[i]) begin
      if (stall_words[i] != stall_reference[i]) begin
        fail($sformatf("%s word %0d: got %s, the first whole frame had %s", stall_frame_text(), i,
                       word_text(stall_words[i]), word_text(stall_reference[i])));
      end
    end
    stall_frames_out[stall_camera]++;
    stall_open = 0;
  endfunction

  function automatic void stall_check_word(logic [64:0] word);
    if (!stall_open) begin
      stall_frame_start(word);
    end
    if (stall_vertices_due > 0 && word[63:62] != WORD_VERTEX) begin
      fail($sformatf("%s left incomplete: %0d of the %0d vertices of contour %0d still due, then came %s",
                     stall_frame_text(), stall_vertices_due, stall_contour_count, stall_contours - 1,
                     word_text(word)));
    end
    if (word[63:62] != WORD_VERTEX && (int'(word[35:32]) != stall_camera || int'(word[31:16]) != stall_number)) begin
      fail($sformatf("%s left without its trailer, then came %s", stall_frame_text(), word_text(word)));
    end
    if (word[64] && word[63:62] != WORD_TRAILER) begin
      fail($sformatf("%s: tlast on %s", stall_frame_text(), word_text(word)));
    end
    stall_words.push_back(with_frame(word, 0, 0));

    case (word[63:62])
      WORD_VERTEX: begin
        if (stall_vertices_due == 0) begin
          fail($sformatf("%s: %s past the vertex count of contour %0d", stall_frame_text(), word_text(word),
                         stall_contours - 1));
        end
        stall_vertices_due--;
      end
      WORD_HEADER: begin
        if (int'(word[59:54]) != stall_contours || word[47:36] == 0) begin
          fail($sformatf("%s: %s as contour %0d", stall_frame_text(), word_text(word), stall_contours));
        end
        stall_contour_count = int'(word[47:36]);
        stall_vertices_due = stall_contour_count;
        stall_contours++;
      end
      WORD_TRAILER: begin
        if (!word[64] || word[61] || word[60] || int'(word[59:53]) != stall_contours || stall_contours == 0) begin
          fail($sformatf("%s ends with %s after %0d contours, expected a whole frame's trailer with tlast",
                         stall_frame_text(), word_text(word), stall_contours));
        end
        stall_frame_end();
      end
      default: fail($sformatf("%s: %s", stall_frame_text(), word_text(word)));
    endcase
  endfunction

  always @(posedge core_clk) begin
    if (stall_watch && core_rst_n && poly_tvalid && poly_tready) begin
      stall_check_word({poly_tlast, poly_tdata});
    end
  end

  // A 32 by 8 frame with one slanted region
  task automatic stall_send_frame(int camera);
    logic [127:0] labels;
    bit           taken;
    int           x;
    beats_abort = 0;
    for (int row = 0; row < STALL_FRAME_ROWS; row++) begin
      for (int beat = 0; beat < 2; beat++) begin
        for (int i = 0; i < 16; i++) begin
          x = 16 * beat + i;
          labels[8 * i +: 8] = (row >= 1 && row <= 6 && x >= 3 && x < 10 + 2 * row) ? PROBE_LABEL_A : PROBE_FILLER;
        end
        send_beat(0, row == 0 && beat == 0, beat == 1, 4'(camera), labels, taken);
        if (!taken) begin
          fail($sformatf("a beat of camera %0d was not taken", camera));
        end
        if (row == 0 && beat == 0) begin
          stall_sof_camera.push_back(camera);
          stall_sof_number.push_back(stall_next_number[camera]);
          stall_next_number[camera]++;
        end
      end
    end
    end_beats();
  endtask

  // Cameras 0 to 2 fill the lanes while poly_tready is low, so the egress
  // waits on camera 0's frame. BIST is requested and ended before its March,
  // and cameras 6 to 8 send frames once the stream runs again.
  task automatic stall_round(string kind);
    logic [63:0] captured;
    int          later_cameras [STALL_LATER_FRAMES];
    int          later_out;
    int          quiet;
    longint      last_words;
    later_cameras = '{6, 6, 7, 8, 6, 7, 8};
    phase = {"BIST ended by ", kind, " with frames held"};
    stall_clear();
    check_mode = CHECK_DISCARD;
    stall_watch = 1;
    ready_mode = READY_LOW;
    @(negedge core_clk);
    for (int camera = 0; camera < 3; camera++) begin
      stall_send_frame(camera);
    end
    repeat (200) @(posedge core_clk);

    // BIST request
    u_jtag.reset_by_tms();
    load_ir(IR_BIST);
    bist_started = 1;
    u_jtag.scan_dr(64'h1, BIST_BITS, captured);
    repeat (3000) @(posedge core_clk);
    if (mask_ready) begin
      fail("mask_ready is high while BIST waits for the stalled stream");
    end

    case (kind)
      "clearing start": u_jtag.scan_dr(64'h0, BIST_BITS, captured);
      "a TAP reset by TMS": u_jtag.reset_by_tms();
      "trst_n": tap_reset_pulse();
      default: fail($sformatf("unknown end of a BIST run: %s", kind));
    endcase
    bist_started = 0;
    repeat (200) @(posedge core_clk);
    ready_mode = READY_HIGH;

    foreach (later_cameras[i]) begin
      if (i > 0) begin
        repeat (2000) @(posedge core_clk);
      end
      stall_send_frame(later_cameras[i]);
    end

    later_out = 0;
    quiet = 0;
    last_words = stream_words;
    while (later_out < STALL_LATER_FRAMES || stall_open) begin
      @(posedge core_clk);
      later_out = stall_frames_out[6] + stall_frames_out[7] + stall_frames_out[8];
      quiet = stream_words == last_words ? quiet + 1 : 0;
      last_words = stream_words;
      if (quiet > 20000) begin
        fail($sformatf("%0d of the %0d frames of cameras 6 to 8 left whole, then the stream stopped%s", later_out,
                       STALL_LATER_FRAMES, stall_open ? {" inside ", stall_frame_text()} : ""));
      end
    end
    stall_watch = 0;
    check_mode = CHECK_NONE;
  endtask

  task automatic test_bist_end_stalled();
    string kinds [3];
    kinds = '{"clearing start", "a TAP reset by TMS", "trst_n"};
    apb_write(REG_CLASS_ID_LO, PROBE_CLASSES);
    apb_write(REG_CLASS_ENABLE, 32'h1);
    apb_write(REG_TOLERANCE, TOLERANCE_RESET);
    apb_write(REG_FRAME_SIZE, 32'h0007_0001);
    wait_configured("bist_end_stalled");
    foreach (kinds[k]) begin
      if (k > 0) begin
        core_reset_pulse();
        wait_configured({"before the round ended by ", kinds[k]});
      end
      stall_round(kinds[k]);
    end
  endtask

  // BIST result across a core reset

  // A failing run reaches done, then the core reset comes half a TCK period
  // before Capture-DR, or one or two periods more. The reset clears the
  // result, and a read may still return the older one, but never done with
  // the faulted macro passing.
  // BIST with the forced fault, polled until done
  task automatic run_faulted_bist(output logic [63:0] captured);
    int polls;
    fsp_fault_pkg::fault_macro = fault_text;
    load_ir(IR_BIST);
    bist_started = 1;
    u_jtag.scan_dr(64'h1, BIST_BITS, captured);
    polls = 0;
    do begin
      u_jtag.idle(40);
      u_jtag.scan_dr(64'h1, BIST_BITS, captured);
      polls++;
      if (polls > 400) begin
        fail("BIST never reported done");
      end
    end while (!captured[1]);
  endtask

  task automatic test_bist_core_reset();
    logic [63:0]          captured;
    logic [BIST_BITS-1:0] expected;
    if (fault_text == "") begin
      fail("test bist_core_reset needs +fault= and +fault_bit=");
    end
    expected = '0;
    expected[fault_bit] = 1;
    u_jtag.idle(1);
    for (int lead = 0; lead < 3; lead++) begin
      phase = $sformatf("core reset %0d.5 TCK periods before Capture-DR of a failing result", lead);
      run_faulted_bist(captured);
      if (captured[BIST_BITS-1:2] != expected[BIST_BITS-1:2]) begin
        fail($sformatf("BIST with a fault in %s reads fail bits 0x%0h, expected bit %0d alone", fault_text,
                       captured[BIST_BITS-1:2], fault_bit));
      end

      // Capture-DR falls on the third rising edge of tck from here.
      fork
        begin
          repeat (2 - lead) @(posedge tck);
          #(TCK_PERIOD / 2);
          core_reset_pulse();
        end
      join_none
      for (int read = 0; read < 3; read++) begin
        u_jtag.scan_dr(64'h1, BIST_BITS, captured);
        if (captured[1] ? captured[BIST_BITS-1:2] != expected[BIST_BITS-1:2] : captured[BIST_BITS-1:2] != 0) begin
          fail($sformatf("read %0d after the core reset: done %0d with fail bits 0x%0h, expected done 0 with none, or done 1 with bit %0d alone",
                         read + 1, captured[1], captured[BIST_BITS-1:2], fault_bit));
        end
      end

      u_jtag.scan_dr(64'h0, BIST_BITS, captured);
      bist_started = 0;
      fsp_fault_pkg::fault_macro = "";
      wait_configured("after the core reset");
      wait_ready("after the core reset");
    end

    // In test mode the core reset reaches the TAP without its synchronizer,
    // so it is held over Capture-DR, where it alone keeps done masked.
    phase = "core reset in test mode before Capture-DR of a failing result";
    run_faulted_bist(captured);
    test_mode = 1;
    u_jtag.idle(1);

    fork
      begin
        repeat (2) @(posedge tck);
        #(TCK_PERIOD / 2);
        @(negedge core_clk);
        beats_abort = 1;
        check_mode = CHECK_DISCARD;
        core_rst_n = 0;
        @(posedge tck);
        #(TCK_PERIOD / 4);
        @(negedge core_clk);
        core_rst_n = 1;
        clear_core_state();
        writes_since_core_reset = 0;
      end
    join_none
    u_jtag.scan_dr(64'h1, BIST_BITS, captured);
    if (captured[1] ? captured[BIST_BITS-1:2] != expected[BIST_BITS-1:2] : captured[BIST_BITS-1:2] != 0) begin
      fail($sformatf("read during a core reset in test mode: done %0d with fail bits 0x%0h, expected done 0 with none, or done 1 with bit %0d alone",
                     captured[1], captured[BIST_BITS-1:2], fault_bit));
    end

    repeat (4) @(posedge core_clk);
    test_mode = 0;
    u_jtag.scan_dr(64'h0, BIST_BITS, captured);
    bist_started = 0;
    fsp_fault_pkg::fault_macro = "";
    wait_configured("after the core reset in test mode");
    wait_ready("after the core reset in test mode");
  endtask

  // Each later test of a run starts from a core and TAP reset.
  task automatic reset_between_tests();
    if (next_frame != frame_total || in_frame) begin
      fail("frames still due at the end of a test");
    end
    fsp_fault_pkg::fault_macro = "";
    ready_mode = READY_HIGH;
    phase = {"start of test ", test_name};
    fork
      core_reset_pulse();
      tap_reset_pulse();
    join
    check_mode = CHECK_NONE;
    repeat (4) @(posedge tck);
    wait_configured({"before test ", test_name});
  endtask

  // regression tests

  // Rectangle frames at a tolerance of 0. Columns left to right - 1 of rows
  // top to bottom - 1 carry the drivable label, and the ring keeps its four
  // corners from (left, bottom). The filler matches class 4, so a frame
  // classified with the wrong enables shows it.
  localparam logic [7:0]  REGRESSION_LABEL      = PROBE_LABEL_A;
  localparam logic [7:0]  REGRESSION_FILLER     = PROBE_FILLER;
  localparam logic [31:0] REGRESSION_CLASSES_HI = 32'h9A8B_7DE1;

  task automatic program_regression(logic [31:0] size, logic [7:0] enable, logic [11:0] tolerance_value);
    apb_write(REG_CLASS_ID_LO, PROBE_CLASSES);
    apb_write(REG_CLASS_ID_HI, REGRESSION_CLASSES_HI);
    apb_write(REG_CLASS_ENABLE, 32'(enable));
    apb_write(REG_TOLERANCE, 32'(tolerance_value));
    apb_write(REG_FRAME_SIZE, size);
    wait_configured(phase);
  endtask

  // An empty rectangle gives a trailer alone, and so does a frame expected to
  // end as truncated.
  function automatic void expect_rectangle(int camera, int frame, int left, int right, int top, int bottom,
                                           bit truncated = 0);
    int start;
    bit contour;
    contour = right > left && bottom > top && !truncated;
    if (next_frame == frame_total && !in_frame) begin
      clear_frames();
    end
    require_known_camera(camera);
    start = word_store.size();
    if (contour) begin
      word_store.push_back({1'b0, header_word(0, 0, 0, 0, 4, camera, frame)});
      word_store.push_back({1'b0, vertex_word(left, bottom)});
      word_store.push_back({1'b0, vertex_word(left, top)});
      word_store.push_back({1'b0, vertex_word(right, top)});
      word_store.push_back({1'b0, vertex_word(right, bottom)});
    end
    word_store.push_back({1'b1, trailer_word(0, truncated, contour ? 1 : 0, camera, frame)});
    add_frame(start, camera, frame);
    check_mode = CHECK_FRAMES;
  endfunction

  function automatic logic [127:0] rectangle_labels(int beat, int row, int left, int right, int top, int bottom);
    logic [127:0] labels;
    int           column;
    for (int i = 0; i < 16; i++) begin
      column = 16 * beat + i;
      labels[8 * i +: 8] = (row >= top && row < bottom && column >= left && column < right)
                           ? REGRESSION_LABEL : REGRESSION_FILLER;
    end
    return labels;
  endfunction

  task automatic send_rectangle_beat(int idle, int camera, int beat, int row, bit sof, bit eor, int left, int right,
                                     int top, int bottom);
    bit taken;
    beats_abort = 0;
    send_beat(idle, sof, eor, 4'(camera), rectangle_labels(beat, row, left, right, top, bottom), taken);
    if (!taken) begin
      fail($sformatf("beat %0d of row %0d of camera %0d was not taken", beat, row, camera));
    end
  endtask

  task automatic send_rectangle_frame(int camera, int beats, int rows, int left, int right, int top, int bottom);
    for (int row = 0; row < rows; row++) begin
      for (int beat = 0; beat < beats; beat++) begin
        send_rectangle_beat(0, camera, beat, row, row == 0 && beat == 0, beat == beats - 1, left, right, top,
                            bottom);
      end
    end
  endtask

  // No frame may leave while every frame is still open.
  bit stream_quiet_watch;

  always @(negedge core_clk) begin
    if (stream_quiet_watch && core_rst_n && poly_tvalid) begin
      fail($sformatf("%s: %s is on the stream while every frame is still open", phase,
                     word_text({poly_tlast, poly_tdata})));
    end
  end

  // A start-of-frame taken while every lane holds a finished frame waits for a
  // lane, and a configuration written while it waits must not reach its frame.
  localparam int PARKED_CAMERA = 9;

  task automatic test_config_while_parked();
    int parked_frame;
    phase = "config_while_parked";
    program_regression(32'h0003_0001, 8'h0F, 12'h0);

    // one finished frame in every lane, held by poly_tready
    ready_mode = READY_LOW;
    for (int camera = 0; camera < LANES; camera++) begin
      expect_rectangle(camera, camera_next_number[camera], 4 + camera, 12 + 2 * camera, 0, 4);
      send_rectangle_frame(camera, 2, 4, 4 + camera, 12 + 2 * camera, 0, 4);
    end

    // The parked frame is drivable in columns 3 to 19 of rows 1 and 2 under
    // the first enables. Under the second the filler is drivable as well.
    parked_frame = camera_next_number[PARKED_CAMERA];
    expect_rectangle(PARKED_CAMERA, parked_frame, 3, 20, 1, 3);
    send_rectangle_beat(0, PARKED_CAMERA, 0, 0, 1, 0, 3, 20, 1, 3);
    fork
      begin
        for (int row = 0; row < 4; row++) begin
          for (int beat = row == 0 ? 1 : 0; beat < 2; beat++) begin
            send_rectangle_beat(0, PARKED_CAMERA, beat, row, 0, beat == 1, 3, 20, 1, 3);
          end
        end
        end_beats();
      end
      begin
        repeat (3000) @(posedge core_clk);
        apb_write(REG_CLASS_ENABLE, 32'hF0);
        apb_write(REG_FRAME_SIZE, 32'h0001_0001);
        wait_configured(phase);
      end
      begin
        repeat (6000) @(posedge core_clk);
        ready_mode = READY_HIGH;
      end
    join
    finish_cases(phase);
  endtask

  // The last row of a frame runs past W/16 beats, and its H-th mask_eor comes
  // only after another camera has started. With restart set, the first
  // camera's next start-of-frame takes the place of that beat.
  localparam int TAIL_CAMERA  = 6;
  localparam int OTHER_CAMERA = 7;

  task automatic test_last_row_tail(bit restart);
    int tail_frame;
    phase = restart ? "last_row_restart" : "last_row_tail";
    program_regression(32'h0001_0001, 8'h0F, 12'h0);
    ready_mode = READY_HIGH;
    tail_frame = camera_next_number[TAIL_CAMERA];
    expect_rectangle(TAIL_CAMERA, tail_frame, 4, 12, 0, 2, restart);

    // both beats of each row, the eor only on row 0
    send_rectangle_beat(0, TAIL_CAMERA, 0, 0, 1, 0, 4, 12, 0, 2);
    send_rectangle_beat(0, TAIL_CAMERA, 1, 0, 0, 1, 4, 12, 0, 2);
    send_rectangle_beat(0, TAIL_CAMERA, 0, 1, 0, 0, 4, 12, 0, 2);
    send_rectangle_beat(0, TAIL_CAMERA, 1, 1, 0, 0, 4, 12, 0, 2);
    stream_quiet_watch = !restart;

    // the other camera's start-of-frame after a long gap
    expect_rectangle(OTHER_CAMERA, camera_next_number[OTHER_CAMERA], 2, 30, 0, 2);
    send_rectangle_beat(3000, OTHER_CAMERA, 0, 0, 1, 0, 2, 30, 0, 2);

    // A third beat, drivable throughout, must be ignored.
    if (restart) begin
      expect_rectangle(TAIL_CAMERA, camera_next_number[TAIL_CAMERA], 8, 24, 1, 2);
      send_rectangle_beat(50, TAIL_CAMERA, 0, 0, 1, 0, 8, 24, 1, 2);
    end else begin
      stream_quiet_watch = 0;
      send_rectangle_beat(50, TAIL_CAMERA, 2, 1, 0, 1, 0, 48, 0, 2);
    end

    send_rectangle_beat(50, OTHER_CAMERA, 1, 0, 0, 1, 2, 30, 0, 2);
    send_rectangle_beat(0, OTHER_CAMERA, 0, 1, 0, 0, 2, 30, 0, 2);
    send_rectangle_beat(0, OTHER_CAMERA, 1, 1, 0, 1, 2, 30, 0, 2);
    if (restart) begin
      send_rectangle_beat(0, TAIL_CAMERA, 1, 0, 0, 1, 8, 24, 1, 2);
      send_rectangle_beat(0, TAIL_CAMERA, 0, 1, 0, 0, 8, 24, 1, 2);
      send_rectangle_beat(0, TAIL_CAMERA, 1, 1, 0, 1, 8, 24, 1, 2);
    end
    end_beats();
    finish_cases(phase);
  endtask

  // Rate after an overflow. Row 0 alternates at every column, 512 transitions
  // where a row may hold 64, and the later rows are random. Scanned at one
  // transition a cycle, row 0 alone needs 512 cycles for its 32 beats, and the
  // beat buffers let part of that backlog show as stalls after its last beat.
  // So at most 512 stall cycles may follow row 0, and none may come in the
  // second half of the frame, 1,600 beats later. A lane that still scanned
  // the random rows (about 256 transitions each) would pass 512 within three.
  localparam int OVERFLOW_CAMERA      = 3;
  localparam int OVERFLOW_BEATS       = 32;
  localparam int OVERFLOW_ROWS        = 100;
  localparam int OVERFLOW_STALL_LIMIT = 512;

  longint port_stall_cycles;

  always @(posedge core_clk) begin
    if (core_rst_n && mask_valid && !mask_ready) begin
      port_stall_cycles++;
    end
  end

  task automatic test_overflow_rate();
    logic [127:0] labels;
    bit           taken;
    int           frame;
    int           start;
    longint       after_first_row;
    longint       second_half;
    longint       stalls_after;
    longint       stalls_late;
    phase = "overflow_rate";
    program_regression({6'h0, 10'(OVERFLOW_ROWS - 1), 9'h0, 7'(OVERFLOW_BEATS - 1)}, 8'h01, 12'h010);
    ready_mode = READY_HIGH;

    if (next_frame == frame_total && !in_frame) begin
      clear_frames();
    end
    require_known_camera(OVERFLOW_CAMERA);
    frame = camera_next_number[OVERFLOW_CAMERA];
    start = word_store.size();
    word_store.push_back({1'b1, trailer_word(1, 0, 0, OVERFLOW_CAMERA, frame)});
    add_frame(start, OVERFLOW_CAMERA, frame);
    check_mode = CHECK_FRAMES;

    beats_abort = 0;
    after_first_row = 0;
    second_half = 0;
    for (int row = 0; row < OVERFLOW_ROWS; row++) begin
      if (row == OVERFLOW_ROWS / 2) begin
        second_half = port_stall_cycles;
      end
      for (int beat = 0; beat < OVERFLOW_BEATS; beat++) begin
        for (int i = 0; i < 16; i++) begin
          if (row == 0) begin
            labels[8 * i +: 8] = i % 2 == 0 ? REGRESSION_LABEL : REGRESSION_FILLER;
          end else begin
            labels[8 * i +: 8] = $urandom_range(1) == 0 ? REGRESSION_LABEL : REGRESSION_FILLER;
          end
        end
        send_beat(0, row == 0 && beat == 0, beat == OVERFLOW_BEATS - 1, 4'(OVERFLOW_CAMERA), labels, taken);
        if (!taken) begin
          fail($sformatf("beat %0d of row %0d was not taken", beat, row));
        end
      end
      if (row == 0) begin
        after_first_row = port_stall_cycles;
      end
    end
    end_beats();
    stalls_after = port_stall_cycles - after_first_row;
    stalls_late = port_stall_cycles - second_half;
    $display("overflow_rate: %0d stall cycles after row 0 for %0d beats, %0d in rows %0d to %0d", stalls_after,
             (OVERFLOW_ROWS - 1) * OVERFLOW_BEATS, stalls_late, OVERFLOW_ROWS / 2, OVERFLOW_ROWS - 1);
    if (stalls_after > OVERFLOW_STALL_LIMIT) begin
      fail($sformatf("after the overflowing row, %0d beats took %0d stall cycles with mask_valid high and mask_ready low, expected at most %0d",
                     (OVERFLOW_ROWS - 1) * OVERFLOW_BEATS, stalls_after, OVERFLOW_STALL_LIMIT));
    end
    if (stalls_late != 0) begin
      fail($sformatf("rows %0d to %0d of an overflowed frame took %0d stall cycles, expected one beat a cycle",
                     OVERFLOW_ROWS / 2, OVERFLOW_ROWS - 1, stalls_late));
    end
    finish_cases(phase);
  endtask

  // main

  initial begin
    string cases;
    string ready;
    string tests;
    string test_list [$];
    if (!$value$plusargs("test=%s", tests)) begin
      tests = "workload";
    end
    split_list(tests, test_list);
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if ($value$plusargs("cases=%s", cases)) begin
      split_list(cases, case_list);
    end
    if (!$value$plusargs("fault=%s", fault_text)) begin
      fault_text = "";
    end
    if (!$value$plusargs("fault_bit=%d", fault_bit)) begin
      fault_bit = 2;
    end
    if (!$value$plusargs("case_dir=%s", case_directory)) begin
      case_directory = "tests/cases";
    end
    if (!$value$plusargs("min_rate_pct=%f", min_rate_pct)) begin
      min_rate_pct = 0;
    end
    random_ready = $value$plusargs("ready=%s", ready) && ready == "random";
    void'($urandom(seed));
    scan_in = 16'($urandom);
    reset_register_model();
    clear_core_state();

    // power-on reset, each at its minimum length
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge core_clk);
        #(core_period / 4);
        core_rst_n = 1;
      end
      begin
        repeat (APB_RESET_CYCLES) @(posedge apb_clk);
        #(APB_PERIOD / 4);
        apb_rst_n = 1;
      end
      begin
        repeat (TAP_RESET_CYCLES) @(posedge tck);
        #(TCK_PERIOD / 4);
        trst_n = 1;
      end
    join
    repeat (4) @(posedge apb_clk);
    repeat (4) @(posedge tck);
    wait_configured("after power-on");

    // tests in the order listed
    foreach (test_list[t]) begin
      test_name = test_list[t];
      if (t > 0) begin
        reset_between_tests();
      end
      case (test_name)
        "workload":         test_workload();
        "cases":            test_cases();
        "apb":              test_apb();
        "bist":             test_bist();
        "bist_fault":       test_bist_fault();
        "resets":           test_resets();
        "reset_sweep":      test_reset_sweep();
        "reset_random":     test_reset_random();
        "bist_end_stalled": test_bist_end_stalled();
        "bist_core_reset":  test_bist_core_reset();
        "config_while_parked": test_config_while_parked();
        "last_row_tail":       test_last_row_tail(0);
        "last_row_restart":    test_last_row_tail(1);
        "overflow_rate":       test_overflow_rate();
        default:            fail($sformatf("unknown test %s", test_name));
      endcase
    end

    if (next_frame != frame_total || in_frame) begin
      fail("frames still due at the end");
    end
    watch_idle_lanes(100, "end of run");
    $display("FIGURE cycles %0d", longint'($realtime / core_period));
    if (!failed) begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
