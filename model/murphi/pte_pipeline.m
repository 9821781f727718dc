-- Kairouan-PTE lookup pipeline and ordering, cycle by cycle

const
  WAYS: 2;
  PAGES: 3;
  ENTRIES: 3;
  PARK_SLOTS: 2;
  ROW_PIECES: 1;
  PIECES: 4;
  HOST_IDS: 2;
  REQUESTS: 3;
  UPDATES: 4;
  WORKLOAD: 0;
  PERSIST_HOLD: true;
  OVERLAP_HOLD: true;
  SET_HOLD: true;
  SET_HOLD_PIPELINE: true;
  W_HEAD_HOLD: true;
  STALL_LIMIT: 24;
  CHECK_LIVENESS: false;

type
  Way: 0..WAYS-1;
  Page: 0..PAGES-1;
  Entry: 0..ENTRIES-1;
  Req: 0..REQUESTS-1;
  ReqCount: 0..REQUESTS;
  Piece: 0..PIECES-1;
  PieceCount: 1..PIECES;
  HostId: 0..HOST_IDS-1;
  Epoch: 0..1;
  Stage: 1..3;
  Slot: 0..PARK_SLOTS-1;
  SlotCount: 0..PARK_SLOTS;
  Busy: 0..REQUESTS*PIECES;
  UnitCount: 0..REQUESTS*PIECES;
  Menu: 0..7;
  Event: 0..4+ENTRIES;

  Kind: enum { Read, Write, Persist };
  UnitState: enum { InPort, InPipe, Parked, Held, Queued, Sent, Done };

  Unit: record
    st: UnitState;
    frame: Way;
    epoch: Epoch;
    inRows: boolean;
    dataOut: boolean;
  end;

  Request: record
    accepted: boolean;
    kind: Kind;
    id: HostId;
    page: Page;
    pieces: PieceCount;
    bSent: boolean;
    unit: array[Piece] of Unit;
  end;

  Descriptor: record
    req: Req;
    piece: Piece;
  end;

  LookupKind: enum { HostUnit, Replay, Retry };
  Lookup: record
    kind: LookupKind;
    req: Req;
    piece: Piece;
    entry: Entry;
  end;

  EntryState: enum { Free, FetchWait, FetchFlash, FetchReady, FetchFill, FetchReplay,
                     WbRead, WbFlash };

  MmtEntry: record
    st: EntryState;
    page: Page;
    frame: Way;
    list: array[Slot] of Descriptor;
    count: SlotCount;
    replaying: boolean;
  end;

  DirEntry: record
    valid: boolean;
    tag: Page;
    dirty: boolean;
    fetchPending: boolean;
    wbInflight: boolean;
  end;

var
  req: array[Req] of Request;
  nextReq: ReqCount;
  pipe: array[Stage] of Lookup;
  dir: array[Way] of DirEntry;
  updates: 0..UPDATES;
  mmt: array[Entry] of MmtEntry;
  busy: array[Way] of Busy;
  epochCount: array[Epoch] of UnitCount;
  currentEpoch: Epoch;
  rowsUsed: 0..ROW_PIECES;

  -- DRAM and flash channels
  readQueue: array[Req] of Req;
  readCount: ReqCount;
  wbReadQueue: array[Entry] of Entry;
  wbReadCount: 0..ENTRIES;
  writeQueue: array[UnitCount] of Descriptor;
  writeCount: UnitCount;
  fillQueue: array[Entry] of Entry;
  fillCount: 0..ENTRIES;
  bQueue: array[UnitCount] of Descriptor;
  bCount: UnitCount;
  fillBQueue: array[Entry] of Entry;
  fillBCount: 0..ENTRIES;

  framePage: array[Way] of Page;
  stall: 0..STALL_LIMIT;

-- Queries

function isFetch(e: Entry): boolean;
begin
  return mmt[e].st = FetchWait | mmt[e].st = FetchFlash | mmt[e].st = FetchReady
       | mmt[e].st = FetchFill | mmt[e].st = FetchReplay;
end;

function isWriteback(e: Entry): boolean;
begin
  return mmt[e].st = WbRead | mmt[e].st = WbFlash;
end;

function frameless(e: Entry): boolean;
begin
  return isFetch(e) & isundefined(mmt[e].frame);
