-- Kairouan-PTE frame table and power loss, message level

const
  WAYS: 2;
  PAGES: 3;
  ENTRIES: 4;
  PARK_SLOTS: 2;
  REQUESTS: 3;
  FLASH_ERRORS: 1;
  CLEAR_BEFORE_FILL: true;
  RECORD_AFTER_FILL: true;
  DONE_AFTER_RECORD: true;
  WRITEBACK_BEFORE_FILL: true;
  WRITEBACK_CLEARS: true;
  FAILED_KEEPS_FRAME: true;
  VICTIM_HOLD: true;
  ABORT_CLEAR: true;
  TABLE_CHECKS: true;

type
  Way: 0..WAYS-1;
  Page: 0..PAGES-1;
  Entry: 0..ENTRIES-1;
  Req: 0..REQUESTS-1;
  ReqCount: 0..REQUESTS;
  Slot: 0..PARK_SLOTS-1;
  SlotCount: 0..PARK_SLOTS;
  Version: 0..REQUESTS+1;
  VersionCount: 0..REQUESTS+2;
  ErrorCount: 0..FLASH_ERRORS;

  Kind: enum { Read, Write, Persist };
  ReqState: enum { Unused, Parked, Held, Issued, Done };

  Request: record
    st: ReqState;
    kind: Kind;
    page: Page;
    floor: Version;
    frame: Way;
    drained: boolean;
    refused: boolean;
  end;

  EntryState: enum { Free,
                     FetchWait, FetchFlash, FetchFill, FetchRecord, FetchRecorded, FetchReplay, FetchAbort,
                     WbQueued, WbFlash, WbClear, WbFailed, WbRelease };

  MmtEntry: record
    st: EntryState;
    page: Page;
    frame: Way;
    buffer: Version;
    victim: Page;
    flashDone: boolean;
    tableWait: boolean;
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

  TableEntry: record
    valid: boolean;
    tag: Page;
  end;

  TableWrite: record
    busy: boolean;
    frame: Way;
    entry: TableEntry;
    owner: Entry;
  end;

  Fill: record
    busy: boolean;
    frame: Way;
    page: Page;
    version: Version;
    torn: boolean;
  end;

  Frame: record
    torn: boolean;
    page: Page;
    version: Version;
  end;

var
  -- block registers, lost at power loss
  req: array[Req] of Request;
  dir: array[Way] of DirEntry;
  mmt: array[Entry] of MmtEntry;
  hostReadQueue: array[Req] of Req;
  hostReadCount: ReqCount;
  writeQueue: array[Req] of Req;
  writeCount: ReqCount;
  tableWrite: TableWrite;
  fill: Fill;

  -- protected DRAM and flash
  frame: array[Way] of Frame;
  table: array[Way] of TableEntry;
  flash: array[Page] of Version;

  -- environment
  nextReq: ReqCount;
  nextVersion: VersionCount;
  errorsLeft: ErrorCount;
  powerStable: boolean;

  -- ghost state for the checks
  lastWrite: array[Page] of Version;
  durable: array[Page] of Version;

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
  return mmt[e].st = FetchWait | mmt[e].st = FetchFlash | mmt[e].st = FetchFill
       | mmt[e].st = FetchRecord | mmt[e].st = FetchRecorded | mmt[e].st = FetchReplay;
end;

function isWriteback(e: Entry): boolean;
begin
  return mmt[e].st = WbQueued | mmt[e].st = WbFlash | mmt[e].st = WbClear
       | mmt[e].st = WbFailed | mmt[e].st = WbRelease;
end;

function fetchEngineBusy(): boolean;
begin
  return exists e: Entry do
    mmt[e].st = FetchFlash | mmt[e].st = FetchFill | mmt[e].st = FetchRecord
    | mmt[e].st = FetchRecorded | (mmt[e].st = FetchAbort & mmt[e].tableWait)
  endexists;
end;

function writebackEngineBusy(): boolean;
begin
  return exists e: Entry do
    mmt[e].st = WbFlash | mmt[e].st = WbClear | (mmt[e].st = WbRelease & mmt[e].tableWait)
  endexists;
end;

function frameless(e: Entry): boolean;
begin
  return isFetch(e) & isundefined(mmt[e].frame);
end;

function anyFrameless(): boolean;
begin
  return exists e: Entry do frameless(e) endexists;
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

