-- Region and port ownership hand-off

const
  PERIODS: 2;
  CORE_RESETS: 1;
  REVISION_B: false;

  -- rules the model had to add, kept switchable to show their counterexamples
  DISCARD_AFTER_DROP: true;
  HALF_CHECK: true;

  -- data tags: window and pass of block b
  LIVE_TAG: 0;
  REPLAY_TAG: 2;
  SYMBOL_TAG: 4;
  CHIP_TAG: 6;
  TAP_LIVE_TAG: 8;
  TAP_CANCEL_TAG: 9;

type
  Block: 0..PERIODS;
  Tag: 0..9;

  Unit: enum { NOBODY, CHIPIN, MAPPER, TAPIN, ENGINE, REGEN, COPY };
  Region: enum { LIVE, REPLAY, SOFT, TAPL, TAPC, R, HL, HC, G, Y,
                 ROB0_LOW, ROB0_HIGH, ROB1_LOW, ROB1_HIGH };
  Port: enum { CHIP_WRITE };

  RegionState: record
    owner: Unit;
    valid: boolean;
    unread: boolean;
    tag: Tag;
  end;

  MsgKind: enum { NONE,
                  GRANT, DROP_WINDOW, RING_FREE,
                  RELEASE, PASS_DROPPED,
                  REPLAY_READY, REPLAY_BAD, SYMBOLS_READY, SYMBOLS_BAD,
                  JOB_FIRST, JOB_CANCEL, JOB_TAP_LIVE, JOB_TAP_CANCEL,
                  LIVE_READ_DONE, REPLAY_CONSUMED, SYMBOLS_CONSUMED, JOB_DONE,
                  REGEN_START, REGEN_DONE,
                  OUTPUT_START, OUTPUT_DONE };

  Msg: record
    kind: MsgKind;
    block: Block;
  end;

  ChipState: enum { FILLING, LAST_WAITS, HELD };
  StoreState: enum { EMPTY, WRITING, FULL, DISCARDING };
  SeqState: enum { WAIT_WINDOW, TAP_LIVE, FIRST, WAIT_REF, TAP_CANCEL, CANCEL };
  PassState: enum { PENDING, STARTED, DONE, DROPPED };
  Job: enum { IDLE, FIRST_PASS, CANCEL_PASS, TAP_LIVE_JOB, TAP_CANCEL_JOB };
  Phase: enum { SOURCE, REGEN_WAIT, BIN, INVERSE };

var
  region: array [Region] of RegionState;
  portOwner: array [Port] of Unit;

  -- pulses, one slot per link
  seqToChip: Msg;
  seqToReplay: Msg;
  seqToMapper: Msg;
  seqToEngine: Msg;
  seqToRegen: Msg;
  seqToOutput: Msg;
  engineToSeq: Msg;
  replayToSeq: Msg;
  mapperToSeq: Msg;
  regenToSeq: Msg;
  outputToSeq: Msg;

  -- environment
  liveNext: Block;
  replaySent: boolean;
  llrSent: boolean;
  liveSetsLeft: 0..CORE_RESETS + 1;
  cancelSetsLeft: 0..CORE_RESETS + 1;
  resetsLeft: 0..CORE_RESETS;

  -- chip input
  chip: ChipState;
  windowRequest: boolean;
  windowBlock: Block;
  replay: StoreState;
  replayDropped: boolean;

  -- soft mapper and regenerator
  mapper: StoreState;
  llrDropped: boolean;
  regenRunning: boolean;

  -- tap input
  tapLiveValid: boolean;
  tapCancelValid: boolean;

  -- sequencer
  seq: SeqState;
  expectedValid: boolean;
  expected: Block;
  pass: PassState;
  replayReady: boolean;
  symbolsReady: boolean;
  regenStarted: boolean;
  regenReady: boolean;
  hlValid: boolean;
  hcValid: boolean;
  halfBusy: array [0..1] of boolean;

  -- engine and bank copy
  job: Job;
  phase: Phase;
  jobBlock: Block;
  copyActive: boolean;
  copyHalf: 0..1;
  copyBlock: Block;

  -- output
  outBusy: boolean;
  outHalf: 0..1;
  outBlock: Block;
  outHigh: boolean;
  outWaiting: boolean;
  outWaitHalf: 0..1;
  outWaitBlock: Block;
  lastSentValid: array [0..1] of boolean;
  lastSent: array [0..1] of Block;

