-- SIZES

const
  SQ_SIZE: 2;
  CQ_SIZE: 2;
  CID_COUNT: 2;
  LIST_COUNT: 1;
  LIST_ROWS: 2;
  TAG_COUNT: 3;
  BELL_DEPTH: 2;

type
  Tag: scalarset(TAG_COUNT);
  Cid: 0..CID_COUNT-1;
  ListId: 0..LIST_COUNT-1;
  ListRow: 0..LIST_ROWS-1;
  RowCount: 0..LIST_ROWS;
  SqIndex: 0..SQ_SIZE-1;
  CqIndex: 0..CQ_SIZE-1;
  Bit: 0..1;
  Pointer: 0..7;

  HostState: enum { HOST_IDLE, HOST_SENT };
  IntakeStage: enum { INTAKE_EMPTY, INTAKE_BUILD, INTAKE_VERDICT, INTAKE_ALLOC, INTAKE_SQE_LOW, INTAKE_SQE_HIGH, INTAKE_POST };
  SlotState: enum { SLOT_EMPTY, SLOT_WRITING, SLOT_RUNG, SLOT_FETCHED };
  DriveStage: enum { DRIVE_FREE, DRIVE_FETCHED, DRIVE_READY };
  BellKind: enum { BELL_SQ_TAIL, BELL_CQ_HEAD };

  Intake: record
    stage: IntakeStage;
    tag: Tag;
    has_list: boolean;
    list: ListId;
    rows: RowCount;
    cid: Cid;
  end;

  -- Row contents name the command they were written for
  PrpList: record
    busy: boolean;
    rows: array[ListRow] of Tag;
  end;

  CidEntry: record
    busy: boolean;
    tag: Tag;
    has_list: boolean;
    list: ListId;
  end;

  -- Low half holds opcode, CID, NSID and PRP1, high half PRP2 and the LBA fields
  SqeLow: record
    tag: Tag;
    cid: Cid;
  end;

  SqeHigh: record
    tag: Tag;
    has_list: boolean;
    list: ListId;
  end;

  SqEntry: record
    low: SqeLow;
    high: SqeHigh;
  end;

  CqEntry: record
    cid: Cid;
    sqhd: SqIndex;
    phase: Bit;
  end;

  Bell: record
    kind: BellKind;
    value: Pointer;
  end;

  DriveCommand: record
    stage: DriveStage;
    tag: Tag;
    has_list: boolean;
    list: ListId;
    rows: RowCount;
  end;

var
  -- RAID core
  host: array[Tag] of HostState;

  -- Engine
  intake: Intake;
  lists: array[ListId] of PrpList;
  cids: array[Cid] of CidEntry;
  sq: array[SqIndex] of SqEntry;
  sq_tail: SqIndex;
  sq_head: SqIndex;
  unrung_tail: SqIndex;
  unrung_head: CqIndex;
  bells: array[0..BELL_DEPTH-1] of Bell;
  bell_count: 0..BELL_DEPTH;
  cq: array[CqIndex] of CqEntry;
  cq_head: CqIndex;
  cq_phase: Bit;
  pending: boolean;
  scan_busy: boolean;
  scan_again: boolean;
  scan_data: CqEntry;

  -- Drive
  drive_sq_tail: SqIndex;
  drive_sq_head: SqIndex;
  drive_cq_tail: CqIndex;
  drive_cq_head: CqIndex;
  drive_phase: Bit;
  fetching: boolean;
  fetch_low: SqeLow;
  drive_command: array[Cid] of DriveCommand;

  -- Checker state
  slot_state: array[SqIndex] of SlotState;
  slot_tag: array[SqIndex] of Tag;
  posted: array[CqIndex] of Tag;
  posted_count: 0..CQ_SIZE;


-- HELPERS

function sq_next(i: SqIndex): SqIndex;
begin
  return (i + 1) % SQ_SIZE;
end;

function cq_next(i: CqIndex): CqIndex;
begin
  return (i + 1) % CQ_SIZE;
end;

function list_free(): boolean;
begin
  return exists l: ListId do !lists[l].busy end;
end;

function cid_free(): boolean;
begin
  return exists c: Cid do !cids[c].busy end;
end;

procedure clear_intake();
begin
  intake.stage := INTAKE_EMPTY;
  undefine intake.tag;
  undefine intake.has_list;
  undefine intake.list;
  undefine intake.rows;
  undefine intake.cid;
end;

procedure release_list(l: ListId);
begin
  lists[l].busy := false;
  undefine lists[l].rows;
end;

procedure push_bell(kind: BellKind; value: Pointer);
begin
  bells[bell_count].kind := kind;
  bells[bell_count].value := value;
  bell_count := bell_count + 1;
