-- CONFIGURATION

const
  NUM_QPS : 2;
  NUM_CONTEXTS : 3;
  NUM_ENTRIES : 2;
  MAX_PACKETS : 3;
  MAX_LIST : 2;                 -- gather entries one message may list
  PSN_MOD : 4;
  VALUE_MOD : 3;
  STAGING_BEATS : 3;
  FIFO_DEPTH : 1;
  READ_DEPTH : 1;
  WORK_REQUESTS : 3;
  ENTRY_WRITES : 1;

  -- Set to true for the rule that frees a context as soon as the header
  -- builder takes its last descriptor. Freed contexts then keep their stale
  -- fields, as the flops would.
  FREE_ON_HEADER_ONLY : false;

  -- Both true in the design. Each is set to false only to see its check fail.
  HOLD_ENTRY_WRITES : true;
  ORDER_BY_QUEUE_PAIR : true;

type
  Qp : 0..NUM_QPS-1;
  ContextIndex : 0..NUM_CONTEXTS-1;
  EntryIndex : 0..NUM_ENTRIES-1;
  PacketCount : 1..MAX_PACKETS;
  PacketIndex : 0..MAX_PACKETS-1;
  Progress : 0..MAX_PACKETS;
  ListLength : 1..MAX_LIST;
  ReadIndex : 0..MAX_LIST-1;
  ReadCount : 0..MAX_LIST;
  Psn : 0..PSN_MOD-1;
  Value : 0..VALUE_MOD-1;
  Sequence : 0..WORK_REQUESTS;
  Beats : 0..STAGING_BEATS;
  FifoCount : 0..FIFO_DEPTH;
  FifoSlot : 0..FIFO_DEPTH-1;
  ReadSlot : 0..READ_DEPTH-1;
  ReadQueueCount : 0..READ_DEPTH;
  StagingSlot : 0..STAGING_BEATS-1;
  Position : enum { FIRST, MIDDLE, LAST, ONLY };
  RequestKind : enum { WORK, ENTRY_WRITE };

  Request : record
    kind : RequestKind;
    qp : Qp;
    packets : PacketCount;
    empty : boolean;            -- zero-length message
    first : EntryIndex;         -- also the entry of a gather-entry write
    count : ListLength;
  end;

  Context : record
    active : boolean;
    qp : Qp;
    packets : PacketCount;
    empty : boolean;
    first : EntryIndex;
    count : ListLength;
    psn : Psn;
    segmented : Progress;
    walked : Progress;
    header_done : boolean;
    reads_done : boolean;
    sequence : Sequence;        -- ghost
    snapshot : array [ReadIndex] of Value;  -- ghost, entry values at posting
  end;

  Descriptor : record
    context : ContextIndex;
    index : PacketIndex;
    psn : Psn;
    position : Position;
    last : boolean;
    empty : boolean;
    qp : Qp;                    -- ghost from here on
    packets : PacketCount;
    count : ListLength;
    sequence : Sequence;
    snapshot : array [ReadIndex] of Value;
  end;

  WalkJob : record
    context : ContextIndex;
    index : PacketIndex;
  end;

  HostRead : record
    value : Value;
    last : boolean;
  end;

  Reservation : record
    beats : Beats;
    reads : ReadCount;
    values : array [ReadIndex] of Value;
    complete : boolean;
  end;

var
  -- intake
  pending_valid : boolean;
  pending : Request;
  posted : 0..WORK_REQUESTS;
  writes_posted : 0..ENTRY_WRITES;
  next_psn : array [Qp] of Psn;
  entry_value : array [EntryIndex] of Value;

  -- contexts and segmenter
  contexts : array [ContextIndex] of Context;
  older : array [ContextIndex] of array [ContextIndex] of boolean;
  round_robin : ContextIndex;

  -- descriptor and walk queues
  descriptors : array [FifoSlot] of Descriptor;
  descriptor_count : FifoCount;
  walk_jobs : array [FifoSlot] of WalkJob;
  walk_count : FifoCount;

  -- gather walker
  walker_busy : boolean;
  walker_job : WalkJob;
  walker_read : ReadIndex;

  -- host reads and staging
  reads : array [ReadSlot] of HostRead;
  read_count : ReadQueueCount;
  staging : array [StagingSlot] of Reservation;
  staging_count : 0..STAGING_BEATS;

  -- header builder
  header_busy : boolean;
  header_job : Descriptor;

  -- output checker, ghost
  post_sequence : array [Qp] of Sequence;
  out_psn : array [Qp] of Psn;
  out_sequence : array [Qp] of Sequence;
  out_index : array [Qp] of Progress;

-- FUNCTIONS