function readMustWait(r: Req): boolean;
begin
  return exists q: Req do
    q < r & req[q].kind = Write & req[q].st != Unused & !req[q].drained
    & (req[r].kind = Persist | req[q].page = req[r].page)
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

-- A clean victim whose frame still has its table entry
function victimHeld(p: Page): boolean;
begin
  return exists e: Entry do !isundefined(mmt[e].victim) & mmt[e].victim = p endexists;
end;

function quiescent(): boolean;
begin
  return (forall r: Req do req[r].st = Unused | req[r].st = Done endforall)
       & (forall e: Entry do mmt[e].st = Free endforall)
       & !tableWrite.busy & !fill.busy;
end;

-- Actions

procedure freeEntry(e: Entry);
begin
  mmt[e].st := Free;
  undefine mmt[e].page;
  undefine mmt[e].frame;
  undefine mmt[e].buffer;
  undefine mmt[e].victim;
  undefine mmt[e].list;
  mmt[e].flashDone := false;
  mmt[e].tableWait := false;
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

procedure finish(r: Req);
begin
  req[r].st := Done;
  undefine req[r].page;
  undefine req[r].floor;
  undefine req[r].frame;
end;

procedure answer(r: Req; v: Version; err: boolean);
var p: Page;
begin
  p := req[r].page;
  if !err then
    assert v >= durable[p] "durable write lost";
    assert v >= req[r].floor "read returned data older than the last write before it";
  endif;
  if req[r].kind = Persist & !err then
    for q: Req do
      if q < r & req[q].kind = Write & !req[q].refused then
        assert req[q].drained "persistence read completed before an earlier write drained";
      endif;
    endfor;
  endif;
  finish(r);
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

procedure startTableWrite(e: Entry; w: Way; valid: boolean; p: Page);
begin
  assert !tableWrite.busy "second table write while one is outstanding";
  tableWrite.busy := true;
  tableWrite.frame := w;
  tableWrite.entry.valid := valid;
  if valid then
    tableWrite.entry.tag := p;
  else
    undefine tableWrite.entry.tag;
  endif;
  tableWrite.owner := e;
  mmt[e].tableWait := true;
end;

procedure takeVictim(e: Entry; w: Way; p: Page);
var b: Entry;
begin
  assert choosable(w) "victim is in use";
  if dir[w].valid & dir[w].dirty then
    b := allocEntry();
    mmt[b].st := WbQueued;
    mmt[b].page := dir[w].tag;
    mmt[b].frame := w;
    dir[w].wbInflight := true;
  elsif dir[w].valid & VICTIM_HOLD then
    mmt[e].victim := dir[w].tag;
  endif;
  dir[w].valid := true;
  dir[w].tag := p;
  dir[w].dirty := false;
  dir[w].fetchPending := true;
  mmt[e].frame := w;
end;

procedure dropParked(e: Entry);
var r: Req; p: Page;
begin
  p := mmt[e].page;
  while mmt[e].count > 0 do
    r := mmt[e].list[0];
    unparkHead(e);
    if req[r].kind = Write then
      req[r].drained := true;
      finish(r);
      lastWrite[p] := durable[p];
    else
      answer(r, 0, true);
    endif;
  endwhile;
end;

procedure failFetch(e: Entry);
var w: Way;
begin
  dropParked(e);
  if isundefined(mmt[e].frame) then
    freeEntry(e);
  else
    w := mmt[e].frame;
    dir[w].valid := false;
    dir[w].dirty := false;
    undefine dir[w].tag;
    if ABORT_CLEAR & mmt[e].st = FetchWait & !isundefined(mmt[e].victim) then
      -- The clean victim's table entry is still valid, so the way stays out of the
      -- victim choice until the abort has cleared it.
      mmt[e].st := FetchAbort;
      undefine mmt[e].page;
    else
      dir[w].fetchPending := false;
      freeEntry(e);
    endif;
  endif;
end;

procedure writebackDone(e: Entry);
begin
  if WRITEBACK_BEFORE_FILL & !isundefined(mmt[e].frame) then
    dir[mmt[e].frame].wbInflight := false;
  endif;
  freeEntry(e);
end;

-- Start states: way w holds page w, recorded in the table, with ways 0 and 1 clean
-- or dirty. The last page is in flash only.
-- A dirty page's data had its DRAM B, so it is durable from the start.

