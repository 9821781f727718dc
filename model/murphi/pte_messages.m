-- Kairouan-PTE cache ordering and replay, message level

const
  WAYS: 2;
  PAGES: 3;
  ENTRIES: 3;
  PARK_SLOTS: 2;
  HOST_IDS: 2;
  REQUESTS: 3;
  RETRIES: 0;
  FLASH_ERRORS: 1;
  SET_HOLD: true;
  ERROR_ORDER: true;
  KEEP_WB_INFLIGHT: true;
  CORE_RESET: false;

type
  Way: 0..WAYS-1;
  Page: 0..PAGES-1;
  Entry: 0..ENTRIES-1;
  Req: 0..REQUESTS-1;
  ReqCount: 0..REQUESTS;
  Slot: 0..PARK_SLOTS-1;
  SlotCount: 0..PARK_SLOTS;
  Version: 0..REQUESTS+2;
  HostId: 0..HOST_IDS-1;
  Tries: 0..RETRIES;
  ErrorCount: 0..FLASH_ERRORS;

  Kind: enum { Read, Write, Persist };
  ReqState: enum { Unused, Parked, Held, Issued, Answered, Done };

  Request: record
    st: ReqState;
    kind: Kind;
    id: HostId;
    page: Page;
    floor: Version;
    frame: Way;
    result: Version;
    drained: boolean;
    failed: boolean;
    refused: boolean;
  end;

  EntryState: enum { Free, FetchWait, FetchFlash, FetchReady, FetchFill, FetchReplay,
                     WbRead, WbFlash, WbFailed };

  MmtEntry: record
    st: EntryState;
    page: Page;
    frame: Way;
    tries: Tries;
    buffer: Version;
    list: array[Slot] of Req;
    count: SlotCount;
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
  nextVersion: Version;
  dir: array[Way] of DirEntry;
  mmt: array[Entry] of MmtEntry;
  flash: array[Page] of Version;
  errorsLeft: ErrorCount;
  resetDone: boolean;

  -- DRAM channels
  hostReadQueue: array[Req] of Req;
  hostReadCount: ReqCount;
  writeQueue: array[Req] of Req;
  writeCount: ReqCount;
  wbReadQueue: array[Entry] of Entry;
  wbReadCount: 0..ENTRIES;

  -- ghost state for the checks
  framePage: array[Way] of Page;
  frameVersion: array[Way] of Version;
  lastWrite: array[Page] of Version;
  durable: array[Page] of Version;
  lastWriteback: array[Page] of Version;
  lost: array[Page] of boolean;

-- Queries

function parkedTotal(): SlotCount;
var n: SlotCount;
begin
  n := 0;
  for e: Entry do
    if mmt[e].st != Free then n := n + mmt[e].count; endif;
  endfor;
  return n;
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

function isFetch(e: Entry): boolean;
begin
  return mmt[e].st = FetchWait | mmt[e].st = FetchFlash | mmt[e].st = FetchReady
       | mmt[e].st = FetchFill | mmt[e].st = FetchReplay;
end;

function isWriteback(e: Entry): boolean;
begin
  return mmt[e].st = WbRead | mmt[e].st = WbFlash | mmt[e].st = WbFailed;
end;

function frameless(e: Entry): boolean;
begin
  return isFetch(e) & isundefined(mmt[e].frame);
end;

function anyFrameless(): boolean;
begin
  return exists e: Entry do frameless(e) endexists;
end;

function isReadKind(k: Kind): boolean;
begin
  return k = Read | k = Persist;
end;

function busy(w: Way): boolean;
begin
  return exists r: Req do
    (req[r].st = Held | req[r].st = Issued) & !isundefined(req[r].frame) & req[r].frame = w
  endexists;
end;

function choosable(w: Way): boolean;
begin
  return !dir[w].fetchPending & !dir[w].wbInflight & !busy(w);
end;

function victimNeedsEntry(w: Way): boolean;
begin
  return dir[w].valid & dir[w].dirty;
end;

function readMustWait(r: Req): boolean;
begin
  -- read hold conditions
  return exists q: Req do
    q < r & (
      (isReadKind(req[q].kind) & req[q].id = req[r].id
         & (req[q].st = Parked | req[q].st = Held | req[q].st = Answered))
    | (req[q].kind = Write & req[q].st != Unused & !req[q].drained
         & (req[r].kind = Persist | req[q].page = req[r].page)))
  endexists;
