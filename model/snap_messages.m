-- ============================================================================
-- snap_messages.m  halt, capture and restore messages
-- ============================================================================

-- ============================================================================
-- Sizes
-- ============================================================================

const
  LANES          : 2;
  SKID_DEPTH     : 2;
  DESKEW_DEPTH   : 2;
  BANK_DEPTH     : 8;
  REINJECT_DEPTH : 2;
  STAMPS         : 16;
  HALF           : 8;
  HALT_AT        : 14;
  FIRST_VIEW     : 8;
  FIRST_DISTANCE : -5;
  LATENCY        : 3;
  TAIL           : 2;
  DRAIN_TIME     : 7;
  RESTORE_LIMIT  : 2;
  RELEASE_VIEW   : HALT_AT;
  RELEASE_CYCLES : 8;
  RELEASE_LIMIT  : 15;

-- Fixes, 1 for the specified design and 0 for the design before the fix.
  FIX_R2_SIGNED_ORDER  : 1;
  FIX_R5_SKID_FIRST    : 1;
  FIX_S1_CHAIN_SHIFT   : 1;
  FIX_S4_SAVED_STAMP   : 1;
  FIX_S5_CREDITS_BACK  : 1;
  FIX_S6_RELEASE_MARK  : 1;

-- ============================================================================
-- Types
-- ============================================================================

type
  lane_t     : 0..LANES-1;
  stamp_t    : 0..STAMPS-1;
  distance_t : -STAMPS..STAMPS;
  skid_t     : 0..SKID_DEPTH;
  deskew_t   : 0..DESKEW_DEPTH;
  bank_t     : 0..BANK_DEPTH;
  reinject_t : 0..REINJECT_DEPTH;
  count_t    : 0..31;

  sequencer_t : enum { RUN, HALT, CAPTURE, HALTED, RESTORE, RESTORED };

  request_t : enum { IDLE, WRITE_HALT_CYCLE, RESTORE_COMMAND,
                     RELEASE_COMMAND, BANK_READ };

  lane_record : record
    skid          : array [0..SKID_DEPTH-1] of stamp_t;
    skid_marked   : array [0..SKID_DEPTH-1] of boolean;
    skid_count    : skid_t;
    release       : stamp_t;
    deskew        : array [0..DESKEW_DEPTH-1] of stamp_t;
    deskew_count  : deskew_t;
    capture       : array [0..2] of stamp_t;
    drained       : array [0..1] of boolean;
    reinject      : array [0..2] of stamp_t;
    fifo          : array [0..REINJECT_DEPTH-1] of stamp_t;
    fifo_count    : reinject_t;
    credit_return : array [0..1] of boolean;
    credits       : reinject_t;
    bank          : array [0..BANK_DEPTH-1] of stamp_t;
    bank_count    : bank_t;
    read_index    : bank_t;
    overflow      : boolean;
    delivered     : distance_t;
    accepted      : bank_t;
    last_accepted : distance_t;
    outstanding   : count_t;
    dropped       : count_t;
  end;

-- ============================================================================
-- State
-- ============================================================================

var
  view         : stamp_t;
  sequencer    : sequencer_t;
  armed        : boolean;
  halt_cycle   : stamp_t;
  halt_stamp   : stamp_t;
  halt_line    : array [0..3] of boolean;
  restore_line : array [0..2] of boolean;
  drain_timer  : 0..DRAIN_TIME;
  activity     : boolean;
  replay_cycle : distance_t;
  replay_done  : boolean;
  last_popped  : distance_t;
  lanes        : array [lane_t] of lane_record;
  request      : request_t;
  write_used   : boolean;
  restores     : 0..RESTORE_LIMIT;
  released     : boolean;
  finished     : boolean;

-- ============================================================================
-- Stamp arithmetic
-- ============================================================================

function signed_distance(stamp : stamp_t; reference : stamp_t) : distance_t;
var d : distance_t;
begin
  d := (stamp - reference + STAMPS) % STAMPS;
  if d >= HALF then
    d := d - STAMPS;
  end;
  return d;
end;

