-- Bank pipeline model

-- Cut down to run in under five minutes. The bank has one row of two words
-- (so the row half of the forwarding match never differs), one-bit scan
-- numbers (the stamp wraps every second scan), L of 0..2 with increments +2
-- and -1 and threshold 0, a queue of two and two record slots, so at most
-- two reads are in flight. A second run with three slots and without the
-- aliasing epoch lets both forwarding registers hit at once. Left out:
-- clear, BIST, configuration changes, the list behind the record buffer
-- (records drain at random) and the round-robin record drain.

-- Each rule firing is one clock cycle with one offered request (or none)
-- and one drain decision.

const
  ROWS: 1;
  WORDS: 2;
  CELLS: 2;
  SCANS: 2;
  EPOCHS: 4;
  QUEUE_DEPTH: 2;
  RECORD_SLOTS: 2;
  EXPECTED_RECORDS: 6;
  LEVEL_MIN: 0;
  LEVEL_MAX: 2;
  HIT_INC: 2;
  FREE_INC: -1;
  THRESHOLD: 0;
  FORCED_SLOT: 3;
  ARRIVALS: 2 * CELLS + 2;
  DRAIN_CYCLES: 32;

type
  cell_t: 0..CELLS-1;
  level_t: LEVEL_MIN..LEVEL_MAX;
  sum_t: -8..8;
  scan_t: 0..SCANS-1;
  epoch_t: 0..EPOCHS-1;
  slot_t: 0..FORCED_SLOT;
  queue_count_t: 0..QUEUE_DEPTH;
  record_count_t: 0..RECORD_SLOTS;
  expected_count_t: 0..EXPECTED_RECORDS;
  inflight_t: 0..8;
  quiet_t: 0..DRAIN_CYCLES;
  state_t: enum { ST_NONE, ST_FREE, ST_HIT };
  op_t: enum { OP_FREE, OP_HIT };
  kind_t: enum { K_UPDATE, K_CLOSE, K_SWEEP };

  -- epoch is not stored in the macro: it counts scans modulo four and is
  -- carried alongside the stamp only to catch stamp aliasing
  word_t: record
    level: level_t;
    stamp: scan_t;
    state: state_t;
    epoch: epoch_t;
  end;

  request_t: record
    kind: kind_t;
    op: op_t;
    cell: cell_t;
    scan: scan_t;
    epoch: epoch_t;
  end;

  read_stage_t: record
    valid: boolean;
    request: request_t;
  end;

  data_stage_t: record
    valid: boolean;
    request: request_t;
    rdata: word_t;
    match_write: boolean;
    match_written: boolean;
  end;

  write_stage_t: record
    valid: boolean;
    cell: cell_t;
    data: word_t;
    wen: boolean;
    retired: boolean;
    old_level: level_t;
    old_stamp: scan_t;
  end;

  written_stage_t: record
    valid: boolean;
    cell: cell_t;
    data: word_t;
    retired: boolean;
    old_level: level_t;
    old_stamp: scan_t;
  end;

  record_t: record
    cell: cell_t;
    level: level_t;
    stamp: scan_t;
  end;

  expected_t: record
    level: level_t;
    stamp: scan_t;
  end;

var
  open_scan: scan_t;
  open_epoch: epoch_t;

  queue: array [0..QUEUE_DEPTH-1] of request_t;
  queue_count: queue_count_t;

  sweep_active: boolean;
  sweep_scan: scan_t;
  sweep_epoch: epoch_t;
  sweep_next: cell_t;
  sweep_slot: slot_t;

  read_stage: read_stage_t;
  data_stage: data_stage_t;
  write_stage: write_stage_t;
  written_stage: written_stage_t;

  grid: array [cell_t] of word_t;

  record_buffer: array [0..RECORD_SLOTS-1] of record_t;
  record_count: record_count_t;

  reference: array [cell_t] of word_t;
  expected: array [cell_t] of array [0..EXPECTED_RECORDS-1] of expected_t;
  expected_count: array [cell_t] of expected_count_t;

  quiet: quiet_t;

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