ruleset dirty0: boolean; dirty1: boolean do
startstate "hot pages"
begin
  for r: Req do
    req[r].st := Unused;
    undefine req[r].kind; undefine req[r].page;
    undefine req[r].floor; undefine req[r].frame;
    req[r].drained := false; req[r].refused := false;
  endfor;
  for e: Entry do
    undefine mmt[e];
    freeEntry(e);
  endfor;
  for p: Page do
    flash[p] := 0;
    lastWrite[p] := 0;
    durable[p] := 0;
  endfor;
  for w: Way do
    dir[w].valid := true;
    dir[w].tag := w;
    dir[w].fetchPending := false;
    dir[w].wbInflight := false;
    table[w].valid := true;
    table[w].tag := w;
    frame[w].torn := false;
    frame[w].page := w;
    frame[w].version := 0;
  endfor;
  for w: Way do
    dir[w].dirty := (w = 0 & dirty0) | (w = 1 & dirty1);
    if dir[w].dirty then
      frame[w].version := 1;
      lastWrite[w] := 1;
      durable[w] := 1;
    endif;
  endfor;
  undefine hostReadQueue; hostReadCount := 0;
  undefine writeQueue; writeCount := 0;
  undefine tableWrite; tableWrite.busy := false;
  undefine fill; fill.busy := false;
  nextReq := 0;
  nextVersion := 2;
  errorsLeft := FLASH_ERRORS;
  powerStable := false;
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

function hits(p: Page): boolean;
begin
  return exists v: Way do
    dir[v].valid & !isundefined(dir[v].tag) & dir[v].tag = p & !dir[v].fetchPending
  endexists;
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

-- The victim parameter lets a miss take any eligible way.
ruleset k: Kind; p: Page; victim: Way do
rule "host request"
  nextReq < REQUESTS
  & freeEntries() >= 2 & parkedTotal() < PARK_SLOTS
  & !anyFrameless()
  & !(k = Persist & exists q: Req do req[q].st != Unused & req[q].st != Done & req[q].kind = Persist endexists)
==>
var r: Req; e: Entry; w: Way;
begin
  r := nextReq;
  nextReq := nextReq + 1;
  req[r].kind := k;
  req[r].page := p;

  if failedWritebackFor(p) then
    -- page held by a failed writeback
    if k = Write then
      req[r].refused := true;
      req[r].drained := true;
      finish(r);
    else
      answer(r, 0, true);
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
      mmt[e].st := FetchWait;
      mmt[e].page := p;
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

ruleset e: Entry; w: Way do
rule "victim retry"
  frameless(e) & choosable(w)
  & (!(dir[w].valid & dir[w].dirty) | freeEntries() >= 1)
==>
begin
  takeVictim(e, w, mmt[e].page);
end;
endruleset;

ruleset r: Req do
rule "held read issued"
  req[r].st = Held & !readMustWait(r)
==>
begin
  issueRead(r, req[r].frame);
end;
endruleset;

-- DRAM host reads and writes, ID 0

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
  assert !frame[w].torn & frame[w].page = req[r].page "host read of a frame holding another page";
  answer(r, frame[w].version, false);
end;

rule "DRAM B host"
  writeCount > 0
==>
var r: Req; w: Way; p: Page;
begin
  r := writeQueue[0];
  for i: Req do
    if i + 1 < writeCount then writeQueue[i] := writeQueue[i + 1]; endif;
  endfor;
  writeCount := writeCount - 1;
  undefine writeQueue[writeCount];
  assert req[r].st = Issued & req[r].kind = Write "DRAM B for a write not issued";
  w := req[r].frame;
  p := req[r].page;
  assert !frame[w].torn & frame[w].page = p "host write to a frame holding another page";
  assert frame[w].version < req[r].floor "write overtaken by a later write";
  frame[w].version := req[r].floor;
  if durable[p] < req[r].floor then durable[p] := req[r].floor; endif;
  req[r].drained := true;
  finish(r);
end;

-- Frame table writes, ID 3, one at a time

rule "DRAM B table"
  tableWrite.busy
==>
var e: Entry;
begin
  table[tableWrite.frame] := tableWrite.entry;
  e := tableWrite.owner;
  undefine tableWrite;
  tableWrite.busy := false;

  if mmt[e].tableWait then
    mmt[e].tableWait := false;
    undefine mmt[e].victim;
    if mmt[e].st = FetchRecorded then
      mmt[e].st := FetchReplay;
    elsif mmt[e].st = WbClear | mmt[e].st = WbRelease then
      writebackDone(e);
    elsif mmt[e].st = FetchAbort then
      dir[mmt[e].frame].fetchPending := false;
      freeEntry(e);
    endif;
  endif;
