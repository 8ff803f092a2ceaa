const
  LINKS: 2;
  BANKS: 3;                -- SRAM banks 0..BANKS-1
  SNAP: BANKS;             -- status snapshot bank
  CREDITS: 2;
  PENDING_MAX: 3;          -- credit edge counter saturates here
  IDS: 2;                  -- lines and snapshots the writer hands out
  RESTARTS: 1;
  LANE_RESETS: 0;          -- a restart takes the same lane reset path
  DP_RESETS: 0;            -- datapath reset is in vtx_links.m

type
  link_t: 0..LINKS-1;
  bank_t: 0..BANKS;
  id_t: 0..IDS-1;
  count_t: 0..CREDITS;
  pending_t: 0..PENDING_MAX;
  frame_t: 0..1;

  bstate_t: enum {B_FREE, B_WRITING, B_READY, B_ISSUED};
  lstate_t: enum {S_QUIET, S_UP, S_DOWN, S_RESET};
  lane_state_t: enum {L_IDLE, L_WAIT1, L_WAIT2, L_READ, L_ABORT, L_RESET};
  writer_state_t: enum {W_IDLE, W_WRITE};

  -- one clock's inputs apart from credits and lane progress, at most one a cycle
  rare_t: enum {R_NONE, R_TIMEOUT0, R_TIMEOUT1, R_RESET0, R_RESET1, R_RESTART0, R_RESTART1,
                R_END0, R_END1, R_QUIET0, R_QUIET1, R_DATAPATH};
  writer_event_t: enum {E_NONE, E_ALLOC, E_ALLOC_ANC, E_DONE, E_DROP};

  entry_rec: record
    bank: bank_t;
    last: boolean;
  end;

  bank_rec: record
    state: bstate_t;
    owner: link_t;         -- bank_owner_lane, valid while issued
    id: id_t;              -- ghost write order
    reissued: boolean;     -- ghost
  end;

  link_rec: record
    state: lstate_t;
    credits: count_t;
    pending: pending_t;
    count: count_t;
    list: array [0..CREDITS-1] of entry_rec;
    busy: boolean;
    current: bank_t;
    progress: boolean;
    abort_wait: boolean;
    ack_seen: boolean;
    reset_req: boolean;
    restart_seen: boolean;
    expired: boolean;
    abort_req: boolean;    -- output register
    desc_valid: boolean;   -- output register
  end;

  sched_rec: record
    bank: array [bank_t] of bank_rec;
    older: array [bank_t] of array [bank_t] of boolean;
    link: array [link_t] of link_rec;
    rr: link_t;
    issue_valid: boolean;  -- issue stage register
    issue_link: link_t;
    issue_bank: bank_t;
    issue_frame: frame_t;
    desc_bank: bank_t;     -- descriptor stage registers
    desc_frame: frame_t;
  end;

  lane_rec: record
    state: lane_state_t;
    bank: bank_t;
    abort_q: boolean;      -- abort_req input register
    sent: boolean;         -- output pulse register
    ack: boolean;          -- output pulse register
  end;

  wrapper_rec: record
    valid: boolean;
    lane: link_t;
  end;

var
  s: sched_rec;
  lane: array [link_t] of lane_rec;
  wrapper: array [bank_t] of wrapper_rec;
  owed: array [link_t] of count_t;       -- receiver buffers not yet credited
  part_lane: array [link_t] of boolean;  -- configuration pulse registers
  part_restart: array [link_t] of boolean;
  writer: writer_state_t;
  writer_bank: bank_t;
  next_id: 0..IDS;
  restarts_left: 0..RESTARTS;
  lane_resets_left: 0..LANE_RESETS;
  dp_resets_left: 0..DP_RESETS;

-- SCHEDULER HELPERS

procedure clear_entry(var e: entry_rec);
begin
  undefine e.bank;
  undefine e.last;
end;

procedure bank_free(var t: sched_rec; b: bank_t);
begin
  t.bank[b].state := B_FREE;
  undefine t.bank[b].owner;
  undefine t.bank[b].id;
  undefine t.bank[b].reissued;
  -- age bits of a free bank are never read, undefined so that the model checks it
  for j: bank_t do
    undefine t.older[b][j];
    undefine t.older[j][b];
  endfor;
