`timescale 1ns/1ps

package llb_ref_pkg;

  // LINK CONSTANTS
  localparam int FRAME_BYTES_MAX      = 272;
  localparam int FRAME_WORDS_MAX      = 34;
  localparam int SEQ_MODULO           = 32;
  localparam int WINDOW_FRAMES        = 16;
  localparam int BUFFER_WORDS         = 512;
  localparam int CREDIT_MODULO        = 2048;
  localparam int MARKER_PERIOD_TRAIN  = 64;
  localparam int MARKER_PERIOD_UP     = 1024;
  localparam int INIT_PERIOD_MAX      = 8;
  localparam int CONTROL_GAP_MIN      = 32;
  localparam int CONTROL_GAP_MAX      = 1024;
  localparam int LOCK_TIMEOUT_ROWS    = 2048;
  localparam int QUIET_ROWS           = 2304;
  localparam int INIT_INTERVAL_ROWS   = 4;
  localparam int CONTROL_KEEPALIVE    = 992;

  // RESETS
  localparam int RESET_EDGES          = 4;      // outputs at reset values by this edge after the pin falls
  localparam int RESET_LEAVE_CYCLES   = 8;      // logic out of reset this many cycles after the pin rises
  localparam int RING_QUIET_CYCLES    = 8;      // no ring flit for this many cycles after ring_rst_n rises

  // CONTROL SYMBOLS
  localparam logic [7:0] SYMBOL_MARKER  = 8'hBC;
  localparam logic [7:0] SYMBOL_FILLER  = 8'h1C;
  localparam logic [7:0] SYMBOL_HEADER  = 8'hFB;
  localparam logic [7:0] SYMBOL_TRAILER = 8'hFD;
  localparam logic [7:0] SYMBOL_CONTROL = 8'h5C;
  localparam logic [7:0] SYMBOL_INIT    = 8'h7C;

  // REGISTER ADDRESSES
  localparam logic [7:0] REG_ID             = 8'h00;
  localparam logic [7:0] REG_CONTROL        = 8'h01;
  localparam logic [7:0] REG_REPLAY_TIMEOUT = 8'h02;
  localparam logic [7:0] REG_LINK_STATUS    = 8'h03;
  localparam logic [7:0] REG_CRC_ERRORS     = 8'h04;
  localparam logic [7:0] REG_NAKS_SENT      = 8'h05;
  localparam logic [7:0] REG_REPLAYS        = 8'h06;
  localparam logic [7:0] REG_RESTARTS       = 8'h07;
  localparam logic [7:0] REG_LOCK_LOSSES    = 8'h08;
  localparam logic [7:0] REG_DROPPED        = 8'h09;
  localparam logic [15:0] ID_VALUE          = 16'h4C42;

  typedef enum logic [1:0] {
    LINK_DOWN  = 2'd0,
    LINK_TRAIN = 2'd1,
    LINK_INIT  = 2'd2,
    LINK_UP    = 2'd3
  } link_state_e;

  typedef enum logic [2:0] {
    WORD_PAYLOAD = 3'd0,
    WORD_FILLER  = 3'd1,
    WORD_HEADER  = 3'd2,
    WORD_TRAILER = 3'd3,
    WORD_CONTROL = 3'd4,
    WORD_INIT    = 3'd5,
    WORD_MARKER  = 3'd6,
    WORD_ERROR   = 3'd7
  } word_kind_e;

  // one row as a transmitter builds it, with the kind of each word
  typedef struct packed {
    logic [127:0]    data;
    logic [15:0]     ctrl;
    logic [1:0][2:0] kind;
    logic [1:0]      cls;
  } row_t;

  // fields of a control or INIT word
  typedef struct packed {
    logic [1:0][4:0]  expected;
    logic [1:0]       nak;
    logic [1:0][10:0] limit;
    logic             restart;
    logic             seen;
    logic             restart_seen;
  } control_fields_t;

  // ERROR REPORTING
  int unsigned error_count;
  int unsigned error_limit = 25;

  // Past the limit the run is already over, so later errors stay quiet.
  function automatic void fail(string message);
    if (error_count >= error_limit)
      return;
    error_count++;
    $display("%0.3f ns ERROR %s", $realtime, message);
    if (error_count == error_limit) begin
      $display("%0.3f ns too many errors, stopping", $realtime);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("%0.3f ns %s", $realtime, message);
  endfunction

  // RESET EDGES
  // Rising edges after a reset pin fell, while it stays low. The watcher
  // keeps the time of the fall and clears it when the pin rises, so an edge
  // in the same time step as the fall is never counted, whichever process
  // runs first.
  function automatic int reset_edges_after(int edges, logic rst_n, realtime fall_time, realtime now);
    if (rst_n !== 1'b0)
      return 0;
    if (fall_time >= 0.0 && fall_time < now)
      return edges + 1;
    return edges;
  endfunction

  // PSEUDO-RANDOM NUMBERS
  // Each component draws from its own generator, so the stimulus is the same
  // in every simulator whatever order its processes run in.
  class llb_random;
    int unsigned state;

    function new(int unsigned seed);
      state = seed * 32'h9E3779B9 + 32'h6A09E667;
      if (state == 0)
        state = 32'h1234_5678;
    endfunction

    function int unsigned next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int range(int low, int high);
      if (high <= low)
        return low;
      return low + int'(next() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return (next() % 100) < percent;
    endfunction
  endclass

  // CRC-16/CCITT, PRESET ONES, NO INVERSION
  function automatic logic [15:0] crc16_byte(logic [15:0] crc, logic [7:0] data);
    crc = crc ^ {data, 8'h00};
    for (int i = 0; i < 8; i++)
      crc = crc[15] ? ((crc << 1) ^ 16'h1021) : (crc << 1);
    return crc;
  endfunction

  function automatic logic [15:0] crc16_word_bytes(logic [15:0] crc, logic [63:0] word, int first, int last);
    for (int i = first; i <= last; i++)
      crc = crc16_byte(crc, word[8*i +: 8]);
    return crc;
  endfunction

  // WORD FORMATS
  function automatic logic [63:0] filler_word();
    return {56'd0, SYMBOL_FILLER};
  endfunction

  function automatic logic [63:0] header_word(logic [4:0] seq, logic cls, logic sop);
    logic [63:0] word;
    word        = '0;
    word[7:0]   = SYMBOL_HEADER;
    word[12:8]  = seq;
    word[13]    = cls;
    word[14]    = sop;
    return word;
  endfunction

  function automatic logic [63:0] trailer_word(int count, logic eop);
    logic [63:0] word;
    word        = '0;
    word[7:0]   = SYMBOL_TRAILER;
    word[16:8]  = count[8:0];
    word[17]    = eop;
    return word;
  endfunction

  function automatic logic [15:0] control_crc(logic [63:0] word);
    return crc16_word_bytes(16'hFFFF, word, 1, 5);
  endfunction

  function automatic logic [63:0] control_word(control_fields_t fields, logic init);
    logic [63:0] word;
    word        = '0;
    word[7:0]   = init ? SYMBOL_INIT : SYMBOL_CONTROL;
    word[12:8]  = fields.expected[0];
    word[13]    = fields.nak[0];
    word[24:14] = fields.limit[0];
    word[29:25] = fields.expected[1];
    word[30]    = fields.nak[1];
    word[41:31] = fields.limit[1];
    if (init) begin
      word[42]  = fields.restart;
      word[43]  = fields.seen;
      word[44]  = fields.restart_seen;
    end
    word[63:48] = control_crc(word);
    return word;
  endfunction

  function automatic control_fields_t control_decode(logic [63:0] word);
    control_fields_t fields;
    fields.expected[0] = word[12:8];
    fields.nak[0]      = word[13];
    fields.limit[0]    = word[24:14];
    fields.expected[1] = word[29:25];
    fields.nak[1]      = word[30];
    fields.limit[1]    = word[41:31];
    fields.restart     = word[42];
    fields.seen        = word[43];
    fields.restart_seen = word[44];
    return fields;
  endfunction

  // Frame CRC over header bytes 1 to 7, the counted payload bytes and
  // trailer bytes 1 to 5.
  function automatic logic [15:0] frame_crc(logic [63:0] header, logic [63:0] payload[$], int count, logic [63:0] trailer);
    logic [15:0] crc;
    crc = crc16_word_bytes(16'hFFFF, header, 1, 7);
    for (int i = 0; i < count; i++) begin
      if (i / 8 < payload.size())
        crc = crc16_byte(crc, payload[i / 8][8 * (i % 8) +: 8]);
    end
    crc = crc16_word_bytes(crc, trailer, 1, 5);
    return crc;
  endfunction

  // WORD AND LANE CLASSIFICATION
  function automatic logic [2:0] classify_word(logic [63:0] data, logic [7:0] ctrl);
    if (ctrl == 8'h00)
      return WORD_PAYLOAD;
    if (ctrl == 8'hFF && data == {8{SYMBOL_MARKER}})
      return WORD_MARKER;
    if (ctrl != 8'h01)
      return WORD_ERROR;
    case (data[7:0])
      SYMBOL_FILLER:  return WORD_FILLER;
      SYMBOL_HEADER:  return WORD_HEADER;
      SYMBOL_TRAILER: return WORD_TRAILER;
      SYMBOL_CONTROL: return WORD_CONTROL;
      SYMBOL_INIT:    return WORD_INIT;
      default:        return WORD_ERROR;
    endcase
  endfunction

  function automatic bit is_lane_marker(logic [35:0] lane_word);
    return lane_word == {4'hF, {4{SYMBOL_MARKER}}};
  endfunction

  function automatic bit is_marker_row(logic [127:0] data, logic [15:0] ctrl);
    return ctrl == 16'hFFFF && data == {16{SYMBOL_MARKER}};
  endfunction

  function automatic row_t marker_row();
    row_t row;
    row.data = {16{SYMBOL_MARKER}};
    row.ctrl = 16'hFFFF;
    row.kind = {WORD_MARKER, WORD_MARKER};
    row.cls  = '0;
    return row;
  endfunction

  function automatic row_t filler_row();
    row_t row;
    row.data = {filler_word(), filler_word()};
    row.ctrl = 16'h0101;
    row.kind = {WORD_FILLER, WORD_FILLER};
    row.cls  = '0;
    return row;
  endfunction

  // MODULO HELPERS
  function automatic int seq_distance(int from, int to);
    return (to - from) & (SEQ_MODULO - 1);
  endfunction

  // credit difference read as a signed number, so an overdrawn count shows
  function automatic int credit_difference(int limit, int count);
    return ((limit - count + CREDIT_MODULO / 2) & (CREDIT_MODULO - 1)) - CREDIT_MODULO / 2;
  endfunction

  // byte count of a last camera word: highest set keep bit plus one, 0 counts as 8
  function automatic int keep_count(logic [7:0] keep);
    for (int i = 7; i >= 0; i--)
      if (keep[i])
        return i + 1;
    return 8;
  endfunction

  function automatic bit keep_is_contiguous(logic [7:0] keep);
    return keep inside {8'h01, 8'h03, 8'h07, 8'h0F, 8'h1F, 8'h3F, 8'h7F, 8'hFF};
  endfunction

  // PACKETS
  class llb_packet;
    int               id;
    bit               cls;
    byte unsigned     bytes[$];
    bit               may_lose;

    // Byte i of packet id carries the id in its first four bytes, so a
    // mismatch names the packet.
    function new(int id, bit cls, int length, int unsigned source_tag);
      int unsigned mix;
      this.id  = id;
      this.cls = cls;
      mix = (id * 32'h01000193) ^ source_tag;
      for (int i = 0; i < length; i++) begin
        if (i < 4)
          bytes.push_back(byte'(id >> (8 * i)) ^ byte'(source_tag));
        else begin
          mix = mix * 32'h0019660D + 32'h3C6EF35F;
          bytes.push_back(byte'(mix >> 24));
        end
      end
    endfunction
  endclass

  function automatic string bytes_text(byte unsigned bytes[$], int limit = 12);
    string text;
    text = "";
    for (int i = 0; i < bytes.size() && i < limit; i++)
      text = {text, $sformatf("%02x", bytes[i])};
    if (bytes.size() > limit)
      text = {text, "..."};
    return text;
  endfunction

endpackage
