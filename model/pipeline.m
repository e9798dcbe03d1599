-- SIZES

const
  SQ_SIZE: 3;
  CQ_SIZE: 4;
  CID_COUNT: 2;
  LIST_COUNT: 2;
  TAG_COUNT: 2;
  SHARED_POOL: 0;
  LIST_GIVE_UP: 1;
  ROOM_GIVE_UP: 1;
  CQ_ROWS: (CQ_SIZE + 1) / 2;

type
  Tag: scalarset(TAG_COUNT);
  Cid: 0..CID_COUNT-1;
  ListId: 0..LIST_COUNT-1;
  SqIndex: 0..SQ_SIZE-1;
  CqIndex: 0..CQ_SIZE-1;
  CqRow: 0..CQ_ROWS-1;
  Bit: 0..1;

  Phase: enum { STEP_HOST, STEP_DRIVE, STEP_CLOCK };
  HostState: enum { HOST_IDLE, HOST_SENT };
  IntakeStage: enum { INTAKE_EMPTY, INTAKE_BUILD, INTAKE_ALLOC, INTAKE_SQE_LOW, INTAKE_SQE_HIGH, INTAKE_TAIL };
  ScanStage: enum {
    SCAN_IDLE, SCAN_READ, SCAN_READ_WAIT, SCAN_COMPARE,
    SCAN_LOOKUP, SCAN_LOOKUP_WAIT, SCAN_CHECK, SCAN_RELEASE,
    SCAN_FLUSH_LOOKUP, SCAN_FLUSH_WAIT, SCAN_FLUSH_CHECK, SCAN_FLUSH_RELEASE, SCAN_FLUSH_CLEAR
  };
  SlotState: enum { SLOT_EMPTY, SLOT_LOW, SLOT_WRITTEN, SLOT_POSTED, SLOT_FETCHED };
  DriveAction: enum { DRIVE_NONE, DRIVE_FETCH, DRIVE_POST_ONE, DRIVE_POST_TWO, DRIVE_TAKE_TAIL, DRIVE_TAKE_HEAD };

  CidEntry: record
    busy: boolean;
    tag: Tag;
    has_list: boolean;
    list: ListId;
  end;

  -- The tag stands in for the SQE contents
  SqEntry: record
    low: Tag;
    high: Tag;
    cid: Cid;
  end;

  -- The tag is the checker's record of which command the drive completed
  CqEntry: record
    phase: Bit;
    cid: Cid;
    sqhd: SqIndex;
    tag: Tag;
  end;

  CqWrite: record
    valid: boolean;
    first: CqIndex;
    count: 1..2;
    cids: array[0..1] of Cid;
    tags: array[0..1] of Tag;
    sqhd: SqIndex;
  end;

  DriveCommand: record
    held: boolean;
    tag: Tag;
  end;

var
  phase: Phase;

  -- Choices for the coming clock edge
  offer: boolean;
  offer_tag: Tag;
  offer_list: boolean;
  action: DriveAction;
  action_cids: array[0..1] of Cid;

  -- RAID core
  host: array[Tag] of HostState;

  -- Registers
  enable: boolean;
  flushing: boolean;

  -- Intake and builder
  intake_stage: IntakeStage;
  intake_tag: Tag;
  intake_has_list: boolean;
  intake_list: ListId;
  intake_given_up: boolean;    -- list wait given up, rows dropped
  intake_cid: Cid;
  free_cid: array[Cid] of boolean;
  list_busy: array[ListId] of boolean;
  list_elsewhere: array[ListId] of boolean;    -- held by another drive's command
  sq_tail: SqIndex;

  -- Command ID table
  cid_table: array[Cid] of CidEntry;

  -- Queue memories
  sq: array[SqIndex] of SqEntry;
  cq: array[CqIndex] of CqEntry;

  -- Scanner
  scan_stage: ScanStage;
  pending: boolean;
  again: boolean;
  cq_head: CqIndex;
  cq_phase: Bit;
  sq_head: SqIndex;
  scan_entry: CqEntry;
  scan_lookup: CidEntry;
  scan_slot: Cid;
  scan_row: CqRow;

  -- Doorbell unit
  unrung_tail: SqIndex;
  unrung_head: CqIndex;

  -- Drive
  drive_sq_tail: SqIndex;
  drive_sq_head: SqIndex;
  drive_cq_tail: CqIndex;
  drive_cq_head: CqIndex;
  drive_phase: Bit;
  drive_command: array[Cid] of DriveCommand;
  drive_write: CqWrite;

  -- Checker state
  slot_state: array[SqIndex] of SlotState;
  slot_tag: array[SqIndex] of Tag;


