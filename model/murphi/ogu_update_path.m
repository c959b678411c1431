-- Update path message model

-- Cut down to the smallest size at which updates meet and to run in under
-- five minutes: one slice with two lanes of two entries and two banks of
-- one word each, two walkers, rays of one or two cells, one-bit scan
-- numbers (the stamp wraps every second scan) and L of 0..2. The host sends
-- at most two rays with cells per scan and at most two scans between
-- moments when the path is empty and no scan is open, so a scan number
-- comes back only after its scan has left the path (stamp aliasing in the
-- bank is left to the bank pipeline model). A bank applies an
-- update or a sweep step atomically, which the bank pipeline model
-- justifies, and its queue holds one entry. Records are compared when they
-- enter a list of one entry, since the bank record buffers, the list and
-- the chg output keep their order. The filter compares a candidate with
-- the history of the other walker, as the spine does with the walker below
-- it, and candidates of one cycle are taken one after the other. Left out:
-- the other slices and the arbitration between them, clear, BIST and the
-- clearing of filter entries of a busy slice, the sequence count, walker
-- FIFOs beyond one entry and the lock-step stall of the walkers.

-- Cells and walkers are scalarsets. Epochs are counted back from the newest
-- scan and all of them age when a scan opens, so states that differ only in
-- the epoch count are one state.

const
  WALKERS: 2;
  CELLS: 2;
  LANES: 2;
  SCANS: 2;
  EPOCHS: 4;
  SCAN_BURST: 2;
  RAYS_PER_SCAN: 2;
  HISTORY: 2;
  FIFO_DEPTH: 1;
  LANE_DEPTH: 2;
  BANK_QUEUE_DEPTH: 1;
  LIST_DEPTH: 1;
  EXPECTED_RECORDS: 4;
  LEVEL_MIN: 0;
  LEVEL_MAX: 2;
  HIT_INC: 2;
  FREE_INC: -1;
  THRESHOLD: 0;
  -- false keeps the filter histories across closes (finds a dropped free)
  CLEAR_HISTORY_AT_CLOSE: true;

type
  walker_t: scalarset(WALKERS);
  cell_t: scalarset(CELLS);
  lane_t: scalarset(LANES);
  level_t: LEVEL_MIN..LEVEL_MAX;
  sum_t: -8..8;
  scan_t: 0..SCANS-1;
  epoch_t: 0..EPOCHS-1;
  length_t: 1..2;
  step_t: 0..1;
  state_t: enum { ST_NONE, ST_FREE, ST_HIT };
  op_t: enum { OP_FREE, OP_HIT };
  kind_t: enum { K_UPDATE, K_CLOSE };

  -- epoch is the age of a scan modulo four, 0 for the newest; it is not
  -- sent by the hardware and rides along only to check scan order and
  -- stamp aliasing
  word_t: record
    level: level_t;
    stamp: scan_t;
    state: state_t;
    epoch: epoch_t;
  end;

  message_t: record
    kind: kind_t;
    op: op_t;
    cell: cell_t;
    scan: scan_t;
    epoch: epoch_t;
  end;

  walker_state_t: record
    busy: boolean;
    cells: array [step_t] of cell_t;
    length: length_t;
    final_op: op_t;
    step: step_t;
    scan: scan_t;
    epoch: epoch_t;
  end;

  history_t: record
    count: 0..HISTORY;
    entry: array [0..HISTORY-1] of message_t;
  end;

  queue_t: record
    count: 0..2;
    entry: array [0..1] of message_t;
  end;

  expected_t: record
    level: level_t;
    stamp: scan_t;
  end;

var
  -- ray input
  scan_open: boolean;
  open_scan: scan_t;
  close_pending: boolean;
  just_closed_valid: boolean;
  just_closed: scan_t;
  scans_opened: 0..SCAN_BURST;
  rays_walked: 0..RAYS_PER_SCAN;

  -- walkers and spine
  walker: array [walker_t] of walker_state_t;
  history: array [walker_t] of history_t;
  fifo: array [walker_t] of queue_t;
  sent_any: array [cell_t] of boolean;
  sent_hit: array [cell_t] of boolean;

  -- slice
  lane: array [lane_t] of queue_t;
  slice_epoch: epoch_t;
  bank_queue: array [cell_t] of queue_t;
  bank_epoch: array [cell_t] of epoch_t;
  sweep_pending: array [cell_t] of boolean;
  sweep_scan: array [cell_t] of scan_t;
  sweep_epoch: array [cell_t] of epoch_t;
  grid: array [cell_t] of word_t;
  list_count: 0..LIST_DEPTH;

  -- sequential reference
  reference: array [cell_t] of word_t;
  expected: array [cell_t] of array [0..EXPECTED_RECORDS-1] of expected_t;
  expected_count: array [cell_t] of 0..EXPECTED_RECORDS;