function ReadsOf(count : ListLength; index : PacketIndex) : ReadCount;
begin
  if index = 0 then
    return count;
  end;
  return 1;
end;

-- Packet 0 reads every listed entry in turn; later packets read on past the
-- end of the last entry.
function ListPosition(count : ListLength; index : PacketIndex; read : ReadIndex) : ReadIndex;
begin
  if index = 0 then
    return read;
  end;
  return count - 1;
end;

function EntryOf(first : EntryIndex; count : ListLength; index : PacketIndex; read : ReadIndex) : EntryIndex;
begin
  return (first + ListPosition(count, index, read)) % NUM_ENTRIES;
end;

function BeatsOf(packets : PacketCount; index : PacketIndex) : Beats;
begin
  if index < packets - 1 then
    return 2;
  end;
  return 1;
end;

function StagedBeats() : Beats;
var total : 0..STAGING_BEATS * 2;
begin
  total := 0;
  for s : StagingSlot do
    if s < staging_count then
      total := total + staging[s].beats;
    end;
  end;
  return total;
end;

function EntryAhead(entry : EntryIndex) : boolean;
begin
  if !HOLD_ENTRY_WRITES then
    return false;
  end;
  for c : ContextIndex do
    if contexts[c].active & !contexts[c].empty & !contexts[c].reads_done then
      alias x : contexts[c] do
        for p : PacketIndex do
          if p >= x.walked & p < x.packets then
            for r : ReadIndex do
              if r < ReadsOf(x.count, p)
                 & !(walker_busy & walker_job.context = c & walker_job.index = p & r < walker_read)
                 & EntryOf(x.first, x.count, p, r) = entry then
                return true;
              end;
            end;
          end;
        end;
      end;
    end;
  end;
  return false;
end;

function Ready(c : ContextIndex) : boolean;
begin
  if !contexts[c].active then
    return false;
  end;
  if contexts[c].segmented = contexts[c].packets then
    return false;
  end;
  for d : ContextIndex do
    if ORDER_BY_QUEUE_PAIR & contexts[d].active & older[d][c] & contexts[d].qp = contexts[c].qp
       & contexts[d].segmented < contexts[d].packets then
      return false;
    end;
  end;
  return true;
end;

function AnyReady() : boolean;
begin
  for c : ContextIndex do
    if Ready(c) then
      return true;
    end;
  end;
  return false;
end;

function Pick() : ContextIndex;
var c : ContextIndex;
begin
  for k : ContextIndex do
    c := (round_robin + k) % NUM_CONTEXTS;
    if Ready(c) then
      return c;
    end;
  end;
  error "segmenter picked with no context ready";
end;

function PositionOf(index : Progress; packets : PacketCount) : Position;
begin
  if packets = 1 then
    return ONLY;
  elsif index = 0 then
    return FIRST;
  elsif index = packets - 1 then
    return LAST;
  end;
  return MIDDLE;
end;

function Quiet() : boolean;
begin
  return posted = WORK_REQUESTS & writes_posted = ENTRY_WRITES & !pending_valid
         & descriptor_count = 0 & walk_count = 0 & !walker_busy & read_count = 0
         & staging_count = 0 & !header_busy
         & forall c : ContextIndex do !contexts[c].active end;
end;

procedure Free(c : ContextIndex);
begin
  contexts[c].active := false;
  for d : ContextIndex do
    older[c][d] := false;
    older[d][c] := false;
  end;
  if !FREE_ON_HEADER_ONLY then
    undefine contexts[c].qp;
    undefine contexts[c].packets;
    undefine contexts[c].empty;
    undefine contexts[c].first;
    undefine contexts[c].count;
    undefine contexts[c].psn;
    undefine contexts[c].segmented;
    undefine contexts[c].walked;
    undefine contexts[c].header_done;
    undefine contexts[c].reads_done;
    undefine contexts[c].sequence;
    undefine contexts[c].snapshot;
  end;
end;

procedure TryFree(c : ContextIndex);
begin
  if FREE_ON_HEADER_ONLY then
    return;
  end;
  if contexts[c].header_done & contexts[c].reads_done then
    Free(c);
  end;
end;

-- OUTPUT CHECKER