end;

function anyFrameless(): boolean;
begin
  return exists e: Entry do frameless(e) endexists;
end;

function isRead(r: Req): boolean;
begin
  return req[r].kind != Write;
end;

function freeEntries(): 0..ENTRIES;
var n: 0..ENTRIES;
begin
  n := 0;
  for e: Entry do
    if mmt[e].st = Free then n := n + 1; endif;
  endfor;
  return n;
end;

function parkedTotal(): SlotCount;
var n: SlotCount;
begin
  n := 0;
  for e: Entry do
    if mmt[e].st != Free then n := n + mmt[e].count; endif;
  endfor;
  return n;
end;

function hostInPipe(): 0..3;
var n: 0..3;
begin
  n := 0;
  for s: Stage do
    if !isundefined(pipe[s].kind) & pipe[s].kind = HostUnit then n := n + 1; endif;
  endfor;
  return n;
end;

function choosable(w: Way): boolean;
begin
  return !dir[w].fetchPending & !dir[w].wbInflight & busy[w] = 0;
end;

function hits(p: Page): boolean;
begin
  return exists w: Way do
    dir[w].valid & !isundefined(dir[w].tag) & dir[w].tag = p & !dir[w].fetchPending
  endexists;
end;

function hitWay(p: Page): Way;
begin
  for w: Way do
    if dir[w].valid & !isundefined(dir[w].tag) & dir[w].tag = p & !dir[w].fetchPending then return w; endif;
  endfor;
  error "no hit way";
end;

function fetchEntryFor(p: Page): boolean;
begin
  return exists e: Entry do isFetch(e) & mmt[e].page = p endexists;
end;

function pendingEntry(p: Page): Entry;
begin
  for e: Entry do
    if isFetch(e) & mmt[e].page = p then return e; endif;
  endfor;
  error "no fetch entry";
end;

function writebackEntryFor(p: Page): boolean;
begin
  return exists e: Entry do isWriteback(e) & mmt[e].page = p endexists;
end;

function postedUndrained(p: Page; r: Req): boolean;
begin
  return exists q: Req do
    q < r & req[q].accepted & req[q].kind = Write & req[q].bSent & req[q].page = p
    & exists k: Piece do k < req[q].pieces & req[q].unit[k].st != Done endexists
  endexists;
end;

function readMustWait(r: Req): boolean;
begin
  -- read hold conditions
  return (exists q: Req do
            q < r & isRead(q) & req[q].id = req[r].id
            & req[q].unit[0].st != Sent & req[q].unit[0].st != Done
          endexists)
       | (req[r].kind = Persist & epochCount[req[r].unit[0].epoch] > 0)
       | postedUndrained(req[r].page, r);
end;

function earlierPiecesPassed(r: Req; samePage: boolean): boolean;
begin
  return forall q: Req do
    (q < r & req[q].kind = Write & (!samePage | req[q].page = req[r].page)) ->
      forall k: Piece do
        k < req[q].pieces -> (req[q].unit[k].st != InPort & req[q].unit[k].st != InPipe)
      endforall
  endforall;
end;

function persistOpen(): boolean;
begin
  return exists r: Req do
    req[r].accepted & req[r].kind = Persist & req[r].unit[0].st != Done
  endexists;
end;

-- The next unit that host W will deliver, in acceptance order
function wHeadIs(r: Req; k: Piece): boolean;
begin
  for q: Req do
    if req[q].accepted & req[q].kind = Write then
      for j: Piece do
        if j < req[q].pieces & !req[q].unit[j].dataOut then
          return q = r & j = k;
        endif;
      endfor;
    endif;
  endfor;
  return false;
end;

function headRead(): Req;
begin
  for r: Req do
    if req[r].accepted & isRead(r) & req[r].unit[0].st = InPort then return r; endif;
  endfor;
  error "no read waiting";
end;

function readWaiting(): boolean;
begin
  return exists r: Req do req[r].accepted & isRead(r) & req[r].unit[0].st = InPort endexists;
end;

function writeWaiting(): boolean;
begin
  return exists r: Req do
    req[r].accepted & req[r].kind = Write
    & exists k: Piece do k < req[r].pieces & req[r].unit[k].st = InPort endexists
  endexists;
