-- ============================================================================
-- pn_commit.m
-- Frame lookup, classification, commit and PN write-back
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  PN_EXHAUSTED : 2;

  -- Frames classify at least 10 cycles after the first beat. The model
  -- takes the smallest age that leaves the PN port a free cycle between a
  -- lookup and the write-back that follows it, and one cycle more.
  CLASSIFY_MIN : 2;
  CLASSIFY_MAX : 3;
  REG_WAIT_MAX : 3;

type
  sa_t    : scalarset(2);
  pn_t    : 0..PN_EXHAUSTED;
  slot_t  : 0..1;
  age_t   : 0..CLASSIFY_MAX;

  lookup_t  : enum { LOOKUP_NONE, LOOKUP_WAIT, LOOKUP_DONE };
  verdict_t : enum { VERDICT_WAIT, VERDICT_VXLAN, VERDICT_OTHER };
  op_t      : enum { OP_READ_PN, OP_WRITE_PN, OP_SET_VALID, OP_CLEAR_VALID, OP_WRITE_KEY };

  -- bare: the frame ended ahead of its SecTAG point and the decision knows it
  -- key_stale: the SA got a new key generation after classification
  frame_t : record
    active        : boolean;
    sa            : sa_t;
    age           : age_t;
    lookup        : lookup_t;
    pn            : pn_t;
    valid_changed : boolean;
    classified    : boolean;
    encrypt       : boolean;
    bare          : boolean;
    key_stale     : boolean;
  end;

  -- The context fields hold what the last broadcast wrote, and are undefined
  -- once a committed frame uses the slot.
  slot_state_t : record
    in_lanes  : boolean;
    sa        : sa_t;
    pn        : pn_t;
    key_stale : boolean;
  end;

  broadcast_t : record
    pending   : boolean;
    tag       : slot_t;
    sa        : sa_t;
    pn        : pn_t;
    key_stale : boolean;
  end;

  request_t : record
    pending : boolean;
    op      : op_t;
    sa      : sa_t;
    value   : pn_t;
    wait    : 0..REG_WAIT_MAX;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  frame       : frame_t;
  pn_table    : array [sa_t] of pn_t;
  valid       : array [sa_t] of boolean;
  slot        : array [slot_t] of slot_state_t;
  next_tag    : slot_t;
  return_tag  : slot_t;
  broadcast   : broadcast_t;
  request     : request_t;

  -- reference state
  expected_pn : array [sa_t] of pn_t;
  used        : array [sa_t] of array [pn_t] of boolean;
  committed   : boolean;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

procedure retire_frame();
begin
  undefine frame;
  frame.active := false;
end;

function encrypt_now() : boolean;
begin
  return valid[frame.sa] & !frame.valid_changed & frame.pn != PN_EXHAUSTED;
end;

-- A key or PN write to an invalid SA starts a new key generation.
procedure new_generation(s : sa_t);
begin
  for p : pn_t do
    used[s][p] := false;
  end;
  for t : slot_t do
    if !isundefined(slot[t].sa) & slot[t].sa = s then
      slot[t].key_stale := true;
    end;
  end;
  if broadcast.pending & broadcast.sa = s then
    broadcast.key_stale := true;
  end;
  if frame.active & frame.sa = s & frame.classified & frame.encrypt then
    frame.key_stale := true;
  end;
end;

-- The decision of a classified frame follows VALID as it was then.
procedure write_valid(s : sa_t; level : boolean);
begin
  if valid[s] != level & frame.active & frame.sa = s & !frame.classified then
    frame.valid_changed := true;
  end;
  valid[s] := level;
end;

