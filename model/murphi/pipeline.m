-- walker and watch-bank pipeline of one bcp_engine bank, one rule a clock cycle

const
  WATCHES: 4;
  SLOTS: 4;
  IN_FLIGHT: 2;
  INSERTS: 2;
  OPERATIONS: 2;

  -- planted faults, 0 for the design
  --   1 no pending-row table: a head row is read while its write is pending
  --   2 no forwarding into the copies of the last kept entry's row
  --   3 visits retire as they finish, not in list order
  --   4 the hand-back is decided at the head write, not at the port win
  --   5 a KEEP insert ahead of the walk leaves the last kept entry at the head
  --   6 an insert that read its entry row takes the row's pending mark for another's once the other half is freed
  --   7 a hand-back that moves to the other list takes a new entry and releases its reserved one at retirement
  FAULT: 0;

type
  WatchId: 0..WATCHES;
  Slot: 1..SLOTS;
  Link: 0..SLOTS;
  RowIndex: 0..2;
  Half: 0..1;
  ListId: 0..1;
  VisitIndex: 0..IN_FLIGHT-1;
  InsertIndex: 0..INSERTS-1;
  OperationIndex: 0..OPERATIONS-1;
  Order: 0..15;

  -- a row half: an entry (watch, next) or, in row 0, a list head (next)
  Cell: record
    watch: WatchId;
    next: Link;
  end;
  RowImage: array [Half] of Cell;

  Place: enum { Outside, Arriving, Listed, HandedBack, Leaving, Gone };

  Visit: record
    valid: boolean;
    list: ListId;
    slot: Link;
    watch: WatchId;
    next: Link;
    handback: boolean;
    finished: boolean;
    stays: boolean;
    moving: boolean;
    order: Order;
  end;

  InsertStage: enum { NoInsert, HeadRead, HeadData, EntryRead, EntryData, EntryWrite, HeadWrite, Waiting };
  Insert: record
    stage: InsertStage;
    list: ListId;
    watch: WatchId;
    slot: Link;
    brought: boolean;
    row_read: boolean;
    head: RowImage;
    entry: RowImage;
  end;

  OperationKind: enum { Unlink, Keep };
  Operation: record
    stage: InsertStage;
    kind: OperationKind;
    list: ListId;
    slot: Link;
    watch: WatchId;
    next: Link;
    previous: Link;
    image: RowImage;
    head: RowImage;
  end;

var
  memory: array [RowIndex] of RowImage;
  pending: array [RowIndex] of boolean;
  allocated: array [Slot] of boolean;
  head_read: array [ListId] of boolean;
  dispatched: array [ListId] of boolean;

  walking: boolean;
  walk_list: ListId;
  head_wait: 0..2;
  chase: Link;
  previous: Link;
  previous_image: RowImage;
  visits: array [VisitIndex] of Visit;
  handbacks: array [InsertIndex] of Insert;
  next_retire: Order;
  issued: Order;

  inserts: array [InsertIndex] of Insert;
  operations: array [OperationIndex] of Operation;
  arrivals: 0..INSERTS;

  -- ghost state for the checks
  place: array [1..WATCHES] of Place;
  visited: array [1..WATCHES] of boolean;

function row_of(s: Slot): RowIndex;
begin
  return (s + 1) / 2;
end;

function half_of(s: Slot): Half;
begin
  return (s + 1) % 2;
end;

function partner(s: Slot): Slot;
begin
  return s + 1 - 2 * half_of(s);
end;

-- every row write passes here and is forwarded to the copies of that row
procedure write_row(r: RowIndex; image: RowImage);
begin
  memory[r] := image;
  if FAULT != 2 then
    if previous != 0 then
      if row_of(previous) = r then previous_image := image; endif;
    endif;
    for o: OperationIndex do
      if operations[o].stage != NoInsert & operations[o].previous != 0 then
        if row_of(operations[o].previous) = r then operations[o].image := image; endif;
      endif;
    end;
  endif;
end;

procedure free_entry(s: Slot);
begin
  allocated[s] := false;
  memory[row_of(s)][half_of(s)].watch := 0;
  memory[row_of(s)][half_of(s)].next := 0;
end;

function visits_empty(): boolean;
begin
  return forall v: VisitIndex do !visits[v].valid end;
end;

function list_visits_empty(): boolean;
begin
  return forall v: VisitIndex do !visits[v].valid | visits[v].handback end;
end;

