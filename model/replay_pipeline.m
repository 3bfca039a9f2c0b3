-- Transmit replay path of one class, one rule firing per core_clk cycle.

const
  SEQ_MOD:     4;   -- sequence numbers
  WINDOW:      2;   -- slots, by sequence modulo WINDOW
  FRAME_ROWS:  2;   -- rows of a frame, read one row per cycle
  LATENCY_MAX: 11;  -- control word read to first replayed row in the lane FIFOs
  COUNT_MAX:   15;

  -- rule variants, 0 as first specified, 1 as corrected
  HOLD_READ_SLOT: 1;  -- a freed slot is not rewritten while its frame is still being read

type
  seq_t:    0..SEQ_MOD-1;
  slot_t:   0..WINDOW-1;
  count_t:  0..WINDOW;
  row_t:    0..FRAME_ROWS-1;
  cycles_t: 0..COUNT_MAX;
  offset_t: 0..WINDOW;
  slot_state_t: enum { FREE, WRITING, FULL };

  Slot: record
    state:   slot_state_t;
    seq:     seq_t;
    version: boolean;    -- checker: toggles at every write
    sent:    boolean;    -- checker: left at least once
    resend:  boolean;    -- checker: due in the replay under way
  end;

  Control: record        -- decoded control word
    valid: boolean;
    ack:   seq_t;
    nak:   boolean;
  end;

  Read: record           -- one row on its way through the read stages
    valid:   boolean;
    slot:    slot_t;
    row:     row_t;
    seq:     seq_t;
    version: boolean;
    replay:  boolean;
  end;

var
  slots:   array [slot_t] of Slot;
  oldest:  seq_t;            -- oldest unacknowledged
  next:    seq_t;            -- next new sequence
  send:    seq_t;            -- next to send

  -- frame writer
  writing:     boolean;
  write_slot:  slot_t;
  write_row:   row_t;

  -- acknowledgement stages 1 to 3
  deskew:  Control;          -- cycle 1, aligned row registered
  decoded: Control;          -- cycle 2, fields registered
  replay_request: boolean;   -- cycle 3, compare result

  -- read stages 4 to 9
  issuing:   boolean;        -- a frame is being addressed row by row
  issue_row: row_t;
  issue_seq: seq_t;
  issue_replay: boolean;
  address:   Read;           -- cycle 4
  relay:     Read;           -- cycle 5
  macro:     Read;           -- cycle 6
  data:      Read;           -- cycle 7
  framing:   Read;           -- cycle 8

  -- checker
  timing:   boolean;         -- a NAK arrived on an idle transmit path
  elapsed:  cycles_t;
  last_new: seq_t;          -- last frame that left for the first time
  new_any:  boolean;

-- HELPERS

function outstanding(): count_t;
begin
  return (next - oldest + SEQ_MOD) % SEQ_MOD;
end;

function sent_count(): count_t;
var n: count_t;
begin
  n := 0;
  for k: 0..WINDOW-1 do
    if k < outstanding() then
      if slots[(oldest + k) % SEQ_MOD % WINDOW].sent then
        n := k + 1;
      endif;
    endif;
  endfor;
  return n;
end;

function read_busy(s: slot_t): boolean;
begin
  return (issuing & issue_seq % WINDOW = s)
       | (address.valid & address.slot = s)
       | (relay.valid & relay.slot = s)
       | (macro.valid & macro.slot = s);
end;

function idle(): boolean;
begin
  return !issuing & !address.valid & !relay.valid & !macro.valid & !data.valid & !framing.valid;
end;

procedure clear_read(var r: Read);
begin
  undefine r;
  r.valid := false;
end;

-- RULES

