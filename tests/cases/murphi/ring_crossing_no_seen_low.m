const
  -- 5.0 ns over 0.941 ns or 0.888 ns: 5 or 6 core edges between two ring edges
  CORE_PER_RING_MIN: 5;
  CORE_PER_RING_MAX: 6;

  -- longest register access on the core side, in core cycles
  ACCESS_MAX: 16;

  -- least reset lengths that pass, in ring edges while the port is low;
  -- a reset may last longer, so the required 4 and 4 are covered too
  CORE_RESET_RING_EDGES: 2;
  RING_RESET_RING_EDGES: 2;

type
  core_state_t: enum { CORE_IDLE, CORE_ACCESS, CORE_DONE };
  ring_state_t: enum { RING_WAIT_LOW, RING_IDLE, RING_REQUEST };
  response_t: enum { NO_RESPONSE, DONE_RESPONSE, ERROR_RESPONSE, BUSY_RESPONSE };
  slot_t: enum { SLOT_EMPTY, SLOT_OTHER, SLOT_REQUEST, SLOT_TRACKED };

  -- one request is followed from arrival to response
  tracked_t: enum { UNTRACKED, OUTSTANDING, ANSWERED, ABANDONED };

var
  -- ports and clock order
  core_rst_n: boolean;
  ring_rst_n: boolean;
  core_edges: 0 .. CORE_PER_RING_MAX;
  core_reset_length: 0 .. CORE_RESET_RING_EDGES;
  ring_reset_length: 0 .. RING_RESET_RING_EDGES;
  resets_allowed: boolean;

  -- core domain
  core_reset_first: boolean;
  core_reset_second: boolean;
  core_reset: boolean;
  request_first: boolean;
  request_seen: boolean;
  core_state: core_state_t;
  access_left: 1 .. ACCESS_MAX;
  seen_low: boolean;

  -- held read data, true when it was read for the tracked request
  read_data: boolean;

  -- ring domain
  ring_reset_first: boolean;
  ring_reset_second: boolean;
  ring_reset: boolean;
  acknowledge_first: boolean;
  acknowledge_seen: boolean;
  core_reset_ring_first: boolean;
  core_reset_ring_second: boolean;
  core_reset_seen: boolean;
  request: boolean;
  ring_state: ring_state_t;
  response: response_t;

  -- held request, true when it is the tracked request
  held: boolean;

  -- tracking
  tracked: tracked_t;
  tracked_accesses: 0 .. 1;
  access_tracked: boolean;
  response_tracked: boolean;
  ring_reset_since_request: boolean;

function acknowledge(): boolean;
begin
  return core_state = CORE_DONE;
end;

-- the core side may read the held request at its next edge
function core_reads_held(): boolean;
begin
  return core_state = CORE_ACCESS
       | (core_state = CORE_IDLE & request_seen & seen_low & !core_reset);
end;

procedure send_response(kind: response_t; is_tracked: boolean);
begin
  if is_tracked then
    assert tracked = OUTSTANDING "response doubled";
    if kind = DONE_RESPONSE then
      assert tracked_accesses = 1 "done response without exactly one access";
    end;
    if kind = BUSY_RESPONSE then
      assert tracked_accesses = 0 "busy response for a request carried out";
    end;
    tracked := ANSWERED;
  end;
end;

rule "core edge"
  core_edges < CORE_PER_RING_MAX
==>
var
  reset_now: boolean;
  request_now: boolean;
begin
  reset_now := core_reset;
  request_now := request_seen;

  -- reset synchronizer and its retiming flop; the ring side's reset
  -- synchronizer of it is set at once
  core_reset := !core_reset_second;
  if core_reset then
    core_reset_ring_first := true;
    core_reset_ring_second := true;
  end;
  core_reset_second := core_reset_first;
  core_reset_first := core_rst_n;

  -- request synchronizer
  request_seen := request_first;
  request_first := request;

  if reset_now then
    core_state := CORE_IDLE;
    undefine access_left;
    undefine access_tracked;
    seen_low := false;
  else
    switch core_state
    case CORE_IDLE:
      if request_now then
        core_state := CORE_ACCESS;
        access_left := ACCESS_MAX;
        access_tracked := held;
        if held then
          assert tracked_accesses = 0 "request carried out twice";
          tracked_accesses := 1;
        end;
      end;
    case CORE_ACCESS:
      if !request_now then
        assert ring_reset_since_request "request withdrawn during its access";
      end;
      if access_left = 1 then
        read_data := access_tracked;
        core_state := CORE_DONE;
        undefine access_left;
        undefine access_tracked;
      else
        access_left := access_left - 1;
      end;
    case CORE_DONE:
      if !request_now then
        core_state := CORE_IDLE;
      end;
    end;
    if !request_now then
      seen_low := true;
    end;
  end;

  core_edges := core_edges + 1;
end;

-- an access may end after fewer cycles than the longest
rule "access ends early"
  core_state = CORE_ACCESS & !isundefined(access_left) & access_left > 1
==>
begin
  access_left := access_left - 1;
end;

