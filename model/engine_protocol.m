-- sizes
const
  BUCKETS : 3;
  SLOTS : 1;
  KEYS : 7;
  OPERATIONS : 2;
  DEPTH : 2;
  QUEUE : 1;
  CHANNEL : 4;
  REFUSALS : 2;
  PATH : 3;
  LEARNS : 2;

type
  Side : 0..1;
  Bucket : 0..2 * BUCKETS - 1;
  SlotIndex : 0..SLOTS - 1;
  Candidate : 0..2 * SLOTS - 1;
  Key : 1..KEYS;
  KeyOrEmpty : 0..KEYS;
  Action : 0..1;
  OperationIndex : 0..OPERATIONS - 1;

  Entry : record
    key : KeyOrEmpty;
    action : Action;
  end;
  BucketData : array [SlotIndex] of Entry;

  Phase : enum { IDLE, READING, WRITING, DRAINING };
  Kind : enum { LEARN, INSTALL, DELETE };
  ReadState : enum { UNREAD, WANTED, ASKED, HELD };
  Commit : enum { MOVE, INSERT, REWRITE, REMOVE };

  Write : record
    bucket : Bucket;
    slot : SlotIndex;
    entry : Entry;
    commit : Commit;
    key : Key;
  end;

  Operation : record
    phase : Phase;
    kind : Kind;
    key : Key;
    action : Action;
    rank : OperationIndex;
    reads : array [Bucket] of ReadState;
    data : array [Bucket] of BucketData;
    outstanding : 0..2 * BUCKETS;
    refused : 0..REFUSALS;
    posted : boolean;
    plan : array [0..PATH - 1] of Write;
    planned : 0..PATH;
    next : 0..PATH;
    resume : boolean;
  end;

  CommandKind : enum { READ, WRITE, CLEAR_TABLES };
  Command : record
    kind : CommandKind;
    operation : OperationIndex;
    write : Write;
  end;

  AnswerKind : enum { DATA, REFUSED, CREDIT, CLEARED };
  Answer : record
    kind : AnswerKind;
    operation : OperationIndex;
    bucket : Bucket;
    data : BucketData;
    bank : Side;
  end;

  Logical : record
    present : boolean;
    action : Action;
  end;

var
  -- banks: merged contents (SRAM under the pending-write buffer)
  table : array [Bucket] of BucketData;
  pending : array [Side] of 0..DEPTH;
  clearing : boolean;

  commands : array [0..CHANNEL - 1] of Command;
  commandCount : 0..CHANNEL;
  answers : array [0..CHANNEL - 1] of Answer;
  answerCount : 0..CHANNEL;

  -- engine
  operation : array [OperationIndex] of Operation;
  owner : array [Bucket] of OperationIndex;
  credit : array [Side] of 0..DEPTH;
  queue : array [0..QUEUE - 1] of Key;
  queueCount : 0..QUEUE;
  ready : boolean;
  learns : 0..LEARNS;
  ringCommands : 0..1;
  clears : 0..1;

  -- what the tables must hold, updated as each result reaches its bank
  logical : array [Key] of Logical;
  deleted : array [Key] of boolean;
  installed : array [Key] of Action;

-- tiny hash maps: key 1 is the new flow whose buckets are full, keys 2 to 5
-- are residents, keys 6 and 7 are new flows aimed at both kick targets
function home(k : Key; s : Side) : Bucket;
begin
  if s = 0 then
    if k = 1 | k = 2 then return 0; end;
    if k = 3 | k = 5 then return 1; end;
    return 2;
  end;
  if k = 1 | k = 3 then return BUCKETS + 0; end;
  if k = 2 | k = 4 then return BUCKETS + 1; end;
  return BUCKETS + 2;
end;

function bankOf(b : Bucket) : Side;
begin
  return b / BUCKETS;
end;

function alternate(k : Key; b : Bucket) : Bucket;
begin
  if home(k, 0) = b then return home(k, 1); end;
  return home(k, 0);
end;

function isEmpty(e : Entry) : boolean;
begin
  return e.key = 0;
end;

function holds(e : Entry; k : Key) : boolean;
begin
  return e.key = k;
end;

function copies(k : Key) : 0..2 * SLOTS;
var n : 0..2 * SLOTS;
begin
  n := 0;
  for s : Side do
    for i : SlotIndex do
      if holds(table[home(k, s)][i], k) then n := n + 1; end;
    end;
  end;
  return n;
end;