end;

procedure bank_reissue(var t: sched_rec; b: bank_t);
begin
  assert t.bank[b].state = B_ISSUED "reissue of a bank that is not issued";
  t.bank[b].state := B_READY;
  undefine t.bank[b].owner;
  t.bank[b].reissued := true;
end;

-- a new ready line is younger than every line in the table
procedure age_insert(var t: sched_rec; b: bank_t);
begin
  for j: bank_t do
    if j != b & (t.bank[j].state = B_READY | t.bank[j].state = B_ISSUED) then
      t.older[j][b] := true;
      t.older[b][j] := false;
    endif;
  endfor;
end;

procedure link_clear(var l: link_rec);
begin
  l.credits := 0;
  l.pending := 0;
  l.count := 0;
  for i: 0..CREDITS-1 do
    clear_entry(l.list[i]);
  endfor;
  l.progress := false;
  l.expired := false;
end;

procedure sched_reset(var t: sched_rec);
begin
  for b: bank_t do
    bank_free(t, b);
  endfor;
  for n: link_t do
    t.link[n].state := S_QUIET;
    link_clear(t.link[n]);
    t.link[n].busy := false;
    undefine t.link[n].current;
    t.link[n].abort_wait := false;
    t.link[n].ack_seen := false;
    t.link[n].reset_req := false;
    t.link[n].restart_seen := false;
    t.link[n].abort_req := false;
    t.link[n].desc_valid := false;
  endfor;
  t.rr := 0;
  t.issue_valid := false;
  undefine t.issue_link;
  undefine t.issue_bank;
  undefine t.issue_frame;
  undefine t.desc_bank;
  undefine t.desc_frame;
end;

function lowest_free(): bank_t;
begin
  for b: 0..BANKS-1 do
    if s.bank[b].state = B_FREE then
      return b;
    endif;
  endfor;
  return SNAP;
end;

function is_oldest(b: bank_t): boolean;
begin
  if s.bank[b].state != B_READY then
    return false;
  endif;
  for j: bank_t do
    if j != b & s.bank[j].state = B_READY then
      if s.older[j][b] then
        return false;
      endif;
    endif;
  endfor;
  return true;
end;

-- SCHEDULER CYCLE

procedure sched_cycle(credit_edge: array [link_t] of boolean;
                      timeout_tick: array [link_t] of boolean;
                      quiet_done: array [link_t] of boolean;
                      wev: writer_event_t;
                      lanes: array [link_t] of lane_rec);
var
  t: sched_rec;
  event_credit: boolean;
  event_down: boolean;
  event_ack: boolean;
  event_issue: boolean;
  event_link: link_t;
  cause_reset: boolean;
  continue_link: boolean;
  oldest: bank_t;
  have_oldest: boolean;
  chosen: link_t;
  have_link: boolean;
  e: entry_rec;
  b: bank_t;