function row_of(cell: cell_t): 0..ROWS-1;
begin
  return cell / WORDS;
end;

function word_of(cell: cell_t): 0..WORDS-1;
begin
  return cell % WORDS;
end;

function same_address(a: cell_t; b: cell_t): boolean;
begin
  return row_of(a) = row_of(b) & word_of(a) = word_of(b);
end;

-- apply one update or one sweep step to a word
procedure apply_request(var word: word_t; request: request_t; var wen: boolean;
                        var retired: boolean; var old_level: level_t; var old_stamp: scan_t);
begin
  wen := false;
  retired := false;
  old_level := word.level;
  old_stamp := word.stamp;

  if request.kind = K_SWEEP | request.kind = K_CLOSE then
    if word.state != ST_NONE & word.stamp = request.scan then
      assert word.epoch = request.epoch "stamp aliasing in sweep";
      word.level := retired_level(word);
      word.state := ST_NONE;
      undefine word.epoch;
      wen := true;
      retired := true;
    endif;
  elsif word.state != ST_NONE & word.stamp = request.scan then
    assert word.epoch = request.epoch "stamp aliasing on merge";
    if request.op = OP_HIT & word.state = ST_FREE then
      word.state := ST_HIT;
      wen := true;
    endif;
  else
    if word.state != ST_NONE then
      word.level := retired_level(word);
      retired := true;
    endif;
    word.stamp := request.scan;
    word.epoch := request.epoch;
    if request.op = OP_HIT then
      word.state := ST_HIT;
    else
      word.state := ST_FREE;
    endif;
    wen := true;
  endif;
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

-- sequential reference, applied when the bank accepts the request
procedure apply_reference(request: request_t);
var
  wen: boolean;
  retired: boolean;
  old_level: level_t;
  old_stamp: scan_t;
  word: word_t;
  count: expected_count_t;
begin
  for c: cell_t do
    if request.kind = K_CLOSE | request.cell = c then
      word := reference[c];
      apply_request(word, request, wen, retired, old_level, old_stamp);
      reference[c] := word;
      if retired & occupied(old_level) != occupied(word.level) then
        count := expected_count[c];
        assert count < EXPECTED_RECORDS "expected record list too short for the model";
        expected[c][count].level := word.level;
        expected[c][count].stamp := old_stamp;
        expected_count[c] := count + 1;
      endif;
    endif;
  endfor;
end;

function inflight(): inflight_t;
var
  count: inflight_t;
begin
  count := 0;
  if read_stage.valid then
    count := count + 1;
  endif;
  if data_stage.valid then
    count := count + 1;
  endif;
  if write_stage.valid then
    count := count + 1;
  endif;
  if written_stage.valid then
    count := count + 1;
  endif;
  return count;
end;

function bank_idle(): boolean;
begin
  return queue_count = 0 & !sweep_active & !read_stage.valid & !data_stage.valid
         & !write_stage.valid & !written_stage.valid;
end;

startstate
begin
  open_scan := 0;
  open_epoch := 0;
  undefine queue;
  queue_count := 0;
  sweep_active := false;
  undefine sweep_scan;
  undefine sweep_epoch;
  undefine sweep_next;
  undefine sweep_slot;
  undefine read_stage;
  read_stage.valid := false;
  undefine data_stage;
  data_stage.valid := false;
  undefine write_stage;
  write_stage.valid := false;
  undefine written_stage;
  written_stage.valid := false;
  for c: cell_t do
    grid[c].level := 0;
    grid[c].stamp := 0;
    grid[c].state := ST_NONE;
    undefine grid[c].epoch;
  endfor;
  reference := grid;
  undefine record_buffer;
  record_count := 0;
  undefine expected;
  for c: cell_t do
    expected_count[c] := 0;
  endfor;
  quiet := 0;
end;