end;

function epochFailed(r: Req): boolean;
begin
  return exists q: Req do
    q < r & req[q].kind = Write & req[q].failed
    & !(exists p: Req do q < p & p < r & req[p].kind = Persist endexists)
  endexists;
end;

function writebackEntryFor(p: Page): boolean;
begin
  return exists e: Entry do isWriteback(e) & mmt[e].page = p endexists;
end;

function failedWritebackFor(p: Page): boolean;
begin
  return exists e: Entry do mmt[e].st = WbFailed & mmt[e].page = p endexists;
end;

function fetchEntryFor(p: Page): boolean;
begin
  return exists e: Entry do isFetch(e) & mmt[e].page = p endexists;
end;

function earlierReadsDone(r: Req): boolean;
begin
  return forall q: Req do
    (q < r & isReadKind(req[q].kind) & req[q].id = req[r].id) -> req[q].st = Done
  endforall;
end;

function quiescent(): boolean;
begin
  return (forall r: Req do req[r].st = Unused | req[r].st = Done endforall)
       & (forall e: Entry do mmt[e].st = Free endforall);
end;

-- Actions

procedure freeEntry(e: Entry);
begin
  mmt[e].st := Free;
  undefine mmt[e].page;
  undefine mmt[e].frame;
  undefine mmt[e].tries;
  undefine mmt[e].buffer;
  undefine mmt[e].list;
  mmt[e].count := 0;
end;

function allocEntry(): Entry;
begin
  for e: Entry do
    if mmt[e].st = Free then return e; endif;
  endfor;
  error "MMT full at allocation";
end;

procedure park(e: Entry; r: Req);
begin
  assert parkedTotal() < PARK_SLOTS "park list full at lookup";
  mmt[e].list[mmt[e].count] := r;
  mmt[e].count := mmt[e].count + 1;
  req[r].st := Parked;
end;

procedure unparkHead(e: Entry);
begin
  for i: Slot do
    if i + 1 < mmt[e].count then
      mmt[e].list[i] := mmt[e].list[i + 1];
    endif;
  endfor;
  mmt[e].count := mmt[e].count - 1;
  undefine mmt[e].list[mmt[e].count];
end;

procedure answer(r: Req; v: Version; err: boolean);
begin
  -- host R leaves in acceptance order for each host ID
  assert earlierReadsDone(r) "host read answered ahead of an earlier read of its ID";
  req[r].failed := err;
  if !err then
    req[r].result := v;
    if !lost[req[r].page] then
      assert v >= durable[req[r].page] "persisted write lost";
      assert v >= req[r].floor "read returned data older than the last write before it";
    endif;
  endif;
  if req[r].kind = Persist & !err then
    for q: Req do
      if q < r & req[q].kind = Write & !req[q].refused then
        assert req[q].drained "persistence read completed before an earlier write drained";
        if !req[q].failed & durable[req[q].page] < req[q].floor then
          durable[req[q].page] := req[q].floor;
        endif;
      endif;
    endfor;
  endif;
  req[r].st := Done;
  undefine req[r].frame;
end;

procedure answerError(r: Req);
begin
  if ERROR_ORDER & !earlierReadsDone(r) then
    -- wait in the read return path behind earlier reads of the ID
    req[r].st := Answered;
    req[r].failed := true;
    undefine req[r].frame;
  else
    answer(r, 0, true);
  endif;
end;

procedure issueRead(r: Req; w: Way);
begin
  req[r].frame := w;
  req[r].st := Issued;
  hostReadQueue[hostReadCount] := r;
  hostReadCount := hostReadCount + 1;
end;

procedure issueWrite(r: Req; w: Way);
begin
  req[r].frame := w;
  req[r].st := Issued;
  dir[w].dirty := true;
  writeQueue[writeCount] := r;
  writeCount := writeCount + 1;
end;

procedure takeVictim(e: Entry; w: Way; p: Page);
var b: Entry;
begin
  assert !busy(w) & !dir[w].fetchPending & !dir[w].wbInflight "victim is in use";
  if victimNeedsEntry(w) then
    b := allocEntry();
    mmt[b].st := WbRead;
    mmt[b].page := dir[w].tag;
    mmt[b].frame := w;
    mmt[b].tries := 0;
    mmt[b].count := 0;
    dir[w].wbInflight := true;
    wbReadQueue[wbReadCount] := b;
    wbReadCount := wbReadCount + 1;
  endif;
  dir[w].valid := true;
  dir[w].tag := p;
  dir[w].dirty := false;
  dir[w].fetchPending := true;
  mmt[e].frame := w;