begin
  t := s;
  event_credit := false;
  event_down := false;
  event_ack := false;
  event_issue := false;
  undefine event_link;

  -- EVENT SELECTION, credit, down, abort acknowledge, issue
  for n: link_t do
    if !event_credit & s.link[n].state = S_UP & s.link[n].pending > 0 then
      event_credit := true;
      event_link := n;
    endif;
  endfor;
  if !event_credit then
    for n: link_t do
      if !event_down & (s.link[n].reset_req | (s.link[n].state = S_UP & s.link[n].expired)) then
        event_down := true;
        event_link := n;
      endif;
    endfor;
  endif;
  if !event_credit & !event_down then
    for n: link_t do
      if !event_ack & s.link[n].ack_seen then
        event_ack := true;
        event_link := n;
      endif;
    endfor;
  endif;

  -- ISSUE CANDIDATES
  continue_link := false;
  have_oldest := false;
  have_link := false;
  undefine oldest;
  undefine chosen;
  if !event_credit & !event_down & !event_ack then
    for n: link_t do
      if !continue_link & s.link[n].state = S_UP & s.link[n].progress &
         !s.link[n].busy & s.link[n].credits > 0 &
         !part_lane[n] & !s.link[n].reset_req then
        continue_link := true;
        chosen := n;
      endif;
    endfor;
    if !continue_link then
      for c: bank_t do
        if is_oldest(c) then
          assert !have_oldest "two oldest ready lines";
          have_oldest := true;
          oldest := c;
        endif;
      endfor;
      if have_oldest then
        -- round robin from rr
        for k: 0..LINKS-1 do
          if !have_link then
            if s.link[(s.rr + k) % LINKS].state = S_UP &
               !s.link[(s.rr + k) % LINKS].progress &
               !s.link[(s.rr + k) % LINKS].busy &
               s.link[(s.rr + k) % LINKS].credits > 0 &
               !part_lane[(s.rr + k) % LINKS] & !s.link[(s.rr + k) % LINKS].reset_req then
              have_link := true;
              chosen := (s.rr + k) % LINKS;
            endif;
          endif;
        endfor;
      endif;
    endif;
    event_issue := continue_link | have_link;
  endif;

  -- PER LINK REGISTERS
  for n: link_t do
    -- credit edges wait while the link is up
    if s.link[n].state = S_UP then
      if credit_edge[n] & !(event_credit & event_link = n) then
        if s.link[n].pending < PENDING_MAX then
          t.link[n].pending := s.link[n].pending + 1;
        endif;
      elsif !credit_edge[n] & event_credit & event_link = n then
        t.link[n].pending := s.link[n].pending - 1;
      endif;
    else
      t.link[n].pending := 0;
    endif;

    -- timer, restarted by a credit taken and idle with an empty list
    t.link[n].expired := s.link[n].state = S_UP & s.link[n].count > 0 &
                         !(event_credit & event_link = n) &
                         (s.link[n].expired | timeout_tick[n]);

    if lanes[n].sent then
      assert s.link[n].busy "sent from an idle lane";
      t.link[n].busy := false;
    endif;

    t.link[n].ack_seen := s.link[n].abort_wait & (s.link[n].ack_seen | lanes[n].ack);

    if part_lane[n] & s.link[n].state != S_RESET then
      t.link[n].reset_req := true;
    endif;
    if part_lane[n] & part_restart[n] then
      t.link[n].restart_seen := true;
    endif;

    -- end of the reset pulse
    if s.link[n].state = S_RESET & !part_lane[n] & !s.link[n].reset_req then
      if s.link[n].restart_seen then
        t.link[n].state := S_QUIET;
      else
        t.link[n].state := S_DOWN;
      endif;
      t.link[n].restart_seen := false;
    endif;

    -- quiet for one full timeout
    if s.link[n].state = S_QUIET & quiet_done[n] then
      t.link[n].state := S_UP;
      t.link[n].credits := CREDITS;
    endif;
  endfor;

  -- TABLE EVENT
  if event_credit then
    if s.link[event_link].count > 0 then
      e := s.link[event_link].list[0];
      if e.last then
        bank_free(t, e.bank);
      endif;
      for i: 0..CREDITS-2 do
        t.link[event_link].list[i] := s.link[event_link].list[i + 1];
      endfor;
      clear_entry(t.link[event_link].list[CREDITS-1]);
      t.link[event_link].count := s.link[event_link].count - 1;
      t.link[event_link].credits := s.link[event_link].credits + 1;
    else
      -- counted and dropped; a correct receiver never causes it
      error "credit with an empty list";
    endif;
  endif;

  if event_down then
    cause_reset := s.link[event_link].reset_req;
    for c: bank_t do
      if s.bank[c].state = B_ISSUED & s.bank[c].owner = event_link then
        if cause_reset | !(s.link[event_link].busy & s.link[event_link].current = c) then
          bank_reissue(t, c);
        endif;
      endif;
    endfor;
    link_clear(t.link[event_link]);
    if cause_reset then
      t.link[event_link].state := S_RESET;
      t.link[event_link].reset_req := false;
      t.link[event_link].busy := false;
      undefine t.link[event_link].current;
      t.link[event_link].abort_wait := false;
      t.link[event_link].ack_seen := false;
    else
      t.link[event_link].state := S_DOWN;
      t.link[event_link].abort_wait := s.link[event_link].busy;
      if !s.link[event_link].busy then
        undefine t.link[event_link].current;
      endif;
    endif;
  endif;

  if event_ack then
    b := s.link[event_link].current;
    bank_reissue(t, b);
    t.link[event_link].abort_wait := false;
    t.link[event_link].ack_seen := false;
    t.link[event_link].busy := false;
    undefine t.link[event_link].current;
  endif;

  if event_issue then
    if continue_link then
      b := s.link[chosen].current;
      t.issue_frame := 1;
      t.link[chosen].progress := false;
    else
      b := oldest;
      -- ghost check of write order and reissue first
      for c: bank_t do
        if c != b & s.bank[c].state = B_READY then
          assert s.bank[b].id < s.bank[c].id "line issued out of write order";
        endif;
      endfor;
      t.bank[b].state := B_ISSUED;
      t.bank[b].owner := chosen;
      t.issue_frame := 0;
      t.link[chosen].progress := (b != SNAP);
      t.rr := (chosen + 1) % LINKS;
    endif;
    t.link[chosen].credits := s.link[chosen].credits - 1;
    t.link[chosen].list[s.link[chosen].count].bank := b;
    t.link[chosen].list[s.link[chosen].count].last := continue_link | b = SNAP;
    t.link[chosen].count := s.link[chosen].count + 1;
    t.link[chosen].busy := true;
    t.link[chosen].current := b;
    t.issue_valid := true;
    t.issue_link := chosen;
    t.issue_bank := b;
  else
    t.issue_valid := false;
    undefine t.issue_link;
    undefine t.issue_bank;
    undefine t.issue_frame;
  endif;

  -- DESCRIPTOR STAGE
  -- a lane in reset or about to be never gets the descriptor
  for n: link_t do
    t.link[n].desc_valid := s.issue_valid & s.issue_link = n &
                            !(event_down & event_link = n) &
                            !part_lane[n] & !s.link[n].reset_req;
  endfor;
  if s.issue_valid & !(event_down & event_link = s.issue_link) &
     !part_lane[s.issue_link] & !s.link[s.issue_link].reset_req then
    t.desc_bank := s.issue_bank;
    t.desc_frame := s.issue_frame;
  else
    undefine t.desc_bank;
    undefine t.desc_frame;
  endif;

  -- abort_req rises only after the lane has seen its last descriptor
  for n: link_t do
    t.link[n].abort_req := t.link[n].abort_wait & !t.link[n].ack_seen &
                           !lanes[n].ack & !t.link[n].desc_valid;
  endfor;

  -- WRITER
  if wev = E_ALLOC | wev = E_ALLOC_ANC then
    b := lowest_free();
    assert b != SNAP & s.bank[b].state = B_FREE "writer took a bank that is not free";
    t.bank[b].state := B_WRITING;
  endif;
  if wev = E_ALLOC_ANC then
    if s.bank[SNAP].state = B_FREE then
      t.bank[SNAP].state := B_WRITING;
    endif;
  endif;
  if wev = E_DONE then
    assert s.bank[writer_bank].state = B_WRITING "wr_done for a bank not being written";
    -- a held snapshot becomes ready just ahead of the first line after it
    if s.bank[SNAP].state = B_WRITING & next_id + 1 < IDS then
      t.bank[SNAP].state := B_READY;
      t.bank[SNAP].id := next_id;
      t.bank[SNAP].reissued := false;
      age_insert(t, SNAP);
      t.bank[writer_bank].id := next_id + 1;
      next_id := next_id + 2;
    else
      t.bank[writer_bank].id := next_id;
      next_id := next_id + 1;
    endif;
    t.bank[writer_bank].state := B_READY;
    t.bank[writer_bank].reissued := false;
    age_insert(t, writer_bank);
  endif;
  if wev = E_DROP then
    assert s.bank[writer_bank].state = B_WRITING "wr_drop for a bank not being written";
    bank_free(t, writer_bank);
  endif;

  s := t;
