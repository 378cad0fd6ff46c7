-- Ventnor-AGU load pipeline and replay, one rule per clock cycle

const
  PORTS: 2;
  WAYS: 2;
  LINES: 2;
  LOADS: 2;
  RQ_DEPTH: 3;
  VB_DEPTH: 4;
  PLACES: 4;
  FIFO_DEPTH: VB_DEPTH;
  FREEZE_LIMIT: 12;
  QUIET_LIMIT: 24;

  -- issue choices
  ISSUE_NONE: 0;
  ISSUE_LINE0: 1;
  ISSUE_LINE1: 2;
  ISSUE_CARRY_LINE0: 3;
  ISSUE_CARRY_LINE1: 4;
  ISSUE_FAULT: 5;
  ISSUE_FAULT_CARRY: 6;

  -- cache choices
  CACHE_IDLE: 0;
  CACHE_FLUSH: 5;

type
  port_t: 0..PORTS-1;
  way_t: 0..WAYS-1;
  line_t: 0..LINES-1;
  id_t: 1..LOADS;
  place_t: 0..PLACES-1;
  issue_t: 0..6;
  cache_event_t: 0..5;

  load_t: record
    id: id_t;
    line: line_t;
    fault: boolean;
    carry: boolean;
    copy: boolean;
    hit: boolean;
    way: way_t;
    suppressed: boolean;
  end;

  slot_t: record
    full: boolean;
    load: load_t;
  end;

  entry_t: record
    full: boolean;
    id: id_t;
    line: line_t;
    way_known: boolean;
    way: way_t;
  end;

  departure_t: record
    full: boolean;
    id: id_t;
    line: line_t;
    fault: boolean;
    hit: boolean;
    way: way_t;
    suppressed: boolean;
  end;

  report_t: record
    valid: boolean;
    present: boolean;
    way_miss: boolean;
    way: way_t;
    id: id_t;
  end;

  write_t: record
    full: boolean;
    line: line_t;
    way: way_t;
    invalidate: boolean;
    invalidate_way: way_t;
  end;

  ghost_t: record
    live: boolean;
    line: line_t;
    fault: boolean;
    outstanding: 0..1;
  end;

var
  ready: array [port_t] of boolean;
  skid: array [port_t] of slot_t;
  stage_b: array [port_t] of slot_t;
  stage_a: array [port_t] of slot_t;
  stage_r: array [port_t] of slot_t;
  priority: port_t;

  queue: array [0..RQ_DEPTH-1] of entry_t;
  queue_count: 0..RQ_DEPTH;
  head_in_flight: boolean;
  bubble_full: boolean;
  bubble_port: port_t;
  bubble_pointer: port_t;
  bubble_in_b: boolean;
  bubble_in_a: boolean;
  bubble_in_r: boolean;

  place: array [port_t] of array [place_t] of departure_t;
  report: array [port_t] of report_t;
  fifo: array [0..FIFO_DEPTH-1] of entry_t;
  fifo_count: 0..FIFO_DEPTH;

  tag_valid: array [way_t] of boolean;
  tag_line: array [way_t] of line_t;
  fill_reg: write_t;
  learn_reg: write_t;

  cache_present: array [line_t] of boolean;
  cache_way: array [line_t] of way_t;

  ghost: array [id_t] of ghost_t;
  frozen_cycles: 0..FREEZE_LIMIT;
  quiet_cycles: 0..QUIET_LIMIT;

-- counts

function verify_count(): 0..PORTS*PLACES;
var count: 0..PORTS*PLACES;
begin
  count := 0;
  for n: port_t do
    for k: place_t do
      if place[n][k].full then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function frozen(): boolean;
begin
  return queue_count > RQ_DEPTH - PORTS
       | verify_count() + fifo_count > VB_DEPTH - (PORTS + 1);
end;

function idle_id(skip: 0..LOADS): 0..LOADS;
begin
  for i: id_t do
    if !ghost[i].live & i != skip then
      return i;
    end;
  end;
  return 0;
end;

