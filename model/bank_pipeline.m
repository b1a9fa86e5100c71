-- sizes
const
  SLOTS : 2;
  KEYS : 2;
  DEPTH : 2;

type
  SlotIndex : 0..SLOTS - 1;
  Value : 0..KEYS;
  LookupKey : 0..1;
  OpKind : enum { IDLE, READ, REFUSED, WRITE, BITMAP };
  Bucket : array [SlotIndex] of Value;
  Bits : array [SlotIndex] of boolean;

  Pending : record
    slot : SlotIndex;
    value : Value;
  end;

  -- one request on its way from the input register to the output register
  Stage : record
    lookup : LookupKey;
    op : OpKind;
    slot : SlotIndex;
    value : Value;
    hit : boolean;
    merged : Bucket;
    bits : Bits;
    writes : Bits;
    expectBucket : Bucket;
    expectBits : Bits;
  end;

  History : record
    write : boolean;
    slot : SlotIndex;
  end;

var
  -- bank
  inputStage : Stage;
  accessStage : Stage;
  dataStage : Stage;
  sram : Bucket;
  buffer : array [0..DEPTH - 1] of Pending;
  bufferCount : 0..DEPTH;
  bits : Bits;
  drained : boolean;

  rspCredit : boolean;

  -- engine side of the credit loop
  credits : 0..DEPTH;
  creditEast : boolean;

  -- the interface's rules, kept apart from the pipeline
  specTable : Bucket;
  specBits : Bits;
  history : array [0..2] of History;

function holdsKey(b : Bucket; k : LookupKey) : boolean;
begin
  return exists i : SlotIndex do b[i] = k end;
end;

function firstSlot(b : Bucket; k : LookupKey) : SlotIndex;
begin
  for i : SlotIndex do
    if b[i] = k then return i; end;
  end;
  error "key not in bucket";
end;

procedure clearStage(var s : Stage);
begin
  undefine s;
  s.lookup := 0;
  s.op := IDLE;
end;

function usesSram(s : Stage) : boolean;
begin
  return s.lookup != 0 | s.op = READ;
end;

-- one rising edge of clk, with the request registered at it
procedure edge(lookup : LookupKey; op : OpKind; slot : SlotIndex; value : Value; hit : boolean);
var
  next : Stage;
  nextBits : Bits;
  rspValid : boolean;
  rspHit : boolean;
  rspSlot : SlotIndex;
  nextSpecBits : Bits;
  expectSlot : SlotIndex;
  pulse : boolean;
  found : boolean;
  expectFound : boolean;
  drainNow : boolean;