-- Data and ownership checks

procedure Write(unit: Unit; r: Region; t: Tag; needsReader: boolean);
begin
  if region[r].owner != unit then
    error "write by a unit that does not own the region";
  endif;
  if region[r].unread then
    error "overwrite of unread data";
  endif;
  region[r].valid := true;
  region[r].tag := t;
  region[r].unread := needsReader;
end;

procedure Read(unit: Unit; r: Region; t: Tag; consume: boolean);
begin
  if unit != NOBODY & region[r].owner != unit then
    error "read by a unit that does not own the region";
  endif;
  if !region[r].valid then
    error "read of a region before its writer finished";
  endif;
  if region[r].tag != t then
    error "read of stale data";
  endif;
  if consume then
    region[r].unread := false;
  endif;
end;

procedure Discard(r: Region);
begin
  region[r].unread := false;
  region[r].valid := false;
  undefine region[r].tag;
end;

procedure Hand(r: Region; giver: Unit; taker: Unit);
begin
  if region[r].owner != giver then
    error "hand-off from a unit that does not own the region";
  endif;
  region[r].owner := taker;
end;

procedure HandPort(p: Port; giver: Unit; taker: Unit);
begin
  if portOwner[p] != giver then
    error "port hand-off from a unit that does not own the port";
  endif;
  portOwner[p] := taker;
end;

procedure Send(var link: Msg; k: MsgKind; b: Block);
begin
  if link.kind != NONE then
    error "pulse sent while the previous one is unread";
  endif;
  link.kind := k;
  link.block := b;
end;

procedure Take(var link: Msg);
begin
  link.kind := NONE;
  undefine link.block;
end;

-- Core state after reset

procedure CoreReset();
begin
  for r: Region do
    region[r].valid := false;
    region[r].unread := false;
    undefine region[r].tag;
  endfor;
  region[LIVE].owner := CHIPIN;
  region[REPLAY].owner := CHIPIN;
  region[SOFT].owner := MAPPER;
  region[TAPL].owner := TAPIN;
  region[TAPC].owner := TAPIN;
  for r: Region do
    if r = R | r = HL | r = HC | r = G | r = Y | r = ROB0_LOW | r = ROB1_LOW then
      region[r].owner := ENGINE;
    endif;
  endfor;
  region[ROB0_HIGH].owner := COPY;
  region[ROB1_HIGH].owner := COPY;
  portOwner[CHIP_WRITE] := CHIPIN;

  Take(seqToChip);
  Take(seqToReplay);
  Take(seqToMapper);
  Take(seqToEngine);
  Take(seqToRegen);
  Take(seqToOutput);
  Take(engineToSeq);
  Take(replayToSeq);
  Take(mapperToSeq);
  Take(regenToSeq);
  Take(outputToSeq);

  chip := FILLING;
  windowRequest := false;
  undefine windowBlock;
  replay := EMPTY;
  replayDropped := false;
  mapper := EMPTY;
  llrDropped := false;
  regenRunning := false;
  tapLiveValid := false;
  tapCancelValid := false;

  seq := WAIT_WINDOW;
  expectedValid := false;
  undefine expected;
  undefine pass;
  replayReady := false;
  symbolsReady := false;
  regenStarted := false;
  regenReady := false;
  hlValid := false;
  hcValid := false;
  halfBusy[0] := false;
  halfBusy[1] := false;

  job := IDLE;
  undefine phase;
  undefine jobBlock;
  copyActive := false;
  undefine copyHalf;
  undefine copyBlock;

  outBusy := false;
  undefine outHalf;
  undefine outBlock;
  undefine outHigh;
  outWaiting := false;
  undefine outWaitHalf;
  undefine outWaitBlock;
end;

-- Period bookkeeping in the sequencer

procedure EndPeriod();
begin
  seq := WAIT_WINDOW;
  replayReady := false;
  symbolsReady := false;
  regenStarted := false;
  regenReady := false;
end;

procedure DropPass();
begin
  pass := DROPPED;
  Send(seqToReplay, PASS_DROPPED, expected);
  Send(seqToMapper, PASS_DROPPED, expected);

  -- a pass dropped by its stream during a job leaves that job running
  if seq = WAIT_REF | seq = CANCEL then
    EndPeriod();
  endif;
end;

