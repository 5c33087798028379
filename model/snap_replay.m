-- ============================================================================
-- snap_replay.m  restore replay pipeline, cycle by cycle
-- ============================================================================

-- ============================================================================
-- Sizes
-- ============================================================================

const
  LANES          : 2;
  FLITS          : 10;
  SHORT_FLITS    : 3;
  SHORT_DEPTH    : 2;
  PREFETCH_DEPTH : 3;
  REINJECT_DEPTH : 8;
  STAMPS         : 16;
  HALF           : 8;
  HALT_STAMP     : 14;
  START_CYCLES   : 3;

-- Fixes, 1 for the specified design and 0 for the plan before review.
  FIX_R2_SIGNED_ORDER : 1;
  FIX_R6_CREDITS      : 1;

-- RESTORED when every flit is popped (0), when every lane's registered
-- re-inject empty report is also high (1), or when every credit is back (2).
  RESTORED_RULE       : 2;

-- A masked lane issues no bank read (1), or restores as any lane does (0).
  MASK_READS          : 1;

-- ============================================================================
-- Types
-- ============================================================================

type
  lane_t     : 0..LANES-1;
  stamp_t    : 0..STAMPS-1;
  distance_t : -STAMPS..STAMPS;
  index_t    : 0..FLITS;
  prefetch_t : 0..PREFETCH_DEPTH;
  credit_t   : 0..REINJECT_DEPTH;

  lane_record : record
    bank          : array [0..FLITS-1] of stamp_t;
    count         : index_t;
    masked        : boolean;
    read_enable   : boolean;
    read_address  : index_t;
    in_flight     : stamp_t;
    prefetch      : array [0..PREFETCH_DEPTH-1] of stamp_t;
    prefetch_count: prefetch_t;
    popped        : index_t;
    reinject      : array [0..2] of stamp_t;
    fifo          : array [0..REINJECT_DEPTH-1] of stamp_t;
    fifo_count    : credit_t;
    credit_return : array [0..1] of boolean;
    credits       : credit_t;
    empty_report  : array [0..1] of boolean;
    accepted      : index_t;
    last_accepted : distance_t;
  end;

-- ============================================================================
-- State
-- ============================================================================

var
  lanes          : array [lane_t] of lane_record;
  depth          : credit_t;
  replay_cycle   : distance_t;
  restored       : boolean;
  stalls_allowed : boolean;
  cycles         : 0..FLITS + START_CYCLES + 1;
  last_popped    : distance_t;

-- ============================================================================
-- Stamp order
-- ============================================================================

function true_distance(stamp : stamp_t) : distance_t;
var d : distance_t;
begin
  d := (stamp - HALT_STAMP + STAMPS) % STAMPS;
  if d >= HALF then
    d := d - STAMPS;
  end;
  return d;
end;

-- The plan before review ordered by age (H - stamp) mod 2^16, oldest first.
function order_key(stamp : stamp_t) : distance_t;
begin
  if FIX_R2_SIGNED_ORDER = 1 then
    return true_distance(stamp);
  else
    return -((HALT_STAMP - stamp + STAMPS) % STAMPS);
  end;
end;

procedure copy_stamp(var target : stamp_t; var source : stamp_t);
begin
  if isundefined(source) then
    undefine target;
  else
    target := source;
  end;
end;

-- Flits left as the slice sees them, without the lane's count or mask, so a
-- masked lane looks like a lane that saved nothing.
function remaining(l : lane_t) : boolean;
begin
  return lanes[l].read_enable | !isundefined(lanes[l].in_flight)
       | lanes[l].prefetch_count > 0;
end;

function restore_count(l : lane_t) : index_t;
begin
  return lanes[l].masked ? 0 : lanes[l].count;
end;

-- ============================================================================
-- Start, restore entered with the banks written
-- ============================================================================

procedure clear_lanes();
begin
  for l : lane_t do
    undefine lanes[l];
    lanes[l].read_address := 0;
    lanes[l].prefetch_count := 0;
    lanes[l].popped := 0;
    lanes[l].fifo_count := 0;
    lanes[l].credit_return[0] := false;
    lanes[l].credit_return[1] := false;
    lanes[l].empty_report[0] := true;
    lanes[l].empty_report[1] := true;
    lanes[l].accepted := 0;
  end;
  undefine replay_cycle;
  restored := false;
  undefine last_popped;
end;

-- mask and read enable, loaded at entry into RESTORE
procedure load_mask(mask : 0..(1 << LANES) - 1);
begin
  for l : lane_t do
    lanes[l].masked := ((mask >> l) & 1) = 1;
    lanes[l].read_enable := lanes[l].count != 0
                          & (!lanes[l].masked | MASK_READS = 0);
  end;
end;