function true_distance(stamp : stamp_t) : distance_t;
begin
  return signed_distance(stamp, HALT_AT);
end;

-- The plan before review ordered by age (H - stamp) mod 2^16, oldest first.
function order_key(stamp : stamp_t) : distance_t;
var reference : stamp_t;
begin
  if FIX_S4_SAVED_STAMP = 1 then
    reference := halt_stamp;
  else
    reference := halt_cycle;
  end;
  if FIX_R2_SIGNED_ORDER = 1 then
    return signed_distance(stamp, reference);
  else
    return -((reference - stamp + STAMPS) % STAMPS);
  end;
end;

function link_delay(l : lane_t) : stamp_t;
begin
  return 1 + l;
end;

function release_age() : stamp_t;
begin
  return (view - RELEASE_VIEW + STAMPS) % STAMPS;
end;

-- Remote lanes send from the start until H + TAIL, then stop. A remote
-- instance released earlier sends again in the first cycles after release.
function sending(l : lane_t) : boolean;
var d : distance_t;
begin
  if isundefined(view) then
    return false;
  end;
  if released then
    return release_age() < RELEASE_CYCLES;
  end;
  d := true_distance((view - link_delay(l) + STAMPS) % STAMPS);
  return d >= FIRST_DISTANCE & d <= TAIL;
end;

-- The release decision is taken one edge ahead, as the release compare does.
function due(stamp : stamp_t) : boolean;
begin
  return (view - stamp + STAMPS) % STAMPS >= LATENCY;
end;

-- A flit leaves the release stage for the fabric output one edge after its
-- release decision, so at that edge it must have been due one edge before.
function was_due(stamp : stamp_t) : boolean;
begin
  return (view - 1 - stamp + 2 * STAMPS) % STAMPS >= LATENCY;
end;

function receive_empty(l : lane_t) : boolean;
begin
  return (lanes[l].skid_count = 0 | FIX_R5_SKID_FIRST = 0)
       & isundefined(lanes[l].release)
       & lanes[l].deskew_count = 0;
end;

function capture_empty(l : lane_t) : boolean;
begin
  return isundefined(lanes[l].capture[0])
       & isundefined(lanes[l].capture[1])
       & isundefined(lanes[l].capture[2]);
end;

function held(l : lane_t) : count_t;
var count : count_t;
begin
  count := lanes[l].deskew_count + lanes[l].skid_count;
  if !isundefined(lanes[l].release) then
    count := count + 1;
  end;
  for i : 0..2 do
    if !isundefined(lanes[l].capture[i]) then
      count := count + 1;
    end;
  end;
  return count;
end;

function reinject_empty(l : lane_t) : boolean;
begin
  return isundefined(lanes[l].reinject[0])
       & isundefined(lanes[l].reinject[1])
       & isundefined(lanes[l].reinject[2])
       & lanes[l].fifo_count = 0;
end;

-- ============================================================================
-- Queue helpers
-- ============================================================================

procedure copy_stamp(var target : stamp_t; var source : stamp_t);
begin
  if isundefined(source) then
    undefine target;
  else
    target := source;
  end;
end;

procedure copy_mark(var target : boolean; var source : boolean);
begin
  if isundefined(source) then
    undefine target;
  else
    target := source;
  end;
end;

procedure push_skid(l : lane_t; stamp : stamp_t; marked : boolean);
begin
  assert lanes[l].skid_count < SKID_DEPTH "skid buffer overrun";
  activity := true;
  lanes[l].skid[lanes[l].skid_count] := stamp;
  lanes[l].skid_marked[lanes[l].skid_count] := marked;
  lanes[l].skid_count := lanes[l].skid_count + 1;
end;

function pop_skid(l : lane_t) : stamp_t;
var head : stamp_t;
begin
  activity := true;
  head := lanes[l].skid[0];
  for i : 1..SKID_DEPTH-1 do
    copy_stamp(lanes[l].skid[i-1], lanes[l].skid[i]);
    copy_mark(lanes[l].skid_marked[i-1], lanes[l].skid_marked[i]);
  end;
  undefine lanes[l].skid[SKID_DEPTH-1];
  undefine lanes[l].skid_marked[SKID_DEPTH-1];
  lanes[l].skid_count := lanes[l].skid_count - 1;
  return head;
