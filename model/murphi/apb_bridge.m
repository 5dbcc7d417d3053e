-- ============================================================================
-- apb_bridge.m
-- APB request and acknowledge bridge with separate resets
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Constants and types
-- ----------------------------------------------------------------------------

const
  TAG_COUNT     : 3;
  PLANTED_FAULT : 0;   -- 0 none, 1 core half ignores the request-low rule

type
  tag_t          : 0 .. TAG_COUNT - 1;
  master_phase_t : enum { M_IDLE, M_SETUP, M_ACCESS };
  pclk_state_t   : enum { P_IDLE, P_START, P_WAIT };
  core_state_t   : enum { C_IDLE, C_ACCESS, C_ACK };

  -- Two-flop synchronizer seen from its receiving clock
  sync_t : record
    stage  : boolean;
    output : boolean;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  -- APB master
  master_phase : master_phase_t;
  master_tag   : tag_t;

  -- pclk half
  apb_reset        : boolean;
  pclk_state       : pclk_state_t;
  request          : boolean;
  hold_tag         : tag_t;
  ack_sync         : sync_t;
  core_reset_sync  : sync_t;
  ack_last_sampled : boolean;

  -- core half
  core_reset           : boolean;
  core_state           : core_state_t;
  acknowledge          : boolean;
  request_seen_low     : boolean;
  access_tag           : tag_t;
  response_tag         : tag_t;
  request_sync         : sync_t;
  request_last_sampled : boolean;

  -- Environment and bookkeeping
  clk_edges   : 0 .. 2;
  resets_over : boolean;
  performed   : array [tag_t] of 0 .. 1;
  wiped       : array [tag_t] of boolean;
  abandoned   : boolean;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

-- The first flop either resolves in time (the copy takes one receiving edge)
-- or a cycle late (two edges). A value already in the stage is never skipped.
procedure sync_step(var s : sync_t; source : boolean; fast : boolean);
begin
  if fast & s.stage = s.output then
    s.output := source;
  else
    s.output := s.stage;
  endif;
  s.stage := source;
end;

procedure finish_transfer(error_response : boolean);
begin
  assert master_phase != M_IDLE "pready without an open transfer";
  if error_response then
    assert performed[master_tag] = 0 | wiped[master_tag]
      "pslverr for an access that took effect and was not cleared by a core reset";
  else
    assert performed[master_tag] = 1 "pready without error for an access never performed";
    assert response_tag = master_tag "response belongs to another transfer";
  endif;
  master_phase := M_IDLE;
end;

procedure load_hold();
begin
  -- Address and data cross as qualified data, so they must not change while
  -- the core half can still take a request
  assert !(core_state = C_IDLE & !core_reset & request_seen_low &
           (request_sync.stage | request_sync.output))
    "held request fields change while the core may sample them";
  hold_tag := master_tag;
end;

-- ----------------------------------------------------------------------------
-- Start state
-- ----------------------------------------------------------------------------

startstate "both resets asserted"
begin
  master_phase := M_IDLE;
  master_tag := 0;

  apb_reset := true;
  pclk_state := P_IDLE;
  request := false;
  hold_tag := 0;
  ack_sync.stage := false;
  ack_sync.output := false;
  core_reset_sync.stage := true;
  core_reset_sync.output := true;
  ack_last_sampled := false;

  core_reset := true;
  core_state := C_IDLE;
  acknowledge := false;
  request_seen_low := false;
  undefine access_tag;
  response_tag := 0;
  request_sync.stage := false;
  request_sync.output := false;
  request_last_sampled := false;

  clk_edges := 0;
  resets_over := false;
  for t : tag_t do
    performed[t] := 0;
    wiped[t] := false;
  endfor;
  abandoned := false;
end;

-- ----------------------------------------------------------------------------
-- APB master
-- ----------------------------------------------------------------------------

rule "master starts a transfer"
  master_phase = M_IDLE & !apb_reset
==>
begin
  master_tag := (master_tag + 1) % TAG_COUNT;
  performed[master_tag] := 0;
  wiped[master_tag] := false;
  master_phase := M_SETUP;
end;

-- ----------------------------------------------------------------------------
-- pclk half
-- ----------------------------------------------------------------------------