end;

-- Fetch engine

ruleset e: Entry do
rule "fetch start"
  mmt[e].st = FetchWait & !isundefined(mmt[e].frame)
  & !dir[mmt[e].frame].wbInflight
  & !writebackEntryFor(mmt[e].page)
  & !victimHeld(mmt[e].page)
  & !fetchEngineBusy() & !tableWrite.busy
==>
begin
  -- clearing write with the flash read command
  assert !busy(mmt[e].frame) "fetch started on a frame with an access in flight";
  startTableWrite(e, mmt[e].frame, false, 0);
  mmt[e].st := FetchFlash;
end;
endruleset;

ruleset e: Entry; ok: boolean do
rule "flash read completion"
  mmt[e].st = FetchFlash & !mmt[e].flashDone & (ok | errorsLeft > 0)
==>
begin
  if ok then
    mmt[e].buffer := flash[mmt[e].page];
    mmt[e].flashDone := true;
  else
    errorsLeft := errorsLeft - 1;
    failFetch(e);
  endif;
end;
endruleset;

ruleset e: Entry do
rule "fill AW"
  mmt[e].st = FetchFlash & mmt[e].flashDone
  & (!mmt[e].tableWait | !CLEAR_BEFORE_FILL)
  & (RECORD_AFTER_FILL | !tableWrite.busy)
==>
var w: Way;
begin
  w := mmt[e].frame;
  assert !busy(w) "fill wrote a frame with an access in flight";
  assert !(exists b: Entry do mmt[b].st = WbQueued & mmt[b].frame = w endexists)
         "fill started before its writeback read the frame";
  fill.busy := true;
  fill.frame := w;
  fill.page := mmt[e].page;
  fill.version := mmt[e].buffer;
  fill.torn := false;
  mmt[e].st := FetchFill;
  if !RECORD_AFTER_FILL then
    mmt[e].tableWait := false;
    startTableWrite(e, w, true, mmt[e].page);
  endif;
end;
endruleset;

rule "fill beats land"
  fill.busy & !fill.torn
==>
begin
  fill.torn := true;
  frame[fill.frame].torn := true;
  undefine frame[fill.frame].page;
  undefine frame[fill.frame].version;
end;

ruleset e: Entry do
rule "DRAM B fill"
  mmt[e].st = FetchFill & fill.busy
==>
begin
  frame[fill.frame].torn := false;
  frame[fill.frame].page := fill.page;
  frame[fill.frame].version := fill.version;
  undefine fill;
  fill.busy := false;
  if RECORD_AFTER_FILL then
    mmt[e].st := FetchRecord;
  elsif mmt[e].tableWait & DONE_AFTER_RECORD then
    mmt[e].st := FetchRecorded;
  else
    mmt[e].st := FetchReplay;
  endif;
end;
endruleset;

ruleset e: Entry do
rule "record AW"
  mmt[e].st = FetchRecord & !tableWrite.busy
==>
begin
  startTableWrite(e, mmt[e].frame, true, mmt[e].page);
  if DONE_AFTER_RECORD then
    mmt[e].st := FetchRecorded;
  else
    mmt[e].st := FetchReplay;
  endif;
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
rule "fetch done"
  mmt[e].st = FetchReplay & mmt[e].count = 0
==>
begin
  dir[mmt[e].frame].fetchPending := false;
  freeEntry(e);
end;
endruleset;

ruleset e: Entry do
rule "abort clear AW"
  mmt[e].st = FetchAbort & !mmt[e].tableWait & !fetchEngineBusy() & !tableWrite.busy
==>
begin
  startTableWrite(e, mmt[e].frame, false, 0);
end;
endruleset;

-- Writeback engine

ruleset e: Entry do
rule "writeback read-out"
  mmt[e].st = WbQueued & !writebackEngineBusy()
==>
var w: Way;
begin
  w := mmt[e].frame;
  assert !frame[w].torn & frame[w].page = mmt[e].page "writeback read a frame holding another page";
  mmt[e].buffer := frame[w].version;
  mmt[e].st := WbFlash;
  if !WRITEBACK_BEFORE_FILL then
    dir[w].wbInflight := false;
  endif;
end;
endruleset;

procedure failWaitingFetches(p: Page);
begin
  for f: Entry do
    if mmt[f].st = FetchWait & mmt[f].page = p then failFetch(f); endif;
  endfor;