end;

function pop_deskew(l : lane_t) : stamp_t;
var head : stamp_t;
begin
  activity := true;
  head := lanes[l].deskew[0];
  for i : 1..DESKEW_DEPTH-1 do
    copy_stamp(lanes[l].deskew[i-1], lanes[l].deskew[i]);
  end;
  undefine lanes[l].deskew[DESKEW_DEPTH-1];
  lanes[l].deskew_count := lanes[l].deskew_count - 1;
  return head;
end;

function pop_fifo(l : lane_t) : stamp_t;
var head : stamp_t;
begin
  activity := true;
  head := lanes[l].fifo[0];
  for i : 1..REINJECT_DEPTH-1 do
    copy_stamp(lanes[l].fifo[i-1], lanes[l].fifo[i]);
  end;
  undefine lanes[l].fifo[REINJECT_DEPTH-1];
  lanes[l].fifo_count := lanes[l].fifo_count - 1;
  return head;
end;

-- ============================================================================
-- Lane receive chain
-- ============================================================================

procedure drop_flit(l : lane_t);
begin
  activity := true;
  lanes[l].dropped := lanes[l].dropped + 1;
end;

-- PHY flit at the deskew input. A full deskew FIFO drops it and counts it,
-- which must never happen in halt mode.
procedure arrive(l : lane_t; valid : boolean);
var stamp : stamp_t;
begin
  if valid & sending(l) then
    stamp := (view - link_delay(l) + STAMPS) % STAMPS;
    lanes[l].outstanding := lanes[l].outstanding + 1;
    if lanes[l].deskew_count < DESKEW_DEPTH then
      activity := true;
      lanes[l].deskew[lanes[l].deskew_count] := stamp;
      lanes[l].deskew_count := lanes[l].deskew_count + 1;
    elsif halt_line[3] then
      error "flit dropped after halt";
    else
      drop_flit(l);
    end;
  end;
end;

procedure run_chain(l : lane_t; ready : boolean; phy : boolean);
var flit : stamp_t;
begin
  -- A marked flit goes to the tap whatever the fabric ready input is.
  if lanes[l].skid_count > 0 then
    if lanes[l].skid_marked[0] then
      lanes[l].capture[0] := pop_skid(l);
    elsif ready then
      flit := pop_skid(l);
      if !isundefined(lanes[l].delivered) then
        assert true_distance(flit) > lanes[l].delivered "receive order broken";
      end;
      lanes[l].delivered := true_distance(flit);
      lanes[l].outstanding := lanes[l].outstanding - 1;
    end;
  end;
  if !isundefined(lanes[l].release) & lanes[l].skid_count < SKID_DEPTH then
    if was_due(lanes[l].release) then
      push_skid(l, lanes[l].release, false);
      undefine lanes[l].release;
    end;
  end;
  if isundefined(lanes[l].release) & lanes[l].deskew_count > 0 then
    if due(lanes[l].deskew[0]) then
      lanes[l].release := pop_deskew(l);
    end;
  end;
  arrive(l, phy);
end;

