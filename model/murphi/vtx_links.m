const
  LINKS: 2;
  BANKS: 3;                -- SRAM banks 0..BANKS-1
  SNAP: BANKS;             -- status snapshot bank
  CREDITS: 2;
  IDS: 2;                  -- lines and snapshots the writer hands out
  WIRE: 4;                 -- items on one link between lane and receiver
  RESTARTS: 1;
  LANE_RESETS: 1;
  DP_RESETS: 1;
  ANC_REQS: 1;
  ABORT_GUARD: true;       -- a lane sees desc_valid before abort_req

type
  link_t: scalarset(LINKS);
  bank_t: 0..BANKS;
  id_t: 0..IDS-1;
  data_t: 0..IDS;          -- IDS marks a bank being written
  count_t: 0..CREDITS;
  frame_t: 0..1;

  bstate_t: enum {B_FREE, B_WRITING, B_READY, B_ISSUED};
  lstate_t: enum {S_QUIET, S_UP, S_DOWN, S_RESET};
  lane_state_t: enum {L_IDLE, L_READ, L_RESET};
  item_kind_t: enum {I_FRAME, I_ABORTED, I_LR};

  bank_rec: record
    state: bstate_t;
    owner: link_t;         -- lane holding the bank while issued
    id: id_t;              -- order key, given when the line is ready
    data: data_t;          -- what the writer left in the bank
  end;

  entry_rec: record
    bank: bank_t;
    last: boolean;
  end;

  link_rec: record
    state: lstate_t;
    credits: count_t;
    count: count_t;
    list: array [0..CREDITS-1] of entry_rec;
    busy: boolean;         -- lane holds a descriptor
    current: bank_t;       -- bank of the lane's frame or of the line in progress
    progress: boolean;     -- frame 0 issued, frame 1 not yet
    abort_wait: boolean;
    restart: boolean;
  end;

  desc_rec: record
    valid: boolean;
    bank: bank_t;
    frame: frame_t;
    id: id_t;
  end;

  lane_rec: record
    state: lane_state_t;
    bank: bank_t;
    frame: frame_t;
    id: id_t;
    cut: boolean;          -- reset hit a frame being read
  end;

  item_rec: record
    kind: item_kind_t;
    id: id_t;
    frame: frame_t;
    single: boolean;
  end;

  wire_rec: record
    count: 0..WIRE;
    items: array [0..WIRE-1] of item_rec;
  end;

  receiver_rec: record
    owed: count_t;         -- buffers held, credits not yet returned
    expect: boolean;       -- frame 1 of `line` must come next
    line: id_t;
    lr_seen: boolean;      -- LR reached the receiver since the link went quiet
  end;

var
  bank: array [bank_t] of bank_rec;
  link: array [link_t] of link_rec;
  desc: array [link_t] of desc_rec;
  abort_req: array [link_t] of boolean;
  sent_msg: array [link_t] of boolean;
  ack_msg: array [link_t] of boolean;
  lane: array [link_t] of lane_rec;
  wire: array [link_t] of wire_rec;
  receiver: array [link_t] of receiver_rec;
  part_lane: array [link_t] of boolean;
  next_id: 0..IDS;
  received: array [id_t] of array [frame_t] of boolean;
  restarts_left: 0..RESTARTS;
  lane_resets_left: 0..LANE_RESETS;
  dp_resets_left: 0..DP_RESETS;
  anc_left: 0..ANC_REQS;

-- HELPERS

procedure clear_entry(var e: entry_rec);
begin
  undefine e.bank;
  undefine e.last;
end;

procedure push_item(n: link_t; kind: item_kind_t; id: id_t; frame: frame_t; single: boolean);
begin
  assert wire[n].count < WIRE "wire overflow";
  wire[n].items[wire[n].count].kind := kind;
  if kind = I_FRAME then
    wire[n].items[wire[n].count].id := id;
    wire[n].items[wire[n].count].frame := frame;
    wire[n].items[wire[n].count].single := single;
  else
    undefine wire[n].items[wire[n].count].id;
    undefine wire[n].items[wire[n].count].frame;
    undefine wire[n].items[wire[n].count].single;
  endif;
  wire[n].count := wire[n].count + 1;
