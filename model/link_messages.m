-- Two link ends over lossy, corrupting, order-keeping channels.

const
  SEQ_MOD:      4;   -- sequence numbers
  WINDOW:       2;   -- frames sent and not acknowledged
  BUFFER_WORDS: 2;   -- receive buffer of the class, in credits
  CREDIT_MOD:   4;   -- cumulative credit counters
  FRAME_WORDS:  1;   -- credits of a frame, payload and descriptor together
  PACKET_MOD:   2;   -- packet tag carried by the checker
  EPOCH_MOD:    3;   -- sender epoch carried by the checker
  CHANNEL:      2;   -- words in flight in each direction
  RESETS:       1;   -- core resets in one run
  LOSSES:       1;   -- losses of lock in one run
  SOURCE:       0;   -- the end whose camera port sends packets
  PROGRESS:     0;   -- check progress, in the smaller run only

  -- rule variants, 0 as first specified, 1 as corrected
  RESET_FLUSH:       1;  -- a core reset drops the partner's lock and the words in flight
  RESTART_ECHO:      1;  -- restart held until the partner echoes it
  CREDIT_SIGNED:     1;  -- a credit difference above the buffer size is no credit
  ENTRY_WORD_COUNTS: 1;  -- the INIT word that leaves UP opens the INIT visit

type
  end_t:    0..1;
  seq_t:    0..SEQ_MOD-1;
  slot_t:   0..WINDOW-1;
  count_t:  0..WINDOW;
  credit_t: 0..CREDIT_MOD-1;
  packet_t: 0..PACKET_MOD-1;
  epoch_t:  0..EPOCH_MOD-1;
  frame_t:  0..1;                 -- frame of its packet, 0 carries start, 1 end
  word_t:   0..BUFFER_WORDS-1;
  fill_t:   0..BUFFER_WORDS;
  depth_t:  0..CHANNEL;
  budget_t: 0..RESETS;
  losses_t: 0..LOSSES;

  state_t:  enum { TRAIN, INIT, UP };
  kind_t:   enum { W_INIT, W_CTRL, W_FRAME };
  entry_t:  enum { E_FRAME, E_ABORT };

  Word: record
    kind:     kind_t;
    seq:      seq_t;      -- frame
    frame:    frame_t;
    packet:   packet_t;
    epoch:    epoch_t;
    expected: seq_t;      -- control and INIT
    nak:      boolean;
    limit:    credit_t;
    restart:  boolean;    -- INIT
    seen:     boolean;
    echo:     boolean;
  end;

  Slot: record
    frame:  frame_t;
    packet: packet_t;
    epoch:  epoch_t;
  end;

  Entry: record
    kind:   entry_t;
    frame:  frame_t;
    packet: packet_t;
    epoch:  epoch_t;
  end;

  Station: record
    -- link control
    state:        state_t;
    seen:         boolean;   -- partner seen in this INIT visit
    restart:      boolean;   -- announce a restart
    applied:      boolean;   -- partner restart applied in this visit
    answer:       boolean;   -- INIT answer due in UP
    control:      boolean;   -- control word due

    -- transmit
    oldest:       seq_t;
    next:         seq_t;
    send:         seq_t;
    slots:        array [slot_t] of Slot;
    sent_words:   credit_t;
    limit_in:     credit_t;
    cam_packet:   packet_t;
    cam_frame:    frame_t;
    epoch:        epoch_t;
    acked_valid:  boolean;   -- checker: highest frame the partner stored
    acked_packet: packet_t;
    acked_frame:  frame_t;

    -- receive
    expected:     seq_t;
    nak_sent:     boolean;
    nak_due:      boolean;
    open:         boolean;
    buffer:       array [word_t] of Entry;   -- oldest entry first
    fill:         fill_t;
    abort_wait:   boolean;
    limit_out:    credit_t;

    -- ISP checker
    isp_open:     boolean;
    isp_valid:    boolean;
    isp_last:     packet_t;
    isp_epoch:    epoch_t;
  end;

var
  ends:    array [end_t] of Station;
  channel: array [end_t] of array [depth_t] of Word;   -- from end i to its partner
  depth:   array [end_t] of depth_t;
  budget:  budget_t;
  losses:  losses_t;