end;

-- ENVIRONMENT CYCLE

procedure lane_cycle(n: link_t; advance: boolean);
var
  l: lane_rec;
begin
  l := lane[n];
  l.sent := false;
  l.ack := false;

  if lane[n].state = L_READ then
    -- the bank samples this cycle's read through its owner register
    assert wrapper[lane[n].bank].valid & wrapper[lane[n].bank].lane = n "lane reads a bank it does not own";
  endif;
  if part_lane[n] then
    -- an interrupted frame leaves an EOFa that holds a receiver buffer
    if lane[n].state = L_WAIT1 | lane[n].state = L_WAIT2 | lane[n].state = L_READ then
      assert owed[n] < CREDITS "receiver buffer overflow";
      owed[n] := owed[n] + 1;
    endif;
    l.state := L_RESET;
    undefine l.bank;
    l.abort_q := false;
  else
    if lane[n].state = L_RESET then
      l.state := L_IDLE;
    endif;
    switch lane[n].state
    case L_IDLE:
      if s.link[n].desc_valid then
        assert !lane[n].abort_q "abort_req with a new descriptor";
        l.state := L_WAIT1;
        l.bank := s.desc_bank;
      elsif lane[n].abort_q then
        -- an idle lane acknowledges every cycle it sees abort_req
        l.ack := true;
      endif;
    case L_WAIT1, L_WAIT2:
      assert !s.link[n].desc_valid "descriptor to a busy lane";
      if lane[n].abort_q then
        l.state := L_ABORT;
      elsif lane[n].state = L_WAIT1 then
        l.state := L_WAIT2;
      else
        l.state := L_READ;
      endif;
    case L_READ:
      assert !s.link[n].desc_valid "descriptor to a busy lane";
      if lane[n].abort_q then
        l.state := L_ABORT;
      elsif advance then
        l.state := L_IDLE;
        undefine l.bank;
        l.sent := true;
        assert owed[n] < CREDITS "receiver buffer overflow";
        owed[n] := owed[n] + 1;
      endif;
    case L_ABORT:
      assert !s.link[n].desc_valid "descriptor to a busy lane";
      if advance then
        l.state := L_IDLE;
        undefine l.bank;
        l.ack := true;
        assert owed[n] < CREDITS "receiver buffer overflow";
        owed[n] := owed[n] + 1;
      endif;
    case L_RESET:
      -- leaving reset, takes nothing this cycle
    endswitch;
    l.abort_q := s.link[n].abort_req;
  endif;
  lane[n] := l;