-- One flit per cycle to the tap, whatever its release time. A flit that
-- leaves the release stage in halt mode is marked as captured, so that it
-- never reaches the fabric if halt mode ends before the tap takes it.
procedure capture_chain(l : lane_t; phy : boolean);
begin
  if FIX_R5_SKID_FIRST = 0 then
    -- skid buffer left out of capture
    if !isundefined(lanes[l].release) then
      lanes[l].capture[0] := lanes[l].release;
      undefine lanes[l].release;
    end;
    if isundefined(lanes[l].release) & lanes[l].deskew_count > 0 then
      lanes[l].release := pop_deskew(l);
    end;
  elsif FIX_S1_CHAIN_SHIFT = 1 then
    -- every stage moves on, tap at the skid output
    if lanes[l].skid_count > 0 then
      lanes[l].capture[0] := pop_skid(l);
    end;
    if !isundefined(lanes[l].release) & lanes[l].skid_count < SKID_DEPTH then
      push_skid(l, lanes[l].release, FIX_S6_RELEASE_MARK = 1);
      undefine lanes[l].release;
    end;
    if isundefined(lanes[l].release) & lanes[l].deskew_count > 0 then
      lanes[l].release := pop_deskew(l);
    end;
  else
    -- tap takes the oldest stage, the others wait
    if lanes[l].skid_count > 0 then
      lanes[l].capture[0] := pop_skid(l);
    elsif !isundefined(lanes[l].release) then
      lanes[l].capture[0] := lanes[l].release;
      undefine lanes[l].release;
    elsif lanes[l].deskew_count > 0 then
      lanes[l].capture[0] := pop_deskew(l);
    end;
  end;
  arrive(l, phy);
end;

-- ============================================================================
-- Lane and top pipelines for one core cycle
-- ============================================================================

procedure lane_cycle(l : lane_t; ready : boolean; phy : boolean);
var flit : stamp_t;
    empty_now : boolean;
begin
  empty_now := receive_empty(l);

  -- credit return, lane flop then top flop
  if lanes[l].credit_return[0] | lanes[l].credit_return[1] then
    activity := true;
  end;
  if lanes[l].credit_return[1] then
    if lanes[l].credits = REINJECT_DEPTH then
      error "credit returned with every credit held";
    end;
    lanes[l].credits := lanes[l].credits + 1;
  end;
  lanes[l].credit_return[1] := lanes[l].credit_return[0];
  lanes[l].credit_return[0] := false;

  -- re-inject FIFO to the fabric
  if lanes[l].fifo_count > 0 & ready & restore_line[2] then
    flit := pop_fifo(l);
    if !isundefined(lanes[l].last_accepted) then
      assert true_distance(flit) > lanes[l].last_accepted "lane order broken at restore";
    end;
    lanes[l].last_accepted := true_distance(flit);
    lanes[l].accepted := lanes[l].accepted + 1;
    lanes[l].credit_return[0] := true;
  end;

  -- re-inject path, top flop, slice flop, lane input flop
  if !reinject_empty(l) then
    activity := true;
  end;
  if !isundefined(lanes[l].reinject[2]) then
    if !restore_line[2] then
      error "re-inject flit at a lane outside restore";
    end;
    if lanes[l].fifo_count = REINJECT_DEPTH then
      error "re-inject FIFO overrun";
    end;
    lanes[l].fifo[lanes[l].fifo_count] := lanes[l].reinject[2];
    lanes[l].fifo_count := lanes[l].fifo_count + 1;
  end;
  copy_stamp(lanes[l].reinject[2], lanes[l].reinject[1]);
  copy_stamp(lanes[l].reinject[1], lanes[l].reinject[0]);
  undefine lanes[l].reinject[0];

  -- capture path, lane tap flop, top flop, capture register, bank write
  if !capture_empty(l) then
    activity := true;
  end;
  if !isundefined(lanes[l].capture[2]) then
    if released then
      drop_flit(l);
    else
      if sequencer != HALT & sequencer != CAPTURE then
        error "capture write after capture closed";
      end;
      if !isundefined(lanes[l].delivered) then
        assert true_distance(lanes[l].capture[2]) > lanes[l].delivered "flit saved after a younger one was delivered";
      end;
      if lanes[l].bank_count > 0 then
        assert true_distance(lanes[l].capture[2]) > true_distance(lanes[l].bank[lanes[l].bank_count - 1]) "capture out of arrival order";
      end;
      if lanes[l].bank_count = BANK_DEPTH then
        lanes[l].overflow := true;
      else
        lanes[l].bank[lanes[l].bank_count] := lanes[l].capture[2];
        lanes[l].bank_count := lanes[l].bank_count + 1;
      end;
      lanes[l].outstanding := lanes[l].outstanding - 1;
    end;
  end;
  copy_stamp(lanes[l].capture[2], lanes[l].capture[1]);
  copy_stamp(lanes[l].capture[1], lanes[l].capture[0]);
  undefine lanes[l].capture[0];

  -- receive chain
  if halt_line[3] then
    capture_chain(l, phy);
  else
    run_chain(l, ready, phy);
  end;

  -- The fabric valid follows halt_hold, one edge ahead of halt mode, and a
  -- marked flit never drives it.
  if !halt_line[2] & lanes[l].skid_count > 0 then
    if !lanes[l].skid_marked[0] then
      assert was_due(lanes[l].skid[0]) "flit presented before its release edge";
    end;
  end;

  -- drained report, lane flop then top flop
  if lanes[l].drained[1] != lanes[l].drained[0] | lanes[l].drained[0] != (halt_line[3] & empty_now) then
    activity := true;
  end;
  lanes[l].drained[1] := lanes[l].drained[0];
  lanes[l].drained[0] := halt_line[3] & empty_now;