ruleset kind: 0..2; offset: offset_t; timeout: boolean; offer: boolean do
  rule "core_clk"
    (kind = 0 -> offset = 0)
    & (kind != 0 -> offset <= sent_count())
    & (timeout -> outstanding() > 0)
  ==>
  var in_word: Control;
  var compared_ack: boolean;
  var distance: 0..SEQ_MOD-1;
  var behind: 0..SEQ_MOD-1;
  var s: seq_t;
  var start: boolean;
  var r: Read;
  var write_done: boolean;
  var window_start: count_t;
  var free_start: array [slot_t] of boolean;
  var oldest_start: seq_t;
  begin
    window_start := outstanding();
    oldest_start := oldest;
    for k: slot_t do
      free_start[k] := slots[k].state = FREE;
    endfor;

    -- LANE FIFO WRITE, cycle 9
    if framing.valid & framing.row = 0 then
      if framing.replay & timing then
        assert elapsed + 1 <= LATENCY_MAX "acknowledgement to replay over the limit";
        timing := false;
        undefine elapsed;
      endif;
      if !framing.replay then
        if new_any then
          assert framing.seq = (last_new + 1) % SEQ_MOD "new frames leave out of sequence order";
        endif;
        last_new := framing.seq;
        new_any := true;
      endif;
    endif;

    -- READ DATA STAGES, cycles 5 to 8
    framing := data;
    data := macro;
    if relay.valid then
      assert slots[relay.slot].version = relay.version "slot read after a new frame was written into it";
    endif;
    macro := relay;
    relay := address;

    -- ADDRESS STAGE, cycle 4
    start := false;
    if issuing then
      if issue_row < FRAME_ROWS - 1 then
        issue_row := issue_row + 1;
      else
        issuing := false;
      endif;
    endif;
    if !issuing then
      -- frame boundary: a replay request waits for the end of the frame
      if replay_request then
        replay_request := false;
        send := oldest;
        for k: slot_t do
          slots[k].resend := slots[k].state = FULL & slots[k].sent;
        endfor;
      endif;
      if send != next & slots[send % WINDOW].state = FULL then
        s := send;
        for k: 0..WINDOW-1 do
          if k < (s - oldest + SEQ_MOD) % SEQ_MOD then
            assert !slots[(oldest + k) % SEQ_MOD % WINDOW].resend "replay skips an older frame";
          endif;
        endfor;
        if !slots[s % WINDOW].sent then
          assert !exists k: slot_t do slots[k].resend endexists "new frame before a replay";
        endif;
        issuing := true;
        issue_row := 0;
        issue_seq := s;
        issue_replay := slots[s % WINDOW].sent;
        slots[s % WINDOW].sent := true;
        slots[s % WINDOW].resend := false;
        send := (send + 1) % SEQ_MOD;
        start := true;
      endif;
    endif;
    if issuing then
      r.valid := true;
      r.slot := issue_seq % WINDOW;
      r.row := issue_row;
      r.seq := issue_seq;
      r.version := slots[issue_seq % WINDOW].version;
      r.replay := issue_replay;
      address := r;
    else
      clear_read(address);
    endif;
    if timing & start & !issue_replay then
      -- another frame took the transmit path first
      timing := false;
      undefine elapsed;
    endif;

    -- COMPARE STAGE, cycle 3; the acknowledgement is applied before the NAK
    if decoded.valid then
      distance := (decoded.ack - oldest + SEQ_MOD) % SEQ_MOD;
      if distance <= outstanding() then
        behind := (send - oldest + SEQ_MOD) % SEQ_MOD;
        for k: 0..WINDOW-1 do
          if k < distance then
            s := (oldest + k) % SEQ_MOD;
            assert slots[s % WINDOW].state = FULL & slots[s % WINDOW].sent "acknowledged frame never sent";
            slots[s % WINDOW].state := FREE;
            slots[s % WINDOW].resend := false;
          endif;
        endfor;
        oldest := decoded.ack;
        if behind < distance then
          send := oldest;
        endif;
      endif;
      if decoded.nak & outstanding() > 0 then
        replay_request := true;
      endif;
    endif;
    if timeout & outstanding() > 0 then
      replay_request := true;
    endif;
    if timing & !replay_request & outstanding() = 0 then
      timing := false;
      undefine elapsed;
    endif;

    -- DECODE STAGE, cycle 2
    decoded := deskew;

    -- DESKEW READ, cycle 1
    undefine in_word;
    in_word.valid := kind != 0;
    if kind != 0 then
      in_word.ack := (oldest_start + offset) % SEQ_MOD;
      in_word.nak := kind = 2;
    endif;
    deskew := in_word;
    if kind = 2 & !timing & idle() & !replay_request & !decoded.valid then
      timing := true;
      elapsed := 0;
    endif;

    -- FRAME WRITER; a slot freed in this cycle is taken in the next
    write_done := false;
    if writing then
      if write_row < FRAME_ROWS - 1 then
        write_row := write_row + 1;
      else
        slots[write_slot].state := FULL;
        writing := false;
        undefine write_slot;
        undefine write_row;
        write_done := true;
      endif;
    endif;
    if offer & !writing & !write_done & window_start < WINDOW then
      s := next;
      if free_start[s % WINDOW] & (HOLD_READ_SLOT = 0 | !read_busy(s % WINDOW)) then
        slots[s % WINDOW].state := WRITING;
        slots[s % WINDOW].seq := s;
        slots[s % WINDOW].version := !slots[s % WINDOW].version;
        slots[s % WINDOW].sent := false;
        slots[s % WINDOW].resend := false;
        writing := true;
        write_slot := s % WINDOW;
        write_row := 0;
        next := (next + 1) % SEQ_MOD;
      endif;
    endif;

    if timing then
      elapsed := elapsed + 1;
    endif;
  endrule;
endruleset;

startstate
begin
  for k: slot_t do
    slots[k].state := FREE;
    undefine slots[k].seq;
    slots[k].version := false;
    slots[k].sent := false;
    slots[k].resend := false;
  endfor;
  oldest := 0;
  next := 0;
  send := 0;
  writing := false;
  undefine write_slot;
  undefine write_row;
  undefine deskew;
  deskew.valid := false;
  undefine decoded;
  decoded.valid := false;
  replay_request := false;
  issuing := false;
  undefine issue_row;
  undefine issue_seq;
  undefine issue_replay;
  clear_read(address);
  clear_read(relay);
  clear_read(macro);
  clear_read(data);
  clear_read(framing);
  timing := false;
  undefine elapsed;
  undefine last_new;
  new_any := false;
endstartstate;
