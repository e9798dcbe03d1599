-- SIZES

const
  SQ_SIZE: 3;
  CQ_SIZE: 4;
  CID_COUNT: 2;
  LIST_COUNT: 2;
  TAG_COUNT: 2;
  SHARED_POOL: 0;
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
  IntakeStage: enum { IN_EMPTY, IN_BUILD, IN_ALLOC, IN_SQE_LOW, IN_SQE_HIGH, IN_TAIL };
  ScanStage: enum {
    SC_IDLE, SC_READ, SC_READ_WAIT, SC_COMPARE,
    SC_LOOKUP, SC_LOOKUP_WAIT, SC_CHECK, SC_RELEASE,
    SC_FLUSH_LOOKUP, SC_FLUSH_WAIT, SC_FLUSH_CHECK, SC_FLUSH_RELEASE, SC_FLUSH_CLEAR
  };
  SlotState: enum { SLOT_EMPTY, SLOT_LOW, SLOT_WRITTEN, SLOT_POSTED, SLOT_FETCHED };
  DriveAction: enum { DRV_NONE, DRV_FETCH, DRV_POST_ONE, DRV_POST_TWO, DRV_TAKE_TAIL, DRV_TAKE_HEAD };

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
  in_stage: IntakeStage;
  in_tag: Tag;
  in_has_list: boolean;
  in_list: ListId;
  in_cid: Cid;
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
  sc_stage: ScanStage;
  pending: boolean;
  again: boolean;
  cq_head: CqIndex;
  cq_phase: Bit;
  sq_head: SqIndex;
  sc_entry: CqEntry;
  sc_lookup: CidEntry;
  sc_slot: Cid;
  sc_row: CqRow;

  -- Doorbell unit
  unrung_tail: SqIndex;
  unrung_head: CqIndex;

  -- Drive
  drv_sq_tail: SqIndex;
  drv_sq_head: SqIndex;
  drv_cq_tail: CqIndex;
  drv_cq_head: CqIndex;
  drv_phase: Bit;
  drv_cmd: array[Cid] of DriveCommand;
  drv_write: CqWrite;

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
  return (drv_cq_tail + CQ_SIZE - drv_cq_head) % CQ_SIZE;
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
  action := DRV_NONE;
  undefine action_cids;
end;

procedure clear_intake();
begin
  in_stage := IN_EMPTY;
  undefine in_tag;
  undefine in_has_list;
  undefine in_list;
  undefine in_cid;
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
  undefine sc_entry;
  undefine sc_lookup;
  undefine sc_slot;
  undefine sc_row;
end;

procedure clear_drive_write();
begin
  drv_write.valid := false;
  undefine drv_write.first;
  undefine drv_write.count;
  undefine drv_write.cids;
  undefine drv_write.tags;
  undefine drv_write.sqhd;
end;

procedure drive_restart();
begin
  drv_sq_tail := 0;
  drv_sq_head := 0;
  drv_cq_tail := 0;
  drv_cq_head := 0;
  drv_phase := 1;
  for c: Cid do
    drv_cmd[c].held := false;
    undefine drv_cmd[c].tag;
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
  sc_stage := SC_IDLE;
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
    phase = STEP_HOST & host[t] = HOST_IDLE & in_stage = IN_EMPTY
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
  phase = STEP_DRIVE & enable & drv_sq_head != drv_sq_tail
  & (exists c: Cid do !drv_cmd[c].held end)
==>
begin
  action := DRV_FETCH;
  phase := STEP_CLOCK;
end;

rule "drive takes SQ tail doorbell"
  phase = STEP_DRIVE & enable & !isundefined(unrung_tail)
==>
begin
  action := DRV_TAKE_TAIL;
  phase := STEP_CLOCK;
end;

rule "drive takes CQ head doorbell"
  phase = STEP_DRIVE & enable & !isundefined(unrung_head)
==>
begin
  action := DRV_TAKE_HEAD;
  phase := STEP_CLOCK;
end;

ruleset c: Cid do
  rule "drive posts one CQE"
    phase = STEP_DRIVE & enable & !drv_write.valid & drv_cmd[c].held
    & cq_used() < CQ_SIZE - 1
  ==>
  begin
    action := DRV_POST_ONE;
    action_cids[0] := c;
    phase := STEP_CLOCK;
  end;
end;