-- HELPERS

function outstanding(i: end_t): count_t;
begin
  return (ends[i].next - ends[i].oldest + SEQ_MOD) % SEQ_MOD;
end;

function credit(i: end_t): credit_t;
begin
  return (ends[i].limit_in - ends[i].sent_words + CREDIT_MOD) % CREDIT_MOD;
end;

function buffer_space(i: end_t): fill_t;
begin
  return BUFFER_WORDS - ends[i].fill;
end;

-- A waiting abort entry can leave the limit one credit below the count.
function covered(i: end_t): boolean;
begin
  return credit(i) >= FRAME_WORDS & (CREDIT_SIGNED = 0 | credit(i) <= BUFFER_WORDS);
end;

function in_flight(i: end_t; k: kind_t): boolean;
begin
  return exists n: depth_t do n < depth[i] & channel[i][n].kind = k endexists;
end;

procedure push(i: end_t; w: Word);
begin
  assert depth[i] < CHANNEL "push into a full channel";
  channel[i][depth[i]] := w;
  depth[i] := depth[i] + 1;
end;

procedure pop(i: end_t);
begin
  for k: depth_t do
    if k + 1 < depth[i] then
      channel[i][k] := channel[i][k + 1];
    endif;
  endfor;
  depth[i] := depth[i] - 1;
  undefine channel[i][depth[i]];
end;

procedure write_entry(i: end_t; e: Entry);
var position: word_t;
begin
  assert ends[i].fill < BUFFER_WORDS "receive buffer written when full";
  position := ends[i].fill;
  assert isundefined(ends[i].buffer[position].kind) "receive buffer overwrites an undrained word";
  ends[i].buffer[position] := e;
  ends[i].fill := ends[i].fill + 1;
end;

procedure store_abort(i: end_t);
var e: Entry;
begin
  undefine e;
  e.kind := E_ABORT;
  write_entry(i, e);
  ends[i].abort_wait := false;
end;

-- Acknowledge up to a, free the slots and check that the partner stored each frame.
procedure apply_ack(i: end_t; a: seq_t);
var distance: 0..SEQ_MOD-1;
var behind: 0..SEQ_MOD-1;
var s: seq_t;
var f_slot: 0..2*PACKET_MOD-1;
var f_acked: 0..2*PACKET_MOD-1;
begin
  distance := (a - ends[i].oldest + SEQ_MOD) % SEQ_MOD;
  if distance <= outstanding(i) then
    behind := (ends[i].send - ends[i].oldest + SEQ_MOD) % SEQ_MOD;
    for k: 0..SEQ_MOD-1 do
      if k < distance then
        s := (ends[i].oldest + k) % SEQ_MOD;
        assert ends[i].acked_valid "slot freed for a frame the partner never stored";
        f_slot := ends[i].slots[s % WINDOW].packet * 2 + ends[i].slots[s % WINDOW].frame;
        f_acked := ends[i].acked_packet * 2 + ends[i].acked_frame;
        assert ends[i].slots[s % WINDOW].epoch = ends[i].epoch & (f_acked - f_slot + 2*PACKET_MOD) % (2*PACKET_MOD) < WINDOW
          "slot freed before the partner stored its frame";
        undefine ends[i].slots[s % WINDOW];
      endif;
    endfor;
    ends[i].oldest := a;
    if behind < distance then
      ends[i].send := a;
    endif;
  endif;
end;

-- Partner restart: drop transmit state, close an open receive packet.
procedure apply_restart(i: end_t);
begin
  for k: slot_t do
    undefine ends[i].slots[k];
  endfor;
  ends[i].oldest := 0;
  ends[i].next := 0;
  ends[i].send := 0;
  ends[i].sent_words := 0;
  ends[i].acked_valid := false;
  undefine ends[i].acked_packet;
  undefine ends[i].acked_frame;
  ends[i].epoch := (ends[i].epoch + 1) % EPOCH_MOD;
  if ends[i].cam_frame = 1 then
    ends[i].cam_frame := 0;
    ends[i].cam_packet := (ends[i].cam_packet + 1) % PACKET_MOD;
  endif;

  ends[i].expected := 0;
  ends[i].nak_sent := false;
  ends[i].nak_due := false;
  if ends[i].open then
    ends[i].open := false;
    if ends[i].fill < BUFFER_WORDS then
      store_abort(i);
    else
      ends[i].abort_wait := true;
    endif;
  endif;
  ends[i].limit_out := (BUFFER_WORDS - ends[i].fill - (ends[i].abort_wait ? 1 : 0) + 2 * CREDIT_MOD) % CREDIT_MOD;
  ends[i].applied := true;
