-- Ventnor-AGU departures, verify reports and replay entries as messages

const
  LANES: 2;
  WAYS: 2;
  LOADS: 4;
  RQ_DEPTH: 4;
  VB_DEPTH: 3;

type
  lane_t: 0..LANES-1;
  way_t: 0..WAYS-1;
  id_t: scalarset(LOADS);
  count_t: 0..LOADS;

  phase_t: enum { IDLE, ISSUED, QUEUED, WAITING, SENT };

  load_t: record
    phase: phase_t;
    fault: boolean;
    carry: boolean;
  end;

  entry_t: record
    id: id_t;
    way_known: boolean;
    way: way_t;
  end;

  departure_t: record
    lane: lane_t;
    id: id_t;
    fault: boolean;
    hit: boolean;
    way: way_t;
  end;

  report_t: record
    lane: lane_t;
    id: id_t;
    present: boolean;
    way_miss: boolean;
    way: way_t;
  end;

var
  loads: array [id_t] of load_t;

  -- block side
  queue: array [0..RQ_DEPTH-1] of entry_t;
  queue_count: 0..RQ_DEPTH;
  head_in_flight: boolean;
  fifo: array [0..LOADS-1] of entry_t;
  fifo_count: count_t;
  verify: array [lane_t] of array [0..LOADS-1] of id_t;
  verify_count: array [lane_t] of count_t;

  -- links
  sent: array [0..LOADS-1] of departure_t;
  sent_count: count_t;
  reports: array [0..LOADS-1] of report_t;
  report_count: count_t;

  -- cache side
  line_present: boolean;
  line_way: way_t;

  -- per cycle, sampled at the clock edge
  frozen: boolean;
  writing: boolean;
  head_ready: boolean;
  stage_r_left: 0..LANES;
  lanes_left: 0..LANES;
  head_served: boolean;
  room: 0..RQ_DEPTH;
  write_slots: 0..LANES;

function outstanding(): 0..LANES*LOADS;
var total: 0..LANES*LOADS;
begin
  total := 0;
  for n: lane_t do
    total := total + verify_count[n];
  end;
  return total;
end;

function total_in_block(): 0..LOADS*4;
var total: 0..LOADS*4;
begin
  total := 0;
  for i: id_t do
    if loads[i].phase != IDLE then
      total := total + 1;
    end;
  end;
  return total;
end;

procedure queue_write(i: id_t; way_known: boolean; way: way_t);
begin
  if loads[i].fault then
    error "faulting load enters the replay queue";
  end;
  if room = 0 | write_slots = 0 | queue_count = RQ_DEPTH then
    error "replay queue overflow";
  end;
  queue[queue_count].id := i;
  queue[queue_count].way_known := way_known;
  if way_known then
    queue[queue_count].way := way;
  end;
  queue_count := queue_count + 1;
  room := room - 1;
  write_slots := write_slots - 1;
  loads[i].phase := QUEUED;
end;

procedure dequeue();
begin
  for k: 0..RQ_DEPTH-2 do
    if k + 1 < queue_count then
      queue[k] := queue[k + 1];
    else
      undefine queue[k];
    end;
  end;
  undefine queue[RQ_DEPTH - 1];
  queue_count := queue_count - 1;
  head_in_flight := false;
  head_ready := false;
end;

procedure depart(n: lane_t; i: id_t; hit: boolean; way: way_t);
begin
  if lanes_left = 0 then
    error "more departures than lanes";
  end;
  if loads[i].phase = SENT then
    error "load leaves twice in one attempt";
  end;
  if outstanding() + fifo_count = VB_DEPTH then
    error "verify buffer overflow";
  end;
  sent[sent_count].lane := n;
  sent[sent_count].id := i;
  sent[sent_count].fault := loads[i].fault;
  sent[sent_count].hit := hit;
  if hit then
    sent[sent_count].way := way;
  end;
  sent_count := sent_count + 1;
  verify[n][verify_count[n]] := i;
  verify_count[n] := verify_count[n] + 1;
  loads[i].phase := SENT;
  lanes_left := lanes_left - 1;
end;

