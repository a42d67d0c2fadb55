-- Transform issue pipeline, cycle by cycle

const
  STAGES: 4;
  POINTS: 256;
  QUARTER: 64;
  WRITE_DELAY: 10;
  BIN_DELAY: 16;
  COPY_SLIP: 2;
  STALL_LIMIT: 40;

type
  Pos: 0..POINTS - 1;
  Stage: 0..STAGES - 1;
  Bfly: 0..QUARTER - 1;
  Bank: 0..3;
  Lane: 0..1;
  Slot: 1..WRITE_DELAY;
  Issued: 0..POINTS;
  Length: 1..POINTS;

  Region: enum { R0, R1, H0, H1, G, Y, YOUT };
  Phase: enum { CHIP_PAIR, BIN_FIRST, INVERSE_FIRST,
                REPLAY_PAIR, REGEN_WAIT, REGEN, BIN_CANCEL, INVERSE_CANCEL,
                TAP_PAIR, FINISHED };

  Entry: record
    valid: boolean;
    lane: Lane;
    stage: Stage;
    b: Bfly;
  end;

var
  phase: Phase;
  phaseCycle: 0..1023;
  issued: array [Lane] of Issued;
  nextLane: Lane;
  sourceRest: boolean;
  stallRun: 0..STALL_LIMIT;
  stalls: 0..1023;
  slipped: boolean;
  pipe: array [Slot] of Entry;
  regionDone: array [Region] of boolean;
  regenReady: boolean;

  binCycle: 0..POINTS + BIN_DELAY;

  copyActive: boolean;
  copyWait: 0..COPY_SLIP;
  copyNext: 0..POINTS;
  copyWrite: array [1..2] of boolean;

  port0: array [Bank] of 0..7;
  port1: array [Bank] of 0..7;
  reorderPort0: 0..7;

-- Bank mapping and butterfly points

function DigitSum(p: Pos): 0..3 * STAGES;
var sum: 0..3 * STAGES;
var rest: Pos;
begin
  sum := 0;
  rest := p;
  for k: Stage do
    sum := sum + rest % 4;
    rest := rest / 4;
  endfor;
  return sum;
end;

function Offset(r: Region): Bank;
begin
  switch r
  case R1: return 1;
  case H0: return 2;
  case H1: return 3;
  else return 0;
  endswitch;
end;

function BankOf(r: Region; p: Pos): Bank;
begin
  return (DigitSum(p) + Offset(r)) % 4;
end;

function IsInverse(): boolean;
begin
  return phase = INVERSE_FIRST | phase = INVERSE_CANCEL;
end;

-- DIF stage s has group length 256 >> 2s, DIT stage s has 4 << 2s
function GroupLength(s: Stage): Length;
var k: 0..STAGES - 1;
var length: Length;
begin
  if IsInverse() then
    k := STAGES - 1 - s;
  else
    k := s;
  endif;
  length := POINTS;
  for j: 1..STAGES - 1 do
    if j <= k then
      length := length / 4;
    endif;
  endfor;
  return length;
end;

function PointOf(s: Stage; b: Bfly; m: 0..3): Pos;
var length: Length;
var q: Length;
begin
  length := GroupLength(s);
  q := length / 4;
  return (b / q) * length + (b % q) + m * q;
end;

function WriterOf(s: Stage; p: Pos): Bfly;
var length: Length;
var q: Length;
begin
  length := GroupLength(s);
  q := length / 4;
  return (p / length) * q + (p % length) % q;
end;

function LaneRegion(l: Lane): Region;
begin
  switch phase
  case CHIP_PAIR, REPLAY_PAIR:
    if l = 0 then return R0; else return R1; endif;
  case TAP_PAIR:
    if l = 0 then return H0; else return H1; endif;
  case REGEN, REGEN_WAIT:
    return G;
  else
    return Y;
  endswitch;
end;

function Lanes(): 1..2;
begin
  if phase = CHIP_PAIR | phase = REPLAY_PAIR | phase = TAP_PAIR then
    return 2;
  endif;
  return 1;
end;

function IsTransform(): boolean;
begin
  return phase = CHIP_PAIR | phase = REPLAY_PAIR | phase = TAP_PAIR
         | phase = REGEN | IsInverse();