-- The abort stops the issue in its own cycle and outranks any pulse of the
-- aborted job in that cycle, so the model takes both in one step. The
-- regions go back by the owner registers, because a replay_consumed pulse
-- lost to the abort would otherwise leave the replay area with the engine.
procedure AbortPass();
begin
  if seqToEngine.kind = JOB_CANCEL then
    Take(seqToEngine);
    job := CANCEL_PASS;
    phase := SOURCE;
  endif;
  if job != CANCEL_PASS then
    error "abort without a cancellation pass";
  endif;
  -- return what the owner registers show, whatever phase the job is in
  if region[REPLAY].owner = ENGINE then
    Hand(REPLAY, ENGINE, CHIPIN);
  endif;
  if portOwner[CHIP_WRITE] = ENGINE then
    HandPort(CHIP_WRITE, ENGINE, CHIPIN);
  endif;
  if engineToSeq.kind = REPLAY_CONSUMED then
    Take(engineToSeq);
  endif;

  -- drop the spectra the abandoned pass wrote
  if region[R].unread & region[R].tag = REPLAY_TAG + jobBlock then
    Discard(R);
  endif;
  job := IDLE;
  undefine phase;
  undefine jobBlock;
end;

procedure OpenPeriod(b: Block);
begin
  expectedValid := true;
  expected := b;
  pass := PENDING;
end;

-- A unit takes every pulse in the cycle it arrives, so the model lets the
-- sequencer act only after its last pulses were taken.
function SequencerPulsesTaken(): boolean;
begin
  return seqToChip.kind = NONE & seqToReplay.kind = NONE & seqToMapper.kind = NONE
         & seqToEngine.kind = NONE & seqToRegen.kind = NONE & seqToOutput.kind = NONE;
end;

-- Pulses to the sequencer are seen in the cycle after they are sent, long
-- before the next timed event, so every timed rule waits for them.
function SequencerInputsTaken(): boolean;
begin
  return engineToSeq.kind = NONE & replayToSeq.kind = NONE & mapperToSeq.kind = NONE
         & regenToSeq.kind = NONE & outputToSeq.kind = NONE;
end;

startstate "core reset"
begin
  liveNext := 0;
  replaySent := false;
  llrSent := false;
  liveSetsLeft := CORE_RESETS + 1;
  cancelSetsLeft := CORE_RESETS + 1;
  resetsLeft := CORE_RESETS;
  lastSentValid[0] := false;
  lastSentValid[1] := false;
  undefine lastSent;
  CoreReset();
end;

-- Environment

ruleset midWindow: boolean do
  rule "core reset"
    resetsLeft > 0
  ==>
  begin
    resetsLeft := resetsLeft - 1;

    -- drop the live window being collected
    if midWindow & liveNext < PERIODS then
      liveNext := liveNext + 1;
    endif;
    CoreReset();
  end;
endruleset;

rule "live tap set arrives"
  liveSetsLeft > 0 & region[TAPL].owner = TAPIN
==>
begin
  liveSetsLeft := liveSetsLeft - 1;
  Write(TAPIN, TAPL, TAP_LIVE_TAG, false);
  tapLiveValid := true;
end;

rule "cancelled tap set arrives"
  cancelSetsLeft > 0 & region[TAPC].owner = TAPIN
==>
begin
  cancelSetsLeft := cancelSetsLeft - 1;
  Write(TAPIN, TAPC, TAP_CANCEL_TAG, false);
  tapCancelValid := true;
end;

-- Chip input, live ring

rule "live window written up to its last chip"
  chip = FILLING & liveNext < PERIODS & portOwner[CHIP_WRITE] = CHIPIN
  & SequencerInputsTaken()
==>
begin
  Write(CHIPIN, LIVE, LIVE_TAG + liveNext, true);
  windowRequest := true;
  windowBlock := liveNext;
  liveNext := liveNext + 1;
  chip := LAST_WAITS;
end;

rule "chip input takes a pulse"
  seqToChip.kind != NONE
==>
begin
  switch seqToChip.kind
  case GRANT:
    if chip != LAST_WAITS then
      error "chip input: grant without a waiting window";
    endif;
    windowRequest := false;
    undefine windowBlock;
    chip := HELD;
  case DROP_WINDOW:
    if chip != LAST_WAITS then
      error "chip input: drop without a waiting window";
    endif;
    windowRequest := false;
    undefine windowBlock;
    Discard(LIVE);
    chip := FILLING;
  case RING_FREE:
    if chip != HELD then
      error "chip input: ring released while not held";
    endif;
    chip := FILLING;
  else
    error "chip input: unexpected pulse";
  endswitch;
  Take(seqToChip);