-- cell word arithmetic
function occupied(level: level_t): boolean;
begin
  return level > THRESHOLD;
end;

function saturate(value: sum_t): level_t;
begin
  if value > LEVEL_MAX then
    return LEVEL_MAX;
  elsif value < LEVEL_MIN then
    return LEVEL_MIN;
  else
    return value;
  endif;
end;

function retired_level(word: word_t): level_t;
begin
  if word.state = ST_HIT then
    return saturate(word.level + HIT_INC);
  else
    return saturate(word.level + FREE_INC);
  endif;
end;

-- apply an update, or a close to one word; true when a record is due
function apply_message(var word: word_t; message: message_t; var record_stamp: scan_t): boolean;
var
  old_level: level_t;
  retired: boolean;
begin
  old_level := word.level;
  record_stamp := word.stamp;
  retired := false;

  if message.kind = K_CLOSE then
    if word.state != ST_NONE & word.stamp = message.scan then
      assert word.epoch = message.epoch "stamp aliasing in close sweep";
      word.level := retired_level(word);
      word.state := ST_NONE;
      undefine word.epoch;
      retired := true;
    endif;
  elsif word.state != ST_NONE & word.stamp = message.scan then
    assert word.epoch = message.epoch "stamp aliasing on merge";
    if message.op = OP_HIT then
      word.state := ST_HIT;
    endif;
  else
    if word.state != ST_NONE then
      word.level := retired_level(word);
      retired := true;
    endif;
    word.stamp := message.scan;
    word.epoch := message.epoch;
    if message.op = OP_HIT then
      word.state := ST_HIT;
    else
      word.state := ST_FREE;
    endif;
  endif;

  return retired & occupied(old_level) != occupied(word.level);
end;

procedure reference_apply(cell: cell_t; message: message_t);
var
  word: word_t;
  stamp: scan_t;
  count: 0..EXPECTED_RECORDS;
begin
  word := reference[cell];
  if apply_message(word, message, stamp) then
    count := expected_count[cell];
    assert count < EXPECTED_RECORDS "expected record list too short for the model";
    expected[cell][count].level := word.level;
    expected[cell][count].stamp := stamp;
    expected_count[cell] := count + 1;
  endif;
  reference[cell] := word;
end;

function same_word(a: word_t; b: word_t): boolean;
begin
  if a.level != b.level | a.stamp != b.stamp | a.state != b.state then
    return false;
  endif;
  if a.state != ST_NONE then
    return a.epoch = b.epoch;
  endif;
  return true;
end;

function ray_op(length: length_t; final_op: op_t; step: step_t): op_t;
begin
  if step = length - 1 then
    return final_op;
  else
    return OP_FREE;
  endif;
end;

function spine_drained(): boolean;
begin
  return forall w: walker_t do !walker[w].busy & fifo[w].count = 0 endforall;
end;

function path_idle(): boolean;
begin
  return spine_drained() & !close_pending
    & (forall l: lane_t do lane[l].count = 0 endforall)
    & (forall c: cell_t do bank_queue[c].count = 0 & !sweep_pending[c] endforall);
end;

procedure queue_push(var queue: queue_t; message: message_t);
begin
  assert queue.count < 2 "queue overflow";
  queue.entry[queue.count] := message;
  queue.count := queue.count + 1;
end;

procedure queue_pop(var queue: queue_t);
begin
  if queue.count = 2 then
    queue.entry[0] := queue.entry[1];
  endif;
  undefine queue.entry[queue.count - 1];
  queue.count := queue.count - 1;
end;

procedure list_push(cell: cell_t; word: word_t; stamp: scan_t);
var
  count: 0..EXPECTED_RECORDS;
