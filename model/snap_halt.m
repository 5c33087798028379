-- ============================================================================
-- snap_halt.m  halt arm, repeat bit and counter match
-- ============================================================================

-- ============================================================================
-- Sizes
-- ============================================================================

const
  COUNT_BITS : 2;
  VALUES     : 4;

-- Fixes, 1 for the specified design and 0 for the design before the fix.
  FIX_REPEAT_KEEP_ARM    : 1;
  FIX_REPEAT_OUTSIDE_RUN : 1;

-- Zero leaves the passes per arm write unbounded. One must give a
-- counterexample, the second pass of the repeat loop.
  PASSES_PER_ARM : 0;

-- ============================================================================
-- Types
-- ============================================================================

type
  value_t : 0..VALUES-1;

  sequencer_t : enum { RUN, HALT, CAPTURE, HALTED, RESTORE, RESTORED };

  request_t : enum { IDLE, WRITE_HALT_CYCLE, WRITE_PRELOAD, ARM, DISARM,
                     ARM_DISARM, RESTORE_COMMAND, RELEASE_COMMAND,
                     RESTORE_RELEASE };

-- ============================================================================
-- State
-- ============================================================================

var
  count          : value_t;
  run_q          : boolean;
  load_q         : boolean;
  halt_cycle     : value_t;
  halt_repeat    : boolean;
  preload        : value_t;
  armed          : boolean;
  sequencer      : sequencer_t;
  halt_wait      : 0..2;
  request        : request_t;
  request_value  : value_t;
  request_repeat : boolean;

-- observers
  shadow_armed   : boolean;
  repeat_used    : boolean;
  loop_kept      : boolean;
  one_more_match : boolean;
  halts          : 0..2;
  passes         : 0..2;
  moved          : boolean;

-- ============================================================================
-- Counter and compare
-- ============================================================================

function count_next() : value_t;
begin
  if load_q then
    return preload;
  elsif run_q then
    return (count + 1) % VALUES;
  else
    return count;
  end;
end;

function bit_of(value : value_t; i : 0..COUNT_BITS-1) : boolean;
begin
  return ((value >> i) & 1) = 1;
end;

-- Compare with count + 1 bit by bit without a carry chain, as the RTL does.
function match_run() : boolean;
var carry : boolean;
begin
  if bit_of(count, 0) = bit_of(halt_cycle, 0) then
    return false;
  end;
  for i : 1..COUNT_BITS-1 do
    carry := bit_of(count, i-1) & !bit_of(halt_cycle, i-1);
    if (bit_of(count, i) != bit_of(halt_cycle, i)) != carry then
      return false;
    end;
  end;
  return true;
end;

function halt_match() : boolean;
begin
  if load_q then
    return preload = halt_cycle;
  elsif run_q then
    return match_run();
  else
    return count = halt_cycle;
  end;
end;

-- ============================================================================
-- Start, after core reset
-- ============================================================================

procedure core_reset();
begin
  count := 0;
  run_q := false;
  load_q := false;
  halt_cycle := 0;
  halt_repeat := false;
  preload := 0;
  armed := false;
  sequencer := RUN;
  undefine halt_wait;
  request := IDLE;
  undefine request_value;
  undefine request_repeat;
  shadow_armed := false;
  repeat_used := false;
  loop_kept := false;
  one_more_match := false;
  halts := 0;
  passes := 0;
  moved := false;
end;

startstate "core reset"
begin
  core_reset();
end;

-- ============================================================================
-- Core edge, sync_run and sync_load chosen freely
-- ============================================================================

