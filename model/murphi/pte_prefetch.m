-- Kairouan-PTE prefetch entries against writebacks and hits, one directory set

const
  WAYS: 2;
  PAGES: 3;
  ENTRIES: 3;
  REQUESTS: 3;
  PREFETCHES: 2;
  MAX_VERSION: 4;
  PROBE_WB_CHECK: true;
  HIT_NEVER_PARKS: true;
  MERGE_PROBES: true;

type
  Way: 0..WAYS-1;
  Page: 0..PAGES-1;
  Entry: 0..ENTRIES-1;
  Version: 0..MAX_VERSION;
  Slot: 0..REQUESTS-1;
  SlotCount: 0..REQUESTS;

  Kind: enum { Free, Fetch, Wb };

  Parked: record
    write: boolean;
    version: Version;
  end;

  MmtEntry: record
    kind: Kind;
    page: Page;
    hasFrame: boolean;
    frame: Way;
    unprobed: boolean;
    prefetchOnly: boolean;
    frameFree: boolean;
    waitWb: boolean;
    waitEntry: Entry;
    filled: boolean;
    readOut: boolean;
    wbData: Version;
    link: Entry;
    list: array[Slot] of Parked;
    count: SlotCount;
  end;

  DirEntry: record
    valid: boolean;
    tag: Page;
    dirty: boolean;
    pending: boolean;
    wbInflight: boolean;
    marked: boolean;
  end;

var
  dir: array[Way] of DirEntry;
  frameData: array[Way] of Version;
  flash: array[Page] of Version;
  latest: array[Page] of Version;
  mmt: array[Entry] of MmtEntry;
  version: Version;
  requests: 0..REQUESTS;
  prefetches: 0..PREFETCHES;

-- table queries

function freeCount(): 0..ENTRIES;
var n: 0..ENTRIES;
begin
  n := 0;
  for e: Entry do
    if mmt[e].kind = Free then n := n + 1; endif;
  endfor;
  return n;
end;

function fetchEntryOf(p: Page): 0..ENTRIES;
begin
  for e: Entry do
    if mmt[e].kind = Fetch & mmt[e].page = p then return e; endif;
  endfor;
  return ENTRIES;
end;

function wbEntryOf(p: Page): 0..ENTRIES;
begin
  for e: Entry do
    if mmt[e].kind = Wb & mmt[e].page = p then return e; endif;
  endfor;
  return ENTRIES;
end;

function anyEntryOf(p: Page): boolean;
begin
  return fetchEntryOf(p) != ENTRIES | wbEntryOf(p) != ENTRIES;
end;

function firstFree(): 0..ENTRIES;
begin
  for e: Entry do
    if mmt[e].kind = Free then return e; endif;
  endfor;
  return ENTRIES;
end;

function hotWay(p: Page): 0..WAYS;
begin
  for w: Way do
    if dir[w].valid & dir[w].tag = p & !dir[w].pending then return w; endif;
  endfor;
  return WAYS;
end;

function pendingWay(p: Page): 0..WAYS;
begin
  for w: Way do
    if dir[w].valid & dir[w].tag = p & dir[w].pending then return w; endif;
  endfor;
  return WAYS;
end;

-- The victim is an invalid way if there is one, else any way that is neither
-- fetching nor being written back. A dirty victim needs a free entry.
function victimOk(v: Way): boolean;
var invalidExists: boolean;
begin
  invalidExists := false;
  for w: Way do
    if !dir[w].valid & !dir[w].wbInflight then invalidExists := true; endif;
  endfor;
  if dir[v].pending | dir[v].wbInflight then return false; endif;
  if invalidExists & dir[v].valid then return false; endif;
  if dir[v].valid & dir[v].dirty & freeCount() = 0 then return false; endif;
  return true;
end;

function victimExists(): boolean;
begin
  for w: Way do
    if victimOk(w) then return true; endif;
  endfor;
  return false;
end;

procedure clearEntry(e: Entry);
begin
  undefine mmt[e];
  mmt[e].kind := Free;
  mmt[e].count := 0;
end;

procedure takeVictim(e: Entry; v: Way);
var wb: 0..ENTRIES;
begin
  if dir[v].valid & dir[v].dirty then
    wb := firstFree();
    assert wb != ENTRIES "no entry for the victim's writeback";
    mmt[wb].kind := Wb;
    mmt[wb].page := dir[v].tag;
    mmt[wb].frame := v;
    mmt[wb].readOut := false;
    mmt[wb].link := e;
    mmt[wb].count := 0;
    mmt[e].frameFree := false;
    dir[v].wbInflight := true;
  else
    mmt[e].frameFree := true;
    dir[v].wbInflight := false;
  endif;
  dir[v].valid := true;
  dir[v].tag := mmt[e].page;
  dir[v].dirty := false;
  dir[v].pending := true;
  dir[v].marked := false;
  mmt[e].hasFrame := true;
  mmt[e].frame := v;