begin
  assert list_count < LIST_DEPTH "record lost: list full";
  count := expected_count[cell];
  assert count > 0 "record not produced by the reference";
  assert expected[cell][0].level = word.level & expected[cell][0].stamp = stamp
    "record differs from the reference";
  for i: 0..EXPECTED_RECORDS-2 do
    if i + 1 < count then
      expected[cell][i] := expected[cell][i + 1];
    endif;
  endfor;
  undefine expected[cell][count - 1];
  expected_count[cell] := count - 1;
  list_count := list_count + 1;
end;

-- make every epoch one scan older
procedure age(var epoch: epoch_t);
begin
  if !isundefined(epoch) then
    epoch := (epoch + 1) % EPOCHS;
  endif;
end;

procedure age_queue(var queue: queue_t);
begin
  for i: 0..1 do
    age(queue.entry[i].epoch);
  endfor;
end;

procedure age_all();
begin
  for w: walker_t do
    age(walker[w].epoch);
    for i: 0..HISTORY-1 do
      age(history[w].entry[i].epoch);
    endfor;
    age_queue(fifo[w]);
  endfor;
  for l: lane_t do
    age_queue(lane[l]);
  endfor;
  age(slice_epoch);
  for c: cell_t do
    age_queue(bank_queue[c]);
    age(bank_epoch[c]);
    age(sweep_epoch[c]);
    age(grid[c].epoch);
    age(reference[c].epoch);
  endfor;
end;

-- open a scan for an accepted ray
procedure open_new_scan(scan: scan_t);
begin
  if !scan_open then
    assert scans_opened < SCAN_BURST "scan opened beyond the burst";
    scans_opened := scans_opened + 1;
    rays_walked := 0;
    scan_open := true;
    open_scan := scan;
    age_all();
    just_closed_valid := false;
    undefine just_closed;
    for c: cell_t do
      sent_any[c] := false;
      sent_hit[c] := false;
    endfor;
  endif;
end;

-- close markers on both lanes, issued only once the spine has drained
procedure issue_close();
var
  message: message_t;
begin
  assert spine_drained() "close issued before the spine drained";
  undefine message;
  message.kind := K_CLOSE;
  message.scan := open_scan;
  message.epoch := 0;
  for l: lane_t do
    queue_push(lane[l], message);
  endfor;
  for c: cell_t do
    reference_apply(c, message);
  endfor;
  if CLEAR_HISTORY_AT_CLOSE then
    for w: walker_t do
      undefine history[w];
      history[w].count := 0;
    endfor;
  endif;
  scan_open := false;
  undefine open_scan;
end;

startstate
begin
  scan_open := false;
  undefine open_scan;
  close_pending := false;
  just_closed_valid := false;
  undefine just_closed;
  scans_opened := 0;
  rays_walked := 0;
  for w: walker_t do
    undefine walker[w];
    walker[w].busy := false;
    undefine history[w];
    history[w].count := 0;
    undefine fifo[w];
    fifo[w].count := 0;
  endfor;
  for c: cell_t do
    sent_any[c] := false;
    sent_hit[c] := false;
  endfor;
  for l: lane_t do
    undefine lane[l];
    lane[l].count := 0;
  endfor;
  slice_epoch := EPOCHS - 1;
  for c: cell_t do
    undefine bank_queue[c];
    bank_queue[c].count := 0;
    bank_epoch[c] := EPOCHS - 1;
    sweep_pending[c] := false;
    undefine sweep_scan[c];
    undefine sweep_epoch[c];
    grid[c].level := 0;
    grid[c].stamp := 0;
    grid[c].state := ST_NONE;
    undefine grid[c].epoch;
    expected_count[c] := 0;
  endfor;
  list_count := 0;
  reference := grid;
  undefine expected;
end;

-- ray arrives with an origin inside the window and goes to an idle walker
ruleset scan: scan_t do
ruleset last: boolean do
ruleset first: cell_t do
ruleset second: cell_t do
ruleset length: length_t do
ruleset final_op: op_t do
ruleset w: walker_t do
rule "ray walked"
  !close_pending & !walker[w].busy
  & (!scan_open | scan != open_scan | rays_walked < RAYS_PER_SCAN)
  & (length = 1 & second = first | length = 2 & second != first)
  & !(!scan_open & just_closed_valid & just_closed = scan)
  & (scan_open & scan = open_scan
     | scans_opened < SCAN_BURST & (!scan_open
       | spine_drained() & forall l: lane_t do lane[l].count < LANE_DEPTH endforall))