end;

ruleset e: Entry; ok: boolean do
rule "flash write completion"
  mmt[e].st = WbFlash & (ok | errorsLeft > 0)
==>
begin
  if ok then
    flash[mmt[e].page] := mmt[e].buffer;
    if WRITEBACK_CLEARS then
      mmt[e].st := WbClear;
    else
      writebackDone(e);
    endif;
  else
    errorsLeft := errorsLeft - 1;
    mmt[e].st := WbFailed;
    failWaitingFetches(mmt[e].page);
    if !FAILED_KEEPS_FRAME then
      dir[mmt[e].frame].wbInflight := false;
      undefine mmt[e].frame;
    endif;
  endif;
end;
endruleset;

ruleset e: Entry do
rule "writeback clear AW"
  mmt[e].st = WbClear & !mmt[e].tableWait & !tableWrite.busy
==>
begin
  startTableWrite(e, mmt[e].frame, false, 0);
end;
endruleset;

-- Software gives up the page of a failed writeback, so its earlier writes are
-- owed to no later read.

ruleset e: Entry do
rule "APB RELEASE"
  mmt[e].st = WbFailed
==>
var p: Page;
begin
  p := mmt[e].page;
  durable[p] := 0;
  lastWrite[p] := 0;
  if isundefined(mmt[e].frame) then
    freeEntry(e);
  else
    mmt[e].st := WbRelease;
  endif;
end;
endruleset;

ruleset e: Entry do
rule "release clear AW"
  mmt[e].st = WbRelease & !mmt[e].tableWait & !writebackEngineBusy() & !tableWrite.busy
==>
begin
  startTableWrite(e, mmt[e].frame, false, 0);
end;
endruleset;

-- Power loss at any step: every register and the directory are lost, DRAM and
-- flash keep their contents, and the start sequence rebuilds the directory from
-- the table. A write still on its way to DRAM is lost, and a fill cut short leaves
-- its frame torn.

rule "power loss and rebuild"
  !powerStable
==>
begin
  for r: Req do
    if req[r].st != Unused & req[r].st != Done then
      req[r].refused := true;
      req[r].drained := true;
      finish(r);
    endif;
  endfor;
  for e: Entry do
    freeEntry(e);
  endfor;
  undefine hostReadQueue; hostReadCount := 0;
  undefine writeQueue; writeCount := 0;
  undefine tableWrite; tableWrite.busy := false;
  undefine fill; fill.busy := false;

  for w: Way do
    dir[w].fetchPending := false;
    dir[w].wbInflight := false;
    if table[w].valid then
      dir[w].valid := true;
      dir[w].tag := table[w].tag;
      dir[w].dirty := true;
    else
      dir[w].valid := false;
      dir[w].dirty := false;
      undefine dir[w].tag;
    endif;
  endfor;
  for p: Page do
    lastWrite[p] := durable[p];
  endfor;
end;

-- From here on the power stays on, so a state with nothing to fire is stuck.
rule "power stays on"
  !powerStable
==>
begin
  powerStable := true;
end;

-- End of the workload. Every other state without a rule to fire is a deadlock,
-- which Rumur reports with its stuck-state check.
rule "idle"
  powerStable & nextReq = REQUESTS & quiescent()
==>
begin
end;

-- Checks. The table is what a rebuild would read if the power failed now.

invariant "rebuild maps a page to two ways"
  TABLE_CHECKS ->
  forall v: Way do forall w: Way do
    (v != w & table[v].valid & table[w].valid) -> table[v].tag != table[w].tag
  endforall endforall;

invariant "valid table entry without a whole copy of its page"
  TABLE_CHECKS ->
  forall w: Way do
    table[w].valid ->
      (!frame[w].torn & frame[w].page = table[w].tag & frame[w].version >= flash[table[w].tag])
  endforall;

invariant "durable write lost at a power loss now"
  TABLE_CHECKS ->
  forall p: Page do
    (forall w: Way do
       (table[w].valid & table[w].tag = p) ->
         (!frame[w].torn & frame[w].page = p & frame[w].version >= durable[p])
     endforall)
    & ((forall w: Way do !(table[w].valid & table[w].tag = p) endforall) -> flash[p] >= durable[p])
  endforall;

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
    dir[w].fetchPending -> exists e: Entry do
      (isFetch(e) | mmt[e].st = FetchAbort) & !isundefined(mmt[e].frame) & mmt[e].frame = w
    endexists
  endforall;