function handbacks_empty(): boolean;
begin
  return forall i: InsertIndex do handbacks[i].stage = NoInsert end;
end;

function operations_empty(): boolean;
begin
  return forall o: OperationIndex do operations[o].stage = NoInsert end;
end;

function inserts_empty(): boolean;
begin
  return forall i: InsertIndex do inserts[i].stage = NoInsert end;
end;

function operation_room(): boolean;
begin
  return exists o: OperationIndex do operations[o].stage = NoInsert end;
end;

-- the half-filled row first
function free_slot(): Link;
begin
  for s: Slot do
    if !allocated[s] & allocated[partner(s)] then return s; endif;
  end;
  for s: Slot do
    if !allocated[s] then return s; endif;
  end;
  return 0;
end;

procedure finish_operation();
begin
  for o: OperationIndex do
    if o + 1 < OPERATIONS then
      operations[o] := operations[o + 1];
    else
      undefine operations[o];
      operations[o].stage := NoInsert;
    endif;
  end;
end;

procedure queue_operation(kind: OperationKind; l: ListId; s: Link; w: WatchId; n: Link);
var placed: boolean;
begin
  placed := false;
  for o: OperationIndex do
    if !placed & operations[o].stage = NoInsert then
      operations[o].stage := (kind = Unlink & previous != 0) ? EntryWrite : HeadRead;
      operations[o].kind := kind;
      operations[o].list := l;
      operations[o].slot := s;
      operations[o].watch := w;
      operations[o].next := n;
      operations[o].previous := (kind = Unlink) ? previous : 0;
      if kind = Unlink & previous != 0 then
        operations[o].image := previous_image;
      else
        undefine operations[o].image;
      endif;
      undefine operations[o].head;
      placed := true;
    endif;
  end;
  assert placed "walker operation queue overflow";
end;

-- a visit that moves within the bank retires on the answer to its insert
function answered(v: VisitIndex): boolean;
begin
  return !visits[v].moving
         | forall k: InsertIndex do !(inserts[k].stage = HeadRead & inserts[k].watch = visits[v].watch) end;
end;

function insert_room(): boolean;
begin
  return exists k: InsertIndex do inserts[k].stage = NoInsert end;
end;

function oldest_order(): Order;
var best: Order;
begin
  best := 15;
  for v: VisitIndex do
    if visits[v].valid & visits[v].order < best then best := visits[v].order; endif;
  end;
  return best;
end;

procedure retire(v: VisitIndex);
begin
  alias visit: visits[v] do
    assert FAULT = 3 | visit.order = next_retire "visit retired out of list order";
    next_retire := next_retire + 1;
    if visit.handback & visit.moving then
      -- the insert took the reserved entry along, unless it took a new one
      if FAULT = 7 then free_entry(visit.slot); endif;
    elsif visit.handback then
      if visit.stays then
        -- a KEEP insert is never handed back; its entry becomes the head ahead of the walk
        queue_operation(Keep, visit.list, visit.slot, visit.watch, 0);
        if FAULT != 5 & walking & walk_list = visit.list & previous = 0 then
          previous := visit.slot;
          previous_image := memory[row_of(visit.slot)];
        endif;
      else
        free_entry(visit.slot);
        place[visit.watch] := Gone;
      endif;
    elsif visit.stays then
      previous := visit.slot;
      previous_image := memory[row_of(visit.slot)];
    else
      queue_operation(Unlink, visit.list, visit.slot, visit.watch, visit.next);
      place[visit.watch] := Leaving;
    endif;
    undefine visit;
    visit.valid := false;
  end;
end;

procedure reset_all();
begin
  for r: RowIndex do
    for h: Half do
      memory[r][h].watch := 0;
      memory[r][h].next := 0;
    end;
    pending[r] := false;
  end;

  -- list 0 holds slot 1 (watch 1) then slot 3 (watch 2); list 1 is empty; slots 2 and 4 are free
  memory[0][0].next := 1;
  memory[1][0].watch := 1; memory[1][0].next := 3;
  memory[2][0].watch := 2; memory[2][0].next := 0;
  for s: Slot do allocated[s] := s = 1 | s = 3; end;
  for w: 1..WATCHES do
    place[w] := (w <= 2) ? Listed : Outside;
    visited[w] := false;
  end;

  for l: ListId do head_read[l] := false; end;
  dispatched[0] := true;
  dispatched[1] := false;
  walking := false;
  walk_list := 0;
  head_wait := 0;
  chase := 0;
  previous := 0;
  undefine previous_image;
  for v: VisitIndex do undefine visits[v]; visits[v].valid := false; end;
  for i: InsertIndex do
    undefine handbacks[i]; handbacks[i].stage := NoInsert;
    undefine inserts[i]; inserts[i].stage := NoInsert;
  end;
  for o: OperationIndex do undefine operations[o]; operations[o].stage := NoInsert; end;
  next_retire := 1;
  issued := 0;
  arrivals := 0;