end;

-- Chip input, replay area

rule "replayed window arrives"
  !replaySent & replay = EMPTY & expectedValid
  & region[REPLAY].owner = CHIPIN & portOwner[CHIP_WRITE] = CHIPIN
  & replayToSeq.kind = NONE
==>
begin
  replaySent := true;
  -- take and discard a window that is older or whose pass was dropped
  if expected = 0 & !replayDropped then
    Write(CHIPIN, REPLAY, REPLAY_TAG + 0, true);
    replay := FULL;
    Send(replayToSeq, REPLAY_READY, 0);
  endif;
end;

rule "replayed window arrives malformed"
  !replaySent & replay = EMPTY & expectedValid & expected = 0 & !replayDropped
  & region[REPLAY].owner = CHIPIN & portOwner[CHIP_WRITE] = CHIPIN
  & replayToSeq.kind = NONE
==>
begin
  replaySent := true;
  Send(replayToSeq, REPLAY_BAD, 0);
end;

rule "chip input takes a replay pulse"
  seqToReplay.kind != NONE
==>
begin
  switch seqToReplay.kind
  case RELEASE:
    if replay != FULL then
      error "replay: release of an empty area";
    endif;
    Discard(REPLAY);
    replay := EMPTY;
  case PASS_DROPPED:
    if replay = FULL & seqToReplay.block = 0 then
      if region[REPLAY].owner != CHIPIN then
        error "replay: area freed while another unit owns it";
      endif;
      Discard(REPLAY);
      replay := EMPTY;
    elsif !replaySent & seqToReplay.block = 0 & DISCARD_AFTER_DROP then
      replayDropped := true;
    endif;
  else
    error "replay: unexpected pulse";
  endswitch;
  Take(seqToReplay);
end;

-- Soft mapper

rule "LLR window starts"
  !llrSent & mapper = EMPTY & expectedValid & expected = 0 & !llrDropped
  & region[SOFT].owner = MAPPER
==>
begin
  llrSent := true;
  mapper := WRITING;
end;

rule "LLR window ends"
  mapper = WRITING & mapperToSeq.kind = NONE
==>
begin
  Write(MAPPER, SOFT, SYMBOL_TAG + 0, true);
  mapper := FULL;
  Send(mapperToSeq, SYMBOLS_READY, 0);
end;

rule "LLR window ends malformed"
  mapper = WRITING & mapperToSeq.kind = NONE
==>
begin
  mapper := EMPTY;
  Send(mapperToSeq, SYMBOLS_BAD, 0);
end;

rule "late LLR window is discarded"
  !llrSent & mapper = EMPTY & expectedValid & (expected > 0 | llrDropped)
==>
begin
  llrSent := true;
end;

rule "discarding mapper reaches tlast"
  mapper = DISCARDING
==>
begin
  mapper := EMPTY;
end;

rule "soft mapper takes a pulse"
  seqToMapper.kind != NONE
==>
begin
  switch seqToMapper.kind
  case RELEASE:
    if mapper != FULL then
      error "soft mapper: release of an empty store";
    endif;
    if region[SOFT].owner != MAPPER then
      error "soft mapper: store released while another unit owns it";
    endif;
    Discard(SOFT);
    mapper := EMPTY;
  case PASS_DROPPED:
    -- only block 0 has a window in this model
    if seqToMapper.block = 0 then
      if mapper != EMPTY & region[SOFT].owner != MAPPER then
        error "soft mapper: store freed while another unit owns it";
      endif;
      switch mapper
      case FULL:
        Discard(SOFT);
        mapper := EMPTY;
      case WRITING:
        -- accept the rest of the window through tlast and discard it
        Discard(SOFT);
        mapper := DISCARDING;
      else
        if !llrSent & DISCARD_AFTER_DROP then
          llrDropped := true;
        endif;
      endswitch;
    endif;
  else
    error "soft mapper: unexpected pulse";
  endswitch;
  Take(seqToMapper);
end;

-- Regenerator

rule "regenerator takes a pulse"
  seqToRegen.kind != NONE
==>
begin
  if seqToRegen.kind != REGEN_START | regenRunning then
    error "regenerator: unexpected pulse";
  endif;
  regenRunning := true;
  Take(seqToRegen);
end;

rule "regenerator finishes"
  regenRunning & regenToSeq.kind = NONE