end;

procedure enter_up(i: end_t; w: Word);
begin
  ends[i].state := UP;
  ends[i].restart := false;
  ends[i].answer := false;
  apply_ack(i, w.expected);
  ends[i].limit_in := w.limit;
  ends[i].send := ends[i].oldest;
end;

procedure request_nak(i: end_t);
begin
  ends[i].control := true;
  if !ends[i].nak_sent then
    ends[i].nak_sent := true;
    ends[i].nak_due := true;
  endif;
end;

procedure new_visit(i: end_t);
begin
  ends[i].state := INIT;
  ends[i].seen := false;
  ends[i].applied := false;
  ends[i].answer := false;
end;

procedure lose_lock(i: end_t);
begin
  ends[i].state := TRAIN;
  ends[i].seen := false;
  ends[i].applied := false;
  ends[i].answer := false;
end;

procedure reset_end(i: end_t);
begin
  ends[i].control := false;
  ends[i].state := TRAIN;
  ends[i].seen := false;
  ends[i].restart := true;
  ends[i].applied := false;
  ends[i].answer := false;

  for k: slot_t do
    undefine ends[i].slots[k];
  endfor;
  ends[i].oldest := 0;
  ends[i].next := 0;
  ends[i].send := 0;
  ends[i].sent_words := 0;
  undefine ends[i].limit_in;
  ends[i].acked_valid := false;
  undefine ends[i].acked_packet;
  undefine ends[i].acked_frame;
  if ends[i].cam_frame = 1 then
    ends[i].cam_frame := 0;
    ends[i].cam_packet := (ends[i].cam_packet + 1) % PACKET_MOD;
  endif;

  ends[i].expected := 0;
  ends[i].nak_sent := false;
  ends[i].nak_due := false;
  ends[i].open := false;
  for k: word_t do
    undefine ends[i].buffer[k];
  endfor;
  ends[i].fill := 0;
  ends[i].abort_wait := false;
  ends[i].limit_out := BUFFER_WORDS;

  ends[i].isp_open := false;
  ends[i].isp_valid := false;
  undefine ends[i].isp_last;
  undefine ends[i].isp_epoch;
end;

-- Frame in UP, checked at its trailer.
procedure receive_frame(i: end_t; w: Word);
var p: end_t;
var ahead: seq_t;
var e: Entry;
begin
  p := 1 - i;
  ahead := (w.seq - ends[i].expected + SEQ_MOD) % SEQ_MOD;
  if ahead = 0 then
    if !ends[i].open & w.frame = 1 then
      -- tail of a packet cut by a restart
      ends[i].control := true;
      ends[i].expected := (ends[i].expected + 1) % SEQ_MOD;
      ends[i].nak_sent := false;
      ends[i].nak_due := false;
    elsif buffer_space(i) < FRAME_WORDS then
      error "frame in sequence does not fit although covered by credits";
    else
      assert !(ends[i].open & w.frame = 0) "start of packet while a packet is open";
      undefine e;
      e.kind := E_FRAME;
      e.frame := w.frame;
      e.packet := w.packet;
      e.epoch := w.epoch;
      write_entry(i, e);
      ends[i].open := (w.frame = 0);
      ends[i].control := true;
      ends[i].expected := (ends[i].expected + 1) % SEQ_MOD;
      ends[i].nak_sent := false;
      ends[i].nak_due := false;
      if w.epoch = ends[p].epoch then
        ends[p].acked_valid := true;
        ends[p].acked_packet := w.packet;
        ends[p].acked_frame := w.frame;
      endif;
    endif;
  elsif ahead < WINDOW then
    request_nak(i);
  else
    ends[i].control := true;
  endif;
end;