procedure Check(job : Descriptor; with_payload : boolean; payload : Reservation);
var qp : Qp;
begin
  qp := job.qp;

  if job.sequence != out_sequence[qp] then
    if out_index[qp] > 0 then
      error "two messages of one queue pair interleave";
    end;
    error "messages of one queue pair leave out of order";
  end;
  if job.psn != out_psn[qp] then
    error "PSN out of order on a queue pair";
  end;
  if job.position != PositionOf(out_index[qp], job.packets) then
    error "FIRST, MIDDLE, LAST, ONLY sequence broken";
  end;

  if with_payload then
    if payload.reads != ReadsOf(job.count, job.index) then
      error "packet payload has the wrong number of reads";
    end;
    for r : ReadIndex do
      if r < payload.reads then
        if payload.values[r] != job.snapshot[ListPosition(job.count, job.index, r)] then
          error "payload read from a rewritten gather entry";
        end;
      end;
    end;
  end;

  out_psn[qp] := (out_psn[qp] + 1) % PSN_MOD;
  if job.position = LAST | job.position = ONLY then
    out_index[qp] := 0;
    out_sequence[qp] := out_sequence[qp] + 1;
  else
    out_index[qp] := out_index[qp] + 1;
  end;
end;

-- START

startstate "reset"
begin
  pending_valid := false;
  posted := 0;
  writes_posted := 0;
  for q : Qp do
    next_psn[q] := (PSN_MOD - 2 + q) % PSN_MOD;
    out_psn[q] := next_psn[q];
    post_sequence[q] := 0;
    out_sequence[q] := 0;
    out_index[q] := 0;
  end;
  for e : EntryIndex do
    entry_value[e] := 0;
  end;
  for c : ContextIndex do
    contexts[c].active := false;
    for d : ContextIndex do
      older[c][d] := false;
    end;
  end;
  round_robin := 0;
  descriptor_count := 0;
  walk_count := 0;
  walker_busy := false;
  read_count := 0;
  staging_count := 0;
  header_busy := false;
end;

-- REQUEST ARRIVAL

ruleset q : Qp; n : PacketCount; empty : boolean; first : EntryIndex; count : ListLength do
  rule "work request arrives"
    !pending_valid & posted < WORK_REQUESTS & (!empty | (n = 1 & count = 1))
  ==>
  begin
    pending_valid := true;
    pending.kind := WORK;
    pending.qp := q;
    pending.packets := n;
    pending.empty := empty;
    pending.first := first;
    pending.count := count;
    posted := posted + 1;
  end;
end;

ruleset e : EntryIndex do
  rule "gather-entry write arrives"
    !pending_valid & writes_posted < ENTRY_WRITES
  ==>
  begin
    pending_valid := true;
    pending.kind := ENTRY_WRITE;
    pending.first := e;
    writes_posted := writes_posted + 1;
  end;
end;

-- INTAKE

ruleset c : ContextIndex do
  rule "intake allocates a context"
    pending_valid & pending.kind = WORK & !contexts[c].active
    & forall d : ContextIndex do d >= c | contexts[d].active end
  ==>
  begin
    alias x : contexts[c] do
      x.active := true;
      x.qp := pending.qp;
      x.packets := pending.packets;
      x.empty := pending.empty;
      x.first := pending.first;
      x.count := pending.count;
      x.psn := next_psn[pending.qp];
      x.segmented := 0;
      x.walked := 0;
      x.header_done := false;
      x.reads_done := pending.empty;
      x.sequence := post_sequence[pending.qp];
      undefine x.snapshot;
      if !pending.empty then
        for r : ReadIndex do
          if r < pending.count then
            x.snapshot[r] := entry_value[(pending.first + r) % NUM_ENTRIES];
          end;
        end;
      end;
    end;
    for d : ContextIndex do
      older[d][c] := contexts[d].active & d != c;
      older[c][d] := false;
    end;
    next_psn[pending.qp] := (next_psn[pending.qp] + pending.packets) % PSN_MOD;
    post_sequence[pending.qp] := post_sequence[pending.qp] + 1;
    pending_valid := false;
    undefine pending;
  end;
end;

rule "intake writes a gather entry"
  pending_valid & pending.kind = ENTRY_WRITE & !EntryAhead(pending.first)
==>
begin
  entry_value[pending.first] := (entry_value[pending.first] + 1) % VALUE_MOD;
  pending_valid := false;
  undefine pending;
end;

-- SEGMENTER

rule "segmenter cuts a packet"
  AnyReady() & descriptor_count < FIFO_DEPTH & walk_count < FIFO_DEPTH
==>
var c : ContextIndex;
begin
  c := Pick();
  round_robin := (c + 1) % NUM_CONTEXTS;
  alias x : contexts[c]; d : descriptors[descriptor_count] do
    d.context := c;
    d.index := x.segmented;
    d.psn := (x.psn + x.segmented) % PSN_MOD;
    d.position := PositionOf(x.segmented, x.packets);
    d.last := x.segmented = x.packets - 1;
    d.empty := x.empty;
    d.qp := x.qp;
    d.packets := x.packets;
    d.count := x.count;
    d.sequence := x.sequence;
    d.snapshot := x.snapshot;
    if !x.empty then
      walk_jobs[walk_count].context := c;
      walk_jobs[walk_count].index := x.segmented;
      walk_count := walk_count + 1;
    end;
    x.segmented := x.segmented + 1;
  end;
  descriptor_count := descriptor_count + 1;