end;

-- ============================================================================
-- Replay, abstract (the pipeline model has the cycle detail)
-- ============================================================================

procedure replay_cycle_step();
var smallest   : distance_t;
    matched    : boolean;
    all_popped : boolean;
    key        : distance_t;
    flit       : stamp_t;
begin
  smallest := STAMPS;
  matched := false;
  all_popped := true;
  for l : lane_t do
    if lanes[l].read_index < lanes[l].bank_count then
      key := order_key(lanes[l].bank[lanes[l].read_index]);
      if key < smallest then
        smallest := key;
      end;
      if !isundefined(replay_cycle) then
        if key = replay_cycle then
          matched := true;
          if lanes[l].credits > 0 then
            flit := lanes[l].bank[lanes[l].read_index];
            if !isundefined(last_popped) then
              assert true_distance(flit) >= last_popped "replay order broken";
            end;
            last_popped := true_distance(flit);
            lanes[l].reinject[0] := flit;
            lanes[l].credits := lanes[l].credits - 1;
            lanes[l].read_index := lanes[l].read_index + 1;
          else
            all_popped := false;
          end;
        end;
      end;
    end;
  end;

  if smallest = STAMPS & !matched then
    replay_done := true;
    undefine replay_cycle;
    activity := true;
  elsif isundefined(replay_cycle) | !matched then
    replay_cycle := smallest;
    activity := true;
  elsif all_popped then
    replay_cycle := replay_cycle + 1;
    activity := true;
  end;
end;

-- ============================================================================
-- Sequencer
-- ============================================================================

-- Also wait for the capture path, since a flit tapped in the last cycles is
-- still on its way to the bank when the drained report arrives.
function all_drained() : boolean;
begin
  for l : lane_t do
    if !lanes[l].drained[1] then
      return false;
    end;
    if !isundefined(lanes[l].capture[0]) | !isundefined(lanes[l].capture[1]) then
      return false;
    end;
  end;
  return true;
end;

function credits_back() : boolean;
begin
  for l : lane_t do
    if lanes[l].credits != REINJECT_DEPTH then
      return false;
    end;
  end;
  return true;
end;

-- Lane 1's PHY sends every cycle before halt and its fabric is ready from
-- halt to release. After release both lanes' inputs are free while the
-- remote sends.
function ready_free(l : lane_t) : boolean;
begin
  if released & !isundefined(view) then
    return !halt_line[3] & release_age() < RELEASE_CYCLES;
  end;
  return !halt_line[3] | (l = 0 & restore_line[2]);
end;

function valid_free(l : lane_t) : boolean;
begin
  if isundefined(view) then
    return false;
  end;
  if released then
    return release_age() < RELEASE_CYCLES;
  end;
  return l = 0 | halt_line[3];
end;

-- Inputs that the cycle cannot read are held high, so that no two rules
-- fire into the same state.
function inputs_used(inputs : 0..15) : boolean;
var relevant : 0..15;
begin
  relevant := 0;
  for l : lane_t do
    if ready_free(l) then
      relevant := relevant | (1 << l);
    end;
    if valid_free(l) then
      relevant := relevant | (1 << (2 + l));
    end;
  end;
  return (inputs | relevant) = 15;