end;

procedure pop_item(n: link_t);
begin
  for i: 0..WIRE-2 do
    if i + 1 < wire[n].count then
      wire[n].items[i] := wire[n].items[i + 1];
    endif;
  endfor;
  wire[n].count := wire[n].count - 1;
  undefine wire[n].items[wire[n].count];
end;

procedure push_aborted(n: link_t);
begin
  wire[n].items[wire[n].count].kind := I_ABORTED;
  undefine wire[n].items[wire[n].count].id;
  undefine wire[n].items[wire[n].count].frame;
  undefine wire[n].items[wire[n].count].single;
  wire[n].count := wire[n].count + 1;
end;

procedure clear_lane_desc(n: link_t);
begin
  desc[n].valid := false;
  undefine desc[n].bank;
  undefine desc[n].frame;
  undefine desc[n].id;
end;

-- the link side of a lane in reset ends the frame on the wire with EOFa
procedure lane_cut(n: link_t);
begin
  if lane[n].cut then
    push_aborted(n);
  endif;
  lane[n].cut := false;
end;

procedure lane_into_reset(n: link_t);
begin
  lane[n].cut := (lane[n].state = L_READ);
  lane[n].state := L_RESET;
  undefine lane[n].bank;
  undefine lane[n].frame;
  undefine lane[n].id;
  clear_lane_desc(n);
  abort_req[n] := false;
end;

procedure link_idle(n: link_t; s: lstate_t);
begin
  link[n].state := s;
  link[n].credits := 0;
  link[n].count := 0;
  for i: 0..CREDITS-1 do
    clear_entry(link[n].list[i]);
  endfor;
  link[n].busy := false;
  undefine link[n].current;
  link[n].progress := false;
  link[n].abort_wait := false;
end;

procedure make_ready(b: bank_t);
begin
  bank[b].state := B_READY;
  undefine bank[b].owner;
end;

procedure make_free(b: bank_t);
begin
  bank[b].state := B_FREE;
  undefine bank[b].owner;
  undefine bank[b].id;
  undefine bank[b].data;
end;

-- link goes quiet: the lane sends LR until the receiver has reconciled
procedure go_quiet(n: link_t);
begin
  link_idle(n, S_QUIET);
  link[n].restart := false;
  push_item(n, I_LR, 0, 0, false);
  receiver[n].lr_seen := false;
end;

function oldest_ready(b: bank_t): boolean;
begin
  if bank[b].state != B_READY then
    return false;
  endif;
  for c: bank_t do
    if c != b & bank[c].state = B_READY & bank[c].id < bank[b].id then
      return false;
    endif;
  endfor;
  return true;
end;

function lowest_free(b: bank_t): boolean;
begin
  if b = SNAP | bank[b].state != B_FREE then
    return false;
  endif;
  for c: 0..BANKS-1 do
    if c < b & bank[c].state = B_FREE then
      return false;
    endif;
  endfor;
  return true;
end;

procedure reset_chip();
begin
  for b: bank_t do
    make_free(b);
  endfor;
  for n: link_t do
    clear_lane_desc(n);
    abort_req[n] := false;
    sent_msg[n] := false;
    ack_msg[n] := false;
    part_lane[n] := false;
    lane[n].state := L_IDLE;
    undefine lane[n].bank;
    undefine lane[n].frame;
    undefine lane[n].id;
    lane[n].cut := false;
    go_quiet(n);
  endfor;
end;

-- START

startstate
begin
  for n: link_t do
    wire[n].count := 0;
    for i: 0..WIRE-1 do
      undefine wire[n].items[i];
    endfor;
    receiver[n].owed := 0;
    receiver[n].expect := false;
    undefine receiver[n].line;
    receiver[n].lr_seen := false;
  endfor;
  reset_chip();
  next_id := 0;
  for i: id_t do
    for f: frame_t do
      received[i][f] := false;
    endfor;
  endfor;
  restarts_left := RESTARTS;
  lane_resets_left := LANE_RESETS;
  dp_resets_left := DP_RESETS;
  anc_left := ANC_REQS;