-- Entries 2k and 2k+1 share one 256-bit row and can be posted in one beat
ruleset a: Cid; b: Cid do
  rule "drive posts two CQEs in one beat"
    phase = STEP_DRIVE & enable & !drv_write.valid & a != b
    & drv_cmd[a].held & drv_cmd[b].held
    & drv_cq_tail % 2 = 0 & cq_used() < CQ_SIZE - 2
  ==>
  begin
    action := DRV_POST_TWO;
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
                     | (!list_busy[LIST_COUNT - 1] & in_stage = IN_EMPTY & !offer)))
    & (sq_ready -> (action != DRV_FETCH & (in_stage = IN_SQE_LOW | in_stage = IN_SQE_HIGH)))
    & (verdict != 0 -> (in_stage = IN_BUILD & (!in_has_list | !isundefined(in_list))))
    & (toggle -> !flushing)
    & (cq_scanner_first -> (drv_write.valid & (sc_stage = SC_READ | sc_stage = SC_FLUSH_CLEAR)))
    & (cid_scanner_first -> (in_stage = IN_ALLOC
        & (sc_stage = SC_LOOKUP | sc_stage = SC_RELEASE
           | sc_stage = SC_FLUSH_LOOKUP | sc_stage = SC_FLUSH_RELEASE)))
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
    now_busy := in_stage != IN_EMPTY;
    now_sq_head := sq_head;
    for c: Cid do
      now_free[c] := free_cid[c];
      freed[c] := false;
    end;

    -- CQ PAIR ARBITRATION
    scan_reads := sc_stage = SC_READ;
    scan_clears := sc_stage = SC_FLUSH_CLEAR;
    drive_commits := drv_write.valid;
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
    alloc_wants := in_stage = IN_ALLOC & sq_next(sq_tail) != now_sq_head
      & (exists c: Cid do now_free[c] end);
    scan_wants_port := sc_stage = SC_LOOKUP | sc_stage = SC_RELEASE
      | sc_stage = SC_FLUSH_LOOKUP | sc_stage = SC_FLUSH_RELEASE;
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
          if i < drv_write.count then
            entry := (drv_write.first + i) % CQ_SIZE;
            cq[entry].phase := drv_phase;
            cq[entry].cid := drv_write.cids[i];
            cq[entry].sqhd := drv_write.sqhd;
            cq[entry].tag := drv_write.tags[i];
          end;
        end;
        drv_cq_tail := (drv_write.first + drv_write.count) % CQ_SIZE;
        if drv_write.first + drv_write.count >= CQ_SIZE then
          drv_phase := 1 - drv_phase;
        end;
      end;
      clear_drive_write();
    end;

    -- SCANNER
    switch sc_stage
    case SC_IDLE:
      if now_flushing & !now_busy then
        sc_slot := 0;
        sc_stage := SC_FLUSH_LOOKUP;
      elsif pending | again then
        sc_stage := SC_READ;
      end;

    case SC_READ:
      if read_grant then
        copy_cq_entry(cq_head, sc_entry);
        sc_stage := SC_READ_WAIT;
      end;

    case SC_READ_WAIT:
      sc_stage := SC_COMPARE;

    case SC_COMPARE:
      if sc_entry.phase = cq_phase then
        sc_stage := SC_LOOKUP;
      else
        again := false;
        clear_scan_data();
        sc_stage := SC_IDLE;
      end;

    case SC_LOOKUP:
      if scan_port_grant then
        copy_cid_entry(sc_entry.cid, sc_lookup);
        sc_stage := SC_LOOKUP_WAIT;
      end;

    case SC_LOOKUP_WAIT:
      sc_stage := SC_CHECK;

    case SC_CHECK:
      assert sc_lookup.busy "CQE names a free CID";
      assert sc_lookup.tag = sc_entry.tag "CID table entry belongs to another command";
      sc_stage := SC_RELEASE;

    case SC_RELEASE:
      if scan_port_grant then
        released := sc_entry.cid;
        assert cid_table[released].busy "released CID is already free";
        if cid_table[released].has_list then
          list_busy[cid_table[released].list] := false;
        end;
        clear_cid_entry(released);
        freed[released] := true;
        complete(sc_entry.tag);
        sq_head := sc_entry.sqhd;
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
        sc_stage := SC_IDLE;
      end;

    case SC_FLUSH_LOOKUP:
      if scan_port_grant then
        copy_cid_entry(sc_slot, sc_lookup);
        sc_stage := SC_FLUSH_WAIT;
      end;

    case SC_FLUSH_WAIT:
      sc_stage := SC_FLUSH_CHECK;

    case SC_FLUSH_CHECK:
      if sc_lookup.busy then
        sc_stage := SC_FLUSH_RELEASE;
      elsif sc_slot < CID_COUNT - 1 then
        sc_slot := sc_slot + 1;
        undefine sc_lookup;
        sc_stage := SC_FLUSH_LOOKUP;
      else
        undefine sc_lookup;
        sc_row := 0;
        sc_stage := SC_FLUSH_CLEAR;
      end;

    case SC_FLUSH_RELEASE:
      if scan_port_grant then
        if cid_table[sc_slot].has_list then
          list_busy[cid_table[sc_slot].list] := false;
        end;
        complete(cid_table[sc_slot].tag);
        clear_cid_entry(sc_slot);
        freed[sc_slot] := true;
        undefine sc_lookup;
        if sc_slot < CID_COUNT - 1 then
          sc_slot := sc_slot + 1;
          sc_stage := SC_FLUSH_LOOKUP;
        else
          sc_row := 0;
          sc_stage := SC_FLUSH_CLEAR;
        end;
      end;

    case SC_FLUSH_CLEAR:
      if clear_grant then
        for e: CqIndex do
          if e / 2 = sc_row then
            undefine cq[e];
            cq[e].phase := 0;
          end;
        end;
        if sc_row < CQ_ROWS - 1 then
          sc_row := sc_row + 1;
        else
          assert in_stage = IN_EMPTY "flush ends while a command is past its checks";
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
          sc_stage := SC_IDLE;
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
    switch in_stage
    case IN_EMPTY:
      if offer then
        host[offer_tag] := HOST_SENT;
        if !now_enable | now_flushing then
          complete(offer_tag);
        else
          in_tag := offer_tag;
          in_has_list := offer_list;
          if offer_list then
            in_stage := IN_BUILD;
          else
            in_stage := IN_ALLOC;
          end;
        end;
      end;

    case IN_BUILD:
      if in_has_list & isundefined(in_list) then
        for l := LIST_COUNT - 1 to 0 by -1 do
          if !list_busy[l] then
            in_list := l;
          end;
        end;
        if !isundefined(in_list) then
          list_busy[in_list] := true;
        end;
      elsif verdict = 1 then
        in_stage := IN_ALLOC;
      elsif verdict = 2 then
        if in_has_list then
          list_busy[in_list] := false;
        end;
        complete(in_tag);
        clear_intake();
      end;

    case IN_ALLOC:
      if alloc_grant then
        chosen := CID_COUNT - 1;
        for c := CID_COUNT - 1 to 0 by -1 do
          if now_free[c] then
            chosen := c;
          end;
        end;
        assert !cid_table[chosen].busy "CID allocated while its table entry is busy";
        free_cid[chosen] := false;
        cid_table[chosen].busy := true;
        cid_table[chosen].tag := in_tag;
        cid_table[chosen].has_list := in_has_list;
        if in_has_list then
          cid_table[chosen].list := in_list;
        end;
        in_cid := chosen;
        in_stage := IN_SQE_LOW;
      end;

    case IN_SQE_LOW:
      if sq_ready then
        assert slot_state[sq_tail] = SLOT_EMPTY | slot_state[sq_tail] = SLOT_FETCHED
          "SQE written over an entry the drive has not fetched";
        sq[sq_tail].low := in_tag;
        sq[sq_tail].cid := in_cid;
        slot_state[sq_tail] := SLOT_LOW;
        in_stage := IN_SQE_HIGH;
      end;

    case IN_SQE_HIGH:
      if sq_ready then
        sq[sq_tail].high := in_tag;
        slot_state[sq_tail] := SLOT_WRITTEN;
        in_stage := IN_TAIL;
      end;

    case IN_TAIL:
      slot_state[sq_tail] := SLOT_POSTED;
      slot_tag[sq_tail] := in_tag;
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
    case DRV_FETCH:
      assert slot_state[drv_sq_head] = SLOT_POSTED "drive fetches an SQE that was not rung";
      assert sq[drv_sq_head].low = slot_tag[drv_sq_head] & sq[drv_sq_head].high = slot_tag[drv_sq_head]
        "fetched SQE differs from the one written";
      assert !drv_cmd[sq[drv_sq_head].cid].held "CID in use twice at the drive";
      drv_cmd[sq[drv_sq_head].cid].held := true;
      drv_cmd[sq[drv_sq_head].cid].tag := slot_tag[drv_sq_head];
      slot_state[drv_sq_head] := SLOT_FETCHED;
      undefine slot_tag[drv_sq_head];
      undefine sq[drv_sq_head];
      drv_sq_head := sq_next(drv_sq_head);

    case DRV_TAKE_TAIL:
      drv_sq_tail := unrung_tail;
      undefine unrung_tail;

    case DRV_TAKE_HEAD:
      drv_cq_head := unrung_head;
      undefine unrung_head;

    case DRV_POST_ONE, DRV_POST_TWO:
      drv_write.valid := true;
      drv_write.first := drv_cq_tail;
      drv_write.sqhd := drv_sq_head;
      if action = DRV_POST_ONE then
        drv_write.count := 1;
      else
        drv_write.count := 2;
      end;
      for i: 0..1 do
        if i < drv_write.count then
          drv_write.cids[i] := action_cids[i];
          drv_write.tags[i] := drv_cmd[action_cids[i]].tag;
          drv_cmd[action_cids[i]].held := false;
          undefine drv_cmd[action_cids[i]].tag;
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
          drv_cmd[c].held := false;
          undefine drv_cmd[c].tag;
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
       | (in_stage != IN_EMPTY & !isundefined(in_list) & in_list = l)
       | (exists c: Cid do cid_table[c].busy & cid_table[c].has_list & cid_table[c].list = l end))
  end);

-- A CQE committed at the head is read again without waiting for another write
invariant "no new CQE is left at the head unread"
  (enable & sc_stage = SC_IDLE & !pending & !again) -> cq[cq_head].phase != cq_phase;

-- Every command can still complete from every state
liveness "all commands complete"
  (forall t: Tag do host[t] = HOST_IDLE end);