-- HELPERS

function sq_next(i: SqIndex): SqIndex;
begin
  return (i + 1) % SQ_SIZE;
end;

function cq_next(i: CqIndex): CqIndex;
begin
  return (i + 1) % CQ_SIZE;
end;

function cq_used(): 0..CQ_SIZE;
begin
  return (drive_cq_tail + CQ_SIZE - drive_cq_head) % CQ_SIZE;
end;

procedure complete(t: Tag);
begin
  assert host[t] = HOST_SENT "completion for a command that is not outstanding";
  host[t] := HOST_IDLE;
end;

procedure clear_choices();
begin
  offer := false;
  undefine offer_tag;
  undefine offer_list;
  action := DRIVE_NONE;
  undefine action_cids;
end;

procedure clear_intake();
begin
  intake_stage := INTAKE_EMPTY;
  undefine intake_tag;
  undefine intake_has_list;
  undefine intake_list;
  undefine intake_given_up;
  undefine intake_cid;
end;

procedure clear_cid_entry(c: Cid);
begin
  cid_table[c].busy := false;
  undefine cid_table[c].tag;
  undefine cid_table[c].has_list;
  undefine cid_table[c].list;
end;

procedure clear_scan_data();
begin
  undefine scan_entry;
  undefine scan_lookup;
  undefine scan_slot;
  undefine scan_row;
end;

procedure clear_drive_write();
begin
  drive_write.valid := false;
  undefine drive_write.first;
  undefine drive_write.count;
  undefine drive_write.cids;
  undefine drive_write.tags;
  undefine drive_write.sqhd;
end;

procedure drive_restart();
begin
  drive_sq_tail := 0;
  drive_sq_head := 0;
  drive_cq_tail := 0;
  drive_cq_head := 0;
  drive_phase := 1;
  for c: Cid do
    drive_command[c].held := false;
    undefine drive_command[c].tag;
  end;
  clear_drive_write();
end;

procedure copy_cq_entry(e: CqIndex; var target: CqEntry);
begin
  target.phase := cq[e].phase;
  if isundefined(cq[e].cid) then
    undefine target.cid;
    undefine target.sqhd;
    undefine target.tag;
  else
    target.cid := cq[e].cid;
    target.sqhd := cq[e].sqhd;
    target.tag := cq[e].tag;
  end;
end;

procedure copy_cid_entry(c: Cid; var target: CidEntry);
begin
  target.busy := cid_table[c].busy;
  if cid_table[c].busy then
    target.tag := cid_table[c].tag;
    target.has_list := cid_table[c].has_list;
    if cid_table[c].has_list then
      target.list := cid_table[c].list;
    else
      undefine target.list;
    end;
  else
    undefine target.tag;
    undefine target.has_list;
    undefine target.list;
  end;
end;


-- RESET

startstate "reset"
begin
  phase := STEP_HOST;
  clear_choices();
  for t: Tag do
    host[t] := HOST_IDLE;
  end;
  enable := true;
  flushing := false;
  clear_intake();
  for c: Cid do
    free_cid[c] := true;
    clear_cid_entry(c);
  end;
  for l: ListId do
    list_busy[l] := false;
    list_elsewhere[l] := false;
  end;
  sq_tail := 0;
  undefine sq;
  for e: CqIndex do
    undefine cq[e];
    cq[e].phase := 0;
  end;
  scan_stage := SCAN_IDLE;
  pending := false;
  again := false;
  cq_head := 0;
  cq_phase := 1;
  sq_head := 0;
  clear_scan_data();
  undefine unrung_tail;
  undefine unrung_head;
  drive_restart();
  for s: SqIndex do
    slot_state[s] := SLOT_EMPTY;
    undefine slot_tag[s];
  end;
end;


-- RAID CORE

rule "host offers nothing"
  phase = STEP_HOST
==>
begin
  phase := STEP_DRIVE;
end;

ruleset t: Tag; with_list: boolean do
  rule "host offers command"
    phase = STEP_HOST & host[t] = HOST_IDLE & intake_stage = INTAKE_EMPTY
  ==>
  begin
    offer := true;
    offer_tag := t;
    offer_list := with_list;
    phase := STEP_DRIVE;
  end;
end;


-- DRIVE

rule "drive waits"
  phase = STEP_DRIVE
==>
begin
  phase := STEP_CLOCK;