end;

function lanes_empty() : boolean;
begin
  for l : lane_t do
    if held(l) != 0 then
      return false;
    end;
  end;
  return true;
end;

-- ============================================================================
-- Start
-- ============================================================================

startstate "running, armed at H"
begin
  view := FIRST_VIEW;
  sequencer := RUN;
  armed := true;
  halt_cycle := HALT_AT;
  undefine halt_stamp;
  for i : 0..3 do
    halt_line[i] := false;
  end;
  for i : 0..2 do
    restore_line[i] := false;
  end;
  undefine drain_timer;
  activity := false;
  undefine replay_cycle;
  replay_done := false;
  undefine last_popped;
  for l : lane_t do
    undefine lanes[l];
    lanes[l].skid_count := 0;
    lanes[l].deskew_count := 0;
    lanes[l].drained[0] := false;
    lanes[l].drained[1] := false;
    lanes[l].fifo_count := 0;
    lanes[l].credit_return[0] := false;
    lanes[l].credit_return[1] := false;
    lanes[l].credits := REINJECT_DEPTH;
    lanes[l].bank_count := 0;
    lanes[l].read_index := 0;
    lanes[l].overflow := false;
    lanes[l].accepted := 0;
    lanes[l].outstanding := 0;
    lanes[l].dropped := 0;
  end;
  request := IDLE;
  write_used := false;
  restores := 0;
  released := false;
  finished := false;
end;

-- ============================================================================
-- Core cycle, PHY valid and fabric ready chosen per lane
-- ============================================================================

ruleset inputs : 0..15 do
  rule "core cycle"
    !finished & inputs_used(inputs)
  ==>
  var next_state : sequencer_t;
  begin
    next_state := sequencer;

    -- sequencer decisions on this cycle's registers
    switch sequencer
      case RUN:
        if armed & (view + 4) % STAMPS = halt_cycle then
          next_state := HALT;
          armed := false;
          halt_stamp := halt_cycle;
        end;
      case HALT:
        if halt_line[2] then
          next_state := CAPTURE;
          drain_timer := 0;
        end;
      case CAPTURE:
        if drain_timer = DRAIN_TIME & all_drained() then
          next_state := HALTED;
          undefine drain_timer;
          for l : lane_t do
            undefine lanes[l].delivered;
          end;
        elsif drain_timer < DRAIN_TIME then
          drain_timer := drain_timer + 1;
          activity := true;
        end;
      case RESTORE:
        if replay_done & (credits_back() | FIX_S5_CREDITS_BACK = 0) then
          next_state := RESTORED;
          replay_done := false;
          undefine last_popped;
        end;
      else
    end;

    -- lanes, then replay pops into the emptied top flops
    for l : lane_t do
      lane_cycle(l, ((inputs >> l) & 1) = 1 | !ready_free(l),
                    ((inputs >> (2 + l)) & 1) = 1 | !valid_free(l));
    end;
    if sequencer = RESTORE & !replay_done then
      replay_cycle_step();
    end;

    -- halt and restore levels toward the lanes
    for i : 1..3 do
      halt_line[4 - i] := halt_line[3 - i];
    end;
    halt_line[0] := next_state != RUN;
    restore_line[2] := restore_line[1];
    restore_line[1] := restore_line[0];
    restore_line[0] := next_state = RESTORE;

    if next_state != sequencer then
      activity := true;
    end;
    sequencer := next_state;

    -- counter, frozen once nothing can arrive
    if !isundefined(view) then
      activity := true;
      view := (view + 1) % STAMPS;
      if sequencer != RUN & true_distance((view - link_delay(LANES - 1) + STAMPS) % STAMPS) > TAIL then
        undefine view;
      end;
    end;

    -- end of the release traffic
    if released & release_age() >= RELEASE_CYCLES then
      if lanes_empty() then
        finished := true;
        undefine view;
      elsif release_age() >= RELEASE_LIMIT then
        error "release traffic not delivered";
      end;
    end;

    -- A cycle with every input high that moves nothing in capture or restore
    -- will repeat forever, so it counts as a deadlock.
    if inputs = 15 & !activity & (sequencer = CAPTURE | sequencer = RESTORE) then
      error "capture or restore stuck";
    end;
    activity := false;
  end;
