-- FRC messages between sender, ring and ISP, two contexts, rings of eight words
-- Cut to fit five minutes: HIGH_WATERMARK 4, MAX_PACKET 3, lines of up to two
-- pixel beats, and context 1 sends one-beat packets only.

const
  CONTEXTS: 2;
  RING: 8;
  LAPS: 16;
  MAX_PIXELS: 2;
  HIGH_WATERMARK: 4;
  MAX_PACKET: 3;

  -- Longest drain, in moves, with the weights of drain_left. The sender has
  -- at most MAX_PIXELS beats left, a ring at most HIGH_WATERMARK words (a
  -- closing beat is owed only while it is empty) and an ISP pool at most
  -- MAX_PACKET credits.
  DRAIN_MOVES: 3 * MAX_PIXELS + CONTEXTS * (2 * HIGH_WATERMARK + MAX_PACKET);

type
  context_t: 0..CONTEXTS-1;
  number_t: 0..LAPS-1;
  count_t: 0..RING;
  pixels_t: 0..MAX_PIXELS;
  beat_t: 0..MAX_PIXELS+1;
  kind_t: enum { HEADER, PIXEL };
  moves_t: 0..DRAIN_MOVES;

  packet_t: enum {
    MARKER,
    CONFIG_WRITE,
    LINE_PASS,
    LINE_BINNED,
    LINE_EARLY,
    LINE_EARLY_DROPPED
  };

  -- last is a ghost bit for the ISP, the block never reads it
  word_t: record
    kind: kind_t;
    count: pixels_t;
    number: number_t;
    last: boolean;
  end;

var
  max_packet: count_t;

  -- sender
  sender_credits: array [context_t] of count_t;
  sender: record
    active: boolean;
    context: context_t;
    packet: packet_t;
    pixels: pixels_t;
    stop: beat_t;
    beat: beat_t;
    drop: boolean;
    half: boolean;
  end;

  -- ingress and ring
  held: array [context_t] of count_t;
  used: array [context_t] of count_t;
  write_number: array [context_t] of number_t;
  read_number: array [context_t] of number_t;
  ring: array [context_t] of array [0..RING-1] of word_t;
  awaiting_end: array [context_t] of boolean;
  early_end: array [context_t] of record
    valid: boolean;
    number: number_t;
    close: boolean;
  end;

  -- egress
  egress: record
    busy: boolean;
    context: context_t;
    remaining: pixels_t;
  end;
  egress_credits: array [context_t] of count_t;

  -- ISP
  isp_pool: array [context_t] of count_t;
  isp: record
    open: boolean;
    context: context_t;
    remaining: pixels_t;
  end;
  isp_number: array [context_t] of number_t;
  close_expected: array [context_t] of boolean;

function occupancy(c: context_t): count_t;
begin
  return (write_number[c] + LAPS - read_number[c]) % LAPS;
end;

function distance(c: context_t; n: number_t): number_t;
begin
  return (n + LAPS - read_number[c]) % LAPS;
end;

function head_count(c: context_t): pixels_t;
begin
  return ring[c][read_number[c] % RING].count;
end;

function complete(c: context_t): boolean;
begin
  return occupancy(c) >= 1 + head_count(c)
       | (early_end[c].valid & !early_end[c].close
          & distance(c, early_end[c].number) <= head_count(c));
end;

function eligible(c: context_t): boolean;
begin
  return !egress.busy & occupancy(c) > 0 & egress_credits[c] >= max_packet;
end;

function ceiling_half(n: pixels_t): pixels_t;
begin
  return (n + 1) / 2;
end;

-- drain

function drained(): boolean;
begin
  return !sender.active & !egress.busy & !isp.open
       & forall c: context_t do
           occupancy(c) = 0 & !early_end[c].valid & !awaiting_end[c]
         endforall;
end;

-- Moves left until the block is drained, at most. Every drain move lowers
-- it by one or more. A sender beat weighs three because it can add a word or
-- a closing beat, which weigh two each (the beat and the credit the ISP
-- returns for it).
function drain_left(): moves_t;
var total: moves_t;
begin
  total := 0;
  if sender.active then
    total := 3 * (sender.stop - sender.beat + 1);
  end;
  for c: context_t do
    total := total + 2 * occupancy(c) + isp_pool[c];
    if early_end[c].valid & early_end[c].close then
      total := total + 2;
    end;
  end;
  return total;