function occurrences(i: id_t; copies: boolean): 0..32;
var count: 0..32;
begin
  count := 0;
  for p: port_t do
    if skid[p].full & skid[p].load.id = i & skid[p].load.copy = copies then count := count + 1; end;
    if stage_b[p].full & stage_b[p].load.id = i & stage_b[p].load.copy = copies then count := count + 1; end;
    if stage_a[p].full & stage_a[p].load.id = i & stage_a[p].load.copy = copies then count := count + 1; end;
    if stage_r[p].full & stage_r[p].load.id = i & stage_r[p].load.copy = copies then count := count + 1; end;
  end;
  if !copies then
    for k: 0..RQ_DEPTH-1 do
      if queue[k].full & queue[k].id = i then count := count + 1; end;
    end;
    for k: 0..FIFO_DEPTH-1 do
      if fifo[k].full & fifo[k].id = i then count := count + 1; end;
    end;
    for n: port_t do
      for k: place_t do
        if place[n][k].full & place[n][k].id = i then count := count + 1; end;
      end;
    end;
  end;
  return count;
end;

-- Bubble slots are taken in pointer order and none is lost, so the port of the slot in
-- stage B, A or R (0, 1, 2) follows from the pointer and the slots younger than it.
function slot_port(stage: 0..2): port_t;
var younger: 0..2;
begin
  younger := 0;
  if stage > 0 & bubble_in_b then younger := younger + 1; end;
  if stage > 1 & bubble_in_a then younger := younger + 1; end;
  return (bubble_pointer + 2 * PORTS - 1 - younger) % PORTS;
end;

-- slot helpers

procedure clear_slot(var s: slot_t);
begin
  undefine s;
  s.full := false;
end;

procedure clear_entry(var e: entry_t);
begin
  undefine e;
  e.full := false;
end;

procedure clear_departure(var d: departure_t);
begin
  undefine d;
  d.full := false;
end;

procedure clear_write(var w: write_t);
begin
  undefine w;
  w.full := false;
end;

procedure clear_report(var r: report_t);
begin
  undefine r;
  r.valid := false;
end;

-- the cycle

ruleset issue0: issue_t; issue1: issue_t; event: cache_event_t do
rule "cycle"
  (issue0 = ISSUE_NONE | ready[0] & idle_id(0) != 0)
  & (issue1 = ISSUE_NONE | ready[1] & idle_id(0) != 0
     & (issue0 = ISSUE_NONE | idle_id(idle_id(0)) != 0))
  & (event = CACHE_IDLE | event = CACHE_FLUSH
     | !cache_present[(event - 1) / WAYS])
==>
var
  is_frozen: boolean;
  was_in_flight: boolean;
  verify_total: 0..PORTS*PLACES;
  issue: array [port_t] of issue_t;
  new_id: array [port_t] of 0..LOADS;
  write_busy: boolean;

  -- report action
  missed: array [port_t] of entry_t;
  learn_next: write_t;

  -- stage R
  leaves: array [port_t] of boolean;
  departing: array [port_t] of departure_t;
  bank_taken: array [way_t] of boolean;
  lane: port_t;
  requeue: array [port_t] of entry_t;
  dequeue: boolean;
  head_lane_found: boolean;
  head_lane: port_t;
  schedule: boolean;
  taken: boolean;
  offer_copy: boolean;
  copy_entered: boolean;
  l: load_t;

  -- queue writes
  room: 0..RQ_DEPTH;
  slots: 0..PORTS;
  new_queue: array [0..RQ_DEPTH-1] of entry_t;
  new_count: 0..RQ_DEPTH;
  new_fifo: array [0..FIFO_DEPTH-1] of entry_t;
  new_fifo_count: 0..FIFO_DEPTH;

  -- next registers
  next_b: array [port_t] of slot_t;
  next_a: array [port_t] of slot_t;
  next_r: array [port_t] of slot_t;
  next_skid: array [port_t] of slot_t;
  next_report: array [port_t] of report_t;
  found: boolean;