end;

-- GATHER WALKER

rule "walker reserves staging"
  !walker_busy & walk_count > 0 & staging_count < STAGING_BEATS
  & StagedBeats() + BeatsOf(contexts[walk_jobs[0].context].packets, walk_jobs[0].index) <= STAGING_BEATS
==>
begin
  walker_busy := true;
  walker_job := walk_jobs[0];
  walker_read := 0;
  for s : FifoSlot do
    if s < FIFO_DEPTH - 1 then
      walk_jobs[s] := walk_jobs[s + 1];
    end;
  end;
  undefine walk_jobs[FIFO_DEPTH - 1];
  walk_count := walk_count - 1;

  alias r : staging[staging_count] do
    r.beats := BeatsOf(contexts[walker_job.context].packets, walker_job.index);
    r.reads := 0;
    undefine r.values;
    r.complete := false;
  end;
  staging_count := staging_count + 1;
end;

rule "walker issues a read"
  walker_busy & read_count < READ_DEPTH
==>
var c : ContextIndex;
    p : PacketIndex;
    last : boolean;
begin
  c := walker_job.context;
  p := walker_job.index;
  alias x : contexts[c] do
    if p >= x.packets | p != x.walked | walker_read >= ReadsOf(x.count, p) then
      error "walker out of step with its context";
    end;
    last := walker_read = ReadsOf(x.count, p) - 1;
    reads[read_count].value := entry_value[EntryOf(x.first, x.count, p, walker_read)];
    reads[read_count].last := last;
    read_count := read_count + 1;
    if last then
      walker_busy := false;
      undefine walker_job;
      undefine walker_read;
      x.walked := x.walked + 1;
      if x.walked = x.packets then
        x.reads_done := true;
        TryFree(c);
      end;
    else
      walker_read := walker_read + 1;
    end;
  end;
end;

-- HOST

rule "host returns a read"
  read_count > 0
==>
var target : 0..STAGING_BEATS;
begin
  target := STAGING_BEATS;
  for s : StagingSlot do
    if target = STAGING_BEATS & s < staging_count then
      if !staging[s].complete then
        target := s;
      end;
    end;
  end;
  if target = STAGING_BEATS then
    error "payload returned with no staging reserved";
  end;

  alias r : staging[target] do
    if r.reads = MAX_LIST then
      error "more reads returned than the packet issued";
    end;
    r.values[r.reads] := reads[0].value;
    r.reads := r.reads + 1;
    r.complete := reads[0].last;
  end;

  for s : ReadSlot do
    if s < READ_DEPTH - 1 then
      reads[s] := reads[s + 1];
    end;
  end;
  undefine reads[READ_DEPTH - 1];
  read_count := read_count - 1;
end;

-- HEADER BUILDER

rule "header builder takes a descriptor"
  !header_busy & descriptor_count > 0
==>
var c : ContextIndex;
begin
  header_busy := true;
  header_job := descriptors[0];
  for s : FifoSlot do
    if s < FIFO_DEPTH - 1 then
      descriptors[s] := descriptors[s + 1];
    end;
  end;
  undefine descriptors[FIFO_DEPTH - 1];
  descriptor_count := descriptor_count - 1;

  c := header_job.context;
  if header_job.last then
    if !contexts[c].active | contexts[c].header_done then
      error "last descriptor of a context that is not waiting for it";
    end;
    contexts[c].header_done := true;
    if FREE_ON_HEADER_ONLY then
      Free(c);
    else
      TryFree(c);
    end;
  end;
end;

rule "header builder sends a packet"
  header_busy & (header_job.empty | (staging_count > 0 & staging[0].complete))
==>
begin
  if header_job.empty then
    Check(header_job, false, staging[0]);
  else
    Check(header_job, true, staging[0]);
    for s : StagingSlot do
      if s < STAGING_BEATS - 1 then
        staging[s] := staging[s + 1];
      end;
    end;
    undefine staging[STAGING_BEATS - 1];
    staging_count := staging_count - 1;
  end;
  header_busy := false;
  undefine header_job;
end;

-- END OF TRAFFIC

rule "all traffic sent"
  Quiet()
==>
begin
end;

invariant "every posted message leaves whole"
  Quiet() -> forall q : Qp do out_sequence[q] = post_sequence[q] & out_index[q] = 0 end;

invariant "staging never overfilled"
  StagedBeats() <= STAGING_BEATS;