end;

-- every cycle-3 check of a miss, for a probe or a host miss that merges into an unprobed entry
procedure probeChecks(e: Entry);
var wb: 0..ENTRIES;
begin
  mmt[e].unprobed := false;
  wb := wbEntryOf(mmt[e].page);
  if PROBE_WB_CHECK & wb != ENTRIES then
    mmt[e].waitWb := true;
    mmt[e].waitEntry := wb;
  endif;
end;

procedure park(e: Entry; write: boolean);
begin
  assert mmt[e].count < REQUESTS "park list overflow";
  mmt[e].list[mmt[e].count].write := write;
  if write then
    version := version + 1;
    latest[mmt[e].page] := version;
  endif;
  mmt[e].list[mmt[e].count].version := latest[mmt[e].page];
  mmt[e].count := mmt[e].count + 1;
  mmt[e].prefetchOnly := false;
end;

startstate
begin
  for w: Way do
    undefine dir[w];
    dir[w].valid := false;
    dir[w].pending := false;
    dir[w].wbInflight := false;
    frameData[w] := 0;
  endfor;
  for p: Page do
    flash[p] := 0;
    latest[p] := 0;
  endfor;
  for e: Entry do
    clearEntry(e);
  endfor;

  -- page 0 is hot and dirty in way 0: DRAM holds version 1, flash version 0
  dir[0].valid := true;
  dir[0].tag := 0;
  dir[0].dirty := true;
  dir[0].marked := false;
  frameData[0] := 1;
  latest[0] := 1;
  version := 1;
  requests := 0;
  prefetches := 0;
end;

-- host requests at cycle 3

ruleset p: Page; write: boolean do
  rule "host hit"
    requests < REQUESTS & hotWay(p) != WAYS & (HIT_NEVER_PARKS | fetchEntryOf(p) = ENTRIES)
  ==>
  var w: Way;
  begin
    w := hotWay(p);
    requests := requests + 1;
    if write then
      version := version + 1;
      frameData[w] := version;
      latest[p] := version;
      dir[w].dirty := true;
    else
      assert frameData[w] = latest[p] "host read hit returns stale data";
    endif;
    dir[w].marked := false;
  endrule;

  -- A pending hit parks. Without the rule that a hit never parks, so does a hit to a page
  -- that has an unprobed entry.
  rule "host request parks on a fetch entry"
    requests < REQUESTS & fetchEntryOf(p) != ENTRIES
    & ((hotWay(p) = WAYS & !(MERGE_PROBES & mmt[fetchEntryOf(p)].unprobed)) | !HIT_NEVER_PARKS)
  ==>
  var e: Entry;
  begin
    e := fetchEntryOf(p);
    requests := requests + 1;
    park(e, write);
  endrule;
endruleset;

ruleset p: Page; write: boolean; v: Way do
  rule "host miss allocates"
    requests < REQUESTS & hotWay(p) = WAYS & pendingWay(p) = WAYS & fetchEntryOf(p) = ENTRIES
    & freeCount() >= 2 & victimOk(v)
  ==>
  var e: Entry;
  var wb: 0..ENTRIES;
  begin
    requests := requests + 1;
    e := firstFree();
    mmt[e].kind := Fetch;
    mmt[e].page := p;
    mmt[e].hasFrame := false;
    mmt[e].unprobed := false;
    mmt[e].prefetchOnly := false;
    mmt[e].waitWb := false;
    mmt[e].filled := false;
    mmt[e].count := 0;
    takeVictim(e, v);
    wb := wbEntryOf(p);
    if wb != ENTRIES then
      mmt[e].waitWb := true;
      mmt[e].waitEntry := wb;
    endif;
    park(e, write);
  endrule;

  rule "host miss merges into an unprobed entry"
    MERGE_PROBES & requests < REQUESTS & hotWay(p) = WAYS & fetchEntryOf(p) != ENTRIES
    & mmt[fetchEntryOf(p)].unprobed & victimOk(v)
  ==>
  var e: Entry;
  begin
    e := fetchEntryOf(p);
    requests := requests + 1;
    probeChecks(e);
    takeVictim(e, v);
    park(e, write);
  endrule;
endruleset;

ruleset p: Page; write: boolean do
  rule "host miss merges into an unprobed entry and finds no way"
    MERGE_PROBES & requests < REQUESTS & hotWay(p) = WAYS & fetchEntryOf(p) != ENTRIES
    & mmt[fetchEntryOf(p)].unprobed & !victimExists()
  ==>
  var e: Entry;
  begin
    e := fetchEntryOf(p);
    requests := requests + 1;
    probeChecks(e);
    park(e, write);
  endrule;