end;

startstate "loaded"
  reset_all();
end;

function all_done(): boolean;
begin
  return arrivals = INSERTS & !walking & visits_empty() & handbacks_empty()
         & operations_empty() & inserts_empty() & head_read[0] & head_read[1];
end;

-- one clock cycle; its parameters are the inputs and visit outcomes that the cycle leaves open
-- A visit leaves (outcome 0), stays (1) or, from a hand-back of list 0, moves to list 1 before its dispatch
-- (2). A stall keeps the inserts off the port for a cycle, as the walk read and the walker's operations do.
ruleset arrive: 0..2; finish: 0..IN_FLIGHT; outcome: 0..2; dispatch: boolean; stall: boolean do
  rule "cycle"
    !all_done()
    & (!stall | exists k: InsertIndex do inserts[k].stage = HeadRead end)
    & (arrive = 0 | arrivals < INSERTS)
    & (finish = 0 | visits[finish - 1].valid & !visits[finish - 1].finished)
    & (finish != 0 | outcome = 1)
    & (outcome != 2 | finish != 0 & visits[finish - 1].handback & visits[finish - 1].list = 0
                      & !dispatched[1] & insert_room() & arrive = 0)
    & (!dispatch | !dispatched[1])
  ==>
  var
    port: boolean;
    slot: Link;
    image: RowImage;
    done: boolean;
    placed: boolean;
  begin
    port := false;

    if finish != 0 then
      visits[finish - 1].finished := true;
      visits[finish - 1].stays := outcome = 1;
      if outcome = 2 then
        -- an insert into list 1 from the own walker, with the reserved entry
        visits[finish - 1].moving := true;
        placed := false;
        for k: InsertIndex do
          if !placed & inserts[k].stage = NoInsert then
            inserts[k].stage := HeadRead;
            inserts[k].list := 1;
            inserts[k].watch := visits[finish - 1].watch;
            inserts[k].brought := FAULT != 7;
            inserts[k].slot := (FAULT = 7) ? 0 : visits[finish - 1].slot;
            undefine inserts[k].row_read;
            undefine inserts[k].head;
            undefine inserts[k].entry;
            place[visits[finish - 1].watch] := Arriving;
            placed := true;
          endif;
        end;
      endif;
    endif;

    -- retirement
    done := false;
    for v: VisitIndex do
      if !done & visits[v].valid & visits[v].finished & operation_room() & answered(v)
         & (FAULT = 3 | visits[v].order = oldest_order()) then
        retire(v);
        done := true;
      endif;
    end;

    -- inserts: decided, answered and given their entry at the port win; then head read, entry write,
    -- head write
    for k: InsertIndex do
      alias m: inserts[k] do
        switch m.stage
        case HeadRead:
          if !stall & !port & (FAULT = 1 | !pending[0]) then
            if !m.brought then
              slot := free_slot();
              assert slot != 0 "no free entry";
              allocated[slot] := true;
              m.slot := slot;
            endif;
            if FAULT != 4 & head_read[m.list] then
              -- the walk has read this head, so the watch goes to the walker as a visit, without a port cycle
              place[m.watch] := HandedBack;
              placed := false;
              for h: InsertIndex do
                if !placed & handbacks[h].stage = NoInsert then
                  handbacks[h] := m;
                  handbacks[h].stage := Waiting;
                  placed := true;
                endif;
              end;
              assert placed "hand-back queue overflow";
              undefine m;
              m.stage := NoInsert;
            else
              port := true;
              pending[0] := true;
              m.head := memory[0];
              -- the register knows a row whose other half is free; a live other half, or a brought slot, is read first
              m.row_read := m.brought | allocated[partner(m.slot)];
              m.stage := HeadData;
            endif;
          endif;
        case HeadData:
          if m.row_read then
            m.stage := EntryRead;
          else
            m.entry := memory[row_of(m.slot)];
            m.stage := EntryWrite;
          endif;
        case EntryRead:
          if !port & !pending[row_of(m.slot)] then
            port := true;
            pending[row_of(m.slot)] := true;
            m.entry := memory[row_of(m.slot)];
            m.stage := EntryData;
          endif;
        case EntryData:
          m.stage := EntryWrite;
        case EntryWrite:
          -- a row read by this insert is pending on its own account, even if the other half was freed since
          if !port & ((FAULT = 6 ? allocated[partner(m.slot)] : m.row_read) | !pending[row_of(m.slot)]) then
            port := true;
            image := m.entry;
            image[half_of(m.slot)].watch := m.watch;
            image[half_of(m.slot)].next := m.head[m.list].next;
            write_row(row_of(m.slot), image);
            pending[row_of(m.slot)] := false;
            m.stage := HeadWrite;
          endif;
        case HeadWrite:
          if !port then
            port := true;
            pending[0] := false;
            if FAULT = 4 & head_read[m.list] then
              -- the walk has read this head, so the watch goes to the walker as a visit
              place[m.watch] := HandedBack;
              placed := false;
              for h: InsertIndex do
                if !placed & handbacks[h].stage = NoInsert then
                  handbacks[h] := m;
                  handbacks[h].stage := Waiting;
                  placed := true;
                endif;
              end;
              assert placed "hand-back queue overflow";
            else
              image := m.head;
              image[m.list].next := m.slot;
              write_row(0, image);
              place[m.watch] := Listed;
            endif;
            undefine m;
            m.stage := NoInsert;
          endif;
        else
        endswitch;
      end;
    end;

    -- unlinks and KEEP inserts, one at a time in retirement order
    alias op: operations[0] do
        if op.stage != NoInsert then
          switch op.stage
          case EntryWrite:
            if op.kind = Unlink then
              -- one write of the last kept entry's row, from the walker's copy
              if !port & !pending[row_of(op.previous)] then
                port := true;
                image := op.image;
                image[half_of(op.previous)].next := op.next;
                write_row(row_of(op.previous), image);
                free_entry(op.slot);
                place[op.watch] := Gone;
                finish_operation();
              endif;
            elsif !port & !pending[row_of(op.slot)] then
              port := true;
              image := memory[row_of(op.slot)];
              image[half_of(op.slot)].watch := op.watch;
              image[half_of(op.slot)].next := op.head[op.list].next;
              write_row(row_of(op.slot), image);
              op.stage := HeadWrite;
            endif;
          case HeadRead:
            if !port & (FAULT = 1 | !pending[0]) then
              port := true;
              pending[0] := true;
              op.head := memory[0];
              op.stage := HeadData;
            endif;
          case HeadData:
            op.stage := (op.kind = Keep) ? EntryWrite : HeadWrite;
          case HeadWrite:
            if !port then
              port := true;
              image := op.head;
              if op.kind = Keep then
                image[op.list].next := op.slot;
                place[op.watch] := Listed;
              else
                image[op.list].next := op.next;
                free_entry(op.slot);
                place[op.watch] := Gone;
              endif;
              write_row(0, image);
              pending[0] := false;
              finish_operation();
            endif;
          else
          endswitch;
        endif;
    end;

    -- walker: hand-backs first, then the chase, one read a cycle
    for v: VisitIndex do
      if !visits[v].valid then
        placed := false;
        for h: InsertIndex do
          if !placed & handbacks[h].stage = Waiting then
            visits[v].valid := true;
            visits[v].list := handbacks[h].list;
            visits[v].slot := handbacks[h].slot;
            visits[v].watch := handbacks[h].watch;
            visits[v].next := 0;
            visits[v].handback := true;
            visits[v].moving := false;
            visits[v].finished := false;
            undefine visits[v].stays;
            issued := issued + 1;
            visits[v].order := issued;
            visited[handbacks[h].watch] := true;
            undefine handbacks[h];
            handbacks[h].stage := NoInsert;
            placed := true;
          endif;
        end;
        if !placed & !port & walking & head_wait = 0 & chase != 0 & !pending[row_of(chase)] then
          port := true;
          visits[v].valid := true;
          visits[v].list := walk_list;
          visits[v].slot := chase;
          visits[v].watch := memory[row_of(chase)][half_of(chase)].watch;
          visits[v].next := memory[row_of(chase)][half_of(chase)].next;
          visits[v].handback := false;
          visits[v].moving := false;
          visits[v].finished := false;
          undefine visits[v].stays;
          assert visits[v].watch != 0 "walk reached a free entry";
          visited[visits[v].watch] := true;
          issued := issued + 1;
          visits[v].order := issued;
          chase := visits[v].next;
        endif;
      endif;
    end;

    -- head read, registered two cycles; a list ends once its visits and operations are done, and a
    -- hand-back visit of an earlier list may still be in flight
    if head_wait = 2 then
      head_wait := 1;
    elsif head_wait = 1 then
      head_wait := 0;
      chase := memory[0][walk_list].next;
    endif;
    if walking & head_wait = 0 & chase = 0 & list_visits_empty() & operations_empty() then
      walking := false;
      previous := 0;
      undefine previous_image;
    endif;
    if !walking & !port & (FAULT = 1 | !pending[0]) then
      placed := false;
      for l: ListId do
        if !placed & dispatched[l] & !head_read[l] then
          port := true;
          head_read[l] := true;
          walking := true;
          walk_list := l;
          previous := 0;
          undefine previous_image;
          head_wait := 2;
          placed := true;
        endif;
      end;
    endif;

    -- inputs
    if dispatch then dispatched[1] := true; endif;
    if arrive != 0 then
      placed := false;
      for k: InsertIndex do
        if !placed & inserts[k].stage = NoInsert then
          arrivals := arrivals + 1;
          inserts[k].stage := HeadRead;
          inserts[k].list := arrive - 1;
          inserts[k].watch := 2 + arrivals;
          inserts[k].brought := false;
          undefine inserts[k].row_read;
          undefine inserts[k].slot;
          undefine inserts[k].head;
          undefine inserts[k].entry;
          place[2 + arrivals] := Arriving;
          placed := true;
        endif;
      end;
      assert placed "insert buffer overflow";
    endif;
  end;