end;

rule "drive fetches SQE"
  phase = STEP_DRIVE & enable & drive_sq_head != drive_sq_tail
  & (exists c: Cid do !drive_command[c].held end)
==>
begin
  action := DRIVE_FETCH;
  phase := STEP_CLOCK;
end;

rule "drive takes SQ tail doorbell"
  phase = STEP_DRIVE & enable & !isundefined(unrung_tail)
==>
begin
  action := DRIVE_TAKE_TAIL;
  phase := STEP_CLOCK;
end;

rule "drive takes CQ head doorbell"
  phase = STEP_DRIVE & enable & !isundefined(unrung_head)
==>
begin
  action := DRIVE_TAKE_HEAD;
  phase := STEP_CLOCK;
end;

ruleset c: Cid do
  rule "drive posts one CQE"
    phase = STEP_DRIVE & enable & !drive_write.valid & drive_command[c].held
    & cq_used() < CQ_SIZE - 1
  ==>
  begin
    action := DRIVE_POST_ONE;
    action_cids[0] := c;
    phase := STEP_CLOCK;
  end;
end;

-- Entries 2k and 2k+1 share one 256-bit row and can be posted in one beat
ruleset a: Cid; b: Cid do
  rule "drive posts two CQEs in one beat"
    phase = STEP_DRIVE & enable & !drive_write.valid & a != b
    & drive_command[a].held & drive_command[b].held
    & drive_cq_tail % 2 = 0 & cq_used() < CQ_SIZE - 2
  ==>
  begin
    action := DRIVE_POST_TWO;
    action_cids[0] := a;
    action_cids[1] := b;
    phase := STEP_CLOCK;
  end;
end;


-- CLOCK EDGE