==>
begin
  Read(REGEN, SOFT, SYMBOL_TAG + 0, true);
  Write(REGEN, SOFT, CHIP_TAG + 0, true);
  regenRunning := false;
  Send(regenToSeq, REGEN_DONE, 0);
end;

-- Sequencer

rule "sequencer starts a first pass"
  seq = WAIT_WINDOW & windowRequest & hlValid & job = IDLE
  & !(HALF_CHECK & halfBusy[0]) & SequencerPulsesTaken() & SequencerInputsTaken()
==>
begin
  OpenPeriod(windowBlock);
  Hand(LIVE, CHIPIN, ENGINE);
  HandPort(CHIP_WRITE, CHIPIN, ENGINE);
  Send(seqToChip, GRANT, windowBlock);
  Send(seqToEngine, JOB_FIRST, windowBlock);
  seq := FIRST;
end;

rule "sequencer runs the live tap transforms first"
  seq = WAIT_WINDOW & windowRequest & !hlValid & tapLiveValid & job = IDLE
  & SequencerPulsesTaken() & SequencerInputsTaken()
==>
begin
  Hand(TAPL, TAPIN, ENGINE);
  Send(seqToEngine, JOB_TAP_LIVE, windowBlock);
  seq := TAP_LIVE;
end;

rule "sequencer drops a live block"
  seq = WAIT_WINDOW & windowRequest
  & ((!hlValid & !tapLiveValid) | (HALF_CHECK & hlValid & halfBusy[0]))
  & SequencerPulsesTaken() & SequencerInputsTaken()
==>
begin
  OpenPeriod(windowBlock);
  Send(seqToChip, DROP_WINDOW, windowBlock);
  seq := WAIT_REF;
end;

rule "sequencer starts a cancellation pass"
  seq = WAIT_REF & pass = PENDING & replayReady & (symbolsReady | REVISION_B)
  & hcValid & job = IDLE & !(HALF_CHECK & halfBusy[1])
  & SequencerPulsesTaken() & SequencerInputsTaken()
==>
begin
  Hand(REPLAY, CHIPIN, ENGINE);
  HandPort(CHIP_WRITE, CHIPIN, ENGINE);
  Send(seqToEngine, JOB_CANCEL, expected);
  if symbolsReady then
    Hand(SOFT, MAPPER, REGEN);
    Send(seqToRegen, REGEN_START, expected);
    regenStarted := true;
  endif;
  pass := STARTED;
  seq := CANCEL;
end;

rule "sequencer closes a period without a pass"
  seq = WAIT_REF & pass = DROPPED & SequencerInputsTaken()
==>
begin
  EndPeriod();
end;

rule "sequencer runs the cancelled tap transforms first"
  seq = WAIT_REF & pass = PENDING & replayReady & (symbolsReady | REVISION_B)
  & !hcValid & tapCancelValid & job = IDLE & SequencerPulsesTaken() & SequencerInputsTaken()
==>
begin
  Hand(TAPC, TAPIN, ENGINE);
  Send(seqToEngine, JOB_TAP_CANCEL, expected);
  seq := TAP_CANCEL;
end;

rule "latest reference cycle passes"
  ((seq = WAIT_REF & pass = PENDING) | (REVISION_B & seq = CANCEL & !regenStarted))
  & SequencerPulsesTaken() & SequencerInputsTaken()
==>
begin
  if seq = CANCEL then
    AbortPass();
  endif;
  DropPass();
end;

rule "sequencer takes an engine pulse"
  engineToSeq.kind != NONE & SequencerPulsesTaken()