end;

procedure check_drain_move(before: moves_t);
begin
  if drain_left() >= before then
    error "drain move does not shorten the drain";
  end;
end;

-- ingress actions

procedure give_back(c: context_t);
begin
  assert used[c] > 0 "give-back with a zero used count";
  used[c] := used[c] - 1;
end;

procedure write_word(c: context_t; k: kind_t; n: pixels_t; last: boolean);
var slot: 0..RING-1;
begin
  slot := write_number[c] % RING;
  if !isundefined(ring[c][slot].number) then
    error "ring slot written while it still holds a word";
  end;
  ring[c][slot].kind := k;
  ring[c][slot].count := n;
  ring[c][slot].number := write_number[c];
  ring[c][slot].last := last;
  write_number[c] := (write_number[c] + 1) % LAPS;
end;

procedure record_end(c: context_t);
var last_number: number_t;
begin
  last_number := (write_number[c] + LAPS - 1) % LAPS;
  awaiting_end[c] := true;
  early_end[c].valid := true;
  if occupancy(c) = 0 then
    -- the last written word has already left, so the egress owes a closing beat
    early_end[c].close := true;
    close_expected[c] := true;
  else
    early_end[c].close := false;
    early_end[c].number := last_number;
    ring[c][last_number % RING].last := true;
  end;
end;

procedure ingress_header(c: context_t);
begin
  if awaiting_end[c] then
    sender.drop := true;
  end;

  if sender.drop then
    give_back(c);
    return;
  end;

  switch sender.packet
  case MARKER:
    write_word(c, HEADER, 0, true);
  case CONFIG_WRITE:
    give_back(c);
  case LINE_PASS:
    write_word(c, HEADER, sender.pixels, sender.pixels = 0);
  case LINE_BINNED:
    write_word(c, HEADER, ceiling_half(sender.pixels), false);
  case LINE_EARLY:
    write_word(c, HEADER, sender.pixels, sender.stop = 0);
    if sender.stop = 0 then
      record_end(c);
    end;
  case LINE_EARLY_DROPPED:
    write_word(c, HEADER, sender.pixels, false);
  end;
end;

procedure ingress_pixel(c: context_t; k: beat_t; tail: boolean);
begin
  if sender.drop then
    give_back(c);
    return;
  end;

  switch sender.packet
  case LINE_PASS:
    write_word(c, PIXEL, 0, k = sender.pixels);
  case LINE_BINNED:
    if k % 2 = 1 & k < sender.pixels then
      sender.half := true;
    elsif k % 2 = 1 then
      write_word(c, PIXEL, 0, true);
      sender.half := false;
    else
      -- second beat of a pair, one of the two credits goes back
      write_word(c, PIXEL, 0, k = sender.pixels);
      give_back(c);
      sender.half := false;
    end;
  case LINE_EARLY:
    write_word(c, PIXEL, 0, tail);
    if tail then
      record_end(c);
    end;
  case LINE_EARLY_DROPPED:
    if tail then
      -- the beat carrying tlast has another tdest and is dropped
      give_back(c);
      record_end(c);
    else
      write_word(c, PIXEL, 0, false);
    end;
  else
    error "pixel beat in a one-beat packet";
  end;
end;

procedure send_beat();
var c: context_t; k: beat_t; tail: boolean;
begin
  c := sender.context;
  k := sender.beat;
  tail := k = sender.stop;

  if sender_credits[c] = 0 then
    error "sender sends without a credit";
  end;
  sender_credits[c] := sender_credits[c] - 1;

  if held[c] = 0 then
    error "beat charged to no context";
  end;
  held[c] := held[c] - 1;

  if k = 0 then
    ingress_header(c);
  else
    ingress_pixel(c, k, tail);
  end;

  if tail then
    undefine sender;
    sender.active := false;
  else
    sender.beat := k + 1;
  end;
end;

-- egress and ISP check