end;

-- WRITER

-- taking a bank and finishing its line are one step here
ruleset b: bank_t do
  rule "writer writes a line"
    lowest_free(b) & next_id < IDS
  ==>
  begin
    -- a held snapshot becomes ready with the first line after it
    if bank[SNAP].state = B_WRITING & next_id + 1 < IDS then
      bank[SNAP].state := B_READY;
      bank[SNAP].id := next_id;
      bank[SNAP].data := next_id;
      next_id := next_id + 1;
    endif;
    bank[b].state := B_READY;
    bank[b].id := next_id;
    bank[b].data := next_id;
    next_id := next_id + 1;
  end;
endruleset;

rule "writer asks for the ancillary frame"
  anc_left > 0
==>
begin
  anc_left := anc_left - 1;
  if bank[SNAP].state = B_FREE then
    bank[SNAP].state := B_WRITING;
    bank[SNAP].data := IDS;
  endif;
end;

-- SCHEDULER

ruleset n: link_t; b: bank_t do
  rule "issue a new line"
    link[n].state = S_UP & !link[n].busy & !link[n].progress &
    link[n].credits > 0 & oldest_ready(b)
  ==>
  begin
    assert !desc[n].valid "descriptor to a busy lane";
    bank[b].state := B_ISSUED;
    bank[b].owner := n;
    link[n].credits := link[n].credits - 1;
    link[n].list[link[n].count].bank := b;
    link[n].list[link[n].count].last := (b = SNAP);
    link[n].count := link[n].count + 1;
    link[n].busy := true;
    link[n].current := b;
    link[n].progress := (b != SNAP);
    desc[n].valid := true;
    desc[n].bank := b;
    desc[n].frame := 0;
    desc[n].id := bank[b].id;
  end;
endruleset;

ruleset n: link_t do
  rule "issue frame 1 of the line in progress"
    link[n].state = S_UP & !link[n].busy & link[n].progress & link[n].credits > 0
  ==>
  begin
    assert bank[link[n].current].state = B_ISSUED & bank[link[n].current].owner = n "line in progress lost its bank";
    link[n].credits := link[n].credits - 1;
    link[n].list[link[n].count].bank := link[n].current;
    link[n].list[link[n].count].last := true;
    link[n].count := link[n].count + 1;
    link[n].busy := true;
    link[n].progress := false;
    desc[n].valid := true;
    desc[n].bank := link[n].current;
    desc[n].frame := 1;
    desc[n].id := bank[link[n].current].id;
  end;

  rule "scheduler takes sent"
    sent_msg[n]
  ==>
  begin
    sent_msg[n] := false;
    assert link[n].busy "sent from an idle lane";
    link[n].busy := false;
    if !link[n].abort_wait & !link[n].progress then
      undefine link[n].current;
    endif;
  end;

  rule "timeout"
    link[n].state = S_UP & link[n].count > 0
  ==>
  begin
    for b: bank_t do
      if bank[b].state = B_ISSUED & bank[b].owner = n &
         !(link[n].busy & link[n].current = b) then
        make_ready(b);
      endif;
    endfor;
    if link[n].busy then
      link[n].state := S_DOWN;
      link[n].credits := 0;
      link[n].count := 0;
      for i: 0..CREDITS-1 do
        clear_entry(link[n].list[i]);
      endfor;
      link[n].progress := false;
      link[n].abort_wait := true;
      abort_req[n] := true;
    else
      link_idle(n, S_DOWN);
    endif;
  end;

  -- sent and abort_ack come from one lane in that order
  rule "scheduler takes abort_ack"
    ack_msg[n] & !sent_msg[n]
  ==>
  begin
    ack_msg[n] := false;
    assert link[n].abort_wait "abort_ack not asked for";
    make_ready(link[n].current);
    link[n].abort_wait := false;
    link[n].busy := false;
    undefine link[n].current;
  end;

  rule "scheduler takes a lane reset"
    part_lane[n] & link[n].state != S_RESET
  ==>
  begin
    for b: bank_t do
      if bank[b].state = B_ISSUED & bank[b].owner = n then
        make_ready(b);
      endif;
    endfor;
    link_idle(n, S_RESET);
    lane_cut(n);
    clear_lane_desc(n);
    abort_req[n] := false;
    sent_msg[n] := false;
    ack_msg[n] := false;
  end;

  rule "link quiet for one full timeout"
    link[n].state = S_QUIET & receiver[n].lr_seen
  ==>
  begin
    link[n].state := S_UP;
    link[n].credits := CREDITS;
  end;