procedure commit_to_slot();
begin
  assert !slot[next_tag].in_lanes "frame committed to a slot in the lanes";
  assert !isundefined(slot[next_tag].sa)
       & slot[next_tag].sa = frame.sa
       & slot[next_tag].pn = frame.pn
       & slot[next_tag].key_stale = frame.key_stale
    "context slot holds another key";
  slot[next_tag].in_lanes := true;
  undefine slot[next_tag].sa;
  undefine slot[next_tag].pn;
  undefine slot[next_tag].key_stale;
  next_tag := 1 - next_tag;
  committed := true;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

startstate
begin
  retire_frame();
  for s : sa_t do
    pn_table[s] := 0;
    valid[s] := false;
    expected_pn[s] := 0;
    for p : pn_t do
      used[s][p] := false;
    end;
  end;
  for t : slot_t do
    slot[t].in_lanes := false;
    undefine slot[t].sa;
    undefine slot[t].pn;
    undefine slot[t].key_stale;
  end;
  next_tag := 0;
  return_tag := 0;
  undefine broadcast;
  broadcast.pending := false;
  undefine request;
  request.pending := false;
  committed := false;
end;

-- ----------------------------------------------------------------------------
-- Register operations from the top
-- ----------------------------------------------------------------------------

ruleset op : op_t; s : sa_t; value : pn_t do
  rule "register operation arrives"
    !request.pending & (op = OP_WRITE_PN | value = 0)
  ==>
  begin
    request.pending := true;
    request.op := op;
    request.sa := s;
    if op = OP_WRITE_PN then
      request.value := value;
    end;
    request.wait := 0;
  end;
end;

-- ----------------------------------------------------------------------------
-- Clock edge
-- ----------------------------------------------------------------------------