ruleset slot: slot_t do
  rule "ring edge"
    core_edges >= CORE_PER_RING_MIN
    & (slot != SLOT_TRACKED | tracked = UNTRACKED)
  ==>
  var
    reset_now: boolean;
    acknowledged: boolean;
    core_in_reset: boolean;
    idle: boolean;
    waiting: response_t;
  begin
    reset_now := ring_reset;
    acknowledged := acknowledge_seen;
    core_in_reset := core_reset_seen;
    idle := ring_state = RING_IDLE & response = NO_RESPONSE;
    waiting := response;

    -- synchronizers
    ring_reset := !ring_reset_second;
    ring_reset_second := ring_reset_first;
    ring_reset_first := ring_rst_n;
    acknowledge_seen := acknowledge_first;
    acknowledge_first := acknowledge();
    core_reset_seen := core_reset_ring_second;
    core_reset_ring_second := core_reset_ring_first | core_reset;
    core_reset_ring_first := core_reset;

    if reset_now then
      -- flits are not taken while the ring side is in reset
      request := false;
      ring_state := RING_WAIT_LOW;
      response := NO_RESPONSE;
      undefine response_tracked;
      ring_reset_since_request := true;
      if tracked = OUTSTANDING then
        tracked := ABANDONED;
      end;
      if slot = SLOT_TRACKED then
        tracked := ABANDONED;
      end;
    else
      -- handshake; an acknowledge seen with the core reset wins, because the
      -- access has ended and its held data is not reset
      switch ring_state
      case RING_REQUEST:
        if acknowledged then
          assert read_data = held "read data of another request returned";
          request := false;
          response := DONE_RESPONSE;
          response_tracked := held;
          ring_state := RING_WAIT_LOW;
        elsif core_in_reset then
          request := false;
          response := ERROR_RESPONSE;
          response_tracked := held;
          ring_state := RING_WAIT_LOW;
        end;
      case RING_WAIT_LOW:
        if !acknowledged then
          ring_state := RING_IDLE;
        end;
      case RING_IDLE:
        assert !acknowledged "acknowledge without a request";
      end;

      -- slot
      switch slot
      case SLOT_REQUEST, SLOT_TRACKED:
        if core_in_reset then
          if slot = SLOT_TRACKED then
            tracked := OUTSTANDING;
            send_response(ERROR_RESPONSE, true);
          end;
        elsif !idle then
          if slot = SLOT_TRACKED then
            tracked := OUTSTANDING;
            send_response(BUSY_RESPONSE, true);
          end;
        else
          assert !core_reads_held() "held request changed while the core side reads it";
          held := slot = SLOT_TRACKED;
          if held then
            tracked := OUTSTANDING;
          end;
          request := true;
          ring_state := RING_REQUEST;
          ring_reset_since_request := false;
        end;
      case SLOT_EMPTY:
        if waiting != NO_RESPONSE then
          send_response(waiting, response_tracked);
          response := NO_RESPONSE;
          undefine response_tracked;
        end;
      case SLOT_OTHER:
      end;
    end;

    -- clock ratio and reset length
    core_edges := 0;
    if !core_rst_n & core_reset_length < CORE_RESET_RING_EDGES then
      core_reset_length := core_reset_length + 1;
    end;
    if !ring_rst_n & ring_reset_length < RING_RESET_RING_EDGES then
      ring_reset_length := ring_reset_length + 1;
    end;
  end;
end;

rule "core reset asserted"
  resets_allowed & core_rst_n
==>
begin
  core_rst_n := false;
  core_reset_first := false;
  core_reset_second := false;
  core_reset_length := 0;
end;

rule "core reset released"
  !core_rst_n & core_reset_length = CORE_RESET_RING_EDGES
==>
begin
  core_rst_n := true;
  undefine core_reset_length;
end;

rule "ring reset asserted"
  resets_allowed & ring_rst_n
==>
begin
  ring_rst_n := false;
  ring_reset_first := false;
  ring_reset_second := false;
  ring_reset_length := 0;
end;

rule "ring reset released"
  !ring_rst_n & ring_reset_length = RING_RESET_RING_EDGES
==>
begin
  ring_rst_n := true;
  undefine ring_reset_length;
end;

-- from here on no reset is asserted, so that progress can be judged
rule "resets end"
  resets_allowed & core_rst_n & ring_rst_n
==>
begin
  resets_allowed := false;
end;

-- power-up: both resets low, flops without a reset in any state
ruleset request_first_start: boolean; request_seen_start: boolean;
        acknowledge_first_start: boolean; acknowledge_seen_start: boolean;
        core_reset_seen_start: boolean do
  startstate "power-up"
    core_rst_n := false;
    ring_rst_n := false;
    core_edges := 0;
    core_reset_length := 0;
    ring_reset_length := 0;
    resets_allowed := true;

    core_reset_first := false;
    core_reset_second := false;
    core_reset := true;
    request_first := request_first_start;
    request_seen := request_seen_start;
    core_state := CORE_IDLE;
    undefine access_left;
    seen_low := false;
    read_data := false;

    ring_reset_first := false;
    ring_reset_second := false;
    ring_reset := true;
    acknowledge_first := acknowledge_first_start;
    acknowledge_seen := acknowledge_seen_start;
    core_reset_ring_first := true;
    core_reset_ring_second := true;
    core_reset_seen := core_reset_seen_start;
    request := false;
    ring_state := RING_WAIT_LOW;
    response := NO_RESPONSE;
    held := false;

    tracked := UNTRACKED;
    tracked_accesses := 0;
    undefine access_tracked;
    undefine response_tracked;
    ring_reset_since_request := false;
  end;
end;

liveness "node returns to idle"
  ring_state = RING_IDLE & response = NO_RESPONSE & core_state = CORE_IDLE
  & tracked != OUTSTANDING;