-- Capture and restore close at a free edge. A request is served at a free
-- edge. Choices that the edge cannot use are held low, so that no two rules
-- fire into the same state.
ruleset run : boolean; load : boolean; serve : boolean; close : boolean do
  rule "core edge"
    (!serve | request != IDLE)
    & (!close | sequencer = CAPTURE | sequencer = RESTORE)
  ==>
  var takes_h        : boolean;
      halt_take      : boolean;
      missed         : boolean;
      one_shot_armed : boolean;
      arm            : boolean;
      disarm         : boolean;
      restore        : boolean;
      release        : boolean;
      clear_arm      : boolean;
      next_state     : sequencer_t;
  begin
    -- commands served at this edge
    arm := serve & (request = ARM | request = ARM_DISARM);
    disarm := serve & (request = DISARM | request = ARM_DISARM);
    restore := serve & (request = RESTORE_COMMAND | request = RESTORE_RELEASE);
    release := serve & request = RELEASE_COMMAND;

    -- match on this cycle's registers
    takes_h := count_next() = halt_cycle;
    assert halt_match() = takes_h "compare differs from the counter's next value";
    halt_take := armed & halt_match();

    -- arm
    clear_arm := halt_take & !halt_repeat;
    if FIX_REPEAT_KEEP_ARM = 0 then
      clear_arm := halt_take;
    elsif FIX_REPEAT_OUTSIDE_RUN = 0 & sequencer != RUN then
      clear_arm := halt_take;
    end;

    -- sequencer
    next_state := sequencer;
    switch sequencer
      case RUN:
        if halt_take then
          next_state := HALT;
          halt_wait := 0;
        end;
      case HALT:
        if halt_wait = 2 then
          next_state := CAPTURE;
          undefine halt_wait;
        else
          halt_wait := halt_wait + 1;
        end;
      case CAPTURE:
        if close then
          next_state := HALTED;
        end;
      case RESTORE:
        if close then
          next_state := RESTORED;
        end;
      case HALTED, RESTORED:
        if restore then
          next_state := RESTORE;
        elsif release then
          next_state := RUN;
        end;
    end;

    -- halt and missed match against the counter
    if next_state = HALT & sequencer != HALT then
      assert sequencer = RUN & armed & takes_h "halt without the counter taking H";
    end;
    if sequencer = RUN & armed & takes_h then
      assert next_state = HALT "counter took H in RUN, no halt";
    end;
    missed := halt_take & sequencer != RUN;
    assert missed = (armed & takes_h & sequencer != RUN) "halt_missed differs from a match outside RUN";

    -- release 1.3 arm, compared while REPEAT has not been set
    if disarm then
      shadow_armed := false;
    elsif arm then
      shadow_armed := true;
    elsif shadow_armed & takes_h then
      shadow_armed := false;
    end;

    -- halts since the last arm write, and passes, which are halts after
    -- the counter has moved since the previous halt
    if arm then
      halts := 0;
      passes := 0;
    elsif sequencer = RUN & next_state = HALT then
      if halts < 2 then
        halts := halts + 1;
      end;
      if (passes = 0 | moved) & passes < 2 then
        passes := passes + 1;
      end;
    end;
    if sequencer = RUN & next_state = HALT then
      moved := false;
    elsif count_next() != count then
      moved := true;
    end;

    -- The loop is kept from a halt taken with REPEAT set until a disarm or a
    -- write that clears REPEAT.
    if sequencer = RUN & next_state = HALT then
      loop_kept := halt_repeat & !disarm;
    elsif disarm then
      loop_kept := false;
    end;

    -- After a write that clears REPEAT the arm lasts until the next match.
    if halt_take | disarm then
      one_more_match := false;
    end;

    -- With REPEAT at zero each edge follows the release 1.3 arm.
    if disarm then
      one_shot_armed := false;
    elsif arm then
      one_shot_armed := true;
    elsif halt_take then
      one_shot_armed := false;
    else
      one_shot_armed := armed;
    end;

    if disarm then
      armed := false;
    elsif arm then
      armed := true;
    elsif clear_arm then
      armed := false;
    end;
    if !halt_repeat then
      assert armed = one_shot_armed "arm differs from release 1.3 with REPEAT at zero";
    end;
    sequencer := next_state;

    -- register writes land at this edge
    if serve & request = WRITE_HALT_CYCLE then
      halt_cycle := request_value;
      halt_repeat := request_repeat;
      if request_repeat then
        repeat_used := true;
      else
        loop_kept := false;
      end;
      one_more_match := armed & !request_repeat;
    end;
    if serve & request = WRITE_PRELOAD then
      preload := request_value;
    end;
    if serve then
      request := IDLE;
      undefine request_value;
      undefine request_repeat;
    end;

    -- counter and port registers
    count := count_next();
    run_q := run;
    load_q := load;
  end;
end;

-- ============================================================================
-- Register ring, one request at a time
-- ============================================================================

ruleset value : value_t; repeat : boolean do
  rule "ring write HALT_CYCLE"
    request = IDLE
  ==>
  begin
    request := WRITE_HALT_CYCLE;
    request_value := value;
    request_repeat := repeat;
  end;
end;

ruleset value : value_t do
  rule "ring write PRELOAD"
    request = IDLE
  ==>
  begin
    request := WRITE_PRELOAD;
    request_value := value;
  end;
end;

ruleset command : request_t do
  rule "ring write CTRL"
    request = IDLE & command != IDLE & command != WRITE_HALT_CYCLE
    & command != WRITE_PRELOAD
  ==>
  begin
    request := command;
  end;
end;

-- The ring node refuses a request that is pending at the reset.
rule "core reset"
  true
==>
begin
  core_reset();
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "arm kept from a halt with REPEAT set"
  loop_kept -> armed;

invariant "arm kept after REPEAT is cleared until the next match"
  one_more_match -> armed;

invariant "arm as in release 1.3 while REPEAT was never set"
  !repeat_used -> armed = shadow_armed;

invariant "one halt per arm write while REPEAT was never set"
  !repeat_used -> halts <= 1;

invariant "halt state count only in HALT"
  (sequencer = HALT) = !isundefined(halt_wait);

invariant "second pass without an arm write"
  PASSES_PER_ARM = 0 | passes <= PASSES_PER_ARM;