end;

procedure pop_bell();
begin
  for i: 0..BELL_DEPTH-2 do
    if i + 1 < bell_count then
      bells[i] := bells[i + 1];
    else
      undefine bells[i];
    end;
  end;
  undefine bells[BELL_DEPTH - 1];
  bell_count := bell_count - 1;
end;

procedure pop_posted();
begin
  for i: 0..CQ_SIZE-2 do
    if i + 1 < posted_count then
      posted[i] := posted[i + 1];
    else
      undefine posted[i];
    end;
  end;
  undefine posted[CQ_SIZE - 1];
  posted_count := posted_count - 1;
end;

procedure free_drive_command(c: Cid);
begin
  drive_command[c].stage := DRIVE_FREE;
  undefine drive_command[c].tag;
  undefine drive_command[c].has_list;
  undefine drive_command[c].list;
  undefine drive_command[c].rows;
end;


-- RESET

startstate "reset"
begin
  for t: Tag do
    host[t] := HOST_IDLE;
  end;
  clear_intake();
  for l: ListId do
    release_list(l);
  end;
  for c: Cid do
    cids[c].busy := false;
    undefine cids[c].tag;
    undefine cids[c].has_list;
    undefine cids[c].list;
    free_drive_command(c);
  end;
  for s: SqIndex do
    undefine sq[s];
    slot_state[s] := SLOT_EMPTY;
    undefine slot_tag[s];
  end;
  for e: CqIndex do
    undefine cq[e];
    cq[e].phase := 0;
    undefine posted[e];
  end;
  posted_count := 0;
  sq_tail := 0;
  sq_head := 0;
  undefine unrung_tail;
  undefine unrung_head;
  undefine bells;
  bell_count := 0;
  cq_head := 0;
  cq_phase := 1;
  pending := false;
  scan_busy := false;
  scan_again := false;
  undefine scan_data;
  drive_sq_tail := 0;
  drive_sq_head := 0;
  drive_cq_tail := 0;
  drive_cq_head := 0;
  drive_phase := 1;
  fetching := false;
  undefine fetch_low;
end;


-- RAID CORE

ruleset t: Tag; with_list: boolean do
  rule "host sends command"
    host[t] = HOST_IDLE & intake.stage = INTAKE_EMPTY
  ==>
  begin
    host[t] := HOST_SENT;
    intake.tag := t;
    intake.has_list := with_list;
    if with_list then
      intake.rows := 0;
      intake.stage := INTAKE_BUILD;
    else
      intake.stage := INTAKE_VERDICT;
    end;
  end;
end;


-- PRP BUILDER

rule "builder takes list"
  intake.stage = INTAKE_BUILD & isundefined(intake.list) & list_free()
==>
var
  chosen: ListId;
begin
  chosen := LIST_COUNT - 1;
  for l := LIST_COUNT - 1 to 0 by -1 do
    if !lists[l].busy then
      chosen := l;
    end;
  end;
  lists[chosen].busy := true;
  intake.list := chosen;
end;

rule "builder writes list row"
  intake.stage = INTAKE_BUILD & !isundefined(intake.list) & intake.rows < LIST_ROWS
==>
begin
  assert lists[intake.list].busy "list row written to a free list";
  lists[intake.list].rows[intake.rows] := intake.tag;
  intake.rows := intake.rows + 1;
  if intake.rows = LIST_ROWS then
    intake.stage := INTAKE_VERDICT;
  end;
end;

-- A rejected command frees its list with its engine completion
rule "builder rejects"
  intake.stage = INTAKE_VERDICT
==>
begin
  if intake.has_list then
    release_list(intake.list);
  end;
  host[intake.tag] := HOST_IDLE;
  clear_intake();
end;

rule "builder accepts"
  intake.stage = INTAKE_VERDICT
==>
begin
  intake.stage := INTAKE_ALLOC;
end;


-- INTAKE

rule "intake allocates CID"
  intake.stage = INTAKE_ALLOC & sq_next(sq_tail) != sq_head & cid_free()
==>
var
  chosen: Cid;
begin
  chosen := CID_COUNT - 1;
  for c := CID_COUNT - 1 to 0 by -1 do
    if !cids[c].busy then
      chosen := c;
    end;
  end;
  cids[chosen].busy := true;
  cids[chosen].tag := intake.tag;
  cids[chosen].has_list := intake.has_list;
  if intake.has_list then
    cids[chosen].list := intake.list;
  end;
  intake.cid := chosen;
  intake.stage := INTAKE_SQE_LOW;
end;

rule "intake writes SQE low half"
  intake.stage = INTAKE_SQE_LOW