end;

procedure datapath_reset();
begin
  for n: link_t do
    if lane[n].state = L_WAIT1 | lane[n].state = L_WAIT2 | lane[n].state = L_READ then
      assert owed[n] < CREDITS "receiver buffer overflow";
      owed[n] := owed[n] + 1;
    endif;
    lane[n].state := L_IDLE;
    undefine lane[n].bank;
    lane[n].abort_q := false;
    lane[n].sent := false;
    lane[n].ack := false;
    part_lane[n] := false;
    part_restart[n] := false;
  endfor;
  for b: bank_t do
    wrapper[b].valid := false;
    undefine wrapper[b].lane;
  endfor;
  sched_reset(s);
  writer := W_IDLE;
  undefine writer_bank;
end;

startstate
begin
  sched_reset(s);
  for n: link_t do
    lane[n].state := L_IDLE;
    undefine lane[n].bank;
    lane[n].abort_q := false;
    lane[n].sent := false;
    lane[n].ack := false;
    owed[n] := 0;
    part_lane[n] := false;
    part_restart[n] := false;
  endfor;
  for b: bank_t do
    wrapper[b].valid := false;
    undefine wrapper[b].lane;
  endfor;
  writer := W_IDLE;
  undefine writer_bank;
  next_id := 0;
  restarts_left := RESTARTS;
  lane_resets_left := LANE_RESETS;
  dp_resets_left := DP_RESETS;
end;

function rare_link(r: rare_t): link_t;
begin
  switch r
  case R_TIMEOUT1, R_RESET1, R_RESTART1, R_END1, R_QUIET1:
    return 1;
  else
    return 0;
  endswitch;