end;

procedure failFetch(e: Entry);
var r: Req; p: Page;
begin
  p := mmt[e].page;
  while mmt[e].count > 0 do
    r := mmt[e].list[0];
    unparkHead(e);
    if req[r].kind = Write then
      req[r].failed := true;
      req[r].drained := true;
      req[r].st := Done;
      lost[p] := true;
    else
      answerError(r);
    endif;
  endwhile;
  if !isundefined(mmt[e].frame) then
    dir[mmt[e].frame].valid := false;
    dir[mmt[e].frame].dirty := false;
    dir[mmt[e].frame].fetchPending := false;
    undefine dir[mmt[e].frame].tag;
    if !KEEP_WB_INFLIGHT then
      dir[mmt[e].frame].wbInflight := false;
    endif;
  endif;
  freeEntry(e);
end;

-- Start states: pages 0 and 1 hot (clean or dirty), page 2 cold

ruleset dirty0: boolean; dirty1: boolean do
startstate "hot pages"
begin
  for r: Req do
    req[r].st := Unused;
    undefine req[r].kind; undefine req[r].id; undefine req[r].page;
    undefine req[r].floor; undefine req[r].frame; undefine req[r].result;
    req[r].drained := false; req[r].failed := false; req[r].refused := false;
  endfor;
  nextReq := 0;
  nextVersion := 2;
  for e: Entry do
    undefine mmt[e];
    freeEntry(e);
  endfor;
  for p: Page do
    flash[p] := 0;
    lastWrite[p] := 0;
    durable[p] := 0;
    lastWriteback[p] := 0;
    lost[p] := false;
  endfor;
  for w: Way do
    dir[w].valid := true;
    dir[w].tag := w;
    dir[w].fetchPending := false;
    dir[w].wbInflight := false;
    framePage[w] := w;
    frameVersion[w] := 0;
  endfor;
  dir[0].dirty := dirty0;
  dir[1].dirty := dirty1;
  if dirty0 then frameVersion[0] := 1; lastWrite[0] := 1; endif;
  if dirty1 then frameVersion[1] := 1; lastWrite[1] := 1; endif;
  errorsLeft := FLASH_ERRORS;
  resetDone := false;
  undefine hostReadQueue; hostReadCount := 0;
  undefine writeQueue; writeCount := 0;
  undefine wbReadQueue; wbReadCount := 0;
end;
endruleset;

-- Host request and lookup

function pendingEntry(p: Page): Entry;
begin
  for f: Entry do
    if isFetch(f) & mmt[f].page = p then return f; endif;
  endfor;
  error "no fetch entry for a pending page";
end;

function hitWay(p: Page): Way;
begin
  for v: Way do
    if dir[v].valid & !isundefined(dir[v].tag) & dir[v].tag = p & !dir[v].fetchPending then
      return v;
    endif;
  endfor;
  error "no hit way";
end;

function hits(p: Page): boolean;
begin
  return exists v: Way do
    dir[v].valid & !isundefined(dir[v].tag) & dir[v].tag = p & !dir[v].fetchPending
  endexists;
end;

-- The victim parameter lets the miss take any eligible way, so every
-- replacement policy is covered.
ruleset k: Kind; i: HostId; p: Page; victim: Way do
rule "host request"
  nextReq < REQUESTS
  & freeEntries() >= 2 & parkedTotal() < PARK_SLOTS
  & !(SET_HOLD & anyFrameless())
  & !(k = Persist & exists q: Req do req[q].st != Unused & req[q].st != Done & req[q].kind = Persist endexists)
  & !(k = Write & i != 0)