==>
begin
  assert slot_state[sq_tail] = SLOT_EMPTY | slot_state[sq_tail] = SLOT_FETCHED
    "SQE written over an entry the drive has not fetched";
  slot_state[sq_tail] := SLOT_WRITING;
  sq[sq_tail].low.tag := intake.tag;
  sq[sq_tail].low.cid := intake.cid;
  intake.stage := INTAKE_SQE_HIGH;
end;

rule "intake writes SQE high half"
  intake.stage = INTAKE_SQE_HIGH
==>
begin
  sq[sq_tail].high.tag := intake.tag;
  sq[sq_tail].high.has_list := intake.has_list;
  if intake.has_list then
    sq[sq_tail].high.list := intake.list;
  else
    undefine sq[sq_tail].high.list;
  end;
  intake.stage := INTAKE_POST;
end;

rule "intake posts tail"
  intake.stage = INTAKE_POST
==>
begin
  if intake.has_list then
    for r: ListRow do
      assert !isundefined(lists[intake.list].rows[r]) & lists[intake.list].rows[r] = intake.tag
        "tail posted before its list is complete";
    end;
  end;
  slot_state[sq_tail] := SLOT_RUNG;
  slot_tag[sq_tail] := intake.tag;
  sq_tail := sq_next(sq_tail);
  unrung_tail := sq_tail;
  clear_intake();
end;


-- DOORBELL UNIT

rule "ring SQ tail"
  !isundefined(unrung_tail) & bell_count < BELL_DEPTH
==>
begin
  push_bell(BELL_SQ_TAIL, unrung_tail);
  undefine unrung_tail;
end;

rule "ring CQ head"
  !isundefined(unrung_head) & bell_count < BELL_DEPTH
==>
begin
  push_bell(BELL_CQ_HEAD, unrung_head);
  undefine unrung_head;
end;


-- DRIVE

rule "drive takes doorbell"
  bell_count > 0
==>
var
  index: SqIndex;
  value: Pointer;
  released: 0..CQ_SIZE;
  outstanding: 0..CQ_SIZE;
begin
  value := bells[0].value;
  if bells[0].kind = BELL_SQ_TAIL then
    assert value < SQ_SIZE "SQ tail out of range";
    assert value != drive_sq_tail "SQ tail rung without a new entry";
    index := drive_sq_tail;
    while index != value do
      assert slot_state[index] = SLOT_RUNG "SQ tail exposes an entry that is not written";
      index := sq_next(index);
    end;
    drive_sq_tail := value;
  else
    assert value < CQ_SIZE "CQ head out of range";
    released := (value + CQ_SIZE - drive_cq_head) % CQ_SIZE;
    outstanding := (drive_cq_tail + CQ_SIZE - drive_cq_head) % CQ_SIZE;
    assert released <= outstanding "CQ head passes an entry that was not posted";
    drive_cq_head := value;
  end;
  pop_bell();
end;

rule "drive fetches SQE low half"
  !fetching & drive_sq_head != drive_sq_tail
==>
begin
  assert !isundefined(sq[drive_sq_head].low.tag) "fetch of an unwritten SQE";
  fetch_low := sq[drive_sq_head].low;
  fetching := true;
end;

rule "drive fetches SQE high half"
  fetching
==>
var
  high: SqeHigh;
  cid: Cid;
begin
  assert !isundefined(sq[drive_sq_head].high.tag) "fetch of an unwritten SQE";
  high.tag := sq[drive_sq_head].high.tag;
  high.has_list := sq[drive_sq_head].high.has_list;
  if high.has_list then
    high.list := sq[drive_sq_head].high.list;
  end;
  cid := fetch_low.cid;
  assert slot_state[drive_sq_head] = SLOT_RUNG "fetched SQE was not rung";
  assert fetch_low.tag = slot_tag[drive_sq_head] & high.tag = slot_tag[drive_sq_head]
    "fetched SQE differs from the one written";
  assert drive_command[cid].stage = DRIVE_FREE "CID in use twice at the drive";
  drive_command[cid].tag := high.tag;
  drive_command[cid].has_list := high.has_list;
  if high.has_list then
    drive_command[cid].list := high.list;
    drive_command[cid].rows := 0;
    drive_command[cid].stage := DRIVE_FETCHED;
  else
    drive_command[cid].stage := DRIVE_READY;
  end;
  slot_state[drive_sq_head] := SLOT_FETCHED;
  undefine slot_tag[drive_sq_head];
  undefine sq[drive_sq_head];
  drive_sq_head := sq_next(drive_sq_head);
  fetching := false;
  undefine fetch_low;
end;