-- arrive: the first beat of a frame on SA s
-- single: the first beat is also the last
-- ending: the frame's end ahead of its SecTAG point is known in this cycle
-- hold: the inserter still holds the previous decision
-- ret: the oldest frame in the lanes returns its last partial hash
ruleset arrive : boolean; s : sa_t; single : boolean; verdict : verdict_t;
        ending : boolean; hold : boolean; ret : boolean do
  rule "clock edge"
    (!arrive -> !single)
    & (verdict = VERDICT_VXLAN -> frame.active & !frame.classified
                                  & frame.lookup = LOOKUP_DONE & frame.age >= CLASSIFY_MIN)
    & (verdict = VERDICT_OTHER -> frame.active & !frame.classified
                                  & frame.lookup != LOOKUP_NONE & frame.age > 0)
    & !(frame.active & !frame.classified & frame.lookup = LOOKUP_DONE
        & frame.age = CLASSIFY_MAX & verdict = VERDICT_WAIT)
    & (ending -> frame.active
                 & (frame.classified & frame.encrypt & !frame.bare
                    | verdict = VERDICT_VXLAN & encrypt_now()))
    & (hold -> frame.active
               & (frame.classified & (!frame.encrypt | frame.bare | ending | !broadcast.pending)
                  | verdict = VERDICT_VXLAN & (ending | !encrypt_now())))
    & (ret -> slot[return_tag].in_lanes)
  ==>
  var
    context_done : boolean;
    port_busy    : boolean;
    write_back   : boolean;
    write_sa     : sa_t;
    write_value  : pn_t;
    decide       : boolean;
  begin
    committed := false;
    context_done := !broadcast.pending;
    port_busy := false;
    write_back := false;
    decide := false;

    -- broadcast, held while the slot of the next commit is in the lanes
    if broadcast.pending & !slot[next_tag].in_lanes then
      assert !slot[broadcast.tag].in_lanes "context slot overwritten while its frame is in the lanes";
      slot[broadcast.tag].sa := broadcast.sa;
      slot[broadcast.tag].pn := broadcast.pn;
      slot[broadcast.tag].key_stale := broadcast.key_stale;
      undefine broadcast;
      broadcast.pending := false;
    end;

    -- classification and decision
    if frame.active then
      if frame.lookup = LOOKUP_NONE | verdict = VERDICT_OTHER & frame.age > 0 then
        retire_frame();

      elsif verdict = VERDICT_VXLAN & frame.age >= CLASSIFY_MIN then
        frame.classified := true;
        frame.encrypt := encrypt_now();
        undefine frame.age;
        undefine frame.valid_changed;

        -- The PN is used and written back at classification, also for a
        -- frame whose commit waits for its slot.
        if frame.encrypt then
          assert frame.pn = expected_pn[frame.sa] "committed PN is not the current PN";
          assert !used[frame.sa][frame.pn] "PN used twice under one key";
          used[frame.sa][frame.pn] := true;
          expected_pn[frame.sa] := frame.pn + 1;
          write_back := true;
          write_sa := frame.sa;
          write_value := frame.pn + 1;
          frame.bare := ending;
          frame.key_stale := false;

          -- An encrypted decision waits one cycle unless the frame's end
          -- is already known.
          decide := ending & !hold;
        else
          undefine frame.pn;
          decide := !hold;
        end;

      elsif frame.classified then
        if frame.encrypt & ending then
          frame.bare := true;
        end;
        decide := !hold & (!frame.encrypt | frame.bare | context_done);

      elsif frame.age < CLASSIFY_MAX then
        frame.age := frame.age + 1;
      end;
    end;

    -- A bare frame carries no secure data and is committed without a slot.
    if decide then
      if frame.encrypt & !frame.bare then
        commit_to_slot();
      end;
      retire_frame();
    end;

    -- PN table port, frame accesses first
    if write_back then
      assert write_value = expected_pn[write_sa] "write-back is not the committed PN + 1";
      pn_table[write_sa] := write_value;
      port_busy := true;
    elsif frame.active & frame.lookup = LOOKUP_WAIT then
      frame.pn := pn_table[frame.sa];
      frame.lookup := LOOKUP_DONE;
      port_busy := true;
      broadcast.pending := true;
      broadcast.tag := next_tag;
      broadcast.sa := frame.sa;
      broadcast.pn := frame.pn;
      broadcast.key_stale := false;
    end;

    -- register operation
    if request.pending then
      switch request.op
      case OP_READ_PN, OP_WRITE_PN:
        if port_busy then
          assert request.wait < REG_WAIT_MAX "register access starved by frames";
          request.wait := request.wait + 1;
        else
          if request.op = OP_WRITE_PN & !valid[request.sa] then
            pn_table[request.sa] := request.value;
            expected_pn[request.sa] := request.value;
            new_generation(request.sa);
          end;
          undefine request;
          request.pending := false;
        end;
      case OP_SET_VALID:
        write_valid(request.sa, true);
        undefine request;
        request.pending := false;
      case OP_CLEAR_VALID:
        write_valid(request.sa, false);
        undefine request;
        request.pending := false;
      case OP_WRITE_KEY:
        if !valid[request.sa] then
          new_generation(request.sa);
        end;
        undefine request;
        request.pending := false;
      end;
    end;

    -- partial hashes return in commit order
    if ret then
      slot[return_tag].in_lanes := false;
      return_tag := 1 - return_tag;
    end;

    -- first beat of the next frame
    if arrive & !frame.active then
      frame.active := true;
      frame.sa := s;
      frame.age := 0;
      frame.valid_changed := false;
      frame.classified := false;

      -- A one-beat frame is classified at its only beat and takes no lookup.
      -- Back-to-back one-beat frames would otherwise hold the PN table port
      -- in every cycle and starve register access.
      if single then
        frame.lookup := LOOKUP_NONE;
      else
        frame.lookup := LOOKUP_WAIT;
      end;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

-- Only a commit with a slot moves the tag, and the lanes return slots in
-- the order of their commits.
invariant "slots taken out of commit order"
  (slot[1 - return_tag].in_lanes -> slot[return_tag].in_lanes)
  & ((next_tag = return_tag) = (slot[0].in_lanes = slot[1].in_lanes));

liveness "frames commit"
  committed;