-- scanner_first settles the CQ pair and the CID table port when both sides ask in one cycle.
-- elsewhere takes or returns the last list for the other drives, which share the pool. Their
-- commands pass through the same intake in order, so they take it only while the intake is empty.
ruleset cq_scanner_first: boolean; cid_scanner_first: boolean; sq_ready: boolean;
        verdict: 0..2; toggle: boolean; elsewhere: boolean do
  rule "clock"
    phase = STEP_CLOCK
    & (elsewhere -> SHARED_POOL = 1 & (list_elsewhere[LIST_COUNT - 1]
                     | (!list_busy[LIST_COUNT - 1] & intake_stage = INTAKE_EMPTY & !offer)))
    & (sq_ready -> (action != DRIVE_FETCH & (intake_stage = INTAKE_SQE_LOW | intake_stage = INTAKE_SQE_HIGH)))
    & (verdict != 0 -> (intake_stage = INTAKE_BUILD
        & (!intake_has_list | !isundefined(intake_list) | intake_given_up)))
    & (verdict = 1 -> !intake_given_up)
    & (toggle -> !flushing)
    & (cq_scanner_first -> (drive_write.valid & (scan_stage = SCAN_READ | scan_stage = SCAN_FLUSH_CLEAR)))
    & (cid_scanner_first -> (intake_stage = INTAKE_ALLOC
        & (scan_stage = SCAN_LOOKUP | scan_stage = SCAN_RELEASE
           | scan_stage = SCAN_FLUSH_LOOKUP | scan_stage = SCAN_FLUSH_RELEASE)))
  ==>
  var
    now_enable: boolean;
    now_flushing: boolean;
    now_busy: boolean;
    now_sq_head: SqIndex;
    now_free: array[Cid] of boolean;
    scan_reads: boolean;
    scan_clears: boolean;
    drive_commits: boolean;
    read_grant: boolean;
    clear_grant: boolean;
    commit_grant: boolean;
    alloc_wants: boolean;
    scan_wants_port: boolean;
    alloc_grant: boolean;
    scan_port_grant: boolean;
    chosen: Cid;
    released: Cid;
    entry: CqIndex;
    freed: array[Cid] of boolean;
  begin
    -- Values every unit samples this cycle
    now_enable := enable;
    now_flushing := flushing;
    now_busy := intake_stage != INTAKE_EMPTY;
    now_sq_head := sq_head;
    for c: Cid do
      now_free[c] := free_cid[c];
      freed[c] := false;
    end;

    -- CQ PAIR ARBITRATION
    scan_reads := scan_stage = SCAN_READ;
    scan_clears := scan_stage = SCAN_FLUSH_CLEAR;
    drive_commits := drive_write.valid;
    if (scan_reads | scan_clears) & drive_commits then
      read_grant := scan_reads & cq_scanner_first;
      clear_grant := scan_clears & cq_scanner_first;
      commit_grant := !cq_scanner_first;
    else
      read_grant := scan_reads;
      clear_grant := scan_clears;
      commit_grant := drive_commits;
    end;

    -- CID TABLE PORT ARBITRATION
    alloc_wants := intake_stage = INTAKE_ALLOC & sq_next(sq_tail) != now_sq_head
      & (exists c: Cid do now_free[c] end);
    scan_wants_port := scan_stage = SCAN_LOOKUP | scan_stage = SCAN_RELEASE
      | scan_stage = SCAN_FLUSH_LOOKUP | scan_stage = SCAN_FLUSH_RELEASE;
    if alloc_wants & scan_wants_port then
      alloc_grant := !cid_scanner_first;
      scan_port_grant := cid_scanner_first;
    else
      alloc_grant := alloc_wants;
      scan_port_grant := scan_wants_port;
    end;

    -- CQ WRITE COMMIT
    -- A write that meets a disabled drive is answered with SLVERR and changes nothing
    if commit_grant then
      if now_enable then
        for i: 0..1 do
          if i < drive_write.count then
            entry := (drive_write.first + i) % CQ_SIZE;
            cq[entry].phase := drive_phase;
            cq[entry].cid := drive_write.cids[i];
            cq[entry].sqhd := drive_write.sqhd;
            cq[entry].tag := drive_write.tags[i];
          end;
        end;
        drive_cq_tail := (drive_write.first + drive_write.count) % CQ_SIZE;
        if drive_write.first + drive_write.count >= CQ_SIZE then
          drive_phase := 1 - drive_phase;
        end;
      end;
      clear_drive_write();
    end;

    -- SCANNER
    switch scan_stage
    case SCAN_IDLE:
      if now_flushing & !now_busy then
        scan_slot := 0;
        scan_stage := SCAN_FLUSH_LOOKUP;
      elsif pending | again then
        scan_stage := SCAN_READ;
      end;

    case SCAN_READ:
      if read_grant then
        copy_cq_entry(cq_head, scan_entry);
        scan_stage := SCAN_READ_WAIT;
      end;

    case SCAN_READ_WAIT:
      scan_stage := SCAN_COMPARE;

    case SCAN_COMPARE:
      if scan_entry.phase = cq_phase then
        scan_stage := SCAN_LOOKUP;
      else
        again := false;
        clear_scan_data();
        scan_stage := SCAN_IDLE;
      end;

    case SCAN_LOOKUP:
      if scan_port_grant then
        copy_cid_entry(scan_entry.cid, scan_lookup);
        scan_stage := SCAN_LOOKUP_WAIT;
      end;

    case SCAN_LOOKUP_WAIT:
      scan_stage := SCAN_CHECK;

    case SCAN_CHECK:
      assert scan_lookup.busy "CQE names a free CID";
      assert scan_lookup.tag = scan_entry.tag "CID table entry belongs to another command";
      scan_stage := SCAN_RELEASE;

    case SCAN_RELEASE:
      if scan_port_grant then
        released := scan_entry.cid;
        assert cid_table[released].busy "released CID is already free";
        if cid_table[released].has_list then
          list_busy[cid_table[released].list] := false;
        end;
        clear_cid_entry(released);
        freed[released] := true;
        complete(scan_entry.tag);
        sq_head := scan_entry.sqhd;
        undefine cq[cq_head].cid;
        undefine cq[cq_head].sqhd;
        undefine cq[cq_head].tag;
        cq_head := cq_next(cq_head);
        if cq_head = 0 then
          cq_phase := 1 - cq_phase;
        end;
        unrung_head := cq_head;
        again := true;
        clear_scan_data();
        scan_stage := SCAN_IDLE;
      end;

    case SCAN_FLUSH_LOOKUP:
      if scan_port_grant then
        copy_cid_entry(scan_slot, scan_lookup);
        scan_stage := SCAN_FLUSH_WAIT;
      end;

    case SCAN_FLUSH_WAIT:
      scan_stage := SCAN_FLUSH_CHECK;

    case SCAN_FLUSH_CHECK:
      if scan_lookup.busy then
        scan_stage := SCAN_FLUSH_RELEASE;
      elsif scan_slot < CID_COUNT - 1 then
        scan_slot := scan_slot + 1;
        undefine scan_lookup;
        scan_stage := SCAN_FLUSH_LOOKUP;
      else
        undefine scan_lookup;
        scan_row := 0;
        scan_stage := SCAN_FLUSH_CLEAR;
      end;

    case SCAN_FLUSH_RELEASE:
      if scan_port_grant then
        if cid_table[scan_slot].has_list then
          list_busy[cid_table[scan_slot].list] := false;
        end;
        complete(cid_table[scan_slot].tag);
        clear_cid_entry(scan_slot);
        freed[scan_slot] := true;
        undefine scan_lookup;
        if scan_slot < CID_COUNT - 1 then
          scan_slot := scan_slot + 1;
          scan_stage := SCAN_FLUSH_LOOKUP;
        else
          scan_row := 0;
          scan_stage := SCAN_FLUSH_CLEAR;
        end;
      end;

    case SCAN_FLUSH_CLEAR:
      if clear_grant then
        for e: CqIndex do
          if e / 2 = scan_row then
            undefine cq[e];
            cq[e].phase := 0;
          end;
        end;
        if scan_row < CQ_ROWS - 1 then
          scan_row := scan_row + 1;
        else
          assert intake_stage = INTAKE_EMPTY "flush ends while a command is past its checks";
          sq_tail := 0;
          sq_head := 0;
          cq_head := 0;
          cq_phase := 1;
          again := false;
          undefine unrung_tail;
          undefine unrung_head;
          for s: SqIndex do
            slot_state[s] := SLOT_EMPTY;
            undefine slot_tag[s];
            undefine sq[s];
          end;
          flushing := false;
          clear_scan_data();
          scan_stage := SCAN_IDLE;
        end;
      end;
    end;

    -- The flag is cleared at the read grant and set by a commit in the same cycle
    if read_grant then
      pending := false;
    end;
    if commit_grant & now_enable then
      pending := true;
    end;

    -- OTHER DRIVES
    if elsewhere then
      list_elsewhere[LIST_COUNT - 1] := !list_elsewhere[LIST_COUNT - 1];
      list_busy[LIST_COUNT - 1] := list_elsewhere[LIST_COUNT - 1];
    end;

    -- INTAKE
    switch intake_stage
    case INTAKE_EMPTY:
      if offer then
        host[offer_tag] := HOST_SENT;
        if !now_enable | now_flushing then
          complete(offer_tag);
        else
          intake_tag := offer_tag;
          intake_has_list := offer_list;
          intake_given_up := false;
          if offer_list then
            intake_stage := INTAKE_BUILD;
          else
            intake_stage := INTAKE_ALLOC;
          end;
        end;
      end;

    case INTAKE_BUILD:
      -- The builder takes no list for a disabled drive, or a flush could wait
      -- for ever behind a list that only stopped drives hold
      if intake_has_list & isundefined(intake_list) & !intake_given_up then
        if LIST_GIVE_UP = 1 & !now_enable then
          intake_given_up := true;
        else
          for l := LIST_COUNT - 1 to 0 by -1 do
            if !list_busy[l] then
              intake_list := l;
            end;
          end;
          if !isundefined(intake_list) then
            list_busy[intake_list] := true;
          end;
        end;
      elsif verdict = 1 then
        intake_stage := INTAKE_ALLOC;
      elsif verdict = 2 then
        if intake_has_list & !isundefined(intake_list) then
          list_busy[intake_list] := false;
        end;
        complete(intake_tag);
        clear_intake();
      end;

    case INTAKE_ALLOC:
      -- A wait for SQ space or an ID is given up for a disabled drive, as the
      -- stopped drive will free neither and the flush waits for the intake
      if ROOM_GIVE_UP = 1 & !alloc_wants & (!now_enable | now_flushing) then
        if intake_has_list then
          list_busy[intake_list] := false;
        end;
        complete(intake_tag);
        clear_intake();
      elsif alloc_grant then
        chosen := CID_COUNT - 1;
        for c := CID_COUNT - 1 to 0 by -1 do
          if now_free[c] then
            chosen := c;
          end;
        end;
        assert !cid_table[chosen].busy "CID allocated while its table entry is busy";
        free_cid[chosen] := false;
        cid_table[chosen].busy := true;
        cid_table[chosen].tag := intake_tag;
        cid_table[chosen].has_list := intake_has_list;
        if intake_has_list then
          cid_table[chosen].list := intake_list;
        end;
        intake_cid := chosen;
        intake_stage := INTAKE_SQE_LOW;
      end;

    case INTAKE_SQE_LOW:
      if sq_ready then
        assert slot_state[sq_tail] = SLOT_EMPTY | slot_state[sq_tail] = SLOT_FETCHED
          "SQE written over an entry the drive has not fetched";
        sq[sq_tail].low := intake_tag;
        sq[sq_tail].cid := intake_cid;
        slot_state[sq_tail] := SLOT_LOW;
        intake_stage := INTAKE_SQE_HIGH;
      end;

    case INTAKE_SQE_HIGH:
      if sq_ready then
        sq[sq_tail].high := intake_tag;
        slot_state[sq_tail] := SLOT_WRITTEN;
        intake_stage := INTAKE_TAIL;
      end;

    case INTAKE_TAIL:
      slot_state[sq_tail] := SLOT_POSTED;
      slot_tag[sq_tail] := intake_tag;
      sq_tail := sq_next(sq_tail);
      unrung_tail := sq_tail;
      clear_intake();
    end;

    -- Freed IDs reach the bitmap together with the release write
    for c: Cid do
      if freed[c] then
        assert !free_cid[c] "CID freed twice";
        free_cid[c] := true;
      end;
    end;

    -- DRIVE
    switch action
    case DRIVE_FETCH:
      assert slot_state[drive_sq_head] = SLOT_POSTED "drive fetches an SQE that was not rung";
      assert sq[drive_sq_head].low = slot_tag[drive_sq_head] & sq[drive_sq_head].high = slot_tag[drive_sq_head]
        "fetched SQE differs from the one written";
      assert !drive_command[sq[drive_sq_head].cid].held "CID in use twice at the drive";
      drive_command[sq[drive_sq_head].cid].held := true;
      drive_command[sq[drive_sq_head].cid].tag := slot_tag[drive_sq_head];
      slot_state[drive_sq_head] := SLOT_FETCHED;
      undefine slot_tag[drive_sq_head];
      undefine sq[drive_sq_head];
      drive_sq_head := sq_next(drive_sq_head);

    case DRIVE_TAKE_TAIL:
      drive_sq_tail := unrung_tail;
      undefine unrung_tail;

    case DRIVE_TAKE_HEAD:
      drive_cq_head := unrung_head;
      undefine unrung_head;

    case DRIVE_POST_ONE, DRIVE_POST_TWO:
      drive_write.valid := true;
      drive_write.first := drive_cq_tail;
      drive_write.sqhd := drive_sq_head;
      if action = DRIVE_POST_ONE then
        drive_write.count := 1;
      else
        drive_write.count := 2;
      end;
      for i: 0..1 do
        if i < drive_write.count then
          drive_write.cids[i] := action_cids[i];
          drive_write.tags[i] := drive_command[action_cids[i]].tag;
          drive_command[action_cids[i]].held := false;
          undefine drive_command[action_cids[i]].tag;
        end;
      end;
    end;

    -- REGISTER WRITE
    -- Firmware disables a drive only after it has stopped, so the drive model stops here too
    if toggle then
      if enable then
        enable := false;
        flushing := true;
        undefine unrung_tail;
        undefine unrung_head;
        for c: Cid do
          drive_command[c].held := false;
          undefine drive_command[c].tag;
        end;
        clear_drive_write();
      else
        enable := true;
        drive_restart();
      end;
    end;
    if !enable then
      undefine unrung_tail;
      undefine unrung_head;
    end;

    clear_choices();
    phase := STEP_HOST;
  end;
end;


-- PROPERTIES

invariant "free bitmap and CID table agree"
  (forall c: Cid do free_cid[c] = !cid_table[c].busy end);

invariant "a list is held only by a command in flight"
  (forall l: ListId do
    list_busy[l] ->
      (list_elsewhere[l]
       | (intake_stage != INTAKE_EMPTY & !isundefined(intake_list) & intake_list = l)
       | (exists c: Cid do cid_table[c].busy & cid_table[c].has_list & cid_table[c].list = l end))
  end);

invariant "a command that gave up its list wait takes no list and no command ID"
  (intake_stage != INTAKE_EMPTY & intake_given_up ->
    (intake_stage = INTAKE_BUILD & intake_has_list & isundefined(intake_list) & !enable));

-- A CQE committed at the head is read again without waiting for another write
invariant "no new CQE is left at the head unread"
  (enable & scan_stage = SCAN_IDLE & !pending & !again) -> cq[cq_head].phase != cq_phase;

-- Every command can still complete from every state
liveness "all commands complete"
  (forall t: Tag do host[t] = HOST_IDLE end);
