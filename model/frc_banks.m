-- FRC bank pipeline, cycle by cycle, two contexts and four banks

const
  CONTEXTS: 2;
  BANKS: 4;
  ROWS: 2;
  RING: 8;
  LAPS: 16;
  QUEUE: 2;

  -- fault switches, set false one at a time to show that each rule is needed
  FORWARD: true;
  WRITE_WINS_WHEN_FULL: true;
  NEWEST_MATCH: true;

type
  context_t: 0..CONTEXTS-1;
  choice_t: 0..CONTEXTS;
  bank_t: 0..BANKS-1;
  row_t: 0..CONTEXTS*ROWS-1;
  number_t: 0..LAPS-1;
  depth_t: 0..QUEUE;

  entry_t: record
    row: row_t;
    data: number_t;
  end;

  read_t: record
    valid: boolean;
    context: context_t;
    number: number_t;
    waited: boolean;
  end;

  hold_t: record
    valid: boolean;
    context: context_t;
    number: number_t;
    data: number_t;
  end;

var
  memory: array [bank_t] of array [row_t] of number_t;
  queue: array [bank_t] of array [0..QUEUE-1] of entry_t;
  depth: array [bank_t] of depth_t;

  write_number: array [context_t] of number_t;
  issue_number: array [context_t] of number_t;
  sent_number: array [context_t] of number_t;

  r1: read_t;
  r2: hold_t;

function bank_of(c: context_t; n: number_t): bank_t;
begin
  return (n + c) % BANKS;
end;

function row_of(c: context_t; n: number_t): row_t;
begin
  return c * ROWS + (n / BANKS) % ROWS;
end;

function held_words(c: context_t): 0..LAPS;
begin
  return (write_number[c] + LAPS - sent_number[c]) % LAPS;
end;

function read_stalls(): boolean;
begin
  return r1.valid & WRITE_WINS_WHEN_FULL & depth[bank_of(r1.context, r1.number)] = QUEUE;
end;

procedure drain(b: bank_t);
var e: entry_t;
begin
  e := queue[b][0];
  -- consecutive writes to one row are a whole ring apart
  if !isundefined(memory[b][e.row]) & (e.data + LAPS - memory[b][e.row]) % LAPS != RING then
    error "write lost or reordered within a bank row";
  end;
  memory[b][e.row] := e.data;

  if depth[b] = 2 then
    queue[b][0] := queue[b][1];
  end;
  undefine queue[b][depth[b] - 1];
  depth[b] := depth[b] - 1;
end;

function lookup(b: bank_t; row: row_t): number_t;
var found: boolean; data: number_t;
begin
  found := false;
  undefine data;
  if FORWARD then
    for i := 0 to QUEUE - 1 do
      if i < depth[b] then
        if queue[b][i].row = row & (NEWEST_MATCH | !found) then
          data := queue[b][i].data;
          found := true;
        end;
      end;
    end;
  end;
  if !found then
    if isundefined(memory[b][row]) then
      error "read of a row never written";
    end;
    data := memory[b][row];
  else
    cover "read forwarded from the write queue" true;
  end;
  return data;
end;

ruleset w: choice_t; r: choice_t do
  rule "cycle"
    (w = CONTEXTS | held_words(w) < RING)
    & (r = CONTEXTS | issue_number[r] != write_number[r] & !read_stalls())
  ==>
  var stall: boolean; b: bank_t; data: number_t; served: array [bank_t] of boolean;
  begin
    for i: bank_t do served[i] := false; end;

    -- R2 holding register leaves on the port
    if r2.valid then
      if r2.data != r2.number then
        error "read returned a word other than the last one written to its index";
      end;
      sent_number[r2.context] := (sent_number[r2.context] + 1) % LAPS;
      undefine r2;
      r2.valid := false;
    end;

    -- R1 macro access, the read has priority unless the queue is full
    stall := false;
    if r1.valid then
      b := bank_of(r1.context, r1.number);
      if depth[b] = QUEUE & WRITE_WINS_WHEN_FULL then
        if r1.waited then
          error "read waited more than one cycle";
        end;
        cover "read waits for a full queue" true;
        drain(b);
        served[b] := true;
        stall := true;
        r1.waited := true;
      else
        data := lookup(b, row_of(r1.context, r1.number));
        served[b] := true;
        r2.valid := true;
        r2.context := r1.context;
        r2.number := r1.number;
        r2.data := data;
      end;
    end;

    -- queued writes use every port left free
    for i: bank_t do
      if !served[i] & depth[i] > 0 then
        drain(i);
      end;
    end;

    -- new write joins its bank queue
    if w != CONTEXTS then
      b := bank_of(w, write_number[w]);
      if depth[b] = QUEUE then
        error "write queue overflow";
      end;
      queue[b][depth[b]].row := row_of(w, write_number[w]);
      queue[b][depth[b]].data := write_number[w];
      depth[b] := depth[b] + 1;
      if depth[b] = QUEUE then
        cover "write queue full" true;
      end;
      write_number[w] := (write_number[w] + 1) % LAPS;
    end;

    -- R0 takes the address, which reaches the macro next cycle
    if !stall then
      if r = CONTEXTS then
        undefine r1;
        r1.valid := false;
      else
        r1.valid := true;
        r1.context := r;
        r1.number := issue_number[r];
        r1.waited := false;
        issue_number[r] := (issue_number[r] + 1) % LAPS;
      end;
    end;
  end;
end;

startstate "reset"
begin
  undefine memory;
  undefine queue;
  for b: bank_t do depth[b] := 0; end;
  for c: context_t do
    write_number[c] := 0;
    issue_number[c] := 0;
    sent_number[c] := 0;
  end;
  undefine r1;
  r1.valid := false;
  undefine r2;
  r2.valid := false;
end;

invariant "reads only of written words"
  forall c: context_t do
    (issue_number[c] + LAPS - sent_number[c]) % LAPS <= held_words(c)
  endforall;

liveness "pipeline drains"
  !r1.valid & !r2.valid
  & forall b: bank_t do depth[b] = 0 endforall;

cover "two queued writes to one bank while a read waits"
  r1.valid & r1.waited;