endruleset;

-- LANES

ruleset n: link_t do
  rule "lane takes a descriptor"
    desc[n].valid & lane[n].state = L_IDLE
  ==>
  begin
    assert bank[desc[n].bank].state = B_ISSUED & bank[desc[n].bank].owner = n "lane reads a bank it does not own";
    assert bank[desc[n].bank].data = desc[n].id "line read is not the line written";
    lane[n].state := L_READ;
    lane[n].bank := desc[n].bank;
    lane[n].frame := desc[n].frame;
    lane[n].id := desc[n].id;
    clear_lane_desc(n);
  end;

  rule "lane writes the CRC word"
    lane[n].state = L_READ & !sent_msg[n]
  ==>
  begin
    assert bank[lane[n].bank].state = B_ISSUED & bank[lane[n].bank].owner = n "lane reads a bank it does not own";
    assert bank[lane[n].bank].data = lane[n].id "line read is not the line written";
    push_item(n, I_FRAME, lane[n].id, lane[n].frame, lane[n].bank = SNAP);
    lane[n].state := L_IDLE;
    undefine lane[n].bank;
    undefine lane[n].frame;
    undefine lane[n].id;
    sent_msg[n] := true;
  end;

  rule "lane takes abort_req"
    abort_req[n] & lane[n].state != L_RESET & !ack_msg[n] &
    (!ABORT_GUARD | !desc[n].valid)
  ==>
  begin
    if lane[n].state = L_READ then
      push_aborted(n);
      lane[n].state := L_IDLE;
      undefine lane[n].bank;
      undefine lane[n].frame;
      undefine lane[n].id;
    endif;
    abort_req[n] := false;
    ack_msg[n] := true;
  end;
endruleset;

-- RECEIVERS

ruleset n: link_t do
  rule "receiver takes a frame"
    wire[n].count > 0 & wire[n].items[0].kind = I_FRAME
  ==>
  begin
    assert receiver[n].owed < CREDITS "receiver buffer overflow";
    receiver[n].owed := receiver[n].owed + 1;
    if wire[n].items[0].frame = 1 then
      assert receiver[n].expect & receiver[n].line = wire[n].items[0].id "frame 1 without its frame 0";
      receiver[n].expect := false;
      undefine receiver[n].line;
    else
      assert !receiver[n].expect "frame 1 missing";
      if !wire[n].items[0].single then
        receiver[n].expect := true;
        receiver[n].line := wire[n].items[0].id;
      endif;
    endif;
    received[wire[n].items[0].id][wire[n].items[0].frame] := true;
    pop_item(n);
  end;

  -- an aborted frame holds a buffer, the worse case for stale credits
  rule "receiver takes EOFa"
    wire[n].count > 0 & wire[n].items[0].kind = I_ABORTED
  ==>
  begin
    assert receiver[n].owed < CREDITS "receiver buffer overflow";
    receiver[n].owed := receiver[n].owed + 1;
    receiver[n].expect := false;
    undefine receiver[n].line;
    pop_item(n);
  end;

  rule "receiver takes LR"
    wire[n].count > 0 & wire[n].items[0].kind = I_LR
  ==>
  begin
    receiver[n].owed := 0;
    receiver[n].expect := false;
    undefine receiver[n].line;
    pop_item(n);
    -- LR is sent all through the quiet time, so only the latest one counts
    receiver[n].lr_seen := forall i: 0..WIRE-1 do
      i < wire[n].count -> wire[n].items[i].kind != I_LR
    end;
  end;

  -- sent is taken in its own cycle, a frame time before any credit for it
  rule "receiver returns a credit"
    receiver[n].owed > 0 & !sent_msg[n]
  ==>
  begin
    receiver[n].owed := receiver[n].owed - 1;
    if link[n].state = S_UP then
      -- with a correct receiver every credit has a frame to retire
      assert link[n].count > 0 "credit with an empty list";
      if link[n].list[0].last then
        assert !(link[n].busy & link[n].current = link[n].list[0].bank) "bank freed while its lane reads it";
        assert received[bank[link[n].list[0].bank].id][0] "bank freed before frame 0 arrived";
        assert link[n].list[0].bank = SNAP | received[bank[link[n].list[0].bank].id][1] "bank freed before frame 1 arrived";
        make_free(link[n].list[0].bank);
      endif;
      for i: 0..CREDITS-2 do
        link[n].list[i] := link[n].list[i + 1];
      endfor;
      clear_entry(link[n].list[CREDITS-1]);
      link[n].count := link[n].count - 1;
      link[n].credits := link[n].credits + 1;
    endif;
  end;