-- Three flits a lane on both sides of H, any gaps, mask and fabric stalls.
ruleset first0 : -3..1; gaps0 : 0..3; first1 : -3..1; gaps1 : 0..3;
        mask : 0..(1 << LANES) - 1 do
  startstate "short snapshot with stalls"
  var d : distance_t;
  begin
    clear_lanes();
    depth := SHORT_DEPTH;
    stalls_allowed := true;
    undefine cycles;
    for l : lane_t do
      lanes[l].count := SHORT_FLITS;
      lanes[l].credits := SHORT_DEPTH;
      if l = 0 then d := first0; else d := first1; end;
      for i : 0..SHORT_FLITS-1 do
        lanes[l].bank[i] := (HALT_STAMP + d + STAMPS) % STAMPS;
        if l = 0 then
          d := d + 1 + ((gaps0 >> i) & 1);
        else
          d := d + 1 + ((gaps1 >> i) & 1);
        end;
      end;
    end;
    load_mask(mask);
  end;
end;

-- Full lanes of consecutive stamps with the fabric always ready, for the rate.
ruleset mask : 0..(1 << LANES) - 1 do
  startstate "full snapshot at line rate"
  begin
    clear_lanes();
    depth := REINJECT_DEPTH;
    stalls_allowed := false;
    cycles := 0;
    for l : lane_t do
      lanes[l].count := FLITS;
      lanes[l].credits := REINJECT_DEPTH;
      for i : 0..FLITS-1 do
        lanes[l].bank[i] := (HALT_STAMP - 4 + i + STAMPS) % STAMPS;
      end;
    end;
    load_mask(mask);
  end;
end;

-- ============================================================================
-- Core cycle, fabric ready chosen per lane
-- ============================================================================