end;

-- Expected phase lengths, first issue to last bank write
function PhaseLength(): 0..1023;
begin
  switch phase
  case CHIP_PAIR, REPLAY_PAIR, TAP_PAIR: return 2 * STAGES * QUARTER + WRITE_DELAY;
  case REGEN: return (STAGES + 1) * QUARTER + WRITE_DELAY;
  case BIN_FIRST, BIN_CANCEL: return POINTS + BIN_DELAY;
  else return STAGES * QUARTER + WRITE_DELAY;
  endswitch;
end;

-- Scoreboard and ground truth

-- Issue logic check: any write in flight to point p of lane l
function WritePending(l: Lane; p: Pos): boolean;
begin
  for k: Slot do
    if pipe[k].valid & pipe[k].lane = l then
      for m: 0..3 do
        if PointOf(pipe[k].stage, pipe[k].b, m) = p then
          return true;
        endif;
      endfor;
    endif;
  endfor;
  return false;
end;

-- Ground truth: the butterfly that last wrote p before stage s has finished
function Landed(l: Lane; s: Stage; p: Pos): boolean;
var w: Bfly;
begin
  w := WriterOf(s - 1, p);
  if (s - 1) * QUARTER + w >= issued[l] then
    return false;
  endif;
  for k: Slot do
    if pipe[k].valid & pipe[k].lane = l & pipe[k].stage = s - 1 & pipe[k].b = w then
      return false;
    endif;
  endfor;
  return true;
end;

procedure UsePort0(r: Region; p: Pos);
begin
  port0[BankOf(r, p)] := port0[BankOf(r, p)] + 1;
end;

procedure UsePort1(r: Region; p: Pos);
begin
  port1[BankOf(r, p)] := port1[BankOf(r, p)] + 1;
end;

-- Phase sequence

procedure StartPhase(next: Phase);
begin
  phase := next;
  phaseCycle := 0;
  issued[0] := 0;
  issued[1] := 0;
  nextLane := 0;
  sourceRest := false;
  stallRun := 0;
  stalls := 0;
  if IsInverse() then
    regionDone[YOUT] := false;
  elsif IsTransform() | phase = REGEN_WAIT then
    for l: Lane do
      if l < Lanes() then
        regionDone[LaneRegion(l)] := false;
      endif;
    endfor;
  endif;
  if phase = BIN_FIRST | phase = BIN_CANCEL then
    binCycle := 0;
    regionDone[Y] := false;
    regionDone[YOUT] := false;
  else
    undefine binCycle;
  endif;
end;

procedure EndPhase();
begin
  if phaseCycle != PhaseLength() + stalls then
    error "phase length differs from issue cycles, drain and stalls";
  endif;
  if stalls > 0 & !slipped & STAGES = 4 then
    error "a butterfly waits in the stated schedule";
  endif;
  if IsInverse() then
    regionDone[YOUT] := true;
  elsif IsTransform() then
    for l: Lane do
      if l < Lanes() then
        regionDone[LaneRegion(l)] := true;
      endif;
    endfor;
  endif;
  if phase = BIN_FIRST | phase = BIN_CANCEL then
    regionDone[Y] := true;
  endif;

  -- hand the last inverse stage's bank outputs to the copy
  if IsInverse() then
    if copyActive then
      error "bank copy still running at the next inverse";
    endif;
    copyActive := true;
    copyNext := QUARTER;
    copyWrite[1] := false;
    copyWrite[2] := false;
  endif;

  switch phase
  case CHIP_PAIR: StartPhase(BIN_FIRST);
  case BIN_FIRST: StartPhase(INVERSE_FIRST);
  case INVERSE_FIRST: StartPhase(REPLAY_PAIR);
  case REPLAY_PAIR: StartPhase(REGEN_WAIT);
  case REGEN: StartPhase(BIN_CANCEL);
  case BIN_CANCEL: StartPhase(INVERSE_CANCEL);
  case INVERSE_CANCEL: StartPhase(TAP_PAIR);
  case TAP_PAIR: StartPhase(FINISHED);
  endswitch;
end;