function visible(k : Key) : boolean;
begin
  return copies(k) > 0;
end;

function active(i : OperationIndex) : boolean;
begin
  return operation[i].phase != IDLE;
end;

function activeCount() : 0..OPERATIONS;
var n : 0..OPERATIONS;
begin
  n := 0;
  for i : OperationIndex do
    if active(i) then n := n + 1; end;
  end;
  return n;
end;

function firstIdle(i : OperationIndex) : boolean;
begin
  return !active(i) & forall j : OperationIndex do j < i -> active(j) end;
end;

function younger(i : OperationIndex; j : OperationIndex) : boolean;
begin
  return operation[i].rank > operation[j].rank;
end;

-- what an operation knows
function held(i : OperationIndex; b : Bucket) : boolean;
begin
  return operation[i].reads[b] = HELD;
end;

function hasFree(i : OperationIndex; b : Bucket) : boolean;
begin
  return exists s : SlotIndex do isEmpty(operation[i].data[b][s]) end;
end;

function homesHeld(i : OperationIndex) : boolean;
begin
  return held(i, home(operation[i].key, 0)) & held(i, home(operation[i].key, 1));
end;

function found(i : OperationIndex) : boolean;
var k : Key;
begin
  k := operation[i].key;
  return exists s : Side do exists j : SlotIndex do
    holds(operation[i].data[home(k, s)][j], k) end end;
end;

function homesFull(i : OperationIndex) : boolean;
var k : Key;
begin
  k := operation[i].key;
  return !hasFree(i, home(k, 0)) & !hasFree(i, home(k, 1));
end;

function firstLevel(i : OperationIndex; b : Bucket) : boolean;
var k : Key;
begin
  k := operation[i].key;
  return exists s : Side do exists j : SlotIndex do
    alternate(operation[i].data[home(k, s)][j].key, home(k, s)) = b end end;
end;

function firstLevelHeld(i : OperationIndex) : boolean;
begin
  return forall b : Bucket do firstLevel(i, b) -> held(i, b) end;
end;

function firstLevelFree(i : OperationIndex) : boolean;
begin
  return exists b : Bucket do firstLevel(i, b) & hasFree(i, b) end;
end;

function secondLevel(i : OperationIndex; b : Bucket) : boolean;
begin
  return exists c : Bucket do firstLevel(i, c) & exists j : SlotIndex do
    alternate(operation[i].data[c][j].key, c) = b end end;
end;

function searching(i : OperationIndex) : boolean;
begin
  return homesHeld(i) & !found(i) & operation[i].kind != DELETE & homesFull(i);
end;

-- the buckets the operation must read before it can decide
function needed(i : OperationIndex; b : Bucket) : boolean;
var k : Key;
begin
  k := operation[i].key;
  if b = home(k, 0) | b = home(k, 1) then return true; end;
  if !searching(i) then return false; end;
  if firstLevel(i, b) then return true; end;
  if !firstLevelHeld(i) | firstLevelFree(i) then return false; end;
  return secondLevel(i, b);
end;

function decidable(i : OperationIndex) : boolean;
begin
  return operation[i].phase = READING &
         forall b : Bucket do needed(i, b) -> held(i, b) end;
end;

function candidateBucket(i : OperationIndex; c : Candidate) : Bucket;
begin
  return home(operation[i].key, c / SLOTS);
end;

-- only a free-slot insert has a choice; every other outcome fires as choice 0
function validChoice(i : OperationIndex; c : Candidate) : boolean;
begin
  if homesHeld(i) & !found(i) & operation[i].kind != DELETE & !homesFull(i) then
    return isEmpty(operation[i].data[candidateBucket(i, c)][c % SLOTS]);
  end;
  return c = 0;
end;

-- channels
procedure send(kind : CommandKind; i : OperationIndex; w : Write);
begin
  assert commandCount < CHANNEL "command channel overflow";
  commands[commandCount].kind := kind;
  if kind != CLEAR_TABLES then commands[commandCount].operation := i; end;
  if kind != CLEAR_TABLES then commands[commandCount].write := w; end;
  commandCount := commandCount + 1;
end;

procedure sendRead(i : OperationIndex; b : Bucket);
var w : Write;
begin
  undefine w;
  w.bucket := b;
  send(READ, i, w);
end;

procedure popCommand();
begin
  for n : 0..CHANNEL - 2 do
    if n + 1 < commandCount then commands[n] := commands[n + 1]; end;
  end;
  commandCount := commandCount - 1;
  undefine commands[commandCount];