procedure receive_init(i: end_t; w: Word);
begin
  switch ends[i].state
  case INIT:
    if w.restart & !ends[i].applied then
      apply_restart(i);
    endif;
    ends[i].seen := true;
    if RESTART_ECHO = 1 & w.echo then
      ends[i].restart := false;
    endif;
    if w.seen & (RESTART_ECHO = 0 | (!ends[i].restart & !w.restart)) then
      enter_up(i, w);
    endif;
  case UP:
    if !w.seen then
      new_visit(i);
      if ENTRY_WORD_COUNTS = 1 then
        if w.restart then
          apply_restart(i);
        endif;
        ends[i].seen := true;
      endif;
    else
      ends[i].answer := true;
    endif;
  else
  endswitch;
end;

procedure receive_control(i: end_t; w: Word);
begin
  if ends[i].state = UP then
    apply_ack(i, w.expected);
    if w.nak then
      ends[i].send := ends[i].oldest;
    endif;
    ends[i].limit_in := w.limit;
  endif;
end;

function init_word(i: end_t; seen: boolean; restart: boolean): Word;
var w: Word;
begin
  undefine w;
  w.kind := W_INIT;
  w.expected := ends[i].expected;
  w.nak := false;
  w.limit := ends[i].limit_out;
  w.restart := restart;
  w.seen := seen;
  w.echo := (RESTART_ECHO = 1) & ends[i].applied & ends[i].state = INIT;
  return w;
end;

-- RULES