begin
  is_frozen := frozen();
  was_in_flight := head_in_flight;
  verify_total := verify_count();
  issue[0] := issue0;
  issue[1] := issue1;
  new_id[0] := 0;
  new_id[1] := 0;
  if issue0 != ISSUE_NONE then
    new_id[0] := idle_id(0);
  end;
  if issue1 != ISSUE_NONE then
    new_id[1] := idle_id(new_id[0]);
  end;
  write_busy := fill_reg.full | learn_reg.full;

  -- bubbles, from the counts at the start of the cycle
  schedule := !is_frozen
            & queue_count > (bubble_full ? 1 : 0) + (bubble_in_b ? 1 : 0) + (bubble_in_a ? 1 : 0);
  taken := bubble_full & !is_frozen & !skid[bubble_port].full;
  offer_copy := taken & queue_count > 0 & !queue[0].way_known & !head_in_flight;
  cover bubble_full & is_frozen "bubble void in a freeze";
  cover taken & !offer_copy "empty bubble slot";

  -- registered reports against verify place 3
  clear_write(learn_next);
  for n: port_t do
    clear_entry(missed[n]);
    if report[n].valid != place[n][3].full then
      error "verify report without a matching departure";
    end;
    if place[n][3].full then
      alias d: place[n][3] do
        if report[n].id != d.id then
          error "verify report for another load";
        end;
        ghost[d.id].outstanding := 0;
        cover !d.fault & !d.hit & report[n].present & !tag_valid[0] & !tag_valid[1]
          "way miss with the valid bits clear";
        if !d.fault & report[n].present & report[n].way_miss then
          missed[n].full := true;
          missed[n].id := d.id;
          missed[n].line := d.line;
          missed[n].way_known := true;
          missed[n].way := report[n].way;
          cover d.suppressed "way miss after a suppressed lookup";
          if !d.suppressed & !learn_next.full then
            learn_next.full := true;
            learn_next.line := d.line;
            learn_next.way := report[n].way;
            learn_next.invalidate := d.hit;
            if d.hit then
              learn_next.invalidate_way := d.way;
            end;
          end;
        else
          undefine ghost[d.id];
          ghost[d.id].live := false;
        end;
      end;
    end;
  end;

  -- stage R and the queue head
  for n: port_t do
    leaves[n] := false;
    clear_departure(departing[n]);
    clear_entry(requeue[n]);
  end;
  for w: way_t do
    bank_taken[w] := false;
  end;
  dequeue := false;
  copy_entered := false;

  if !is_frozen then
    for k: port_t do
      lane := (priority + k) % PORTS;
      if stage_r[lane].full then
        l := stage_r[lane].load;
        if l.fault then
          cover l.carry "faulting load that also carries";
          leaves[lane] := true;
        elsif l.carry & !l.copy then
          requeue[lane].full := true;
          requeue[lane].id := l.id;
          requeue[lane].line := l.line;
          requeue[lane].way_known := false;
        elsif !l.hit then
          leaves[lane] := true;
        elsif !bank_taken[l.way] then
          bank_taken[l.way] := true;
          leaves[lane] := true;
        elsif l.copy then
          if !head_in_flight | queue[0].id != l.id then
            error "losing copy is not the queue head";
          end;
          cover true "copy loses its bank";
          queue[0].way_known := true;
          queue[0].way := l.way;
          head_in_flight := false;
        else
          requeue[lane].full := true;
          requeue[lane].id := l.id;
          requeue[lane].line := l.line;
          requeue[lane].way_known := true;
          requeue[lane].way := l.way;
        end;
        if leaves[lane] then
          departing[lane].full := true;
          departing[lane].id := l.id;
          departing[lane].line := l.line;
          departing[lane].fault := l.fault;
          departing[lane].hit := !l.fault & l.hit;
          departing[lane].way := 0;
          if departing[lane].hit then
            departing[lane].way := l.way;
          end;
          departing[lane].suppressed := !l.fault & l.suppressed;
          if l.copy then
            if !head_in_flight | queue[0].id != l.id then
              error "departing copy is not the queue head";
            end;
            dequeue := true;
          end;
        end;
      end;
    end;

    -- a way-known head takes a free lane at the lowest priority
    if queue_count > 0 & queue[0].way_known & !was_in_flight then
      head_lane_found := false;
      for n: port_t do
        if !head_lane_found & !leaves[n] then
          head_lane_found := true;
          head_lane := n;
        end;
      end;
      cover !head_lane_found | bank_taken[queue[0].way] "way-known head waits";
      if head_lane_found & !bank_taken[queue[0].way] then
        cover bubble_in_r & head_lane = slot_port(2) & !stage_r[head_lane].full
          "way-known head leaves in an empty bubble slot";
        bank_taken[queue[0].way] := true;
        leaves[head_lane] := true;
        departing[head_lane].full := true;
        departing[head_lane].id := queue[0].id;
        departing[head_lane].line := queue[0].line;
        departing[head_lane].fault := false;
        departing[head_lane].hit := true;
        departing[head_lane].way := queue[0].way;
        departing[head_lane].suppressed := false;
        dequeue := true;
      end;
    end;
  else
    -- frozen: the head leaves on lane 0 if a verify place is kept for it
    cover queue_count > RQ_DEPTH - PORTS "freeze on the queue count";
    cover verify_total + fifo_count > VB_DEPTH - (PORTS + 1) "freeze on the verify count";
    if queue_count > 0 & verify_total + fifo_count <= VB_DEPTH - 1 then
      cover !queue[0].way_known "head probe during a freeze";
      departing[0].full := true;
      departing[0].id := queue[0].id;
      departing[0].line := queue[0].line;
      departing[0].fault := false;
      departing[0].hit := queue[0].way_known;
      departing[0].way := 0;
      if queue[0].way_known then
        departing[0].way := queue[0].way;
      end;
      departing[0].suppressed := false;
      dequeue := true;

      -- cancel any copy of the head still in the pipeline
      if head_in_flight then
        cover true "head copy cancelled by a freeze";
        for p: port_t do
          if stage_b[p].full & stage_b[p].load.copy then clear_slot(stage_b[p]); end;
          if stage_a[p].full & stage_a[p].load.copy then clear_slot(stage_a[p]); end;
          if stage_r[p].full & stage_r[p].load.copy then clear_slot(stage_r[p]); end;
        end;
        head_in_flight := false;
      end;
    end;
  end;

  -- departures checked against the load they belong to
  for n: port_t do
    if departing[n].full then
      alias d: departing[n]; g: ghost[departing[n].id] do
        if !g.live then
          error "departure of a load that is not in the block";
        end;
        if g.outstanding != 0 then
          error "load leaves twice in one attempt";
        end;
        if d.line != g.line | d.fault != g.fault then
          error "departure with a changed address or fault flag";
        end;
        g.outstanding := 1;
      end;
    end;
  end;

  -- queue writes, at most one per lane, from the room at the start of the cycle
  room := RQ_DEPTH - queue_count;
  slots := PORTS;
  for k: 0..RQ_DEPTH-1 do
    clear_entry(new_queue[k]);
  end;
  new_count := 0;
  for k: 0..RQ_DEPTH-1 do
    if queue[k].full & !(dequeue & k = 0) then
      new_queue[new_count] := queue[k];
      new_count := new_count + 1;
    end;
  end;
  if dequeue then
    head_in_flight := false;
  end;

  for n: port_t do
    if requeue[n].full then
      if room = 0 | slots = 0 then
        error "replay queue overflow";
      end;
      if ghost[requeue[n].id].fault then
        error "faulting load enters the replay queue";
      end;
      new_queue[new_count] := requeue[n];
      new_count := new_count + 1;
      room := room - 1;
      slots := slots - 1;
    end;
  end;

  for k: 0..FIFO_DEPTH-1 do
    clear_entry(new_fifo[k]);
  end;
  new_fifo_count := 0;
  for k: 0..FIFO_DEPTH-1 do
    if fifo[k].full then
      if room > 0 & slots > 0 then
        new_queue[new_count] := fifo[k];
        new_count := new_count + 1;
        room := room - 1;
        slots := slots - 1;
      else
        new_fifo[new_fifo_count] := fifo[k];
        new_fifo_count := new_fifo_count + 1;
      end;
    end;
  end;

  for n: port_t do
    if missed[n].full then
      if ghost[missed[n].id].fault then
        error "faulting load replayed from its report";
      end;
      if room > 0 & slots > 0 then
        new_queue[new_count] := missed[n];
        new_count := new_count + 1;
        room := room - 1;
        slots := slots - 1;
      else
        if new_fifo_count = FIFO_DEPTH then
          error "way-miss FIFO overflow";
        end;
        new_fifo[new_fifo_count] := missed[n];
        new_fifo_count := new_fifo_count + 1;
      end;
    end;
  end;

  -- pipeline stages
  for p: port_t do
    next_b[p] := stage_b[p];
    next_a[p] := stage_a[p];
    next_r[p] := stage_r[p];
    next_skid[p] := skid[p];
    if issue[p] != ISSUE_NONE then
      l.id := new_id[p];
      l.line := 0;
      if issue[p] = ISSUE_LINE1 | issue[p] = ISSUE_CARRY_LINE1 then
        l.line := 1;
      end;
      l.fault := issue[p] = ISSUE_FAULT | issue[p] = ISSUE_FAULT_CARRY;
      l.carry := issue[p] = ISSUE_CARRY_LINE0 | issue[p] = ISSUE_CARRY_LINE1
               | issue[p] = ISSUE_FAULT_CARRY;
      l.copy := false;
      undefine l.hit;
      undefine l.way;
      undefine l.suppressed;
      ghost[new_id[p]].live := true;
      ghost[new_id[p]].line := l.line;
      ghost[new_id[p]].fault := l.fault;
      ghost[new_id[p]].outstanding := 0;
    end;

    if !is_frozen then
      next_r[p] := stage_a[p];

      -- lookup captured as the load enters stage A
      next_a[p] := stage_b[p];
      if stage_b[p].full then
        alias x: next_a[p].load do
          cover x.copy & write_busy "copy lookup suppressed";
          if x.fault | x.carry & !x.copy then
            x.hit := false;
            undefine x.way;
            x.suppressed := false;
          elsif write_busy then
            x.hit := false;
            undefine x.way;
            x.suppressed := true;
          else
            x.hit := false;
            undefine x.way;
            x.suppressed := false;
            for w: way_t do
              if !x.hit & tag_valid[w] & tag_line[w] = x.line then
                x.hit := true;
                x.way := w;
              end;
            end;
          end;
        end;
      end;

      clear_slot(next_b[p]);
      if skid[p].full then
        next_b[p] := skid[p];
        clear_slot(next_skid[p]);
      elsif offer_copy & bubble_port = p then
        next_b[p].full := true;
        next_b[p].load.id := queue[0].id;
        next_b[p].load.line := queue[0].line;
        next_b[p].load.fault := false;
        next_b[p].load.carry := false;
        next_b[p].load.copy := true;
        copy_entered := true;
      end;
      if issue[p] != ISSUE_NONE then
        if skid[p].full | bubble_full & bubble_port = p then
          error "transfer while the link is not ready";
        end;
        next_b[p].full := true;
        next_b[p].load := l;
      end;
    else
      if issue[p] != ISSUE_NONE then
        if skid[p].full then
          error "transfer into a full skid register";
        end;
        next_skid[p].full := true;
        next_skid[p].load := l;
      end;
    end;
  end;

  -- verify reports for place 2, registered for the next cycle
  for n: port_t do
    clear_report(next_report[n]);
    if place[n][2].full then
      alias d: place[n][2]; r: next_report[n] do
        r.valid := true;
        r.id := d.id;
        r.present := cache_present[d.line];
        r.way_miss := false;
        if r.present then
          r.way := cache_way[d.line];
          r.way_miss := !d.hit | d.way != r.way;
        end;
      end;
    end;
  end;

  -- verify places shift every cycle, frozen or not
  for n: port_t do
    place[n][3] := place[n][2];
    place[n][2] := place[n][1];
    place[n][1] := place[n][0];
    place[n][0] := departing[n];
  end;

  -- micro-tag valid bits, clear wins over a write at the same edge
  if event = CACHE_FLUSH then
    for w: way_t do
      tag_valid[w] := false;
      undefine tag_line[w];
    end;
  elsif fill_reg.full then
    cover learn_reg.full "learning write dropped for a fill";
    tag_valid[fill_reg.way] := true;
    tag_line[fill_reg.way] := fill_reg.line;
  elsif learn_reg.full then
    cover learn_reg.invalidate "learning write clears a wrong way";
    if learn_reg.invalidate then
      if learn_reg.invalidate_way = learn_reg.way then
        error "learning write clears the way it writes";
      end;
      tag_valid[learn_reg.invalidate_way] := false;
      undefine tag_line[learn_reg.invalidate_way];
    end;
    tag_valid[learn_reg.way] := true;
    tag_line[learn_reg.way] := learn_reg.line;
  end;
  learn_reg := learn_next;

  -- cache side, a fill moves the line into its way and evicts the other line
  clear_write(fill_reg);
  if event != CACHE_IDLE & event != CACHE_FLUSH then
    alias line: (event - 1) / WAYS; way: (event - 1) % WAYS do
      for other: line_t do
        if cache_present[other] & cache_way[other] = way then
          cache_present[other] := false;
          undefine cache_way[other];
        end;
      end;
      cache_present[line] := true;
      cache_way[line] := way;
      fill_reg.full := true;
      fill_reg.line := line;
      fill_reg.way := way;
    end;
  end;

  -- bubble registers
  -- The next bubble takes the pointer before this cycle's advance, so
  -- back-to-back bubbles can land on the same port.
  if copy_entered then
    head_in_flight := true;
  end;
  if !is_frozen then
    bubble_in_r := bubble_in_a;
    bubble_in_a := bubble_in_b;
    bubble_in_b := taken;
  end;
  bubble_full := schedule;
  if schedule then
    bubble_port := bubble_pointer;
  else
    undefine bubble_port;
  end;
  if taken then
    bubble_pointer := (bubble_pointer + 1) % PORTS;
  end;

  -- commit
  for p: port_t do
    skid[p] := next_skid[p];
    stage_b[p] := next_b[p];
    stage_a[p] := next_a[p];
    stage_r[p] := next_r[p];
    report[p] := next_report[p];
    ready[p] := !skid[p].full;
    if bubble_full then
      if bubble_port = p then
        ready[p] := false;
      end;
    end;
  end;
  queue := new_queue;
  queue_count := new_count;
  fifo := new_fifo;
  fifo_count := new_fifo_count;
  priority := (priority + 1) % PORTS;

  -- with the cache quiet, a freeze must clear and, without new issue, every load must leave
  if is_frozen & event = CACHE_IDLE then
    if frozen_cycles = FREEZE_LIMIT then
      error "freeze does not clear";
    end;
    frozen_cycles := frozen_cycles + 1;
  else
    frozen_cycles := 0;
  end;
  if event = CACHE_IDLE & issue0 = ISSUE_NONE & issue1 = ISSUE_NONE
     & exists i: id_t do ghost[i].live end then
    if quiet_cycles = QUIET_LIMIT then
      error "loads do not drain";
    end;
    quiet_cycles := quiet_cycles + 1;
  else
    quiet_cycles := 0;
  end;