end;

function headWrite(): Req;
begin
  for r: Req do
    if req[r].accepted & req[r].kind = Write then
      for k: Piece do
        if k < req[r].pieces & req[r].unit[k].st = InPort then return r; endif;
      endfor;
    endif;
  endfor;
  error "no write waiting";
end;

function headPiece(r: Req): Piece;
begin
  for k: Piece do
    if k < req[r].pieces & req[r].unit[k].st = InPort then return k; endif;
  endfor;
  error "no piece waiting";
end;

function hostAdmissible(): boolean;
begin
  return freeEntries() >= 2 * (hostInPipe() + 1)
       & parkedTotal() + hostInPipe() + 1 <= PARK_SLOTS
       & !(SET_HOLD & anyFrameless());
end;

function readAdmissible(): boolean;
var r: Req;
begin
  if !readWaiting() then return false; endif;
  r := headRead();
  return hostAdmissible()
       & !(PERSIST_HOLD & req[r].kind = Persist & !earlierPiecesPassed(r, false))
       & !(OVERLAP_HOLD & !earlierPiecesPassed(r, true));
end;

function writeAdmissible(): boolean;
var r: Req;
begin
  if !writeWaiting() then return false; endif;
  r := headWrite();
  return hostAdmissible()
       & !(W_HEAD_HOLD & !wHeadIs(r, headPiece(r)));
end;

function replayWaiting(e: Entry): boolean;
begin
  return mmt[e].st = FetchReplay & mmt[e].count > 0 & !mmt[e].replaying;
end;

function retryWaiting(e: Entry): boolean;
begin
  return frameless(e) & (exists w: Way do choosable(w) endexists)
       & !(exists s: Stage do
             !isundefined(pipe[s].kind) & pipe[s].kind = Retry & pipe[s].entry = e
           endexists);
end;

function quiescent(): boolean;
begin
  return (forall r: Req do
            req[r].accepted & req[r].unit[0].st = Done
            & (req[r].kind = Write -> forall k: Piece do k < req[r].pieces -> req[r].unit[k].st = Done endforall)
          endforall)
       & (forall e: Entry do mmt[e].st = Free endforall)
       & updates = 0;
end;

-- Actions

procedure update();
begin
  assert updates < UPDATES "directory update queue overflow";
  updates := updates + 1;
end;

procedure freeEntry(e: Entry);
begin
  mmt[e].st := Free;
  undefine mmt[e].page;
  undefine mmt[e].frame;
  undefine mmt[e].list;
  mmt[e].count := 0;
  mmt[e].replaying := false;
end;

function allocEntry(): Entry;
begin
  for e: Entry do
    if mmt[e].st = Free then return e; endif;
  endfor;
  error "MMT full at cycle 3";
end;

procedure park(e: Entry; r: Req; k: Piece);
begin
  assert parkedTotal() < PARK_SLOTS "park list full at cycle 3";
  mmt[e].list[mmt[e].count].req := r;
  mmt[e].list[mmt[e].count].piece := k;
  mmt[e].count := mmt[e].count + 1;
  req[r].unit[k].st := Parked;
end;

procedure unparkHead(e: Entry);
begin
  for i: Slot do
    if i + 1 < mmt[e].count then mmt[e].list[i] := mmt[e].list[i + 1]; endif;
  endfor;
  mmt[e].count := mmt[e].count - 1;
  undefine mmt[e].list[mmt[e].count];
end;

procedure issueRead(r: Req; w: Way);
begin
  req[r].unit[0].frame := w;
  req[r].unit[0].st := Sent;
  readQueue[readCount] := r;
  readCount := readCount + 1;
end;

procedure queueWrite(r: Req; k: Piece; w: Way);
begin
  req[r].unit[k].frame := w;
  req[r].unit[k].st := Queued;
  busy[w] := busy[w] + 1;
  if !dir[w].dirty then
    dir[w].dirty := true;
    update();
  endif;
  writeQueue[writeCount].req := r;
  writeQueue[writeCount].piece := k;
  writeCount := writeCount + 1;
end;