begin
  -- output register from the data stage
  rspValid := dataStage.lookup != 0;
  rspHit := false;
  if dataStage.lookup != 0 then
    found := holdsKey(dataStage.merged, dataStage.lookup);
    expectFound := holdsKey(dataStage.expectBucket, dataStage.lookup);
    if found != expectFound then error "lookup hit breaks the visibility rule"; end;
    if found then
      expectSlot := firstSlot(dataStage.expectBucket, dataStage.lookup);
      if firstSlot(dataStage.merged, dataStage.lookup) != expectSlot then error "lookup slot breaks the visibility rule"; end;
      rspHit := true;
      rspSlot := expectSlot;
    end;
  end;
  if dataStage.op = READ then
    if dataStage.merged != dataStage.expectBucket then error "READ bucket breaks the visibility rule"; end;
  end;
  if dataStage.op = READ | dataStage.op = BITMAP then
    if dataStage.bits != dataStage.expectBits then error "returned hit bits are not those just after the input edge"; end;
  end;
  pulse := rspCredit;
  rspCredit := drained;

  -- hit bitmap
  nextBits := bits;
  if inputStage.op = BITMAP then
    for i : SlotIndex do
      if bits[i] then nextBits[i] := false; end;
    end;
  end;
  if rspHit then
    if dataStage.writes[rspSlot] | (inputStage.op = WRITE & inputStage.slot = rspSlot) then
      cover "lookup hit yields to a write of its slot" true;
    else
      if inputStage.op = BITMAP & bits[rspSlot] then
        cover "hit at the clearing edge stays set" true;
      end;
      nextBits[rspSlot] := true;
    end;
  end;
  if inputStage.op = WRITE then
    nextBits[inputStage.slot] := inputStage.hit;
  end;

  -- SRAM access and buffer search for the request in the input register
  clearStage(next);
  next.lookup := inputStage.lookup;
  next.op := inputStage.op;
  if inputStage.op = WRITE then next.op := IDLE; end;
  next.expectBucket := inputStage.expectBucket;
  next.expectBits := inputStage.expectBits;
  if usesSram(inputStage) then
    next.merged := sram;
    for n : 0..DEPTH - 1 do
      if n < bufferCount then
        if inputStage.op = READ & buffer[n].value != sram[buffer[n].slot] then
          cover "READ takes a write still in the buffer" true;
        end;
        next.merged[buffer[n].slot] := buffer[n].value;
      end;
    end;
  end;
  if inputStage.op = READ | inputStage.op = BITMAP then
    next.bits := bits;
  end;
  for i : SlotIndex do
    next.writes[i] := inputStage.op = WRITE & inputStage.slot = i;
  end;

  -- drain in a cycle without a lookup or READ, oldest first
  drainNow := !usesSram(inputStage) & bufferCount > 0;
  if drainNow & usesSram(inputStage) then error "SRAM read and written at one edge"; end;
  if drainNow then
    sram[buffer[0].slot] := buffer[0].value;
    for n : 0..DEPTH - 2 do
      if n + 1 < bufferCount then buffer[n] := buffer[n + 1]; end;
    end;
    bufferCount := bufferCount - 1;
    undefine buffer[bufferCount];
  end;
  drained := drainNow;

  -- the WRITE in the input register enters the buffer
  if inputStage.op = WRITE then
    if bufferCount = DEPTH then error "WRITE to a full pending-write buffer is lost"; end;
    buffer[bufferCount].slot := inputStage.slot;
    buffer[bufferCount].value := inputStage.value;
    bufferCount := bufferCount + 1;
    if bufferCount = DEPTH then cover "buffer full" true; end;
  end;

  -- stages move on
  dataStage := accessStage;
  if dataStage.lookup != 0 | dataStage.op != IDLE then
    for i : SlotIndex do
      if inputStage.op = WRITE & inputStage.slot = i then dataStage.writes[i] := true; end;
    end;
  end;
  if next.lookup = 0 & next.op = IDLE then clearStage(next); end;
  accessStage := next;
  bits := nextBits;

  -- the interface's hit-bitmap rules, from the registration history
  nextSpecBits := specBits;
  if inputStage.op = BITMAP then
    for i : SlotIndex do
      if specBits[i] then nextSpecBits[i] := false; end;
    end;
  end;
  if rspValid & expectFound then
    if !(history[0].write & history[0].slot = expectSlot) &
       !(history[1].write & history[1].slot = expectSlot) &
       !(history[2].write & history[2].slot = expectSlot) then
      nextSpecBits[expectSlot] := true;
    end;
  end;
  if inputStage.op = WRITE then
    nextSpecBits[inputStage.slot] := inputStage.hit;
    specTable[inputStage.slot] := inputStage.value;
  end;
  specBits := nextSpecBits;

  history[2] := history[1];
  history[1] := history[0];
  history[0].write := op = WRITE;
  if op = WRITE then history[0].slot := slot; else undefine history[0].slot; end;

  -- credit loop: registered at the east end, then counted
  if creditEast then credits := credits + 1; end;
  creditEast := pulse;
  if op = WRITE then credits := credits - 1; end;

  -- new request in the input register; a READ beside a lookup is refused
  clearStage(inputStage);
  inputStage.lookup := lookup;
  inputStage.op := op;
  if op = READ & lookup != 0 then
    inputStage.op := REFUSED;
    cover "READ refused for a lookup" true;
  end;
  if op = WRITE then
    inputStage.slot := slot;
    inputStage.value := value;
    inputStage.hit := hit;
  end;
  if lookup != 0 | op = READ then
    inputStage.expectBucket := specTable;
  end;
  if op = READ | op = BITMAP then
    inputStage.expectBits := specBits;
  end;
  if op = READ & lookup = 0 & history[1].write then
    cover "READ registered the edge after a WRITE" true;
  end;
end;

startstate
begin
  clearStage(inputStage);
  clearStage(accessStage);
  clearStage(dataStage);
  for i : SlotIndex do
    sram[i] := 0;
    bits[i] := false;
    specTable[i] := 0;
    specBits[i] := false;
  end;
  undefine buffer;
  bufferCount := 0;
  drained := false;
  rspCredit := false;
  credits := DEPTH;
  creditEast := false;
  for n : 0..2 do
    history[n].write := false;
    undefine history[n].slot;
  end;
end;

ruleset lookup : LookupKey do
  rule "edge without an engine command"
    true
  ==>
  begin
    edge(lookup, IDLE, 0, 0, false);
  end;

  rule "edge with a READ"
    true
  ==>
  begin
    edge(lookup, READ, 0, 0, false);
  end;

  rule "edge with a BITMAP read"
    true
  ==>
  begin
    edge(lookup, BITMAP, 0, 0, false);
  end;
end;

ruleset lookup : LookupKey; slot : SlotIndex; value : Value; hit : boolean do
  rule "edge with a WRITE"
    credits > 0
  ==>
  begin
    edge(lookup, WRITE, slot, value, hit);
  end;
end;

function bufferView(i : SlotIndex) : Value;
var v : Value;
begin
  v := sram[i];
  for n : 0..DEPTH - 1 do
    if n < bufferCount then
      if buffer[n].slot = i then v := buffer[n].value; end;
    end;
  end;
  return v;
end;

invariant "buffer and SRAM hold every write in order"
  forall i : SlotIndex do bufferView(i) = specTable[i] end;

invariant "hit bitmap follows the interface's rules"
  bits = specBits;

invariant "credits count exactly the free entries"
  credits + bufferCount + (inputStage.op = WRITE ? 1 : 0) + (drained ? 1 : 0) +
  (rspCredit ? 1 : 0) + (creditEast ? 1 : 0) = DEPTH;

liveness "the buffer can always drain"
  bufferCount = 0;