end;
end;

startstate
begin
  for p: port_t do
    ready[p] := true;
    clear_slot(skid[p]);
    clear_slot(stage_b[p]);
    clear_slot(stage_a[p]);
    clear_slot(stage_r[p]);
    clear_report(report[p]);
    for k: place_t do
      clear_departure(place[p][k]);
    end;
  end;
  priority := 0;
  for k: 0..RQ_DEPTH-1 do
    clear_entry(queue[k]);
  end;
  queue_count := 0;
  head_in_flight := false;
  bubble_full := false;
  undefine bubble_port;
  bubble_pointer := 0;
  bubble_in_b := false;
  bubble_in_a := false;
  bubble_in_r := false;
  for k: 0..FIFO_DEPTH-1 do
    clear_entry(fifo[k]);
  end;
  fifo_count := 0;
  for w: way_t do
    tag_valid[w] := false;
    undefine tag_line[w];
  end;
  clear_write(fill_reg);
  clear_write(learn_reg);
  for line: line_t do
    cache_present[line] := false;
    undefine cache_way[line];
  end;
  for i: id_t do
    undefine ghost[i];
    ghost[i].live := false;
  end;
  frozen_cycles := 0;
  quiet_cycles := 0;
end;

-- every load is in exactly one place, and a copy exists only for an in-flight head