procedure takeVictim(e: Entry; w: Way);
var b: Entry;
begin
  if dir[w].valid & dir[w].dirty then
    b := allocEntry();
    mmt[b].st := WbRead;
    mmt[b].page := dir[w].tag;
    mmt[b].frame := w;
    mmt[b].count := 0;
    mmt[b].replaying := false;
    dir[w].wbInflight := true;
    wbReadQueue[wbReadCount] := b;
    wbReadCount := wbReadCount + 1;
  endif;
  dir[w].valid := true;
  dir[w].tag := mmt[e].page;
  dir[w].dirty := false;
  dir[w].fetchPending := true;
  mmt[e].frame := w;
  update();
end;

procedure chooseVictim(e: Entry);
var done: boolean;
begin
  -- The lowest eligible way is taken. A dirty victim also needs a free writeback entry.
  done := false;
  for w: Way do
    if !done & choosable(w) & (!(dir[w].valid & dir[w].dirty) | freeEntries() >= 1) then
      takeVictim(e, w);
      done := true;
    endif;
  endfor;
end;

-- Cycle 3 of a host read or write piece
procedure decideHost(r: Req; k: Piece);
var p: Page; w: Way; e: Entry;
begin
  p := req[r].page;

  if SET_HOLD_PIPELINE & anyFrameless() then
    -- back to the host port, ahead of everything it holds
    req[r].unit[k].st := InPort;

  elsif hits(p) then
    w := hitWay(p);
    if req[r].kind = Write then
      queueWrite(r, k, w);
    else
      busy[w] := busy[w] + 1;
      if readMustWait(r) then
        req[r].unit[0].frame := w;
        req[r].unit[0].st := Held;
      else
        issueRead(r, w);
      endif;
    endif;

  elsif fetchEntryFor(p) then
    park(pendingEntry(p), r, k);

  else
    e := allocEntry();
    mmt[e].page := p;
    mmt[e].count := 0;
    mmt[e].replaying := false;
    if writebackEntryFor(p) then
      mmt[e].st := FetchWait;
    else
      mmt[e].st := FetchFlash;
    endif;
    park(e, r, k);
    chooseVictim(e);
  endif;
end;

-- Cycle 3 of a replay: it goes on only when nothing can hold it afterwards
procedure decideReplay(e: Entry);
var r: Req; k: Piece; w: Way;
begin
  mmt[e].replaying := false;
  r := mmt[e].list[0].req;
  k := mmt[e].list[0].piece;
  w := mmt[e].frame;
  if req[r].kind = Write then
    if req[r].unit[k].inRows then
      unparkHead(e);
      queueWrite(r, k, w);
    endif;
  elsif !readMustWait(r) then
    unparkHead(e);
    busy[w] := busy[w] + 1;
    issueRead(r, w);
  endif;
end;

-- Start states

ruleset dirty0: boolean; dirty1: boolean do
startstate "hot pages"
begin
  for r: Req do
    req[r].accepted := false;
    undefine req[r].kind; undefine req[r].id; undefine req[r].page; undefine req[r].pieces;
    req[r].bSent := false;
    undefine req[r].unit;
  endfor;
  nextReq := 0;
  undefine pipe;
  for w: Way do
    dir[w].valid := true;
    dir[w].tag := w;
    dir[w].fetchPending := false;
    dir[w].wbInflight := false;
    busy[w] := 0;
    framePage[w] := w;
  endfor;
  dir[0].dirty := dirty0;
  dir[1].dirty := dirty1;
  updates := 0;
  for e: Entry do
    undefine mmt[e];
    freeEntry(e);
  endfor;
  epochCount[0] := 0;
  epochCount[1] := 0;
  currentEpoch := 0;
  rowsUsed := 0;
  undefine readQueue; readCount := 0;
  undefine wbReadQueue; wbReadCount := 0;
  undefine writeQueue; writeCount := 0;
  undefine fillQueue; fillCount := 0;
  undefine bQueue; bCount := 0;
  undefine fillBQueue; fillBCount := 0;
  stall := 0;
end;
endruleset;

-- Workloads: 0 free choice from the menu, 1 case A, 2 case B,
-- 3 read between the pieces of a write, 4 hit write behind parked writes

function menuKind(m: Menu): Kind;
begin
  if m < 4 then return Read; elsif m = 4 then return Persist; else return Write; endif;
end;