procedure retire(i: id_t);
begin
  undefine loads[i];
  loads[i].phase := IDLE;
end;

-- clock edge: counts are sampled and the cycle budgets restored

rule "clock"
  writing
==>
begin
  writing := false;
  head_ready := queue_count > 0;
  frozen := queue_count > RQ_DEPTH - LANES
          | outstanding() + fifo_count > VB_DEPTH - (LANES + 1);
  room := RQ_DEPTH - queue_count;
  write_slots := LANES;
  head_served := false;
  cover frozen & queue_count > 0 & outstanding() + fifo_count > VB_DEPTH - 1
    "head held for a verify place";
  if frozen then
    stage_r_left := 0;
    lanes_left := 1;
  else
    stage_r_left := LANES;
    lanes_left := LANES;
  end;
end;

-- issue into the load pipeline

ruleset i: id_t; fault: boolean; carry: boolean do
rule "issue"
  !writing & loads[i].phase = IDLE
==>
begin
  loads[i].phase := ISSUED;
  loads[i].fault := fault;
  loads[i].carry := carry;
end;
end;

-- stage R of a first pass, arbitration left open

ruleset i: id_t; n: lane_t; outcome: 0..3 do
rule "stage R"
  !writing & !frozen & stage_r_left > 0 & loads[i].phase = ISSUED
  & (lanes_left > 0 | !loads[i].fault & (loads[i].carry | outcome > WAYS))
==>
begin
  stage_r_left := stage_r_left - 1;
  if loads[i].fault then
    depart(n, i, false, 0);
  elsif loads[i].carry then
    queue_write(i, false, 0);
  elsif outcome = 0 then
    depart(n, i, false, 0);
  elsif outcome <= WAYS then
    depart(n, i, true, outcome - 1);
  else
    -- bank loser, keeps a way
    queue_write(i, true, n % WAYS);
  end;
end;
end;

-- queue head in a running cycle

ruleset n: lane_t do
rule "head leaves"
  !writing & !frozen & !head_served & head_ready & queue[0].way_known & !head_in_flight
  & lanes_left > 0
==>
begin
  head_served := true;
  depart(n, queue[0].id, true, queue[0].way);
  dequeue();
end;
end;

rule "head copy enters a bubble"
  !writing & !frozen & !head_served & head_ready & !queue[0].way_known & !head_in_flight
==>
begin
  head_served := true;
  head_in_flight := true;
end;

ruleset n: lane_t; outcome: 0..3 do
rule "head copy at stage R"
  !writing & !frozen & stage_r_left > 0 & head_in_flight & (lanes_left > 0 | outcome > WAYS)
==>
begin
  stage_r_left := stage_r_left - 1;
  if outcome = 0 then
    depart(n, queue[0].id, false, 0);
    dequeue();
  elsif outcome <= WAYS then
    depart(n, queue[0].id, true, outcome - 1);
    dequeue();
  else
    queue[0].way_known := true;
    queue[0].way := n % WAYS;
    head_in_flight := false;
  end;
end;
end;

-- queue head during a freeze, on lane 0, cancelling its copy

rule "head leaves during a freeze"
  !writing & frozen & !head_served & head_ready & outstanding() + fifo_count <= VB_DEPTH - 1
==>
begin
  head_served := true;
  cover head_in_flight "head copy cancelled by a freeze";
  depart(0, queue[0].id, queue[0].way_known, queue[0].way_known ? queue[0].way : 0);
  dequeue();
end;

-- stage R and the head are written to the queue ahead of reports and the FIFO

rule "queue writes from the verify buffer"
  !writing
==>
begin
  writing := true;
end;

-- the cache reports the oldest departure from its state at that time

rule "cache reports"
  writing & sent_count > 0
==>
var r: report_t;
begin
  alias d: sent[0] do
    r.lane := d.lane;
    r.id := d.id;
    r.present := line_present;
    r.way_miss := false;
    undefine r.way;
    if line_present then
      r.way := line_way;
      r.way_miss := !d.hit | d.way != line_way;
    end;
  end;
  reports[report_count] := r;
  report_count := report_count + 1;
  for k: 0..LOADS-2 do
    if k + 1 < sent_count then
      sent[k] := sent[k + 1];
    else
      undefine sent[k];
    end;
  end;
  undefine sent[LOADS - 1];
  sent_count := sent_count - 1;