end;

procedure answer(a : Answer);
begin
  assert answerCount < CHANNEL "answer channel overflow";
  answers[answerCount] := a;
  answerCount := answerCount + 1;
end;

procedure popAnswer();
begin
  for n : 0..CHANNEL - 2 do
    if n + 1 < answerCount then answers[n] := answers[n + 1]; end;
  end;
  answerCount := answerCount - 1;
  undefine answers[answerCount];
end;

-- operation life
procedure releaseLocks(i : OperationIndex);
begin
  for b : Bucket do
    if !isundefined(owner[b]) then
      if owner[b] = i then undefine owner[b]; end;
    end;
    operation[i].reads[b] := UNREAD;
    undefine operation[i].data[b];
  end;
end;

procedure retire(i : OperationIndex; done : boolean);
var r : OperationIndex;
begin
  releaseLocks(i);
  if done & operation[i].kind = DELETE then
    deleted[operation[i].key] := true;
  end;
  if done & operation[i].kind = INSTALL then
    installed[operation[i].key] := operation[i].action;
  end;
  r := operation[i].rank;
  for j : OperationIndex do
    if j != i & active(j) then
      if operation[j].rank > r then operation[j].rank := operation[j].rank - 1; end;
    end;
  end;
  undefine operation[i];
  operation[i].phase := IDLE;
end;

procedure startOver(i : OperationIndex);
begin
  operation[i].phase := READING;
  operation[i].posted := false;
  operation[i].planned := 0;
  operation[i].next := 0;
  undefine operation[i].plan;
  undefine operation[i].resume;
end;

-- a dropped or restarted operation keeps its slot until every answer of
-- its earlier reads is back, because an answer carries no attempt number
procedure leave(i : OperationIndex; again : boolean);
begin
  releaseLocks(i);
  if operation[i].outstanding > 0 then
    operation[i].phase := DRAINING;
    operation[i].resume := again;
    operation[i].planned := 0;
    operation[i].next := 0;
    undefine operation[i].plan;
  elsif again then
    startOver(i);
  else
    retire(i, false);
  end;
end;

procedure restart(i : OperationIndex);
begin
  assert !operation[i].posted "an operation that has posted a write was restarted";
  leave(i, true);
end;

procedure start(i : OperationIndex; kind : Kind; k : Key; a : Action);
var r : OperationIndex;
begin
  r := activeCount();
  undefine operation[i];
  operation[i].kind := kind;
  operation[i].key := k;
  operation[i].action := a;
  operation[i].rank := r;
  for b : Bucket do operation[i].reads[b] := UNREAD; end;
  operation[i].outstanding := 0;
  operation[i].refused := 0;
  startOver(i);
end;

procedure plan(i : OperationIndex; b : Bucket; s : SlotIndex; k : KeyOrEmpty; a : Action; c : Commit);
var n : 0..PATH;
begin
  n := operation[i].planned;
  operation[i].plan[n].bucket := b;
  operation[i].plan[n].slot := s;
  operation[i].plan[n].entry.key := k;
  if k != 0 then operation[i].plan[n].entry.action := a; end;
  operation[i].plan[n].commit := c;
  if c != MOVE then operation[i].plan[n].key := operation[i].key; end;
  operation[i].planned := n + 1;
end;