ruleset fast_ack : boolean; fast_reset : boolean do
  rule "pclk edge"
    !apb_reset & clk_edges = 2
  ==>
  var
    ack_seen      : boolean;
    core_in_reset : boolean;
  begin
    ack_seen := ack_sync.output;
    core_in_reset := core_reset_sync.output;

    -- Unexpected acknowledge levels. After an APB reset the acknowledge of an
    -- abandoned access may still rise, and the start state waits it out.
    if pclk_state = P_START & ack_seen & !ack_last_sampled & !abandoned then
      error "acknowledge rose while no request is open";
    endif;
    if pclk_state = P_WAIT & !ack_seen & ack_last_sampled then
      error "acknowledge fell before it was used";
    endif;
    ack_last_sampled := ack_seen;

    switch pclk_state
    case P_IDLE:
      if master_phase = M_SETUP then
        load_hold();
        if core_in_reset then
          finish_transfer(true);
        else
          master_phase := M_ACCESS;
          pclk_state := P_START;
        endif;
      endif;

    case P_START:
      if core_in_reset then
        finish_transfer(true);
        pclk_state := P_IDLE;
      elsif !ack_seen then
        request := true;
        abandoned := false;
        pclk_state := P_WAIT;
      endif;

    case P_WAIT:
      if core_in_reset then
        request := false;
        finish_transfer(true);
        pclk_state := P_IDLE;
      elsif ack_seen then
        request := false;
        finish_transfer(false);
        pclk_state := P_IDLE;
      endif;
    endswitch;

    sync_step(ack_sync, acknowledge, fast_ack);
    sync_step(core_reset_sync, core_reset, fast_reset);
    clk_edges := 0;
  end;

  -- Synchronizer flops have no reset and keep sampling
  rule "pclk edge in APB reset"
    apb_reset & clk_edges = 2
  ==>
  begin
    ack_last_sampled := ack_sync.output;
    sync_step(ack_sync, acknowledge, fast_ack);
    sync_step(core_reset_sync, core_reset, fast_reset);
    clk_edges := 0;
  end;
endruleset;

-- ----------------------------------------------------------------------------
-- core half
-- ----------------------------------------------------------------------------

-- clk runs at least twice as fast as pclk, so a request level held for one
-- pclk cycle always reaches the core half
ruleset fast_request : boolean; access_done : boolean do
  rule "clk edge"
    !core_reset
  ==>
  var
    request_seen : boolean;
  begin
    request_seen := request_sync.output;

    -- Unexpected request levels
    if core_state = C_ACCESS & !request_seen & request_last_sampled & !abandoned then
      error "request fell during an access";
    endif;
    if core_state = C_ACK & request_seen & !request_last_sampled then
      error "request rose while acknowledge is high";
    endif;
    request_last_sampled := request_seen;

    switch core_state
    case C_IDLE:
      if request_seen & (request_seen_low | PLANTED_FAULT = 1) then
        assert performed[hold_tag] = 0 "access performed twice";
        performed[hold_tag] := 1;
        access_tag := hold_tag;
        core_state := C_ACCESS;
      endif;

    case C_ACCESS:
      if access_done then
        response_tag := access_tag;
        undefine access_tag;
        acknowledge := true;
        core_state := C_ACK;
      endif;

    case C_ACK:
      if !request_seen then
        acknowledge := false;
        core_state := C_IDLE;
      endif;
    endswitch;

    if !request_seen then
      request_seen_low := true;
    endif;

    sync_step(request_sync, request, fast_request);
    if clk_edges < 2 then
      clk_edges := clk_edges + 1;
    endif;
  end;

  rule "clk edge in core reset"
    core_reset
  ==>
  begin
    request_last_sampled := request_sync.output;
    sync_step(request_sync, request, fast_request);
    if clk_edges < 2 then
      clk_edges := clk_edges + 1;
    endif;
  end;
endruleset;

-- ----------------------------------------------------------------------------
-- Resets
-- ----------------------------------------------------------------------------

rule "core reset asserted"
  !core_reset & !resets_over
==>
begin
  core_reset := true;
  core_state := C_IDLE;
  acknowledge := false;
  request_seen_low := false;
  undefine access_tag;
  for t : tag_t do
    if performed[t] = 1 then
      wiped[t] := true;
    endif;
  endfor;
end;

-- The minimum assertion length lets the pclk domain see the core reset and
-- lets the request synchronizer settle. The pclk half may still hold req.
rule "core reset released"
  core_reset & core_reset_sync.stage & core_reset_sync.output &
  request_sync.stage = request & request_sync.output = request
==>
begin
  core_reset := false;
end;

-- The APB master is reset with the bus and abandons its transfer
rule "APB reset asserted"
  !apb_reset & !resets_over
==>
begin
  apb_reset := true;
  pclk_state := P_IDLE;
  request := false;
  master_phase := M_IDLE;
  abandoned := true;
end;

-- The minimum assertion length lets the clk domain see the request low,
-- finish an access already taken and clear the acknowledge
rule "APB reset released"
  apb_reset & !request_sync.stage & !request_sync.output &
  core_state = C_IDLE & !ack_sync.stage & !ack_sync.output
==>
begin
  apb_reset := false;
end;

-- From here on no reset is asserted, so a stuck state shows as a deadlock
rule "resets end"
  !resets_over & !core_reset & !apb_reset
==>
begin
  resets_over := true;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "request held until acknowledge is seen"
  pclk_state = P_WAIT -> request;

invariant "acknowledge only from the acknowledge state"
  acknowledge -> core_state = C_ACK;

liveness "bridge returns to idle"
  master_phase = M_IDLE & pclk_state = P_IDLE & core_state = C_IDLE &
  !request & !acknowledge;
