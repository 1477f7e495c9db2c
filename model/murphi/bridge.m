-- Register bridge replay rule, register-driven resets and the bridge's own reset

const
  SESSIONS: 2;
  SEQS: 3;
  -- planted bugs for the bad target: 1 a repeat is matched on the sequence
  -- number alone, 2 the replay state sits in the memory reset domain
  BUG: 0;

type
  session_t: 0..SESSIONS-1;
  seq_t: 0..SEQS-1;
  op_t: enum { WRITE_RESET, READ_MEM };
  status_t: enum { DONE, IN_RESET };
  data_t: 0..1;

  request_t: record
    session: session_t;
    seq: seq_t;
    op: op_t;
  end;

  response_t: record
    session: session_t;
    seq: seq_t;
    op: op_t;
    status: status_t;
    data: data_t;
  end;

  result_t: record
    status: status_t;
    data: data_t;
  end;

var
  -- host
  host_session: session_t;
  host_seq: seq_t;
  host_waiting: boolean;
  host_request: request_t;
  host_restarted: boolean;

  -- network, one frame each way, either can be lost
  request_valid: boolean;
  request: request_t;
  response_valid: boolean;
  response: response_t;

  -- bridge, in the network reset domain
  saved_valid: boolean;
  saved: response_t;
  pulse_due: boolean;
  bridge_resets_left: 0..1;

  -- memory domain
  mem_in_reset: boolean;
  mem_register: data_t;

  -- ghost: what the first execution of each request gave, and its pulses
  executed: array [session_t] of array [seq_t] of boolean;
  result: array [session_t] of array [seq_t] of result_t;
  pulses: array [session_t] of array [seq_t] of 0..3;

procedure forget_executions();
begin
  for s: session_t do
    for n: seq_t do
      executed[s][n] := false;
      undefine result[s][n];
      pulses[s][n] := 0;
    end;
  end;
end;

startstate
begin
  host_session := 0;
  host_seq := 0;
  host_waiting := false;
  undefine host_request;
  host_restarted := false;
  request_valid := false;
  undefine request;
  response_valid := false;
  undefine response;
  saved_valid := false;
  undefine saved;
  pulse_due := false;
  bridge_resets_left := 1;
  mem_in_reset := false;
  mem_register := 0;
  forget_executions();
end;

-- host

ruleset op: op_t do
rule "host sends a request"
  !host_waiting & !request_valid
==>
begin
  -- sequence numbers are 32 bits on the wire and only SEQS here, so a number
  -- comes round again only once its last request is finished and forgotten
  executed[host_session][host_seq] := false;
  undefine result[host_session][host_seq];
  pulses[host_session][host_seq] := 0;
  host_request.session := host_session;
  host_request.seq := host_seq;
  host_request.op := op;
  host_waiting := true;
  request := host_request;
  request_valid := true;
end;
end;

rule "host resends after a time-out"
  host_waiting & !request_valid
==>
begin
  request := host_request;
  request_valid := true;
end;

rule "host takes a response"
  response_valid
==>
begin
  if host_waiting & response.session = host_request.session &
     response.seq = host_request.seq then
    assert response.op = host_request.op "response to another operation";
    assert executed[response.session][response.seq] "response to a request never executed";
    assert response.status = result[response.session][response.seq].status &
           response.data = result[response.session][response.seq].data
           "response differs from the first execution";
    if response.op = WRITE_RESET & response.status = DONE then
      assert pulses[response.session][response.seq] + (pulse_due ? 1 : 0) = 1
             "reset write without exactly one pulse";
    end;
    host_waiting := false;
    undefine host_request;
    host_seq := (host_seq + 1) % SEQS;
  end;
  -- anything else is stale and dropped
  response_valid := false;
  undefine response;
end;

rule "host restarts with a new session number"
  !host_restarted
==>
begin
  host_restarted := true;
  host_session := (host_session + 1) % SESSIONS;
  host_seq := 0;
  host_waiting := false;
  undefine host_request;
end;

rule "network loses a request"
  request_valid
==>
begin
  request_valid := false;
  undefine request;
end;

rule "network loses a response"
  response_valid
==>
begin
  response_valid := false;
  undefine response;
end;

-- bridge

rule "bridge takes a request"
  request_valid & !response_valid & !pulse_due
==>
var repeat: boolean; r: response_t;
begin
  if BUG = 1 then
    repeat := saved_valid & request.seq = saved.seq;
  else
    repeat := saved_valid & request.session = saved.session & request.seq = saved.seq;
  end;

  if repeat then
    -- the header is echoed from the request, status and data are replayed
    r.session := request.session;
    r.seq := request.seq;
    r.op := request.op;
    r.status := saved.status;
    r.data := saved.data;
  else
    assert !executed[request.session][request.seq] "request executed twice";
    r.session := request.session;
    r.seq := request.seq;
    r.op := request.op;
    if mem_in_reset then
      -- the crossing answers at once and nothing reaches the domain
      r.status := IN_RESET;
      r.data := 0;
    elsif request.op = READ_MEM then
      r.status := DONE;
      r.data := mem_register;
    else
      r.status := DONE;
      r.data := 0;
      pulse_due := true;
    end;
    executed[request.session][request.seq] := true;
    result[request.session][request.seq].status := r.status;
    result[request.session][request.seq].data := r.data;
    saved := r;
    saved_valid := true;
  end;

  -- the response is queued before any reset pulse starts
  response := r;
  response_valid := true;
  request_valid := false;
  undefine request;
end;

rule "reset pulse starts"
  pulse_due
==>
begin
  pulse_due := false;
  mem_in_reset := true;
  pulses[saved.session][saved.seq] := pulses[saved.session][saved.seq] + 1;
  if BUG = 2 then
    saved_valid := false;
    undefine saved;
  end;
end;

rule "reset pulse ends"
  mem_in_reset
==>
begin
  mem_in_reset := false;
  mem_register := (mem_register + 1) % 2;
end;

rule "pin reset"
  bridge_resets_left > 0
==>
begin
  -- every domain and the bridge itself start again, the host does not
  bridge_resets_left := bridge_resets_left - 1;
  saved_valid := false;
  undefine saved;
  pulse_due := false;
  mem_in_reset := true;
  response_valid := false;
  undefine response;
  forget_executions();
end;

invariant "more than one pulse for one request"
  forall s: session_t do forall n: seq_t do
    pulses[s][n] <= 1
  end end;