-- outcome once every needed bucket is held
procedure decide(i : OperationIndex; c : Candidate);
var k : Key; a : Action; done : boolean; r : Key; q : Key; t : Bucket; n : 0..2 * SLOTS;
begin
  alias o : operation[i] do
  k := o.key;
  a := o.action;
  done := false;
  n := 0;

  -- key present
  for s : Side do
    for j : SlotIndex do
      if holds(o.data[home(k, s)][j], k) then n := n + 1; end;
      if !done & holds(o.data[home(k, s)][j], k) then
        done := true;
        if o.kind = INSTALL then
          plan(i, home(k, s), j, k, a, REWRITE);
        elsif o.kind = DELETE then
          plan(i, home(k, s), j, 0, a, REMOVE);
        end;
      end;
    end;
  end;
  if n > 1 then error "an operation found its key twice"; end;
  if done & o.planned = 0 then
    retire(i, true);
    return;
  end;

  -- key absent
  if !done & o.kind = DELETE then
    retire(i, true);
    return;
  end;

  -- free slot, chosen at random
  if !done & !homesFull(i) then
    plan(i, candidateBucket(i, c), c % SLOTS, k, a, INSERT);
    done := true;
  end;

  -- one level of kicks
  if !done & firstLevelFree(i) then
    for s : Side do
      for j : SlotIndex do
        r := o.data[home(k, s)][j].key;
        t := alternate(r, home(k, s));
        for f : SlotIndex do
          if !done & isEmpty(o.data[t][f]) then
            plan(i, t, f, r, o.data[home(k, s)][j].action, MOVE);
            plan(i, home(k, s), j, k, a, INSERT);
            done := true;
            cover "one-level kick path planned" true;
          end;
        end;
      end;
    end;
  end;

  -- two levels of kicks
  if !done then
    for s : Side do
      for j : SlotIndex do
        r := o.data[home(k, s)][j].key;
        t := alternate(r, home(k, s));
        for m : SlotIndex do
          q := o.data[t][m].key;
          for f : SlotIndex do
            if !done & isEmpty(o.data[alternate(q, t)][f]) then
              plan(i, alternate(q, t), f, q, o.data[t][m].action, MOVE);
              plan(i, t, m, r, o.data[home(k, s)][j].action, MOVE);
              plan(i, home(k, s), j, k, a, INSERT);
              done := true;
              cover "two-level kick path planned" true;
            end;
          end;
        end;
      end;
    end;
  end;

  if done then
    o.phase := WRITING;
  else
    cover "insert dropped with no path" true;
    retire(i, false);
  end;
  end;
end;

procedure place(b : Bucket; k : Key);
begin
  table[b][0].key := k;
  table[b][0].action := 0;
end;

procedure initialize(learnBudget : 0..LEARNS; ringBudget : 0..1; clearBudget : 0..1);
begin
  for s : Side do
    pending[s] := 0;
    credit[s] := DEPTH;
  end;
  clearing := false;
  undefine commands;
  commandCount := 0;
  undefine answers;
  answerCount := 0;
  for i : OperationIndex do
    undefine operation[i];
    operation[i].phase := IDLE;
  end;
  undefine owner;
  undefine queue;
  queueCount := 0;
  ready := true;
  learns := learnBudget;
  ringCommands := ringBudget;
  clears := clearBudget;
end;

procedure fill(crowded : boolean);
begin
  for b : Bucket do
    for s : SlotIndex do
      table[b][s].key := 0;
      undefine table[b][s].action;
    end;
  end;
  place(0, 2);
  place(1, 5);
  place(BUCKETS + 0, 3);
  place(BUCKETS + 1, 4);
  if crowded then place(BUCKETS + 2, 7); end;

  for k : Key do
    logical[k].present := visible(k);
    if visible(k) then logical[k].action := 0; else undefine logical[k].action; end;
    deleted[k] := false;
    undefine installed[k];
  end;
end;

startstate "two learned inserts into a crowded table"
begin
  initialize(2, 0, 0);
  fill(true);
end;

startstate "learned insert and ring command"
begin
  initialize(1, 1, 0);
  fill(false);
end;

startstate "seed write during traffic"
begin
  initialize(2, 0, 1);
  fill(false);
end;

-- lookups
ruleset k : Key do
  rule "lookup misses and learns"
    ready & learns > 0 & !visible(k) & queueCount < QUEUE &
    !(exists n : 0..QUEUE - 1 do n < queueCount & queue[n] = k end) &
    !(exists i : OperationIndex do active(i) & operation[i].key = k end)
  ==>
  begin
    learns := learns - 1;
    queue[queueCount] := k;
    queueCount := queueCount + 1;
    deleted[k] := false;
  end;
end;

-- operations start
ruleset i : OperationIndex do
  rule "learned insert starts"
    ready & firstIdle(i) & queueCount > 0
  ==>
  begin
    start(i, LEARN, queue[0], 0);
    for n : 0..QUEUE - 1 do
      if n + 1 < queueCount then queue[n] := queue[n + 1]; end;
    end;
    queueCount := queueCount - 1;
    undefine queue[queueCount];
  end;
end;