ruleset c: Cid do
  rule "drive reads list row"
    drive_command[c].stage = DRIVE_FETCHED
  ==>
  var
    row: RowCount;
  begin
    row := drive_command[c].rows;
    assert lists[drive_command[c].list].busy "drive reads a free list";
    assert !isundefined(lists[drive_command[c].list].rows[row])
      & lists[drive_command[c].list].rows[row] = drive_command[c].tag
      "list row differs from the one written for the command";
    drive_command[c].rows := row + 1;
    if drive_command[c].rows = LIST_ROWS then
      drive_command[c].stage := DRIVE_READY;
      undefine drive_command[c].rows;
    end;
  end;

  rule "drive posts CQE"
    drive_command[c].stage = DRIVE_READY & cq_next(drive_cq_tail) != drive_cq_head
  ==>
  begin
    cq[drive_cq_tail].cid := c;
    cq[drive_cq_tail].sqhd := drive_sq_head;
    cq[drive_cq_tail].phase := drive_phase;
    pending := true;
    posted[posted_count] := drive_command[c].tag;
    posted_count := posted_count + 1;
    drive_cq_tail := cq_next(drive_cq_tail);
    if drive_cq_tail = 0 then
      drive_phase := 1 - drive_phase;
    end;
    free_drive_command(c);
  end;
end;


-- Entries 2k and 2k+1 share a 256-bit row, so a drive may post both in one write
ruleset a: Cid; b: Cid do
  rule "drive posts two CQEs in one beat"
    a != b & drive_command[a].stage = DRIVE_READY & drive_command[b].stage = DRIVE_READY
    & drive_cq_tail % 2 = 0
    & cq_next(drive_cq_tail) != drive_cq_head & cq_next(cq_next(drive_cq_tail)) != drive_cq_head
  ==>
  var
    second: CqIndex;
  begin
    second := cq_next(drive_cq_tail);
    cq[drive_cq_tail].cid := a;
    cq[drive_cq_tail].sqhd := drive_sq_head;
    cq[drive_cq_tail].phase := drive_phase;
    cq[second].cid := b;
    cq[second].sqhd := drive_sq_head;
    cq[second].phase := drive_phase;
    pending := true;
    posted[posted_count] := drive_command[a].tag;
    posted[posted_count + 1] := drive_command[b].tag;
    posted_count := posted_count + 2;
    drive_cq_tail := cq_next(second);
    if drive_cq_tail = 0 then
      drive_phase := 1 - drive_phase;
    end;
    free_drive_command(a);
    free_drive_command(b);
  end;
end;

-- COMPLETION SCANNER

-- The flag is cleared when the head read is granted, so a CQE committed after it sets the flag again
rule "scanner reads head"
  !scan_busy & (pending | scan_again)
==>
begin
  pending := false;
  scan_data.phase := cq[cq_head].phase;
  if cq[cq_head].phase = cq_phase then
    scan_data.cid := cq[cq_head].cid;
    scan_data.sqhd := cq[cq_head].sqhd;
  end;
  scan_busy := true;
end;

rule "scanner compares"
  scan_busy
==>
var
  cid: Cid;
begin
  if scan_data.phase = cq_phase then
    cid := scan_data.cid;
    assert cids[cid].busy "CQE names a free CID";
    assert posted_count > 0 & posted[0] = cids[cid].tag "completion out of posted order";
    pop_posted();
    assert host[cids[cid].tag] = HOST_SENT "completion of a command not outstanding";
    host[cids[cid].tag] := HOST_IDLE;
    if cids[cid].has_list then
      release_list(cids[cid].list);
    end;
    cids[cid].busy := false;
    undefine cids[cid].tag;
    undefine cids[cid].has_list;
    undefine cids[cid].list;
    sq_head := scan_data.sqhd;
    undefine cq[cq_head].cid;
    undefine cq[cq_head].sqhd;
    cq_head := cq_next(cq_head);
    if cq_head = 0 then
      cq_phase := 1 - cq_phase;
    end;
    unrung_head := cq_head;
    scan_again := true;
  else
    scan_again := false;
  end;
  scan_busy := false;
  undefine scan_data;
end;


-- PROPERTIES

invariant "drive never holds more commands than CIDs"
  (forall c: Cid do drive_command[c].stage != DRIVE_FREE -> cids[c].busy end);

invariant "posted CQEs lie between the engine's head and the drive's tail"
  posted_count = (drive_cq_tail + CQ_SIZE - cq_head) % CQ_SIZE;

-- A CQE committed at the head is read again without waiting for another write
invariant "no new CQE is left at the head unread"
  (!scan_busy & !pending & !scan_again) -> cq[cq_head].phase != cq_phase;

-- Every command can still complete from every state
liveness "all commands complete"
  (forall t: Tag do host[t] = HOST_IDLE end);