==>
var
  message: message_t;
begin
  -- implicit close on a scan number change
  if scan_open & scan != open_scan then
    issue_close();
  endif;
  open_new_scan(scan);

  rays_walked := rays_walked + 1;
  walker[w].busy := true;
  walker[w].cells[0] := first;
  if length = 2 then
    walker[w].cells[1] := second;
  endif;
  walker[w].length := length;
  walker[w].final_op := final_op;
  walker[w].step := 0;
  walker[w].scan := scan;
  walker[w].epoch := 0;

  -- reference applies the whole ray at once
  undefine message;
  message.kind := K_UPDATE;
  message.scan := scan;
  message.epoch := 0;
  for s: step_t do
    if s < length then
      message.cell := walker[w].cells[s];
      message.op := ray_op(length, final_op, s);
      reference_apply(message.cell, message);
    endif;
  endfor;

  if last then
    close_pending := true;
  endif;
end;
end;
end;
end;
end;
end;
end;
end;

-- ray with its origin outside the window: no cells, but last counts
ruleset scan: scan_t do
ruleset last: boolean do
rule "ray dropped at the origin check"
  !close_pending
  & !(!scan_open & just_closed_valid & just_closed = scan)
  & (scan_open & scan = open_scan
     | scans_opened < SCAN_BURST & (!scan_open
       | spine_drained() & forall l: lane_t do lane[l].count < LANE_DEPTH endforall))
==>
begin
  if scan_open & scan != open_scan then
    issue_close();
  endif;
  open_new_scan(scan);
  if last then
    close_pending := true;
  endif;
end;
end;
end;

-- close after a last ray, once the spine has drained
rule "close issued"
  close_pending & spine_drained() & forall l: lane_t do lane[l].count < LANE_DEPTH endforall
==>
begin
  just_closed_valid := true;
  just_closed := open_scan;
  issue_close();
  close_pending := false;
end;

-- host waits for the path to drain after a burst of scans
rule "burst drained"
  scans_opened = SCAN_BURST & !scan_open & path_idle() & list_count = 0
==>
begin
  scans_opened := 0;
end;

-- walker emits one update through the duplicate filter
ruleset w: walker_t do
rule "walker emits"
  walker[w].busy & fifo[w].count < FIFO_DEPTH
==>
var
  message: message_t;
  drop: boolean;
begin
  undefine message;
  message.kind := K_UPDATE;
  message.cell := walker[w].cells[walker[w].step];
  message.op := ray_op(walker[w].length, walker[w].final_op, walker[w].step);
  message.scan := walker[w].scan;
  message.epoch := walker[w].epoch;

  -- compare with the other walker's recent updates
  -- The spine compares no stamp, because the clear at close leaves only
  -- updates of the open scan in the history. Without the clear the model
  -- compares the stamp, as a filter that keeps its history would have to.
  drop := false;
  for v: walker_t do
    if v != w then
      for i: 0..HISTORY-1 do
        if i < history[v].count then
          if history[v].entry[i].cell = message.cell
             & (CLEAR_HISTORY_AT_CLOSE | history[v].entry[i].scan = message.scan)
             & (history[v].entry[i].op = OP_HIT | message.op = OP_FREE) then
            assert !CLEAR_HISTORY_AT_CLOSE | history[v].entry[i].epoch = message.epoch
              "filter history holds an update of another scan";
            drop := true;
          endif;
        endif;
      endfor;
    endif;
  endfor;

  if drop then
    assert sent_any[message.cell] & (message.op = OP_FREE | sent_hit[message.cell])
      "filter dropped an update that nothing else carries";
  else
    queue_push(fifo[w], message);
    sent_any[message.cell] := true;
    if message.op = OP_HIT then
      sent_hit[message.cell] := true;
    endif;
  endif;

  -- keep the most recent updates of this walker
  for i: 0..HISTORY-1 do
    if HISTORY - 2 - i >= 0 & HISTORY - 2 - i < history[w].count then
      history[w].entry[HISTORY - 1 - i] := history[w].entry[HISTORY - 2 - i];
    endif;
  endfor;
  history[w].entry[0] := message;
  if history[w].count < HISTORY then
    history[w].count := history[w].count + 1;
  endif;

  if walker[w].step = walker[w].length - 1 then
    undefine walker[w];
    walker[w].busy := false;
  else
    walker[w].step := walker[w].step + 1;
  endif;