ruleset ready : 0..3 do
  rule "core cycle"
    !restored & (stalls_allowed | ready = 3)
  ==>
  var smallest  : distance_t;
      all_heads : boolean;
      any_left  : boolean;
      matched   : boolean;
      all_popped: boolean;
      pop       : array [lane_t] of boolean;
      issue     : array [lane_t] of boolean;
      flit      : stamp_t;
      done      : boolean;
  begin
    -- restore completion on this cycle's registers
    done := true;
    for l : lane_t do
      if remaining(l) | lanes[l].prefetch_count > 0 | !isundefined(lanes[l].in_flight) then
        done := false;
      end;
      if RESTORED_RULE = 1 & !lanes[l].empty_report[1] then
        done := false;
      end;
      if RESTORED_RULE = 2 & lanes[l].credits != depth then
        done := false;
      end;
    end;

    -- match on registered prefetch heads and credits
    smallest := STAMPS;
    all_heads := true;
    any_left := false;
    matched := false;
    all_popped := true;
    for l : lane_t do
      pop[l] := false;
      if remaining(l) then
        any_left := true;
        if lanes[l].prefetch_count = 0 then
          all_heads := false;
        else
          if order_key(lanes[l].prefetch[0]) < smallest then
            smallest := order_key(lanes[l].prefetch[0]);
          end;
          if !isundefined(replay_cycle) then
            if order_key(lanes[l].prefetch[0]) = replay_cycle then
              matched := true;
              if lanes[l].credits > 0 | FIX_R6_CREDITS = 0 then
                pop[l] := true;
              else
                all_popped := false;
              end;
            end;
          end;
        end;
      end;
    end;

    -- bank read issue on registered occupancy and the read in flight
    for l : lane_t do
      issue[l] := lanes[l].read_enable
                & lanes[l].prefetch_count + (isundefined(lanes[l].in_flight) ? 0 : 1) < PREFETCH_DEPTH;
    end;

    -- replay cycle: advance, or jump once every lane shows its next flit
    if matched then
      if all_popped then
        replay_cycle := replay_cycle + 1;
      end;
    elsif any_left & all_heads then
      replay_cycle := smallest;
    end;

    for l : lane_t do
      -- credit return, lane flop then top flop
      if lanes[l].credit_return[1] then
        if lanes[l].credits = depth then
          error "credit returned with every credit held";
        end;
        lanes[l].credits := lanes[l].credits + 1;
      end;
      lanes[l].credit_return[1] := lanes[l].credit_return[0];
      lanes[l].credit_return[0] := false;

      -- fabric takes the FIFO head
      if lanes[l].fifo_count > 0 & ((ready >> l) & 1) = 1 then
        flit := lanes[l].fifo[0];
        for i : 1..REINJECT_DEPTH-1 do
          copy_stamp(lanes[l].fifo[i-1], lanes[l].fifo[i]);
        end;
        undefine lanes[l].fifo[REINJECT_DEPTH-1];
        lanes[l].fifo_count := lanes[l].fifo_count - 1;
        assert !lanes[l].masked "flit of a masked lane at the fabric";
        if !isundefined(lanes[l].last_accepted) then
          assert true_distance(flit) > lanes[l].last_accepted "lane order broken at restore";
        end;
        assert lanes[l].bank[lanes[l].accepted] = flit "restored flit differs from saved flit";
        lanes[l].last_accepted := true_distance(flit);
        lanes[l].accepted := lanes[l].accepted + 1;
        lanes[l].credit_return[0] := true;
      end;

      -- lane input flop into the re-inject FIFO
      if !isundefined(lanes[l].reinject[2]) then
        if lanes[l].fifo_count = depth then
          error "re-inject FIFO overrun";
        end;
        lanes[l].fifo[lanes[l].fifo_count] := lanes[l].reinject[2];
        lanes[l].fifo_count := lanes[l].fifo_count + 1;
      end;

      -- re-inject empty report, lane flop then top flop
      lanes[l].empty_report[1] := lanes[l].empty_report[0];
      lanes[l].empty_report[0] := lanes[l].fifo_count = 0 & isundefined(lanes[l].reinject[2]);

      -- top flop, slice flop, lane input flop
      copy_stamp(lanes[l].reinject[2], lanes[l].reinject[1]);
      copy_stamp(lanes[l].reinject[1], lanes[l].reinject[0]);
      undefine lanes[l].reinject[0];

      -- pop from the prefetch FIFO into the top's re-inject flop
      if pop[l] then
        flit := lanes[l].prefetch[0];
        if !isundefined(last_popped) then
          assert true_distance(flit) >= last_popped "replay order broken";
        end;
        last_popped := true_distance(flit);
        lanes[l].reinject[0] := flit;
        for i : 1..PREFETCH_DEPTH-1 do
          copy_stamp(lanes[l].prefetch[i-1], lanes[l].prefetch[i]);
        end;
        undefine lanes[l].prefetch[PREFETCH_DEPTH-1];
        lanes[l].prefetch_count := lanes[l].prefetch_count - 1;
        if lanes[l].credits > 0 then
          lanes[l].credits := lanes[l].credits - 1;
        end;
        lanes[l].popped := lanes[l].popped + 1;
        if !isundefined(cycles) & lanes[l].popped = restore_count(l) then
          assert cycles + 1 <= FLITS + START_CYCLES "restore slower than one flit per cycle";
        end;
      end;

      -- bank data into the prefetch FIFO, then the next read
      if !isundefined(lanes[l].in_flight) then
        if lanes[l].prefetch_count = PREFETCH_DEPTH then
          error "prefetch FIFO overrun";
        end;
        lanes[l].prefetch[lanes[l].prefetch_count] := lanes[l].in_flight;
        lanes[l].prefetch_count := lanes[l].prefetch_count + 1;
        undefine lanes[l].in_flight;
      end;
      if issue[l] then
        lanes[l].in_flight := lanes[l].bank[lanes[l].read_address];
        lanes[l].read_address := lanes[l].read_address + 1;
        lanes[l].read_enable := lanes[l].read_address < lanes[l].count;
      end;
    end;

    if !isundefined(cycles) then
      if cycles < FLITS + START_CYCLES + 1 then
        cycles := cycles + 1;
      end;
    end;

    if done then
      restored := true;
      undefine replay_cycle;
      undefine last_popped;
      for l : lane_t do
        if lanes[l].fifo_count != 0 | !isundefined(lanes[l].reinject[0])
           | !isundefined(lanes[l].reinject[1]) | !isundefined(lanes[l].reinject[2]) then
          error "RESTORED with re-inject flits left";
        end;
        if lanes[l].accepted != restore_count(l) then
          error "RESTORED before every saved flit was accepted";
        end;
      end;
    end;
  end;
end;

rule "restored"
  restored
==>
begin
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "credits account for every flit on its way"
  forall l : lane_t do
    restored | FIX_R6_CREDITS = 0 |
    lanes[l].credits + lanes[l].fifo_count
      + (isundefined(lanes[l].reinject[0]) ? 0 : 1)
      + (isundefined(lanes[l].reinject[1]) ? 0 : 1)
      + (isundefined(lanes[l].reinject[2]) ? 0 : 1)
      + (lanes[l].credit_return[0] ? 1 : 0)
      + (lanes[l].credit_return[1] ? 1 : 0) = depth
  end;

invariant "masked lane issues no bank read"
  forall l : lane_t do
    !lanes[l].masked |
    (lanes[l].read_address = 0 & isundefined(lanes[l].in_flight)
     & lanes[l].prefetch_count = 0)
  end;

invariant "masked lane pops nothing"
  forall l : lane_t do
    !lanes[l].masked |
    (lanes[l].popped = 0 & lanes[l].credits = depth
     & !lanes[l].credit_return[0] & !lanes[l].credit_return[1])
  end;

invariant "masked lane re-injects nothing"
  forall l : lane_t do
    !lanes[l].masked |
    (isundefined(lanes[l].reinject[0]) & isundefined(lanes[l].reinject[1])
     & isundefined(lanes[l].reinject[2]) & lanes[l].fifo_count = 0
     & lanes[l].accepted = 0)
  end;

liveness "restore ends"
  restored;