endruleset;

-- prefetch requester

ruleset p: Page do
  rule "prefetch request"
    prefetches < PREFETCHES & !anyEntryOf(p) & freeCount() >= 2
  ==>
  var e: Entry;
  begin
    prefetches := prefetches + 1;
    e := firstFree();
    mmt[e].kind := Fetch;
    mmt[e].page := p;
    mmt[e].hasFrame := false;
    mmt[e].unprobed := true;
    mmt[e].prefetchOnly := true;
    mmt[e].waitWb := false;
    mmt[e].filled := false;
    mmt[e].count := 0;
  endrule;
endruleset;

-- probes and retries through the lookup

ruleset e: Entry do
  rule "probe finds the page hot and drops the entry"
    mmt[e].kind = Fetch & mmt[e].unprobed & hotWay(mmt[e].page) != WAYS
  ==>
  begin
    assert mmt[e].count = 0 "a dropped prefetch entry had parked requests";
    clearEntry(e);
  endrule;

  rule "probe finds no way and waits as a frameless entry"
    mmt[e].kind = Fetch & mmt[e].unprobed & hotWay(mmt[e].page) = WAYS & !victimExists()
  ==>
  begin
    probeChecks(e);
  endrule;
endruleset;

ruleset e: Entry; v: Way do
  rule "probe takes a victim"
    mmt[e].kind = Fetch & mmt[e].unprobed & hotWay(mmt[e].page) = WAYS & victimOk(v)
  ==>
  begin
    probeChecks(e);
    takeVictim(e, v);
  endrule;

  rule "frameless entry retries"
    mmt[e].kind = Fetch & !mmt[e].unprobed & !mmt[e].hasFrame & victimOk(v)
  ==>
  begin
    takeVictim(e, v);
  endrule;
endruleset;

-- engines

ruleset e: Entry do
  rule "writeback reads its frame out"
    mmt[e].kind = Wb & !mmt[e].readOut
  ==>
  begin
    mmt[e].wbData := frameData[mmt[e].frame];
    mmt[e].readOut := true;
    mmt[mmt[e].link].frameFree := true;
    dir[mmt[e].frame].wbInflight := false;
  endrule;

  rule "writeback completes in flash"
    mmt[e].kind = Wb & mmt[e].readOut
  ==>
  begin
    flash[mmt[e].page] := mmt[e].wbData;
    for f: Entry do
      if mmt[f].kind = Fetch & mmt[f].waitWb & mmt[f].waitEntry = e then
        mmt[f].waitWb := false;
      endif;
    endfor;
    clearEntry(e);
  endrule;

  rule "fetch reads flash and fills its frame"
    mmt[e].kind = Fetch & mmt[e].hasFrame & mmt[e].frameFree & !mmt[e].waitWb & !mmt[e].filled
  ==>
  begin
    frameData[mmt[e].frame] := flash[mmt[e].page];
    mmt[e].filled := true;
  endrule;

  rule "parked request replays"
    mmt[e].kind = Fetch & mmt[e].filled & mmt[e].count > 0
  ==>
  begin
    if mmt[e].list[0].write then
      frameData[mmt[e].frame] := mmt[e].list[0].version;
      dir[mmt[e].frame].dirty := true;
    else
      assert frameData[mmt[e].frame] = mmt[e].list[0].version "replayed read returns stale data";
    endif;
    for s: Slot do
      if s + 1 < mmt[e].count then
        mmt[e].list[s] := mmt[e].list[s + 1];
      endif;
    endfor;
    undefine mmt[e].list[mmt[e].count - 1];
    mmt[e].count := mmt[e].count - 1;
  endrule;

  rule "filled entry closes"
    mmt[e].kind = Fetch & mmt[e].filled & mmt[e].count = 0
  ==>
  begin
    dir[mmt[e].frame].pending := false;
    dir[mmt[e].frame].marked := mmt[e].prefetchOnly;
    clearEntry(e);
  endrule;
endruleset;

-- invariants

invariant "one fetch entry per page"
  forall e: Entry do forall f: Entry do
    (e != f & mmt[e].kind = Fetch & mmt[f].kind = Fetch) -> mmt[e].page != mmt[f].page
  endforall endforall;

invariant "a page is in the directory once"
  forall v: Way do forall w: Way do
    (v != w & dir[v].valid & dir[w].valid) -> dir[v].tag != dir[w].tag
  endforall endforall;

invariant "an unprobed entry holds no frame"
  forall e: Entry do
    (mmt[e].kind = Fetch & mmt[e].unprobed) -> !mmt[e].hasFrame
  endforall;