end;
end;

-- spine grants a walker FIFO head to a lane of the slice
ruleset w: walker_t do
ruleset l: lane_t do
rule "spine grant"
  fifo[w].count > 0 & lane[l].count < LANE_DEPTH
==>
begin
  queue_push(lane[l], fifo[w].entry[0]);
  queue_pop(fifo[w]);
end;
end;
end;

-- local crossbar: updates to their bank, a close only when both lanes hold it
ruleset l: lane_t do
rule "crossbar update"
  lane[l].count > 0 & lane[l].entry[0].kind = K_UPDATE
  & bank_queue[lane[l].entry[0].cell].count < BANK_QUEUE_DEPTH
==>
var
  message: message_t;
begin
  message := lane[l].entry[0];
  assert message.epoch = slice_epoch "update of another scan passed a lane close";
  queue_push(bank_queue[message.cell], message);
  queue_pop(lane[l]);
end;
end;

rule "crossbar close"
  (forall l: lane_t do lane[l].count > 0 & lane[l].entry[0].kind = K_CLOSE endforall)
  & (forall c: cell_t do bank_queue[c].count < BANK_QUEUE_DEPTH endforall)
==>
var
  message: message_t;
begin
  for l: lane_t do
    message := lane[l].entry[0];
  endfor;
  assert forall l: lane_t do lane[l].entry[0].scan = message.scan & lane[l].entry[0].epoch = message.epoch endforall
    "lanes present closes of different scans";
  assert message.epoch = slice_epoch "close out of order at the crossbar";
  slice_epoch := (slice_epoch + EPOCHS - 1) % EPOCHS;
  for c: cell_t do
    queue_push(bank_queue[c], message);
  endfor;
  for l: lane_t do
    queue_pop(lane[l]);
  endfor;
end;

-- bank applies its queue head, with a list slot reserved
ruleset c: cell_t do
rule "bank update"
  bank_queue[c].count > 0 & bank_queue[c].entry[0].kind = K_UPDATE & list_count < LIST_DEPTH
==>
var
  message: message_t;
  word: word_t;
  stamp: scan_t;
begin
  message := bank_queue[c].entry[0];
  assert message.epoch = bank_epoch[c] "update applied before the close of the scan ahead";
  word := grid[c];
  if apply_message(word, message, stamp) then
    list_push(c, word, stamp);
  endif;
  grid[c] := word;
  queue_pop(bank_queue[c]);
end;
end;

-- close leaves the bank queue head only when no sweep runs
ruleset c: cell_t do
rule "bank close"
  bank_queue[c].count > 0 & bank_queue[c].entry[0].kind = K_CLOSE & !sweep_pending[c]
==>
begin
  assert bank_queue[c].entry[0].epoch = bank_epoch[c] "close out of order at the bank";
  sweep_pending[c] := true;
  sweep_scan[c] := bank_queue[c].entry[0].scan;
  sweep_epoch[c] := bank_queue[c].entry[0].epoch;
  bank_epoch[c] := (bank_epoch[c] + EPOCHS - 1) % EPOCHS;
  queue_pop(bank_queue[c]);
end;
end;

-- sweep step over the bank's word
ruleset c: cell_t do
rule "bank sweep"
  sweep_pending[c] & list_count < LIST_DEPTH
==>
var
  message: message_t;
  word: word_t;
  stamp: scan_t;
begin
  undefine message;
  message.kind := K_CLOSE;
  message.scan := sweep_scan[c];
  message.epoch := sweep_epoch[c];
  word := grid[c];
  if apply_message(word, message, stamp) then
    list_push(c, word, stamp);
  endif;
  grid[c] := word;
  sweep_pending[c] := false;
  undefine sweep_scan[c];
  undefine sweep_epoch[c];
end;
end;

-- record leaves the list through the chg port
rule "record sent"
  list_count > 0
==>
begin
  list_count := list_count - 1;
end;

invariant "grid equals sequential application when the path is idle"
  path_idle() -> forall c: cell_t do same_word(grid[c], reference[c]) endforall;

invariant "every expected record produced when idle"
  path_idle() -> forall c: cell_t do expected_count[c] = 0 endforall;