==>
var r: Req; e: Entry; w: Way;
begin
  r := nextReq;
  nextReq := nextReq + 1;
  req[r].kind := k;
  req[r].id := i;
  req[r].page := p;

  if failedWritebackFor(p) then
    -- failed writeback of the page
    if k = Write then
      req[r].refused := true;
      req[r].drained := true;
      req[r].st := Done;
    else
      req[r].floor := 0;
      answerError(r);
    endif;

  else
    if k = Write then
      req[r].floor := nextVersion;
      lastWrite[p] := nextVersion;
      nextVersion := nextVersion + 1;
    else
      req[r].floor := lastWrite[p];
    endif;

    if hits(p) then
      w := hitWay(p);
      if k = Write then
        issueWrite(r, w);
      elsif readMustWait(r) then
        req[r].frame := w;
        req[r].st := Held;
      else
        issueRead(r, w);
      endif;

    elsif fetchEntryFor(p) then
      park(pendingEntry(p), r);

    else
      -- miss
      e := allocEntry();
      mmt[e].page := p;
      mmt[e].tries := 0;
      mmt[e].count := 0;
      if writebackEntryFor(p) then
        mmt[e].st := FetchWait;
      else
        mmt[e].st := FetchFlash;
      endif;
      park(e, r);
      if choosable(victim) then
        takeVictim(e, victim, p);
      else
        for v: Way do
          if isundefined(mmt[e].frame) & choosable(v) then takeVictim(e, v, p); endif;
        endfor;
      endif;
    endif;
  endif;
end;
endruleset;

-- Retry of the victim choice after a way is released

ruleset e: Entry; w: Way do
rule "victim retry"
  frameless(e) & choosable(w)
  & (!victimNeedsEntry(w) | freeEntries() >= 1)
==>
begin
  takeVictim(e, w, mmt[e].page);
end;
endruleset;

-- Held reads

ruleset r: Req do
rule "held read issued"
  req[r].st = Held & !readMustWait(r)
==>
begin
  issueRead(r, req[r].frame);
end;
endruleset;

ruleset r: Req do
rule "error answer in order"
  req[r].st = Answered & earlierReadsDone(r)
==>
begin
  answer(r, 0, true);
end;
endruleset;

-- DRAM host read, ID 0

rule "DRAM R host"
  hostReadCount > 0
==>
var r: Req; w: Way;
begin
  r := hostReadQueue[0];
  for i: Req do
    if i + 1 < hostReadCount then hostReadQueue[i] := hostReadQueue[i + 1]; endif;
  endfor;
  hostReadCount := hostReadCount - 1;
  undefine hostReadQueue[hostReadCount];
  assert req[r].st = Issued "DRAM R for a read not issued";
  w := req[r].frame;
  assert !isundefined(framePage[w]) & framePage[w] = req[r].page "host read of a frame holding another page";
  answer(r, frameVersion[w], false);
end;

-- DRAM host and replay writes, in order

rule "DRAM B host"
  writeCount > 0
==>
var r: Req; w: Way;
begin
  r := writeQueue[0];
  for i: Req do
    if i + 1 < writeCount then writeQueue[i] := writeQueue[i + 1]; endif;
  endfor;
  writeCount := writeCount - 1;
  undefine writeQueue[writeCount];
  assert req[r].st = Issued & req[r].kind = Write "DRAM B for a write not issued";
  w := req[r].frame;
  assert !isundefined(framePage[w]) & framePage[w] = req[r].page "host write to a frame holding another page";
  assert frameVersion[w] < req[r].floor "write overtaken by a later write";
  frameVersion[w] := req[r].floor;
  req[r].drained := true;
  req[r].st := Done;
  undefine req[r].frame;
end;

-- DRAM writeback read, ID 1

rule "DRAM R writeback"
  wbReadCount > 0
==>
var e: Entry; w: Way;
begin
  e := wbReadQueue[0];
  for i: Entry do
    if i + 1 < wbReadCount then wbReadQueue[i] := wbReadQueue[i + 1]; endif;
  endfor;
  wbReadCount := wbReadCount - 1;
  undefine wbReadQueue[wbReadCount];
  assert mmt[e].st = WbRead "writeback data in unexpected state";
  w := mmt[e].frame;
  assert !isundefined(framePage[w]) & framePage[w] = mmt[e].page "writeback read a frame holding another page";
  mmt[e].buffer := frameVersion[w];
  lastWriteback[mmt[e].page] := frameVersion[w];
  dir[w].wbInflight := false;
  mmt[e].st := WbFlash;
end;

-- Fetch engine

ruleset e: Entry do
rule "fetch waits for writeback"
  mmt[e].st = FetchWait & !writebackEntryFor(mmt[e].page)
==>
begin
  mmt[e].st := FetchFlash;
end;
endruleset;