ruleset i: end_t do

  rule "lock"
    ends[i].state = TRAIN
  ==>
    new_visit(i);
  endrule;

  rule "loss of lock or PHY reset"
    ends[i].state != TRAIN & losses > 0
  ==>
    losses := losses - 1;
    lose_lock(i);
  endrule;

  rule "core reset"
    budget > 0
  ==>
    budget := budget - 1;
    reset_end(i);
    ends[i].epoch := (ends[i].epoch + 1) % EPOCH_MOD;
    if RESET_FLUSH = 1 then
      lose_lock(1 - i);
      for k: end_t do
        undefine channel[k];
        depth[k] := 0;
      endfor;
    endif;
  endrule;

  rule "send INIT"
    ends[i].state = INIT & depth[i] < CHANNEL & !in_flight(i, W_INIT)
  ==>
    push(i, init_word(i, ends[i].seen, ends[i].restart));
  endrule;

  rule "send INIT answer"
    ends[i].state = UP & ends[i].answer & depth[i] < CHANNEL
  ==>
    push(i, init_word(i, true, false));
    ends[i].answer := false;
  endrule;

  -- A control word is sent when a field has changed, or when the link is idle
  -- in place of the periodic one.
  rule "send control word"
    i != SOURCE & ends[i].state = UP & (ends[i].control & depth[i] < CHANNEL | depth[i] = 0)
    & !in_flight(i, W_CTRL)
  ==>
  var w: Word;
  begin
    undefine w;
    w.kind := W_CTRL;
    w.expected := ends[i].expected;
    w.nak := ends[i].nak_due;
    w.limit := ends[i].limit_out;
    push(i, w);
    ends[i].nak_due := false;
    ends[i].control := false;
  endrule;

  rule "send replayed frame"
    ends[i].state = UP & depth[i] < CHANNEL & ends[i].send != ends[i].next
  ==>
  var w: Word;
  var s: slot_t;
  begin
    s := ends[i].send % WINDOW;
    assert !isundefined(ends[i].slots[s].frame) "replay reads a freed slot";
    undefine w;
    w.kind := W_FRAME;
    w.seq := ends[i].send;
    w.frame := ends[i].slots[s].frame;
    w.packet := ends[i].slots[s].packet;
    w.epoch := ends[i].slots[s].epoch;
    push(i, w);
    ends[i].send := (ends[i].send + 1) % SEQ_MOD;
  endrule;

  rule "send new frame"
    i = SOURCE & ends[i].state = UP & depth[i] < CHANNEL & ends[i].send = ends[i].next
    & outstanding(i) < WINDOW & covered(i)
  ==>
  var w: Word;
  var s: slot_t;
  begin
    s := ends[i].next % WINDOW;
    assert isundefined(ends[i].slots[s].frame) "new frame overwrites an unacknowledged slot";
    ends[i].slots[s].frame := ends[i].cam_frame;
    ends[i].slots[s].packet := ends[i].cam_packet;
    ends[i].slots[s].epoch := ends[i].epoch;
    undefine w;
    w.kind := W_FRAME;
    w.seq := ends[i].next;
    w.frame := ends[i].cam_frame;
    w.packet := ends[i].cam_packet;
    w.epoch := ends[i].epoch;
    push(i, w);
    ends[i].sent_words := (ends[i].sent_words + FRAME_WORDS) % CREDIT_MOD;
    ends[i].next := (ends[i].next + 1) % SEQ_MOD;
    ends[i].send := ends[i].next;
    if ends[i].cam_frame = 1 then
      ends[i].cam_packet := (ends[i].cam_packet + 1) % PACKET_MOD;
    endif;
    ends[i].cam_frame := 1 - ends[i].cam_frame;
  endrule;

  rule "replay timeout"
    ends[i].state = UP & outstanding(i) > 0 & ends[i].send != ends[i].oldest
  ==>
    ends[i].send := ends[i].oldest;
  endrule;

  rule "ISP drains an entry"
    ends[i].fill > 0
  ==>
  var e: Entry;
  begin
    e := ends[i].buffer[0];
    for k: word_t do
      if k + 1 < ends[i].fill then
        ends[i].buffer[k] := ends[i].buffer[k + 1];
      endif;
    endfor;
    ends[i].fill := ends[i].fill - 1;
    undefine ends[i].buffer[ends[i].fill];
    ends[i].limit_out := (ends[i].limit_out + 1) % CREDIT_MOD;
    ends[i].control := true;

    switch e.kind
    case E_FRAME:
      if ends[i].isp_open then
        assert e.frame = 1 & e.packet = ends[i].isp_last & e.epoch = ends[i].isp_epoch
          "ISP joins frames of different packets";
        ends[i].isp_open := false;
      else
        assert e.frame = 0 "ISP starts a packet without its first frame";
        if ends[i].isp_valid & e.epoch = ends[i].isp_epoch then
          assert e.packet = (ends[i].isp_last + 1) % PACKET_MOD "packet lost, repeated or out of order";
        endif;
        ends[i].isp_open := true;
        ends[i].isp_valid := true;
        ends[i].isp_last := e.packet;
        ends[i].isp_epoch := e.epoch;
      endif;
    case E_ABORT:
      assert ends[i].isp_open "abort entry outside a packet";
      ends[i].isp_open := false;
        else
    endswitch;

    if ends[i].abort_wait then
      store_abort(i);
    endif;
  endrule;

  -- channel from the partner into end i
  rule "receive word"
    depth[1 - i] > 0
  ==>
  var w: Word;
  begin
    w := channel[1 - i][0];
    pop(1 - i);
    if ends[i].state != TRAIN then
      switch w.kind
      case W_INIT:
        receive_init(i, w);
      case W_CTRL:
        receive_control(i, w);
      case W_FRAME:
        if ends[i].state = UP then
          receive_frame(i, w);
        endif;
      endswitch;
    endif;
  endrule;

  rule "receive corrupted frame"
    depth[1 - i] > 0 & channel[1 - i][0].kind = W_FRAME
  ==>
    pop(1 - i);
    if ends[i].state = UP then
      request_nak(i);
    endif;
  endrule;

  rule "word lost or corrupted"
    depth[1 - i] > 0
  ==>
    pop(1 - i);
  endrule;

endruleset;

startstate
begin
  undefine ends;
  undefine channel;
  for i: end_t do
    ends[i].cam_packet := 0;
    ends[i].cam_frame := 0;
    ends[i].epoch := 0;
    reset_end(i);
    ends[i].restart := false;
    depth[i] := 0;
  endfor;
  budget := RESETS;
  losses := LOSSES;
endstartstate;

-- PROPERTIES

invariant "UP end holds the partner credit limit"
  forall i: end_t do ends[i].state = UP -> !isundefined(ends[i].limit_in) endforall;

liveness "all data delivered after the last reset"
  PROGRESS = 0
  | budget = 0
  & forall i: end_t do
      ends[i].state = UP & outstanding(i) = 0 & ends[i].fill = 0 & depth[i] = 0
    endforall;