end;

-- one clk_core edge with every combination of inputs the environment allows
ruleset credit0: boolean; credit1: boolean; advance: 0..LINKS;
        wev: writer_event_t; rare: rare_t do
  rule "clk_core edge"
    (credit0 -> owed[0] > 0) & (credit1 -> owed[1] > 0) &
    (advance < LINKS -> (lane[advance].state = L_READ | lane[advance].state = L_ABORT)) &
    ((wev = E_ALLOC | wev = E_ALLOC_ANC) -> (writer = W_IDLE & lowest_free() != SNAP & next_id < IDS)) &
    ((wev = E_DONE | wev = E_DROP) -> writer = W_WRITE) &
    ((rare = R_TIMEOUT0 | rare = R_TIMEOUT1) ->
       (s.link[rare_link(rare)].state = S_UP & s.link[rare_link(rare)].count > 0 &
        !s.link[rare_link(rare)].expired)) &
    ((rare = R_RESET0 | rare = R_RESET1) -> (lane_resets_left > 0 & !part_lane[rare_link(rare)])) &
    ((rare = R_RESTART0 | rare = R_RESTART1) -> (restarts_left > 0 & !part_lane[rare_link(rare)])) &
    ((rare = R_END0 | rare = R_END1) -> part_lane[rare_link(rare)]) &
    ((rare = R_QUIET0 | rare = R_QUIET1) ->
       (s.link[rare_link(rare)].state = S_QUIET & !part_lane[rare_link(rare)])) &
    (rare = R_DATAPATH -> dp_resets_left > 0)
  ==>
  var
    credit_edge: array [link_t] of boolean;
    timeout_tick: array [link_t] of boolean;
    quiet_done: array [link_t] of boolean;
    owner_valid: array [bank_t] of boolean;
    owner_lane: array [bank_t] of link_t;
    writer_next: writer_state_t;
    writer_bank_next: bank_t;
    lanes: array [link_t] of lane_rec;
  begin
    if rare = R_DATAPATH then
      dp_resets_left := dp_resets_left - 1;
      datapath_reset();
    else
      credit_edge[0] := credit0;
      credit_edge[1] := credit1;
      for n: link_t do
        timeout_tick[n] := false;
        quiet_done[n] := false;
        if credit_edge[n] then
          owed[n] := owed[n] - 1;
        endif;
      endfor;
      if rare = R_TIMEOUT0 | rare = R_TIMEOUT1 then
        timeout_tick[rare_link(rare)] := true;
      endif;
      if rare = R_QUIET0 | rare = R_QUIET1 then
        -- LR made the receiver drop its frames and owed credits
        quiet_done[rare_link(rare)] := true;
        owed[rare_link(rare)] := 0;
      endif;

      -- bank owner registers copy the scheduler's with one cycle delay
      for b: bank_t do
        owner_valid[b] := s.bank[b].state = B_ISSUED;
        if owner_valid[b] then
          owner_lane[b] := s.bank[b].owner;
        else
          undefine owner_lane[b];
        endif;
      endfor;

      -- writer bank must not be owned by a lane while it writes
      if writer = W_WRITE then
        assert !wrapper[writer_bank].valid "writer and lane share a bank";
      endif;
      writer_next := writer;
      if writer = W_WRITE then
        writer_bank_next := writer_bank;
      else
        undefine writer_bank_next;
      endif;
      if wev = E_ALLOC | wev = E_ALLOC_ANC then
        writer_next := W_WRITE;
        writer_bank_next := lowest_free();
      elsif wev = E_DONE | wev = E_DROP then
        writer_next := W_IDLE;
        undefine writer_bank_next;
      endif;

      lanes := lane;
      -- at most one lane ends a frame or an abort in a cycle
      for n: link_t do
        lane_cycle(n, advance = n);
      endfor;
      -- lanes above saw this cycle's scheduler outputs, now the scheduler moves
      sched_cycle(credit_edge, timeout_tick, quiet_done, wev, lanes);
      writer := writer_next;
      if writer_next = W_WRITE then
        writer_bank := writer_bank_next;
      else
        undefine writer_bank;
      endif;

      for b: bank_t do
        wrapper[b].valid := owner_valid[b];
        if owner_valid[b] then
          wrapper[b].lane := owner_lane[b];
        else
          undefine wrapper[b].lane;
        endif;
      endfor;

      -- configuration pulses
      switch rare
      case R_RESET0, R_RESET1:
        lane_resets_left := lane_resets_left - 1;
        part_lane[rare_link(rare)] := true;
        part_restart[rare_link(rare)] := false;
      case R_RESTART0, R_RESTART1:
        restarts_left := restarts_left - 1;
        part_lane[rare_link(rare)] := true;
        part_restart[rare_link(rare)] := true;
      case R_END0, R_END1:
        part_lane[rare_link(rare)] := false;
        part_restart[rare_link(rare)] := false;
      endswitch;
    endif;
  end;