ruleset i : OperationIndex; k : Key; kind : Kind do
  rule "ring command starts"
    ready & ringCommands > 0 & kind != LEARN & firstIdle(i)
  ==>
  var kept : 0..QUEUE;
  begin
    ringCommands := ringCommands - 1;
    if kind = DELETE then
      kept := 0;
      for n : 0..QUEUE - 1 do
        if n < queueCount then
          if queue[n] = k then
            cover "delete removes a queued miss" true;
          else
            queue[kept] := queue[n];
            kept := kept + 1;
          end;
        end;
      end;
      for n : 0..QUEUE - 1 do
        if n >= kept then undefine queue[n]; end;
      end;
      queueCount := kept;
      for j : OperationIndex do
        if active(j) then
          if operation[j].kind = LEARN & operation[j].key = k & !operation[j].posted &
             operation[j].phase != DRAINING then
            cover "delete abandons a learned insert" true;
            leave(j, false);
          elsif operation[j].kind = LEARN & operation[j].key = k & operation[j].phase = DRAINING then
            operation[j].resume := false;
          end;
        end;
      end;
      undefine installed[k];
    else
      deleted[k] := false;
    end;
    start(i, kind, k, 1);
  end;
end;

-- reads and the lock rule
ruleset i : OperationIndex; b : Bucket do
  rule "operation reads a bucket"
    operation[i].phase = READING & needed(i, b) &
    (operation[i].reads[b] = UNREAD | operation[i].reads[b] = WANTED) &
    commandCount < CHANNEL
  ==>
  var j : OperationIndex;
  begin
    if operation[i].reads[b] = UNREAD & !isundefined(owner[b]) then
      j := owner[b];
      if younger(i, j) | operation[j].posted then
        if operation[j].posted & !younger(i, j) then
          cover "older operation restarts on a partly executed path" true;
        end;
        if operation[j].posted & operation[j].planned > 1 & operation[i].kind != LEARN then
          cover "ring command waits out a kick path" true;
        end;
        restart(i);
        return;
      end;
      cover "younger operation restarted by an older one" true;
      if operation[i].kind != LEARN & searching(j) then
        cover "ring command restarts a kick search" true;
      end;
      restart(j);
    end;
    owner[b] := i;
    operation[i].reads[b] := ASKED;
    operation[i].outstanding := operation[i].outstanding + 1;
    sendRead(i, b);
  end;
end;

ruleset i : OperationIndex; c : Candidate do
  rule "operation decides"
    decidable(i) & validChoice(i, c)
  ==>
  begin
    decide(i, c);
  end;
end;

ruleset i : OperationIndex do
  rule "operation posts a write"
    operation[i].phase = WRITING &
    credit[bankOf(operation[i].plan[operation[i].next].bucket)] > 0 &
    commandCount < CHANNEL
  ==>
  var w : Write;
  begin
    w := operation[i].plan[operation[i].next];
    credit[bankOf(w.bucket)] := credit[bankOf(w.bucket)] - 1;
    send(WRITE, i, w);
    operation[i].posted := true;
    operation[i].next := operation[i].next + 1;
    if operation[i].next = operation[i].planned then
      retire(i, true);
    end;
  end;
end;

-- answers at the engine
rule "engine takes an answer"
  answerCount > 0
==>
var a : Answer;
begin
  a := answers[0];
  popAnswer();

  -- credits and answers of abandoned work still arrive after a seed write,
  -- so they are dropped until the walk ends and only then are credits restored
  if a.kind = CLEARED then
    for s : Side do credit[s] := DEPTH; end;
    ready := true;
    return;
  end;

  if !ready then
    cover "answer dropped during the clear" true;
    return;
  end;

  if a.kind = CREDIT then
    if credit[a.bank] = DEPTH then
      error "credit counter above the buffer depth";
    end;
    credit[a.bank] := credit[a.bank] + 1;
    return;
  end;

  alias o : operation[a.operation] do
  if o.phase = DRAINING then
    cover "stale answer dropped" true;
    o.outstanding := o.outstanding - 1;
    if o.outstanding = 0 then
      if o.resume then startOver(a.operation); else retire(a.operation, false); end;
    end;
    return;
  end;

  if o.phase != READING then
    error "answer for an operation that does not wait for one";
  end;
  if o.reads[a.bucket] != ASKED then
    error "answer for a bucket the operation did not ask for";
  end;
  o.outstanding := o.outstanding - 1;

  if a.kind = REFUSED then
    o.refused := o.refused + 1;
    if o.refused = REFUSALS then
      cover "operation dropped after refused reads" true;
      leave(a.operation, false);
    else
      o.reads[a.bucket] := WANTED;
    end;
    return;
  end;

  o.reads[a.bucket] := HELD;
  o.data[a.bucket] := a.data;
  end;
end;