==>
begin
  switch engineToSeq.kind
  case LIVE_READ_DONE:
    if seq != FIRST then
      error "sequencer: live read done outside a first pass";
    endif;
    Hand(LIVE, ENGINE, CHIPIN);
    HandPort(CHIP_WRITE, ENGINE, CHIPIN);
    Send(seqToChip, RING_FREE, engineToSeq.block);
  case REPLAY_CONSUMED:
    if seq != CANCEL then
      error "sequencer: replay consumed outside a cancellation pass";
    endif;
    Hand(REPLAY, ENGINE, CHIPIN);
    HandPort(CHIP_WRITE, ENGINE, CHIPIN);
    Send(seqToReplay, RELEASE, engineToSeq.block);
  case SYMBOLS_CONSUMED:
    if seq != CANCEL then
      error "sequencer: symbols consumed outside a cancellation pass";
    endif;
    Hand(SOFT, ENGINE, MAPPER);
    Send(seqToMapper, RELEASE, engineToSeq.block);
  case JOB_DONE:
    switch seq
    case TAP_LIVE:
      Hand(TAPL, ENGINE, TAPIN);
      hlValid := true;
      seq := WAIT_WINDOW;
    case TAP_CANCEL:
      Hand(TAPC, ENGINE, TAPIN);
      hcValid := true;
      seq := WAIT_REF;
    case FIRST:
      halfBusy[0] := true;
      Send(seqToOutput, OUTPUT_START, engineToSeq.block);
      seq := WAIT_REF;
    case CANCEL:
      halfBusy[1] := true;
      Send(seqToOutput, OUTPUT_START, PERIODS);
      pass := DONE;
      EndPeriod();
    else
      error "sequencer: job done without a job";
    endswitch;
  else
    error "sequencer: unexpected engine pulse";
  endswitch;
  Take(engineToSeq);
end;

rule "sequencer takes a replay pulse"
  replayToSeq.kind != NONE & SequencerPulsesTaken()
==>
begin
  if !expectedValid | replayToSeq.block != expected then
    error "sequencer: replay pulse for another block";
  endif;
  if pass = PENDING then
    switch replayToSeq.kind
    case REPLAY_READY:
      replayReady := true;
    case REPLAY_BAD:
      DropPass();
    else
      error "sequencer: unexpected replay pulse";
    endswitch;
  elsif pass != DROPPED then
    error "sequencer: replay pulse for a pass that already started";
  endif;
  Take(replayToSeq);
end;

rule "sequencer takes a soft mapper pulse"
  mapperToSeq.kind != NONE & SequencerPulsesTaken()
==>
begin
  if !expectedValid | mapperToSeq.block != expected then
    error "sequencer: symbols pulse for another block";
  endif;
  if pass = PENDING | (pass = STARTED & !regenStarted) then
    switch mapperToSeq.kind
    case SYMBOLS_READY:
      symbolsReady := true;
      if pass = STARTED then
        Hand(SOFT, MAPPER, REGEN);
        Send(seqToRegen, REGEN_START, expected);
        regenStarted := true;
      endif;
    case SYMBOLS_BAD:
      if pass = STARTED then
        AbortPass();
      endif;
      DropPass();
    else
      error "sequencer: unexpected soft mapper pulse";
    endswitch;
  elsif pass != DROPPED then
    error "sequencer: symbols pulse for a pass that already has them";
  endif;
  Take(mapperToSeq);
end;

rule "sequencer takes a regenerator pulse"
  regenToSeq.kind != NONE & SequencerPulsesTaken()
==>
begin
  if regenToSeq.kind != REGEN_DONE | seq != CANCEL then
    error "sequencer: unexpected regenerator pulse";
  endif;
  Hand(SOFT, REGEN, ENGINE);
  regenReady := true;
  Take(regenToSeq);
end;

rule "sequencer takes an output pulse"
  outputToSeq.kind != NONE & SequencerPulsesTaken()
==>
begin
  if outputToSeq.kind != OUTPUT_DONE then
    error "sequencer: unexpected output pulse";
  endif;
  if outputToSeq.block = PERIODS then
    halfBusy[1] := false;
  else
    halfBusy[0] := false;
  endif;
  Take(outputToSeq);
end;

-- Engine

rule "engine takes a pulse"
  seqToEngine.kind != NONE
==>
begin
  switch seqToEngine.kind
  case JOB_FIRST:
    if job != IDLE then error "engine: job start while busy"; endif;
    job := FIRST_PASS;
  case JOB_CANCEL:
    if job != IDLE then error "engine: job start while busy"; endif;
    job := CANCEL_PASS;
  case JOB_TAP_LIVE:
    if job != IDLE then error "engine: job start while busy"; endif;
    job := TAP_LIVE_JOB;
  case JOB_TAP_CANCEL:
    if job != IDLE then error "engine: job start while busy"; endif;
    job := TAP_CANCEL_JOB;
  else
    error "engine: unexpected pulse";
  endswitch;
  if job = IDLE then
    undefine phase;
    undefine jobBlock;
  else
    phase := SOURCE;
    jobBlock := seqToEngine.block;
  endif;
  Take(seqToEngine);
end;

rule "engine: first pass reads the live window"
  job = FIRST_PASS & phase = SOURCE & engineToSeq.kind = NONE