procedure accept(m: Menu);
var r: Req;
begin
  r := nextReq;
  nextReq := nextReq + 1;
  req[r].accepted := true;
  req[r].pieces := 1;
  if WORKLOAD = 1 then
    req[r].page := 2;
    req[r].id := 0;
    if r = 0 then
      req[r].kind := Write;
      req[r].pieces := PIECES;
    else
      req[r].kind := Persist;
    endif;
  elsif WORKLOAD = 2 then
    req[r].kind := Read;
    req[r].id := 0;
    if r = 2 then req[r].page := 2; else req[r].page := r % 2; endif;
  elsif WORKLOAD = 3 then
    req[r].id := 0;
    req[r].page := 2;
    if r = 0 then
      req[r].kind := Write;
      req[r].pieces := 2;
    else
      req[r].kind := Read;
    endif;
  elsif WORKLOAD = 4 then
    req[r].kind := Write;
    req[r].id := 0;
    if r = 2 then req[r].page := 1; else req[r].page := 2; endif;
  else
    -- ID 0 reads of every page, an ID 1 read, a persistence read,
    -- writes of one piece and of PIECES
    req[r].kind := menuKind(m);
    req[r].id := 0;
    if m < 3 then
      req[r].page := m;
    elsif m = 3 then
      req[r].id := 1;
      req[r].page := 0;
    elsif m = 4 then
      req[r].page := 2;
    else
      req[r].page := 2;
      if m = 7 then req[r].page := 0; endif;
      if m = 6 then req[r].pieces := PIECES; endif;
    endif;
  endif;

  for k: Piece do
    if k < req[r].pieces then
      req[r].unit[k].st := InPort;
      req[r].unit[k].inRows := false;
      req[r].unit[k].dataOut := req[r].kind != Write;
      req[r].unit[k].epoch := currentEpoch;
    endif;
  endfor;
  if req[r].kind = Write then
    epochCount[currentEpoch] := epochCount[currentEpoch] + req[r].pieces;
  elsif req[r].kind = Persist then
    -- close the epoch
    currentEpoch := 1 - currentEpoch;
  endif;
end;

-- One clock cycle

ruleset event: Event; present: boolean; pickWrite: boolean; m: Menu do
rule "cycle"
  (WORKLOAD = 0 | m = 0)
  & (present | m = 0)
  & (!present | (nextReq < REQUESTS))
  & (event != 1 | readCount > 0)
  & (event != 2 | wbReadCount > 0)
  & (event != 3 | bCount > 0)
  & (event != 4 | fillBCount > 0)
  & (event < 5 | isFetch(event - 5) & mmt[event - 5].st = FetchFlash
                 | isWriteback(event - 5) & mmt[event - 5].st = WbFlash)