-- seed write: abandon everything and clear both tables
-- a seed write is itself a ring command, so no install or delete is in flight
rule "seed write clears the tables"
  ready & clears > 0 & commandCount < CHANNEL &
  forall i : OperationIndex do active(i) -> operation[i].kind = LEARN end
==>
var w : Write;
begin
  clears := clears - 1;
  ready := false;
  for i : OperationIndex do
    undefine operation[i];
    operation[i].phase := IDLE;
  end;
  undefine owner;
  undefine queue;
  queueCount := 0;
  undefine w;
  send(CLEAR_TABLES, 0, w);
end;

-- banks
rule "bank registers a read"
  commandCount > 0 & commands[0].kind = READ & answerCount < CHANNEL
==>
var a : Answer;
begin
  if clearing then error "read while the table is cleared"; end;
  undefine a;
  a.kind := DATA;
  a.operation := commands[0].operation;
  a.bucket := commands[0].write.bucket;
  a.data := table[a.bucket];
  popCommand();
  answer(a);
end;

rule "bank refuses a read for a lookup"
  commandCount > 0 & commands[0].kind = READ & answerCount < CHANNEL
==>
var a : Answer;
begin
  if clearing then error "read while the table is cleared"; end;
  undefine a;
  a.kind := REFUSED;
  a.operation := commands[0].operation;
  a.bucket := commands[0].write.bucket;
  popCommand();
  answer(a);
end;

rule "bank registers a write"
  commandCount > 0 & commands[0].kind = WRITE
==>
var w : Write; k : Key; s : Side;
begin
  w := commands[0].write;
  popCommand();
  s := bankOf(w.bucket);
  if clearing then error "write while the table is cleared"; end;
  if pending[s] = DEPTH then error "write to a full pending-write buffer"; end;
  pending[s] := pending[s] + 1;

  if w.commit = INSERT then
    k := w.entry.key;
    if logical[k].present then error "key inserted while present"; end;
    if deleted[k] then error "deleted key inserted again without a new lookup"; end;
    if !isundefined(installed[k]) then
      if installed[k] != w.entry.action then error "installed key overwritten"; end;
    end;
  elsif w.commit != MOVE then
    k := w.key;
  end;

  table[w.bucket][w.slot] := w.entry;

  if w.commit = INSERT | w.commit = REWRITE then
    logical[k].present := true;
    logical[k].action := w.entry.action;
  elsif w.commit = REMOVE then
    logical[k].present := false;
    undefine logical[k].action;
  end;
end;

rule "banks register the clear"
  commandCount > 0 & commands[0].kind = CLEAR_TABLES
==>
begin
  popCommand();
  clearing := true;
  for s : Side do pending[s] := 0; end;
  for b : Bucket do
    for s : SlotIndex do
      table[b][s].key := 0;
      undefine table[b][s].action;
    end;
  end;
  for k : Key do
    logical[k].present := false;
    undefine logical[k].action;
    deleted[k] := false;
    undefine installed[k];
  end;
end;

ruleset s : Side do
  rule "buffer drains to the SRAM"
    pending[s] > 0 & !clearing & answerCount < CHANNEL
  ==>
  var a : Answer;
  begin
    pending[s] := pending[s] - 1;
    undefine a;
    a.kind := CREDIT;
    a.bank := s;
    answer(a);
  end;
end;

rule "clear walk ends"
  clearing & answerCount < CHANNEL
==>
var a : Answer;
begin
  clearing := false;
  undefine a;
  a.kind := CLEARED;
  answer(a);
end;

-- properties
function quiet() : boolean;
begin
  return ready & commandCount = 0 & answerCount = 0 & queueCount = 0 &
         forall i : OperationIndex do !active(i) end;
end;

invariant "a present key is in one of its buckets"
  clearing | forall k : Key do logical[k].present -> visible(k) end;

invariant "every copy is of a present key with its action"
  clearing | forall b : Bucket do forall s : SlotIndex do
    table[b][s].key != 0 ->
      (logical[table[b][s].key].present &
       table[b][s].action = logical[table[b][s].key].action) end end;

invariant "no key held twice when nothing is in flight"
  quiet() -> forall k : Key do copies(k) <= 1 end;

invariant "an installed key keeps the installed action"
  forall k : Key do !isundefined(installed[k]) & quiet() ->
    (logical[k].present & logical[k].action = installed[k]) end;

invariant "a deleted key stays absent"
  forall k : Key do deleted[k] & quiet() -> !logical[k].present end;

liveness "every operation completes or is dropped"
  quiet();