-- one clock cycle: arrival 0 is none, then FREE per cell, HIT per cell, close
ruleset arrival: 0..ARRIVALS-1 do
ruleset drain: boolean do
rule "cycle"
  arrival = 0 | queue_count < QUEUE_DEPTH
==>
var
  input_valid: boolean;
  input: request_t;
  head_valid: boolean;
  head_from_queue: boolean;
  head: request_t;
  slot_free: boolean;
  take_head: boolean;
  start_sweep: boolean;
  issue_valid: boolean;
  issue: request_t;
  next_data: data_stage_t;
  next_write: write_stage_t;
  next_written: written_stage_t;
  base: word_t;
  word: word_t;
  wen: boolean;
  retired: boolean;
  old_level: level_t;
  old_stamp: scan_t;
  cell: cell_t;
  count: expected_count_t;
begin
  -- decode the offered request
  input_valid := arrival != 0;
  undefine input;
  if arrival = ARRIVALS-1 then
    input.kind := K_CLOSE;
    input.scan := open_scan;
    input.epoch := open_epoch;
  elsif arrival != 0 then
    input.kind := K_UPDATE;
    input.cell := (arrival - 1) % CELLS;
    if arrival > CELLS then
      input.op := OP_HIT;
    else
      input.op := OP_FREE;
    endif;
    input.scan := open_scan;
    input.epoch := open_epoch;
  endif;

  -- accept into the reference and open the next scan after a close
  if input_valid then
    apply_reference(input);
    if input.kind = K_CLOSE then
      open_scan := (open_scan + 1) % SCANS;
      open_epoch := (open_epoch + 1) % EPOCHS;
    endif;
  endif;

  -- slot check from registered state
  slot_free := inflight() + record_count < RECORD_SLOTS;

  -- drain one record and compare with the reference order of its cell
  if drain & record_count > 0 then
    cell := record_buffer[0].cell;
    assert expected_count[cell] > 0 "record not produced by the reference";
    assert expected[cell][0].level = record_buffer[0].level
         & expected[cell][0].stamp = record_buffer[0].stamp "record differs from the reference";
    count := expected_count[cell];
    for i: 0..EXPECTED_RECORDS-2 do
      if i + 1 < count then
        expected[cell][i] := expected[cell][i + 1];
      endif;
    endfor;
    undefine expected[cell][count - 1];
    expected_count[cell] := count - 1;
    for i: 0..RECORD_SLOTS-2 do
      if i + 1 < record_count then
        record_buffer[i] := record_buffer[i + 1];
      endif;
    endfor;
    undefine record_buffer[record_count - 1];
    record_count := record_count - 1;
  endif;

  -- threshold compare of the written word, push into the record buffer
  if written_stage.valid & written_stage.retired
     & occupied(written_stage.old_level) != occupied(written_stage.data.level) then
    assert record_count < RECORD_SLOTS "record buffer overflow";
    record_buffer[record_count].cell := written_stage.cell;
    record_buffer[record_count].level := written_stage.data.level;
    record_buffer[record_count].stamp := written_stage.old_stamp;
    record_count := record_count + 1;
  endif;

  -- update stage into the write register, forwarding by early match bits
  undefine next_write;
  next_write.valid := false;
  if data_stage.valid then
    if data_stage.match_write then
      base := write_stage.data;
    elsif data_stage.match_written then
      base := written_stage.data;
    else
      base := data_stage.rdata;
    endif;
    word := base;
    apply_request(word, data_stage.request, wen, retired, old_level, old_stamp);
    next_write.valid := true;
    next_write.cell := data_stage.request.cell;
    next_write.data := word;
    next_write.wen := wen;
    next_write.retired := retired;
    if retired then
      next_write.old_level := old_level;
      next_write.old_stamp := old_stamp;
    endif;
  endif;

  -- macro read of the read-address register, old data under a same-edge write
  undefine next_data;
  next_data.valid := false;
  if read_stage.valid then
    next_data.valid := true;
    next_data.request := read_stage.request;
    next_data.rdata := grid[read_stage.request.cell];
    next_data.match_write := data_stage.valid
         & same_address(data_stage.request.cell, read_stage.request.cell);
    next_data.match_written := write_stage.valid & write_stage.wen
         & same_address(write_stage.cell, read_stage.request.cell);
  endif;

  -- write-back, and the written-data register
  undefine next_written;
  next_written.valid := false;
  if write_stage.valid & write_stage.wen then
    grid[write_stage.cell] := write_stage.data;
    next_written.valid := true;
    next_written.cell := write_stage.cell;
    next_written.data := write_stage.data;
    next_written.retired := write_stage.retired;
    if write_stage.retired then
      next_written.old_level := write_stage.old_level;
      next_written.old_stamp := write_stage.old_stamp;
    endif;
  endif;

  -- queue head, bypassed by the input when the queue is empty
  head_from_queue := queue_count > 0;
  head_valid := head_from_queue | input_valid;
  if head_from_queue then
    head := queue[0];
  else
    head := input;
  endif;

  -- close leaves the head only when no sweep runs
  take_head := false;
  start_sweep := false;
  if head_valid & head.kind = K_CLOSE & !sweep_active then
    take_head := true;
    start_sweep := true;
  endif;

  -- issue into the read-address register: sweep in idle and forced slots
  issue_valid := false;
  undefine issue;
  if slot_free then
    if sweep_active & (sweep_slot = FORCED_SLOT | !(head_valid & head.kind = K_UPDATE)) then
      issue_valid := true;
      issue.kind := K_SWEEP;
      issue.cell := sweep_next;
      issue.scan := sweep_scan;
      issue.epoch := sweep_epoch;
      if sweep_next = CELLS-1 then
        sweep_active := false;
        undefine sweep_scan;
        undefine sweep_epoch;
        undefine sweep_next;
        undefine sweep_slot;
      else
        sweep_next := sweep_next + 1;
        sweep_slot := 0;
      endif;
    elsif head_valid & head.kind = K_UPDATE then
      issue_valid := true;
      issue := head;
      take_head := true;
      if sweep_active then
        sweep_slot := sweep_slot + 1;
      endif;
    endif;
  endif;

  if start_sweep then
    sweep_active := true;
    sweep_scan := head.scan;
    sweep_epoch := head.epoch;
    sweep_next := 0;
    sweep_slot := 0;
  endif;

  -- queue pop and push
  if take_head & head_from_queue then
    for i: 0..QUEUE_DEPTH-2 do
      if i + 1 < queue_count then
        queue[i] := queue[i + 1];
      endif;
    endfor;
    undefine queue[queue_count - 1];
    queue_count := queue_count - 1;
  endif;
  if input_valid & !(take_head & !head_from_queue) then
    queue[queue_count] := input;
    queue_count := queue_count + 1;
  endif;

  -- clock the pipeline registers
  written_stage := next_written;
  write_stage := next_write;
  data_stage := next_data;
  undefine read_stage;
  read_stage.valid := false;
  if issue_valid then
    read_stage.valid := true;
    read_stage.request := issue;
  endif;

  -- count cycles with records draining and nothing offered
  if arrival = 0 & drain & !(bank_idle() & record_count = 0) then
    if quiet < DRAIN_CYCLES then
      quiet := quiet + 1;
    endif;
  else
    quiet := 0;
  endif;
end;
end;
end;

invariant "grid equals sequential application when idle"
  bank_idle() -> forall c: cell_t do same_word(grid[c], reference[c]) endforall;

invariant "every expected record delivered when idle"
  (bank_idle() & record_count = 0) -> forall c: cell_t do expected_count[c] = 0 endforall;

invariant "records never exceed the slots"
  inflight() + record_count <= RECORD_SLOTS;

invariant "bank drains once requests stop"
  quiet < DRAIN_CYCLES;