procedure isp_receive(c: context_t; w: word_t; tlast: boolean);
begin
  if isp.open & isp.context != c then
    error "beat of another context inside an open packet";
  end;
  if close_expected[c] then
    error "word sent where a closing beat was owed";
  end;

  if !isp.open then
    if w.kind != HEADER then
      error "packet does not start with a header";
    end;
    isp.remaining := w.count;
  else
    if w.kind = HEADER then
      error "header inside an open packet";
    end;
    if isp.remaining = 0 then
      error "beat beyond the header count";
    end;
    isp.remaining := isp.remaining - 1;
  end;

  if w.number != isp_number[c] then
    error "word out of order or stale";
  end;
  isp_number[c] := (isp_number[c] + 1) % LAPS;

  if tlast & !w.last then
    error "tlast on a beat that does not end its packet";
  end;
  if !tlast & w.last then
    error "tlast missing on the last word of a packet";
  end;

  if tlast then
    undefine isp;
    isp.open := false;
  else
    isp.open := true;
    isp.context := c;
  end;

  isp_pool[c] := isp_pool[c] + 1;
end;

procedure send_word(c: context_t);
var w: word_t; tlast: boolean; ends_early: boolean;
begin
  if egress_credits[c] = 0 then
    error "egress beat without a credit";
  end;
  egress_credits[c] := egress_credits[c] - 1;

  w := ring[c][read_number[c] % RING];
  if isundefined(w.number) then
    error "egress read an empty ring slot";
  end;

  ends_early := early_end[c].valid & !early_end[c].close
                & early_end[c].number = w.number;
  if w.kind = HEADER then
    tlast := w.count = 0 | ends_early;
    egress.remaining := w.count;
  else
    if egress.remaining = 0 then
      error "egress sends past the count";
    end;
    egress.remaining := egress.remaining - 1;
    tlast := egress.remaining = 0 | ends_early;
  end;

  undefine ring[c][read_number[c] % RING];
  read_number[c] := (read_number[c] + 1) % LAPS;
  give_back(c);

  isp_receive(c, w, tlast);

  if ends_early then
    undefine early_end[c];
    early_end[c].valid := false;
    awaiting_end[c] := false;
  end;

  if tlast then
    if occupancy(c) > 0 & w.kind = HEADER then
      cover "read-ahead discarded after a one-beat packet" true;
    end;
    undefine egress;
    egress.busy := false;
  else
    egress.busy := true;
    egress.context := c;
  end;
end;

-- guards of the drain rules

function beat_ready(c: context_t): boolean;
begin
  return sender.active & sender.context = c;
end;

function credit_due(c: context_t): boolean;
begin
  return isp_pool[c] > 0;
end;

function egress_may_start(c: context_t): boolean;
begin
  return eligible(c)
       & (complete(c)
          | !exists d: context_t do d != c & eligible(d) & complete(d) endexists);
end;

function egress_may_send(c: context_t): boolean;
begin
  return egress.busy & egress.context = c
       & egress_credits[c] > 0 & occupancy(c) > 0;
end;

function egress_may_close(c: context_t): boolean;
begin
  return egress.busy & egress.context = c & egress_credits[c] > 0
       & early_end[c].valid & early_end[c].close;
end;

-- rules