==>
var r: Req; k: Piece; e: Entry; w: Way; d: Descriptor; l: Lookup; picked: boolean; done: boolean;
begin
  -- DRAM and flash responses
  if event = 1 then
    r := readQueue[0];
    for i: Req do
      if i + 1 < readCount then readQueue[i] := readQueue[i + 1]; endif;
    endfor;
    readCount := readCount - 1;
    undefine readQueue[readCount];
    assert req[r].unit[0].st = Sent "DRAM R for a read not issued";
    w := req[r].unit[0].frame;
    assert framePage[w] = req[r].page "host read of a frame holding another page";
    assert forall q: Req do (q < r & isRead(q) & req[q].id = req[r].id) -> req[q].unit[0].st = Done endforall
      "host read answered ahead of an earlier read of its ID";
    if req[r].kind = Persist then
      assert forall q: Req do
        (q < r & req[q].kind = Write) ->
          forall j: Piece do j < req[q].pieces -> req[q].unit[j].st = Done endforall
      endforall "persistence read completed before an earlier write drained";
    endif;
    busy[w] := busy[w] - 1;
    req[r].unit[0].st := Done;
    undefine req[r].unit[0].frame;

  elsif event = 2 then
    e := wbReadQueue[0];
    for i: Entry do
      if i + 1 < wbReadCount then wbReadQueue[i] := wbReadQueue[i + 1]; endif;
    endfor;
    wbReadCount := wbReadCount - 1;
    undefine wbReadQueue[wbReadCount];
    assert mmt[e].st = WbRead "writeback data in unexpected state";
    assert framePage[mmt[e].frame] = mmt[e].page "writeback read a frame holding another page";
    dir[mmt[e].frame].wbInflight := false;
    update();
    mmt[e].st := WbFlash;

  elsif event = 3 then
    d := bQueue[0];
    for i: UnitCount do
      if i + 1 < bCount then bQueue[i] := bQueue[i + 1]; endif;
    endfor;
    bCount := bCount - 1;
    undefine bQueue[bCount];
    r := d.req;
    k := d.piece;
    assert req[r].unit[k].st = Sent "DRAM B for a write not sent";
    w := req[r].unit[k].frame;
    assert framePage[w] = req[r].page "host write to a frame holding another page";
    busy[w] := busy[w] - 1;
    epochCount[req[r].unit[k].epoch] := epochCount[req[r].unit[k].epoch] - 1;
    req[r].unit[k].st := Done;
    undefine req[r].unit[k].frame;

  elsif event = 4 then
    e := fillBQueue[0];
    for i: Entry do
      if i + 1 < fillBCount then fillBQueue[i] := fillBQueue[i + 1]; endif;
    endfor;
    fillBCount := fillBCount - 1;
    undefine fillBQueue[fillBCount];
    assert mmt[e].st = FetchFill "fill B in unexpected state";
    w := mmt[e].frame;
    assert !(exists b: Entry do mmt[b].st = WbRead & mmt[b].frame = w endexists) "fill wrote a frame before its writeback read it";
    assert busy[w] = 0 "fill wrote a frame with an access in flight";
    framePage[w] := mmt[e].page;
    mmt[e].st := FetchReplay;

  elsif event >= 5 then
    e := event - 5;
    if mmt[e].st = FetchFlash then
      assert !writebackEntryFor(mmt[e].page) "fetch read flash while a writeback of the page was open";
      mmt[e].st := FetchReady;
    else
      freeEntry(e);
    endif;
  endif;

  -- DRAM W arbiter, fills first
  if fillCount > 0 then
    e := fillQueue[0];
    for i: Entry do
      if i + 1 < fillCount then fillQueue[i] := fillQueue[i + 1]; endif;
    endfor;
    fillCount := fillCount - 1;
    undefine fillQueue[fillCount];
    fillBQueue[fillBCount] := e;
    fillBCount := fillBCount + 1;
  elsif writeCount > 0 then
    d := writeQueue[0];
    r := d.req;
    k := d.piece;
    if req[r].unit[k].inRows | wHeadIs(r, k) then
      for i: UnitCount do
        if i + 1 < writeCount then writeQueue[i] := writeQueue[i + 1]; endif;
      endfor;
      writeCount := writeCount - 1;
      undefine writeQueue[writeCount];
      assert forall q: Req do
        (q < r & req[q].kind = Write & req[q].page = req[r].page) ->
          forall j: Piece do j < req[q].pieces -> (req[q].unit[j].st = Sent | req[q].unit[j].st = Done) endforall
      endforall "write left for DRAM ahead of an earlier write to its page";
      if req[r].unit[k].inRows then
        req[r].unit[k].inRows := false;
        rowsUsed := rowsUsed - 1;
      else
        req[r].unit[k].dataOut := true;
      endif;
      req[r].unit[k].st := Sent;
      bQueue[bCount] := d;
      bCount := bCount + 1;
    endif;
  endif;

  -- parked write data into free rows, in host W order
  done := false;
  for q: Req do
    for j: Piece do
      if !done & req[q].accepted & req[q].kind = Write & j < req[q].pieces
         & wHeadIs(q, j) & req[q].unit[j].st = Parked & rowsUsed < ROW_PIECES then
        req[q].unit[j].inRows := true;
        req[q].unit[j].dataOut := true;
        rowsUsed := rowsUsed + 1;
        done := true;
      endif;
    endfor;
  endfor;

  -- held reads, oldest first
  done := false;
  for q: Req do
    if !done & req[q].accepted & isRead(q) & req[q].unit[0].st = Held then
      done := true;
      if !readMustWait(q) then
        issueRead(q, req[q].unit[0].frame);
      endif;
    endif;
  endfor;

  -- cycle 3
  if !isundefined(pipe[3].kind) then
    l := pipe[3];
    if l.kind = HostUnit then
      decideHost(l.req, l.piece);
    elsif l.kind = Replay then
      decideReplay(l.entry);
    else
      if frameless(l.entry) then chooseVictim(l.entry); endif;
    endif;
  endif;

  -- host B in acceptance order
  done := false;
  for q: Req do
    if !done & req[q].accepted & req[q].kind = Write & !req[q].bSent then
      done := true;
      if forall j: Piece do j < req[q].pieces -> (req[q].unit[j].st != InPort & req[q].unit[j].st != InPipe) endforall then
        req[q].bSent := true;
      endif;
    endif;
  endfor;

  -- pipeline advance
  pipe[3] := pipe[2];
  pipe[2] := pipe[1];
  undefine pipe[1];

  -- cycle 1 arbiter
  if updates > 0 then
    updates := updates - 1;
  else
    picked := false;
    for f: Entry do
      if !picked & replayWaiting(f) then
        pipe[1].kind := Replay;
        pipe[1].entry := f;
        mmt[f].replaying := true;
        picked := true;
      endif;
    endfor;
    for f: Entry do
      if !picked & retryWaiting(f) then
        pipe[1].kind := Retry;
        pipe[1].entry := f;
        picked := true;
      endif;
    endfor;
    if !picked then
      if readAdmissible() & (!pickWrite | !writeAdmissible()) then
        r := headRead();
        pipe[1].kind := HostUnit;
        pipe[1].req := r;
        pipe[1].piece := 0;
        req[r].unit[0].st := InPipe;
      elsif writeAdmissible() then
        r := headWrite();
        k := headPiece(r);
        pipe[1].kind := HostUnit;
        pipe[1].req := r;
        pipe[1].piece := k;
        req[r].unit[k].st := InPipe;
      endif;
    endif;
  endif;

  -- fetch engine
  for f: Entry do
    if mmt[f].st = FetchWait & !writebackEntryFor(mmt[f].page) then
      mmt[f].st := FetchFlash;
    elsif mmt[f].st = FetchReady & !isundefined(mmt[f].frame) & !dir[mmt[f].frame].wbInflight then
      mmt[f].st := FetchFill;
      fillQueue[fillCount] := f;
      fillCount := fillCount + 1;
    elsif mmt[f].st = FetchReplay & mmt[f].count = 0 & !mmt[f].replaying then
      dir[mmt[f].frame].fetchPending := false;
      update();
      freeEntry(f);
    endif;
  endfor;

  -- host port acceptance; a second persistence read waits for the first
  if present & !(menuKind(m) = Persist & WORKLOAD = 0 & persistOpen())
     & !(WORKLOAD = 1 & nextReq = 1 & persistOpen()) then
    accept(m);
  endif;

  -- Count cycles in which nothing is outstanding outside the block and the
  -- host has nothing left to send. Only a deadlock or a livelock lets this grow.
  if nextReq = REQUESTS & readCount = 0 & wbReadCount = 0 & bCount = 0 & fillBCount = 0
     & !(exists f: Entry do mmt[f].st = FetchFlash | mmt[f].st = WbFlash endexists)
     & !quiescent() then
    assert stall < STALL_LIMIT "no progress with nothing outstanding";
    stall := stall + 1;
  else
    stall := 0;
  endif;
end;
endruleset;

-- Checks

invariant "a frame holds at most one page"
  forall v: Way do forall w: Way do
    (v != w & dir[v].valid & dir[w].valid) -> dir[v].tag != dir[w].tag
  endforall endforall;

invariant "one fetch entry per page"
  forall e: Entry do forall f: Entry do
    (e != f & isFetch(e) & isFetch(f)) -> mmt[e].page != mmt[f].page
  endforall endforall;

invariant "host B in acceptance order"
  forall q: Req do forall r: Req do
    (q < r & req[r].accepted & req[r].kind = Write & req[r].bSent & req[q].kind = Write) -> req[q].bSent
  endforall endforall;

invariant "park list within its slots"
  parkedTotal() <= PARK_SLOTS;

liveness "every request completes"
  !CHECK_LIVENESS | nextReq = REQUESTS & quiescent();