==>
begin
  if portOwner[CHIP_WRITE] != ENGINE then
    error "engine reads the chip buffers without their write port";
  endif;
  Read(ENGINE, LIVE, LIVE_TAG + jobBlock, true);
  Write(ENGINE, R, LIVE_TAG + jobBlock, true);
  Send(engineToSeq, LIVE_READ_DONE, jobBlock);
  phase := BIN;
end;

rule "engine: cancellation pass reads the replayed window"
  job = CANCEL_PASS & phase = SOURCE & engineToSeq.kind = NONE
==>
begin
  if portOwner[CHIP_WRITE] != ENGINE then
    error "engine reads the chip buffers without their write port";
  endif;
  Read(ENGINE, REPLAY, REPLAY_TAG + jobBlock, true);
  Write(ENGINE, R, REPLAY_TAG + jobBlock, true);
  Send(engineToSeq, REPLAY_CONSUMED, jobBlock);
  phase := REGEN_WAIT;
end;

rule "engine: regenerated transform"
  job = CANCEL_PASS & phase = REGEN_WAIT & regenReady & engineToSeq.kind = NONE
==>
begin
  Read(ENGINE, SOFT, CHIP_TAG + jobBlock, true);
  Write(ENGINE, G, CHIP_TAG + jobBlock, true);
  Send(engineToSeq, SYMBOLS_CONSUMED, jobBlock);
  phase := BIN;
end;

-- The bank copy ends 128 cycles after the inverse, long before the next bin
-- sweep, so the sweep is held here only to keep the model untimed.
rule "engine: bin sweep"
  (job = FIRST_PASS | job = CANCEL_PASS) & phase = BIN & !copyActive
==>
begin
  if job = FIRST_PASS then
    Read(ENGINE, R, LIVE_TAG + jobBlock, true);
    Read(ENGINE, HL, TAP_LIVE_TAG, false);
    Write(ENGINE, Y, LIVE_TAG + jobBlock, true);
  else
    Read(ENGINE, R, REPLAY_TAG + jobBlock, true);
    Read(ENGINE, HC, TAP_CANCEL_TAG, false);
    Read(ENGINE, G, CHIP_TAG + jobBlock, true);
    Write(ENGINE, Y, REPLAY_TAG + jobBlock, true);
  endif;
  phase := INVERSE;
end;

rule "engine: inverse transform"
  (job = FIRST_PASS | job = CANCEL_PASS) & phase = INVERSE & engineToSeq.kind = NONE
==>
var t: Tag;
begin
  if job = FIRST_PASS then
    t := LIVE_TAG + jobBlock;
  else
    t := REPLAY_TAG + jobBlock;
  endif;
  Read(ENGINE, Y, t, true);
  copyActive := true;
  if job = FIRST_PASS then
    Write(ENGINE, ROB0_LOW, t, true);
    copyHalf := 0;
  else
    Write(ENGINE, ROB1_LOW, t, true);
    copyHalf := 1;
  endif;
  Write(ENGINE, Y, t, true);
  Hand(Y, ENGINE, COPY);
  copyBlock := jobBlock;
  if job = FIRST_PASS then
    Send(engineToSeq, JOB_DONE, jobBlock);
  else
    Send(engineToSeq, JOB_DONE, PERIODS);
  endif;
  job := IDLE;
  undefine phase;
  undefine jobBlock;
end;

rule "engine: tap transforms"
  (job = TAP_LIVE_JOB | job = TAP_CANCEL_JOB) & phase = SOURCE & engineToSeq.kind = NONE
==>
begin
  if job = TAP_LIVE_JOB then
    Read(ENGINE, TAPL, TAP_LIVE_TAG, false);
    Write(ENGINE, HL, TAP_LIVE_TAG, false);
  else
    Read(ENGINE, TAPC, TAP_CANCEL_TAG, false);
    Write(ENGINE, HC, TAP_CANCEL_TAG, false);
  endif;
  Send(engineToSeq, JOB_DONE, 0);
  job := IDLE;
  undefine phase;
  undefine jobBlock;
end;

rule "bank copy"
  copyActive
==>
var t: Tag;
begin
  if copyHalf = 0 then
    t := LIVE_TAG + copyBlock;
  else
    t := REPLAY_TAG + copyBlock;
  endif;
  Read(COPY, Y, t, true);
  if copyHalf = 0 then
    Write(COPY, ROB0_HIGH, t, true);
  else
    Write(COPY, ROB1_HIGH, t, true);
  endif;
  Hand(Y, COPY, ENGINE);
  copyActive := false;
  undefine copyHalf;
  undefine copyBlock;