ruleset e: Entry; ok: boolean do
rule "flash read completion"
  mmt[e].st = FetchFlash & (ok | errorsLeft > 0)
==>
var p: Page;
begin
  p := mmt[e].page;
  if ok then
    assert writebackEntryFor(p) = false "fetch read flash while a writeback of the page was open";
    if !lost[p] then
      assert flash[p] >= lastWriteback[p] "re-fetch read flash older than the last writeback";
    endif;
    mmt[e].buffer := flash[p];
    mmt[e].st := FetchReady;
  else
    errorsLeft := errorsLeft - 1;
    if mmt[e].tries < RETRIES then
      mmt[e].tries := mmt[e].tries + 1;
    else
      failFetch(e);
    endif;
  endif;
end;
endruleset;

ruleset e: Entry do
rule "fill starts"
  mmt[e].st = FetchReady & !isundefined(mmt[e].frame) & !dir[mmt[e].frame].wbInflight
==>
begin
  mmt[e].st := FetchFill;
end;
endruleset;

ruleset e: Entry do
rule "DRAM B fill"
  mmt[e].st = FetchFill
==>
var w: Way;
begin
  w := mmt[e].frame;
  assert !(exists b: Entry do mmt[b].st = WbRead & mmt[b].frame = w endexists) "fill wrote a frame before its writeback read it";
  assert !busy(w) "fill wrote a frame with an access in flight";
  framePage[w] := mmt[e].page;
  frameVersion[w] := mmt[e].buffer;
  mmt[e].st := FetchReplay;
end;
endruleset;

-- Replays in arrival order, each passing the ordering checks like a hit

ruleset e: Entry do
rule "replay"
  mmt[e].st = FetchReplay & mmt[e].count > 0
  & (req[mmt[e].list[0]].kind = Write | !readMustWait(mmt[e].list[0]))
==>
var r: Req;
begin
  r := mmt[e].list[0];
  unparkHead(e);
  if req[r].kind = Write then
    issueWrite(r, mmt[e].frame);
  else
    issueRead(r, mmt[e].frame);
  endif;
end;
endruleset;

ruleset e: Entry do
rule "fill done"
  mmt[e].st = FetchReplay & mmt[e].count = 0
==>
begin
  dir[mmt[e].frame].fetchPending := false;
  freeEntry(e);
end;
endruleset;

-- Writeback engine

ruleset e: Entry; ok: boolean do
rule "flash write completion"
  mmt[e].st = WbFlash & (ok | errorsLeft > 0)
==>
begin
  if ok then
    flash[mmt[e].page] := mmt[e].buffer;
    freeEntry(e);
  else
    errorsLeft := errorsLeft - 1;
    if mmt[e].tries < RETRIES then
      mmt[e].tries := mmt[e].tries + 1;
    else
      mmt[e].st := WbFailed;
      lost[mmt[e].page] := true;
    endif;
  endif;
end;
endruleset;

ruleset e: Entry do
rule "APB release of failed writeback"
  mmt[e].st = WbFailed
==>
begin
  freeEntry(e);
end;
endruleset;

-- Core reset between requests.
-- The directory is swept and DRAM is not written back, so the next
-- read of a dirty page fetches the flash copy.

rule "core reset"
  CORE_RESET & !resetDone & quiescent() & nextReq > 0
==>
begin
  resetDone := true;
  for w: Way do
    dir[w].valid := false;
    dir[w].dirty := false;
    dir[w].fetchPending := false;
    dir[w].wbInflight := false;
    undefine dir[w].tag;
    undefine framePage[w];
    undefine frameVersion[w];
  endfor;
  for p: Page do
    lastWrite[p] := durable[p];
  endfor;
end;

-- Checks

invariant "a frame holds at most one page"
  forall v: Way do forall w: Way do
    (v != w & dir[v].valid & dir[w].valid) -> dir[v].tag != dir[w].tag
  endforall endforall;

invariant "one fetch entry per page"
  forall e: Entry do forall f: Entry do
    (e != f & isFetch(e) & isFetch(f)) -> mmt[e].page != mmt[f].page
  endforall endforall;

invariant "fetch_pending matches a fetch entry"
  forall w: Way do
    dir[w].fetchPending -> exists e: Entry do isFetch(e) & !isundefined(mmt[e].frame) & mmt[e].frame = w endexists
  endforall;

liveness "every request completes"
  nextReq = REQUESTS & quiescent();