ruleset c: context_t do

  rule "grant ingress credit"
    used[c] < HIGH_WATERMARK
  ==>
  begin
    used[c] := used[c] + 1;
    held[c] := held[c] + 1;
    sender_credits[c] := sender_credits[c] + 1;
  end;

  ruleset p: packet_t; n: pixels_t; s: beat_t do
    rule "sender starts packet"
      !sender.active
      & sender_credits[c] >= s + 1
      & (c = 0 | p = MARKER | p = CONFIG_WRITE)
      & ((p = MARKER | p = CONFIG_WRITE) & n = 0 & s = 0
         | p = LINE_PASS & n > 0 & s = n
         | p = LINE_BINNED & n > 0 & s = n
         | p = LINE_EARLY & n > 0 & s < n
         | p = LINE_EARLY_DROPPED & n > 0 & s > 0 & s <= n)
    ==>
    begin
      sender.active := true;
      sender.context := c;
      sender.packet := p;
      sender.pixels := n;
      sender.stop := s;
      sender.beat := 0;
      sender.drop := false;
      sender.half := false;
      send_beat();
    end;
  end;

  rule "sender sends beat"
    beat_ready(c)
  ==>
  var before: moves_t;
  begin
    before := drain_left();
    send_beat();
    check_drain_move(before);
  end;

  rule "ISP returns credit"
    credit_due(c)
  ==>
  var before: moves_t;
  begin
    before := drain_left();
    isp_pool[c] := isp_pool[c] - 1;
    egress_credits[c] := egress_credits[c] + 1;
    check_drain_move(before);
  end;

  rule "egress starts packet"
    egress_may_start(c)
  ==>
  var before: moves_t;
  begin
    before := drain_left();
    if ring[c][read_number[c] % RING].kind != HEADER then
      error "ring head of an idle context is not a header";
    end;
    if !complete(c) then
      cover "cut-through start" true;
    end;
    send_word(c);
    check_drain_move(before);
  end;

  rule "egress sends next word"
    egress_may_send(c)
  ==>
  var before: moves_t;
  begin
    before := drain_left();
    send_word(c);
    check_drain_move(before);
  end;

  rule "egress sends closing beat"
    egress_may_close(c)
  ==>
  var before: moves_t;
  begin
    before := drain_left();
    egress_credits[c] := egress_credits[c] - 1;
    if !(isp.open & isp.context = c & close_expected[c]) then
      error "closing beat not expected";
    end;
    cover "closing beat" true;
    close_expected[c] := false;
    undefine isp;
    isp.open := false;
    isp_pool[c] := isp_pool[c] + 1;

    undefine early_end[c];
    early_end[c].valid := false;
    awaiting_end[c] := false;
    undefine egress;
    egress.busy := false;
    check_drain_move(before);
  end;

end;

-- MAX_PACKET is set once, and the ISP gives exactly that many credits
ruleset m: MAX_PACKET..MAX_PACKET do
  startstate "reset"
  begin
    max_packet := m;
    undefine sender;
    sender.active := false;
    undefine ring;
    undefine egress;
    egress.busy := false;
    undefine isp;
    isp.open := false;
    for c: context_t do
      sender_credits[c] := 0;
      held[c] := 0;
      used[c] := 0;
      write_number[c] := 0;
      read_number[c] := 0;
      awaiting_end[c] := false;
      undefine early_end[c];
      early_end[c].valid := false;
      egress_credits[c] := 0;
      isp_pool[c] := m;
      isp_number[c] := 0;
      close_expected[c] := false;
    end;
  end;
end;

-- properties

invariant "used count matches its parts"
  forall c: context_t do
    used[c] = held[c] + occupancy(c)
              + (sender.active & sender.context = c & sender.half ? 1 : 0)
  endforall;

invariant "ingress credits agree"
  forall c: context_t do held[c] = sender_credits[c] endforall;

invariant "ring within its size"
  forall c: context_t do occupancy(c) <= RING & used[c] <= HIGH_WATERMARK endforall;

invariant "egress credits conserved"
  forall c: context_t do
    isp_pool[c] + egress_credits[c] = max_packet
  endforall;

invariant "one packet open on the egress"
  egress.busy = isp.open & (egress.busy -> egress.context = isp.context);

-- progress one step ahead
invariant "egress never waits for nothing"
  egress.busy ->
    (occupancy(egress.context) > 0
     | early_end[egress.context].valid & early_end[egress.context].close
     | sender.active & sender.context = egress.context);

invariant "a waiting header can be served"
  forall c: context_t do
    (!egress.busy & occupancy(c) > 0)
      -> egress_credits[c] + isp_pool[c] >= max_packet
  endforall;

-- Every state that is not drained offers a drain move, and every drain move
-- shortens drain_left, so once the sender starts no more packets the block
-- drains in at most DRAIN_MOVES moves, whatever their order.
invariant "drain move offered until drained"
  (exists c: context_t do
     credit_due(c) | beat_ready(c)
     | egress_may_send(c) | egress_may_close(c) | egress_may_start(c)
   endexists)
  | drained();

-- rumur does not range-check function results, so the bound is checked here
invariant "drain within its bound"
  drain_left() <= DRAIN_MOVES;

cover "ring at the high watermark"
  exists c: context_t do occupancy(c) = HIGH_WATERMARK endexists;
cover "ring wrapped" exists c: context_t do write_number[c] >= RING endexists;
cover "both contexts hold words"
  forall c: context_t do occupancy(c) > 0 endforall;