end;

-- Output

rule "output takes a pulse"
  seqToOutput.kind != NONE
==>
var half: 0..1;
var b: Block;
begin
  if seqToOutput.kind != OUTPUT_START then
    error "output: unexpected pulse";
  endif;
  if seqToOutput.block = PERIODS then
    half := 1;
    b := 0;
  else
    half := 0;
    b := seqToOutput.block;
  endif;
  if !outBusy then
    outBusy := true;
    outHalf := half;
    outBlock := b;
    outHigh := false;
  elsif !outWaiting then
    -- sink still busy with the previous pass (OUTPUT_LATE)
    outWaiting := true;
    outWaitHalf := half;
    outWaitBlock := b;
  else
    error "output: third pass while two are queued";
  endif;
  Take(seqToOutput);
end;

rule "output sends the first 64 beats"
  outBusy & !outHigh
==>
begin
  if outHalf = 0 then
    Read(NOBODY, ROB0_LOW, LIVE_TAG + outBlock, true);
  else
    Read(NOBODY, ROB1_LOW, REPLAY_TAG + outBlock, true);
  endif;
  outHigh := true;
end;

-- The copy stays at least 35 cycles ahead of the reader, which the model
-- takes as given by holding the reader until the copy of its half ends.
rule "output sends the other 128 beats"
  outBusy & outHigh & !(copyActive & copyHalf = outHalf) & outputToSeq.kind = NONE
==>
begin
  if outHalf = 0 then
    Read(NOBODY, ROB0_HIGH, LIVE_TAG + outBlock, true);
  else
    Read(NOBODY, ROB1_HIGH, REPLAY_TAG + outBlock, true);
  endif;

  -- check pass order per kind
  if lastSentValid[outHalf] & lastSent[outHalf] >= outBlock then
    error "output: pass sent twice or out of order";
  endif;
  lastSentValid[outHalf] := true;
  lastSent[outHalf] := outBlock;
  if outHalf = 0 then
    Send(outputToSeq, OUTPUT_DONE, outBlock);
  else
    Send(outputToSeq, OUTPUT_DONE, PERIODS);
  endif;

  if outWaiting then
    outHalf := outWaitHalf;
    outBlock := outWaitBlock;
    outHigh := false;
    outWaiting := false;
    undefine outWaitHalf;
    undefine outWaitBlock;
  else
    outBusy := false;
    undefine outHalf;
    undefine outBlock;
    undefine outHigh;
  endif;
end;

-- End of the scenario

rule "scenario ends"
  liveNext = PERIODS & chip = FILLING & seq = WAIT_WINDOW & !windowRequest
  & job = IDLE & !copyActive & !outBusy & !regenRunning
  & seqToChip.kind = NONE & seqToReplay.kind = NONE & seqToMapper.kind = NONE
  & seqToEngine.kind = NONE & seqToRegen.kind = NONE & seqToOutput.kind = NONE
  & replay = EMPTY & (mapper = EMPTY | mapper = DISCARDING)
  & engineToSeq.kind = NONE & replayToSeq.kind = NONE & mapperToSeq.kind = NONE
  & regenToSeq.kind = NONE & outputToSeq.kind = NONE
==>
begin
  liveNext := 0;
  replaySent := false;
  llrSent := false;
  liveSetsLeft := CORE_RESETS + 1;
  cancelSetsLeft := CORE_RESETS + 1;
  resetsLeft := CORE_RESETS;
  lastSentValid[0] := false;
  lastSentValid[1] := false;
  undefine lastSent;
  CoreReset();
end;

-- Properties

invariant "chip write port has one owner"
  portOwner[CHIP_WRITE] = CHIPIN | portOwner[CHIP_WRITE] = ENGINE;

invariant "live ring is held while the engine owns it"
  region[LIVE].owner = ENGINE -> chip = HELD | chip = LAST_WAITS;

invariant "soft store is not written by the mapper while another unit owns it"
  mapper = WRITING -> region[SOFT].owner = MAPPER;

invariant "engine owns the replay area only in a cancellation pass"
  region[REPLAY].owner = ENGINE -> seq = CANCEL;

invariant "at most one pass queued behind the output"
  outWaiting -> outBusy;