end;

-- ============================================================================
-- Register ring, one request at a time, served at any core edge
-- ============================================================================

rule "ring write HALT_CYCLE"
  !finished & request = IDLE & sequencer = HALTED & !write_used
==>
begin
  request := WRITE_HALT_CYCLE;
  write_used := true;
end;

rule "ring restore"
  !finished & request = IDLE & restores < RESTORE_LIMIT
  & (sequencer = HALTED | sequencer = RESTORED)
==>
begin
  request := RESTORE_COMMAND;
end;

rule "ring release"
  !finished & request = IDLE & (sequencer = HALTED | sequencer = RESTORED)
==>
begin
  request := RELEASE_COMMAND;
end;

rule "ring bank read"
  !finished & request = IDLE & (sequencer = HALTED | sequencer = RESTORED)
==>
begin
  request := BANK_READ;
end;

rule "serve ring request"
  !finished & request != IDLE
==>
begin
  switch request
    case WRITE_HALT_CYCLE:
      halt_cycle := (HALT_AT + HALF) % STAMPS;
    case RESTORE_COMMAND:
      if (sequencer = HALTED | sequencer = RESTORED) & restores < RESTORE_LIMIT then
        sequencer := RESTORE;
        restores := restores + 1;
        undefine replay_cycle;
        replay_done := false;
        undefine last_popped;
        for l : lane_t do
          lanes[l].read_index := 0;
          lanes[l].accepted := 0;
          undefine lanes[l].last_accepted;
        end;
      end;
    case RELEASE_COMMAND:
      if sequencer = HALTED | sequencer = RESTORED then
        for l : lane_t do
          if !reinject_empty(l) then
            error "release with re-inject flits left";
          end;
          if sequencer = RESTORED & lanes[l].accepted != lanes[l].bank_count then
            error "release before every saved flit was accepted";
          end;
        end;

        -- The banks and the restore state are not read again.
        sequencer := RUN;
        released := true;
        view := RELEASE_VIEW;
        halt_cycle := HALT_AT;
        undefine halt_stamp;
        write_used := false;
        restores := 0;
        for l : lane_t do
          undefine lanes[l].bank;
          lanes[l].bank_count := 0;
          lanes[l].read_index := 0;
          lanes[l].overflow := false;
          lanes[l].accepted := 0;
          undefine lanes[l].last_accepted;
          lanes[l].outstanding := 0;
          lanes[l].dropped := 0;
        end;
      end;
    case BANK_READ:
      if sequencer = HALTED | sequencer = RESTORED then
        for l : lane_t do
          if !capture_empty(l) then
            error "ring bank access meets a capture write";
          end;
          if !reinject_empty(l) then
            error "ring bank access meets a restore";
          end;
        end;
      end;
  end;
  request := IDLE;
end;

rule "done"
  finished
==>
begin
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "every flit in flight is saved at HALTED"
  sequencer = HALTED ->
    forall l : lane_t do
      receive_empty(l) & lanes[l].skid_count = 0 & capture_empty(l)
    end;

invariant "RESTORED holds no re-inject flit"
  sequencer = RESTORED ->
    forall l : lane_t do
      reinject_empty(l) & lanes[l].accepted = lanes[l].bank_count
    end;

invariant "saved stamps lie within half the stamp range of H"
  forall l : lane_t do
    forall i : 0..BANK_DEPTH-1 do
      i < lanes[l].bank_count -> true_distance(lanes[l].bank[i]) >= FIRST_DISTANCE
    end
  end;

invariant "every flit that arrives is delivered, captured or counted dropped"
  forall l : lane_t do
    lanes[l].outstanding = held(l) + lanes[l].dropped
  end;

invariant "bank stays closed outside capture"
  (sequencer = RUN | sequencer = HALT) -> forall l : lane_t do lanes[l].bank_count = 0 end;