end;

-- the block acts on a report against its own oldest departure on that lane

rule "block takes report"
  writing & report_count > 0
==>
var i: id_t; r: report_t; n: lane_t;
begin
  r := reports[0];
  n := r.lane;
  for k: 0..LOADS-2 do
    if k + 1 < report_count then
      reports[k] := reports[k + 1];
    else
      undefine reports[k];
    end;
  end;
  undefine reports[LOADS - 1];
  report_count := report_count - 1;

  if verify_count[n] = 0 then
    error "report on a lane with no departure outstanding";
  end;
  i := verify[n][0];
  for k: 0..LOADS-2 do
    if k + 1 < verify_count[n] then
      verify[n][k] := verify[n][k + 1];
    else
      undefine verify[n][k];
    end;
  end;
  undefine verify[n][LOADS - 1];
  verify_count[n] := verify_count[n] - 1;

  if r.id != i then
    error "report matched to another load";
  end;
  if loads[i].phase != SENT then
    error "report for a load that awaits none";
  end;

  if loads[i].fault | !r.present | !r.way_miss then
    retire(i);
  elsif fifo_count = 0 & room > 0 & write_slots > 0 then
    queue_write(i, true, r.way);
  else
    cover true "way miss waits in the FIFO";
    fifo[fifo_count].id := i;
    fifo[fifo_count].way_known := true;
    fifo[fifo_count].way := r.way;
    fifo_count := fifo_count + 1;
    loads[i].phase := WAITING;
  end;
end;

rule "way-miss FIFO to queue"
  writing & fifo_count > 0 & room > 0 & write_slots > 0
==>
begin
  queue_write(fifo[0].id, true, fifo[0].way);
  for k: 0..LOADS-2 do
    if k + 1 < fifo_count then
      fifo[k] := fifo[k + 1];
    else
      undefine fifo[k];
    end;
  end;
  undefine fifo[LOADS - 1];
  fifo_count := fifo_count - 1;
end;

-- fills and evictions move the line

ruleset way: way_t do
rule "fill"
  writing & (!line_present | line_way != way)
==>
begin
  line_present := true;
  line_way := way;
end;
end;

rule "evict"
  writing & line_present
==>
begin
  line_present := false;
  undefine line_way;
end;

startstate
begin
  for i: id_t do
    retire(i);
  end;
  undefine queue;
  queue_count := 0;
  head_in_flight := false;
  undefine fifo;
  fifo_count := 0;
  undefine verify;
  undefine sent;
  undefine reports;
  sent_count := 0;
  report_count := 0;
  for n: lane_t do
    verify_count[n] := 0;
  end;
  line_present := false;
  undefine line_way;
  frozen := false;
  writing := false;
  head_ready := false;
  stage_r_left := LANES;
  lanes_left := LANES;
  head_served := false;
  room := RQ_DEPTH;
  write_slots := LANES;
end;

invariant "queued loads are in the queue once"
  forall i: id_t do
    (loads[i].phase = QUEUED)
      = (exists k: 0..RQ_DEPTH-1 do k < queue_count & queue[k].id = i end)
  end;

invariant "waiting loads are in the FIFO"
  forall i: id_t do
    (loads[i].phase = WAITING)
      = (exists k: 0..LOADS-1 do k < fifo_count & fifo[k].id = i end)
  end;

invariant "sent loads are awaited on one lane"
  forall i: id_t do
    (loads[i].phase = SENT)
      = (exists n: lane_t do exists k: 0..LOADS-1 do
           k < verify_count[n] & verify[n][k] = i end end)
  end;

invariant "verify buffer within its places"
  outstanding() + fifo_count <= VB_DEPTH;

invariant "every departure is reported once"
  outstanding() = sent_count + report_count;

invariant "copy only of a way-unknown head"
  head_in_flight -> queue_count > 0 & !queue[0].way_known;

liveness "freeze clears"
  !frozen;

liveness "block drains"
  total_in_block() = 0;