end;

-- a drained bank starts again, so that every state has a successor
rule "drained"
  all_done()
==>
begin
  reset_all();
end;

-- checks

function reach_count(w: WatchId): 0..SLOTS;
var
  n: 0..SLOTS;
  s: Link;
  steps: 0..SLOTS + 1;
begin
  n := 0;
  for l: ListId do
    s := memory[0][l].next;
    steps := 0;
    while s != 0 & steps <= SLOTS do
      if memory[row_of(s)][half_of(s)].watch = w & n < SLOTS then n := n + 1; endif;
      s := memory[row_of(s)][half_of(s)].next;
      steps := steps + 1;
    end;
  end;
  return n;
end;

function lists_well_formed(): boolean;
var
  seen: array [Slot] of boolean;
  s: Link;
  steps: 0..SLOTS + 1;
begin
  for k: Slot do seen[k] := false; end;
  for l: ListId do
    s := memory[0][l].next;
    steps := 0;
    while s != 0 do
      if steps = SLOTS | seen[s] | !allocated[s] | memory[row_of(s)][half_of(s)].watch = 0 then return false; endif;
      seen[s] := true;
      s := memory[row_of(s)][half_of(s)].next;
      steps := steps + 1;
    end;
  end;
  return true;
end;

function held_handback(w: WatchId): 0..4;
var n: 0..4;
begin
  n := 0;
  for h: InsertIndex do
    if handbacks[h].stage != NoInsert & handbacks[h].watch = w then n := n + 1; endif;
  end;
  for v: VisitIndex do
    if visits[v].valid & visits[v].handback & !visits[v].moving & visits[v].watch = w then n := n + 1; endif;
  end;
  for o: OperationIndex do
    if operations[o].stage != NoInsert & operations[o].kind = Keep & operations[o].watch = w then n := n + 1; endif;
  end;
  return n;
end;

invariant "lists end and reach only live entries, each once"
  lists_well_formed();

invariant "no read-modify-write is lost: every watch is in one list or one hand-back"
  forall w: 1..WATCHES do
    (place[w] = Listed | place[w] = Leaving) -> reach_count(w) = 1 & held_handback(w) = 0
  end
  & forall w: 1..WATCHES do
    (place[w] = HandedBack) -> reach_count(w) = 0 & held_handback(w) = 1
  end
  & forall w: 1..WATCHES do
    (place[w] = Gone | place[w] = Outside | place[w] = Arriving) -> reach_count(w) = 0
  end;

invariant "every watch linked into a walked list was visited"
  all_done() -> forall w: 1..WATCHES do place[w] = Listed -> visited[w] end;

liveness "the bank drains"
  all_done();
