-- CONFIGURATION

const
  NUM_QPS : 2;
  NUM_CONTEXTS : 3;
  MAX_PACKETS : 3;
  PSN_MOD : 4;

  -- Hazard rule for a context picked while its update is in flight:
  -- 0 bypasses the pending update, 1 stalls the pick until the write-back,
  -- 2 does neither and must fail.
  HAZARD_RULE : 0;

type
  Qp : 0..NUM_QPS-1;
  ContextIndex : 0..NUM_CONTEXTS-1;
  PacketCount : 1..MAX_PACKETS;
  Progress : 0..MAX_PACKETS;
  Psn : 0..PSN_MOD-1;

  Entry : record
    active : boolean;
    qp : Qp;
    packets : PacketCount;
    psn : Psn;
    segmented : Progress;
  end;

  Stage : record
    valid : boolean;
    context : ContextIndex;
    segmented : Progress;
  end;

var
  -- context table
  table : array [ContextIndex] of Entry;
  older : array [ContextIndex] of array [ContextIndex] of boolean;
  next_psn : array [Qp] of Psn;

  -- pipeline registers
  read_stage : Stage;
  update_stage : Stage;
  round_robin : ContextIndex;

  -- ghost
  issued : array [ContextIndex] of Progress;
  out_psn : array [Qp] of Psn;

-- FUNCTIONS

-- Cut count that a pick in this cycle sees, youngest pending update first.
function Current(c : ContextIndex) : Progress;
begin
  if HAZARD_RULE = 0 then
    if read_stage.valid & read_stage.context = c then
      return read_stage.segmented + 1;
    end;
    if update_stage.valid & update_stage.context = c then
      return update_stage.segmented;
    end;
  end;
  return table[c].segmented;
end;

function InFlight(c : ContextIndex) : boolean;
begin
  return (read_stage.valid & read_stage.context = c)
       | (update_stage.valid & update_stage.context = c);
end;

function Ready(c : ContextIndex) : boolean;
begin
  if !table[c].active then
    return false;
  end;
  if Current(c) = table[c].packets then
    return false;
  end;
  if HAZARD_RULE = 1 & InFlight(c) then
    return false;
  end;
  for d : ContextIndex do
    if table[d].active & older[d][c] & table[d].qp = table[c].qp then
      return false;
    end;
  end;
  return true;
end;

function Pick() : Progress;
var c : ContextIndex;
begin
  for k : ContextIndex do
    c := (round_robin + k) % NUM_CONTEXTS;
    if Ready(c) then
      return c;
    end;
  end;
  return NUM_CONTEXTS;
end;

function LowestFree() : Progress;
begin
  for c : ContextIndex do
    if !table[c].active then
      return c;
    end;
  end;
  return NUM_CONTEXTS;
end;

-- START

startstate "reset"
begin
  for c : ContextIndex do
    table[c].active := false;
    issued[c] := 0;
    for d : ContextIndex do
      older[c][d] := false;
    end;
  end;
  for q : Qp do
    next_psn[q] := (PSN_MOD - 1 + q) % PSN_MOD;
    out_psn[q] := next_psn[q];
  end;
  read_stage.valid := false;
  update_stage.valid := false;
  round_robin := 0;
end;

-- ONE CLOCK CYCLE
-- The inputs of a cycle are a new message (or none), a stall from the
-- descriptor queue, and the downstream end of one finished context. Every
-- stage works from the registers as they stood at the start of the cycle.

ruleset allocate : boolean; q : Qp; n : PacketCount; stall : boolean; finish : 0..NUM_CONTEXTS do
  rule "clock"
    (allocate | (q = 0 & n = 1))
    & (finish = NUM_CONTEXTS | (table[finish].active & issued[finish] = table[finish].packets))
  ==>
  var picked : Progress;
      fresh : Progress;
      next_read : Stage;
      next_update : Stage;
  begin
    fresh := LowestFree();

    -- pick and table read
    undefine next_read;
    next_read.valid := false;
    picked := NUM_CONTEXTS;
    if !stall then
      picked := Pick();
    end;
    if picked != NUM_CONTEXTS then
      next_read.valid := true;
      next_read.context := picked;
      next_read.segmented := Current(picked);
      round_robin := (picked + 1) % NUM_CONTEXTS;
    end;

    -- update and descriptor
    undefine next_update;
    next_update.valid := false;
    if read_stage.valid then
      alias c : read_stage.context; x : table[read_stage.context] do
        if !x.active then
          error "update of a free context";
        end;
        if issued[c] = x.packets then
          error "packet cut past the end of its message";
        end;
        if read_stage.segmented != issued[c] then
          error "packet index differs from the packets already cut";
        end;
        if (x.psn + read_stage.segmented) % PSN_MOD != out_psn[x.qp] then
          error "PSN issued twice or skipped";
        end;
        out_psn[x.qp] := (out_psn[x.qp] + 1) % PSN_MOD;
        issued[c] := issued[c] + 1;
        next_update.valid := true;
        next_update.context := c;
        next_update.segmented := read_stage.segmented + 1;
      end;
    end;

    -- write-back
    if update_stage.valid then
      if !table[update_stage.context].active then
        error "write-back to a free context";
      end;
      table[update_stage.context].segmented := update_stage.segmented;
    end;

    -- downstream end of a message
    if finish != NUM_CONTEXTS then
      if table[finish].segmented != table[finish].packets & !(update_stage.valid & update_stage.context = finish) then
        error "context freed with its count not written back";
      end;
      table[finish].active := false;
      undefine table[finish].qp;
      undefine table[finish].packets;
      undefine table[finish].psn;
      undefine table[finish].segmented;
      issued[finish] := 0;
      for d : ContextIndex do
        older[finish][d] := false;
        older[d][finish] := false;
      end;
    end;

    -- intake
    if allocate & fresh != NUM_CONTEXTS & fresh != finish then
      if InFlight(fresh) | next_read.valid & next_read.context = fresh then
        error "context allocated with an update in flight";
      end;
      alias x : table[fresh] do
        x.active := true;
        x.qp := q;
        x.packets := n;
        x.psn := next_psn[q];
        x.segmented := 0;
      end;
      for d : ContextIndex do
        older[d][fresh] := table[d].active & d != fresh;
        older[fresh][d] := false;
      end;
      next_psn[q] := (next_psn[q] + n) % PSN_MOD;
    end;

    read_stage := next_read;
    update_stage := next_update;
  end;
end;

invariant "cut count never passes the message"
  forall c : ContextIndex do
    table[c].active -> issued[c] <= table[c].packets
  end;