invariant "load in exactly one place"
  forall i: id_t do
    occurrences(i, false) = (ghost[i].live ? 1 : 0)
  end;

invariant "copy only of the in-flight head"
  forall i: id_t do
    occurrences(i, true) = (head_in_flight & queue_count > 0 & queue[0].id = i ? 1 : 0)
  end;

invariant "in-flight head has its copy"
  head_in_flight -> (exists i: id_t do occurrences(i, true) = 1 end);

invariant "no faulting load queued"
  (forall k: 0..RQ_DEPTH-1 do queue[k].full -> !ghost[queue[k].id].fault end)
  & (forall k: 0..FIFO_DEPTH-1 do fifo[k].full -> !ghost[fifo[k].id].fault end);

invariant "queue count matches entries"
  forall k: 0..RQ_DEPTH-1 do queue[k].full = (k < queue_count) end;

invariant "verify buffer within its places"
  verify_count() + fifo_count <= VB_DEPTH;

invariant "line in one way of the cache"
  !(cache_present[0] & cache_present[1] & cache_way[0] = cache_way[1]);

invariant "copy only in a bubble slot"
  forall p: port_t do
    (stage_b[p].full & stage_b[p].load.copy -> bubble_in_b & p = slot_port(0))
    & (stage_a[p].full & stage_a[p].load.copy -> bubble_in_a & p = slot_port(1))
    & (stage_r[p].full & stage_r[p].load.copy -> bubble_in_r & p = slot_port(2))
  end;

invariant "no bubble while a skid is full"
  bubble_full -> forall p: port_t do !skid[p].full end;