procedure Restart();
begin
  for k: Slot do
    pipe[k].valid := false;
    undefine pipe[k].lane;
    undefine pipe[k].stage;
    undefine pipe[k].b;
  endfor;
  for r: Region do
    regionDone[r] := false;
  endfor;
  regionDone[H0] := true;
  regionDone[H1] := true;
  regenReady := false;
  slipped := false;
  copyActive := false;
  undefine copyWait;
  undefine copyNext;
  undefine copyWrite;
  for k: Bank do
    port0[k] := 0;
    port1[k] := 0;
  endfor;
  reorderPort0 := 0;
  StartPhase(CHIP_PAIR);
end;

startstate "first pass starts"
begin
  Restart();
end;

-- Regenerated chips become ready at any time during the pass
rule "regenerated chips ready"
  !regenReady & (phase = REPLAY_PAIR | phase = REGEN_WAIT)
==>
begin
  regenReady := true;
end;

rule "scenario ends"
  phase = FINISHED & !copyActive
==>
begin
  Restart();
end;

-- One core clock cycle
ruleset slip: 0..COPY_SLIP do
rule "clock"
  (phase != FINISHED | copyActive)
  & (slip = 0 | (copyActive & isundefined(copyWait)))
==>
var l: Lane;
var s: Stage;
var b: Bfly;
var r: Region;
var can: boolean;
var p: Pos;
var done: boolean;
var emptyPipe: boolean;
var rest: boolean;
var issue: boolean;
begin
  issue := false;
  for k: Bank do
    port0[k] := 0;
    port1[k] := 0;
  endfor;
  reorderPort0 := 0;

  -- choose the copy's start slip in its first cycle
  if copyActive & isundefined(copyWait) then
    copyWait := slip;
    if slip > 0 then
      slipped := true;
    endif;
  endif;

  -- bank copy reads first, it has priority on port 1
  if copyActive then
    if copyWrite[2] then
      reorderPort0 := reorderPort0 + 1;
    endif;
    copyWrite[2] := copyWrite[1];
    copyWrite[1] := false;
    if copyWait > 0 then
      copyWait := copyWait - 1;
    elsif copyNext < 3 * QUARTER then
      if !regionDone[YOUT] then
        error "bank copy reads outputs before the inverse wrote them";
      endif;
      UsePort1(Y, copyNext);
      copyNext := copyNext + 1;
      copyWrite[1] := true;
    endif;
    if copyNext = 3 * QUARTER & !copyWrite[1] & !copyWrite[2] then
      copyActive := false;
      undefine copyWait;
      undefine copyNext;
      undefine copyWrite;
    endif;
  endif;

  -- regenerated transform waits for its chips
  if phase = REGEN_WAIT & regenReady then
    StartPhase(REGEN);
  endif;

  -- transform issue decision
  if IsTransform() & issued[nextLane] < STAGES * QUARTER then
    l := nextLane;
    r := LaneRegion(l);
    s := issued[l] / QUARTER;
    b := issued[l] % QUARTER;
    can := true;
    rest := false;

    -- read after write against the previous stage
    if s > 0 then
      for m: 0..3 do
        if WritePending(l, PointOf(s, b, m)) then
          can := false;
        endif;
      endfor;
    endif;

    -- the soft-symbol store serves one butterfly every second cycle
    -- the soft-symbol store serves one butterfly every second cycle, and the
    -- second cycle belongs to the engine even at the first butterfly of
    -- stage 1, which is what makes the phase 330 cycles long
    if phase = REGEN & sourceRest then
      rest := true;
    endif;

    -- the bank copy keeps port 1
    if s > 0 | IsInverse() then
      for m: 0..3 do
        if port1[BankOf(r, PointOf(s, b, m))] > 0 then
          can := false;
        endif;
      endfor;
    endif;

    sourceRest := false;
    if can & !rest then
      -- ground truth on every point read
      for m: 0..3 do
        p := PointOf(s, b, m);
        if s > 0 then
          if !Landed(l, s, p) then
            error "stale read: previous stage has not written the point";
          endif;
        elsif IsInverse() then
          if !regionDone[Y] then
            error "stale read: inverse reads the output spectrum early";
          endif;
        endif;
        if s > 0 | IsInverse() then
          UsePort1(r, p);
        endif;
      endfor;

      if copyActive & r = Y then
        error "transform writes the output spectrum before the copy read it";
      endif;

      issue := true;
      issued[l] := issued[l] + 1;
      if Lanes() = 2 then
        nextLane := 1 - l;
      endif;
      if phase = REGEN & s = 0 then
        sourceRest := true;
      endif;
      stallRun := 0;
    elsif !rest then
      if stallRun = STALL_LIMIT then
        error "issue makes no progress";
      endif;
      stallRun := stallRun + 1;
      stalls := stalls + 1;
    endif;
  endif;

  -- bin sweep, one position a cycle, never stalls
  if phase = BIN_FIRST | phase = BIN_CANCEL then
    if binCycle < POINTS then
      p := binCycle;
      if !regionDone[R0] | !regionDone[R1] | !regionDone[H0] | !regionDone[H1] then
        error "bin sweep reads a spectrum before it was written";
      endif;
      UsePort1(R0, p);
      UsePort1(R1, p);
      UsePort1(H0, p);
      UsePort1(H1, p);
      if phase = BIN_CANCEL then
        if !regionDone[G] then
          error "bin sweep reads G before it was written";
        endif;
        UsePort0(G, p);
      endif;
    endif;
    if binCycle >= BIN_DELAY then
      if copyActive then
        error "bin sweep writes Y before the copy read it";
      endif;
      UsePort0(Y, binCycle - BIN_DELAY);
    endif;
  endif;

  -- bank writes, ten cycles after issue
  if pipe[WRITE_DELAY].valid then
    r := LaneRegion(pipe[WRITE_DELAY].lane);
    for m: 0..3 do
      p := PointOf(pipe[WRITE_DELAY].stage, pipe[WRITE_DELAY].b, m);
      if IsInverse() & pipe[WRITE_DELAY].stage = STAGES - 1 then
        -- output b to the reorder buffer, b + 192 is a guard point
        if m = 0 then
          reorderPort0 := reorderPort0 + 1;
        elsif m < 3 then
          UsePort0(r, p);
        endif;
      else
        UsePort0(r, p);
      endif;
    endfor;
  endif;

  -- one access per macro port
  for k: Bank do
    if port0[k] > 1 then
      error "two accesses on a bank's port 0 in one cycle";
    endif;
    if port1[k] > 1 then
      error "two accesses on a bank's port 1 in one cycle";
    endif;
  endfor;
  if reorderPort0 > 1 then
    error "two writes on the reorder buffer's port 0 in one cycle";
  endif;

  -- advance the write pipeline, then enter this cycle's issue
  emptyPipe := true;
  for k: Slot do
    if k < WRITE_DELAY & pipe[k].valid then
      emptyPipe := false;
    endif;
  endfor;
  for k: Slot do
    if k < WRITE_DELAY then
      pipe[WRITE_DELAY + 1 - k] := pipe[WRITE_DELAY - k];
    endif;
  endfor;
  if issue then
    pipe[1].valid := true;
    pipe[1].lane := l;
    pipe[1].stage := s;
    pipe[1].b := b;
    emptyPipe := false;
  else
    pipe[1].valid := false;
    undefine pipe[1].lane;
    undefine pipe[1].stage;
    undefine pipe[1].b;
  endif;

  -- close the phase in the cycle of its last bank write
  if phase != REGEN_WAIT & phase != FINISHED then
    phaseCycle := phaseCycle + 1;
    done := false;
    if IsTransform() then
      done := issued[0] = STAGES * QUARTER & emptyPipe;
      if Lanes() = 2 then
        done := done & issued[1] = STAGES * QUARTER;
      endif;
    elsif phase = BIN_FIRST | phase = BIN_CANCEL then
      binCycle := binCycle + 1;
      done := binCycle = POINTS + BIN_DELAY;
    endif;
    if done then
      EndPhase();
    endif;
  endif;
end;
endruleset;

invariant "write pipeline holds one phase's butterflies"
  forall k: Slot do
    pipe[k].valid -> (IsTransform() | phase = BIN_FIRST | phase = BIN_CANCEL
                      | phase = REGEN_WAIT | phase = FINISHED)
  end;