endruleset;

-- CONFIGURATION

ruleset n: link_t; restart: boolean do
  rule "lane reset or restart starts"
    !part_lane[n] & (restart -> restarts_left > 0) & (!restart -> lane_resets_left > 0) &
    wire[n].count + 2 <= WIRE
  ==>
  begin
    if restart then
      restarts_left := restarts_left - 1;
    else
      lane_resets_left := lane_resets_left - 1;
    endif;
    part_lane[n] := true;
    link[n].restart := restart;
    lane_into_reset(n);
  end;
endruleset;

ruleset n: link_t do
  rule "lane reset pulse ends"
    part_lane[n] & link[n].state = S_RESET & wire[n].count < WIRE
  ==>
  begin
    part_lane[n] := false;
    lane[n].state := L_IDLE;
    if link[n].restart then
      go_quiet(n);
    else
      link[n].state := S_DOWN;
    endif;
  end;
endruleset;

rule "datapath reset"
  dp_resets_left > 0 & forall n: link_t do wire[n].count + 2 <= WIRE end
==>
begin
  dp_resets_left := dp_resets_left - 1;
  for n: link_t do
    if lane[n].state = L_READ then
      lane[n].cut := true;
    endif;
    lane_cut(n);
  endfor;
  reset_chip();
end;

-- PROPERTIES

invariant "a bank has one owner"
  forall n: link_t do
    lane[n].state = L_READ ->
      (bank[lane[n].bank].state = B_ISSUED & bank[lane[n].bank].owner = n &
       bank[lane[n].bank].data = lane[n].id)
  end;

invariant "credits and list fill the window"
  forall n: link_t do
    link[n].state = S_UP -> link[n].credits + link[n].count = CREDITS
  end;

invariant "every listed frame holds its bank"
  forall n: link_t do
    forall i: 0..CREDITS-1 do
      i < link[n].count ->
        (bank[link[n].list[i].bank].state = B_ISSUED & bank[link[n].list[i].bank].owner = n)
    end
  end;

invariant "an issued bank is in a list or with its lane"
  forall b: bank_t do
    bank[b].state = B_ISSUED ->
      (((link[bank[b].owner].busy | link[bank[b].owner].abort_wait) &
        link[bank[b].owner].current = b) |
       (link[bank[b].owner].progress & link[bank[b].owner].current = b) |
       exists i: 0..CREDITS-1 do
         i < link[bank[b].owner].count & link[bank[b].owner].list[i].bank = b
       end)
  end;

-- a drained state may stay as it is; any other state without a move is a deadlock
rule "drained"
  (next_id = IDS &
   forall b: bank_t do bank[b].state = B_FREE | (b = SNAP & bank[b].state = B_WRITING) end) |
  (restarts_left = 0 & forall n: link_t do link[n].state = S_DOWN end)
==>
begin
end;