endruleset;

-- PROPERTIES

invariant "credits and list fill the window"
  forall n: link_t do
    s.link[n].state = S_UP -> s.link[n].credits + s.link[n].count = CREDITS
  end;

invariant "pending credits never saturate while up"
  forall n: link_t do
    s.link[n].state = S_UP -> s.link[n].pending < PENDING_MAX
  end;

invariant "every listed frame holds its bank"
  forall n: link_t do
    forall i: 0..CREDITS-1 do
      i < s.link[n].count ->
        (s.bank[s.link[n].list[i].bank].state = B_ISSUED & s.bank[s.link[n].list[i].bank].owner = n)
    end
  end;

invariant "one descriptor at a time"
  forall n: link_t do
    forall m: link_t do
      (n != m & s.link[n].desc_valid) -> !s.link[m].desc_valid
    end
  end;

invariant "abort_req never with desc_valid"
  forall n: link_t do
    !(s.link[n].abort_req & s.link[n].desc_valid)
  end;

invariant "reissued lines go ahead of new lines"
  forall b: bank_t do
    forall c: bank_t do
      (s.bank[b].state = B_READY & s.bank[c].state = B_READY &
       s.bank[b].reissued & !s.bank[c].reissued) -> s.bank[b].id < s.bank[c].id
    end
  end;

invariant "age matrix agrees with write order"
  forall b: bank_t do
    forall c: bank_t do
      (b != c & (s.bank[b].state = B_READY | s.bank[b].state = B_ISSUED) &
       (s.bank[c].state = B_READY | s.bank[c].state = B_ISSUED)) ->
        (s.older[b][c] = (s.bank[b].id < s.bank[c].id))
    end
  end;

-- Deadlock freedom as invariants: every bank and every wait has a way out.
invariant "an issued bank is in a list or with its lane"
  forall b: bank_t do
    s.bank[b].state = B_ISSUED ->
      ((s.link[s.bank[b].owner].busy | s.link[s.bank[b].owner].progress |
        s.link[s.bank[b].owner].abort_wait) & s.link[s.bank[b].owner].current = b) |
      exists i: 0..CREDITS-1 do
        i < s.link[s.bank[b].owner].count & s.link[s.bank[b].owner].list[i].bank = b
      end
  end;

invariant "a busy link has its frame on the way to the lane or in it"
  forall n: link_t do
    (s.link[n].busy & !part_lane[n] & !s.link[n].reset_req & lane[n].state != L_RESET) ->
      ((s.issue_valid & s.issue_link = n) | s.link[n].desc_valid | lane[n].sent |
       lane[n].state != L_IDLE | s.link[n].abort_wait)
  end;

invariant "an abort is acknowledged or the lane is reset"
  forall n: link_t do
    s.link[n].abort_wait ->
      (s.link[n].abort_req | lane[n].abort_q | lane[n].ack | s.link[n].ack_seen |
       s.link[n].desc_valid | lane[n].state != L_IDLE | part_lane[n] | s.link[n].reset_req)
  end;

invariant "a lane reset is taken before it ends"
  forall n: link_t do
    (s.link[n].state = S_RESET | s.link[n].reset_req) ->
      !s.link[n].busy | s.link[n].reset_req
  end;
