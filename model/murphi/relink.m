-- relink and clause fetch messages of bcp_engine

const
  -- 1 for the check of a hand-back's move within its bank: clause 0 alone, with a second candidate, in
  -- banks of two entries
  WITHIN: 0;

  BANKS: 2;
  VARIABLES: 3;
  LITERALS: 6;
  CLAUSES: 2 - WITHIN;
  SLOTS: 3 - WITHIN;
  LENGTH: 3 + WITHIN;
  COMMAND_DEPTH: 1;

  -- planted faults, 0 for the design
  --   1 a hand-back that stays is sent as an ordinary insert (no KEEP)
  --   2 the bank never hands back, every insert is committed
  --   3 the clause lock is released when the row is sent
  --   4 the head-read record survives UNASSIGN
  --   5 a head read does not wait for the insert that its bank is linking
  --   6 a hand-back that moves within its bank takes a new entry and releases its reserved one
  FAULT: 0;

type
  Bank: 0..BANKS-1;
  Variable: 0..VARIABLES-1;
  Literal: 0..LITERALS-1;
  Clause: 0..CLAUSES-1;
  Watch: 0..1;
  Position: 0..LENGTH-1;
  Slot: 1..SLOTS;
  Link: 0..SLOTS;
  CommandIndex: 0..COMMAND_DEPTH-1;
  CommandCount: 0..COMMAND_DEPTH;
  ImpliedCount: 0..VARIABLES;

  Row: array [Position] of Literal;

  EntryState: enum { Free, Linked, Reserved, Placing };
  Entry: record
    state: EntryState;
    clause: Clause;
    blocker: Literal;
    next: Link;
    watch: Watch;
  end;

  Assignment: record
    assigned: boolean;
    value: 0..1;
  end;

  CommandKind: enum { AssignCommand, FenceCommand };
  Command: record
    kind: CommandKind;
    literal: Literal;
    new_level: boolean;
  end;

  -- one insert or hand-back, carried with its ghost watch index
  Move: record
    valid: boolean;
    clause: Clause;
    watch: Watch;
    blocker: Literal;
    literal: Literal;
    slot: Link;
  end;

  ResponseKind: enum { NoResponse, Committed, HandedBack, NoSpace };
  SwapKind: enum { NoSwap, Release, Swap };

  Phase: enum { Idle, WaitRow, WaitCredit, WaitResponse, Stopped };
  VisitKind: enum { ListVisit, HandBackVisit };

  Walker: record
    input_full: boolean;
    input: Literal;
    walking: boolean;
    walk_literal: Literal;
    previous: Link;
    current: Link;
    phase: Phase;
    kind: VisitKind;
    visit: Move;
    row: Row;
    target: Position;
    handback: array [Bank] of Move;
  end;

var
  table: array [Variable] of Assignment;
  rows: array [Clause] of Row;
  heads: array [Literal] of Link;
  entries: array [Bank] of array [Slot] of Entry;
  head_read: array [Literal] of boolean;

  implied: array [ImpliedCount] of Literal;
  implied_count: ImpliedCount;
  commands: array [CommandIndex] of Command;
  command_count: CommandCount;

  walkers: array [Bank] of Walker;

  fetch_request: array [Bank] of boolean;
  fetch_clause: array [Bank] of Clause;
  row_response: array [Bank] of boolean;
  lock_held: array [Clause] of boolean;
  lock_owner: array [Clause] of Bank;
  swap_kind: array [Bank] of SwapKind;
  swap_clause: array [Bank] of Clause;
  swap_position: array [Bank] of Position;
  swap_watch: array [Bank] of Watch;

  -- relink crossbar, one insert and one response a source and target
  inserts: array [Bank] of array [Bank] of Move;
  responses: array [Bank] of array [Bank] of ResponseKind;
  credits: array [Bank] of array [Bank] of 0..1;

  -- the insert that each watch bank has answered and is still linking
  placing: array [Bank] of Move;

  conflict_seen: boolean;
  flushing: boolean;
  stopped: boolean;

function literal_bank(l: Literal): Bank;
begin
  return (l / 2) % BANKS;
end;

function clause_bank(c: Clause): Bank;
begin
  return c % BANKS;
end;

-- clause 0 is (v0, v1, v2) and clause 1 (not v1, not v0, not v2); with WITHIN, clause 0 also holds not v2
function clause_literal(c: Clause; p: Position): Literal;
begin
  if c = 0 then
    return (p = 3) ? 5 : 2 * p;
  endif;
  return (p = 0) ? 3 : ((p = 1) ? 1 : 5);
end;

function is_true(l: Literal): boolean;
begin
  return table[l / 2].assigned & table[l / 2].value != l % 2;
end;

function is_false(l: Literal): boolean;
begin
  return table[l / 2].assigned & table[l / 2].value = l % 2;
end;

function negation(l: Literal): Literal;
begin
  if l % 2 = 0 then return l + 1; else return l - 1; endif;
end;

function free_slot(b: Bank): Link;
begin
  for s: Slot do
    if entries[b][s].state = Free then return s; endif;
  end;
  return 0;
end;

function crossbar_empty(): boolean;
begin
  for b: Bank do
    if fetch_request[b] | row_response[b] | swap_kind[b] != NoSwap then return false; endif;
    for t: Bank do
      if inserts[b][t].valid | responses[b][t] != NoResponse then return false; endif;
    end;
  end;
  return true;
end;

function walkers_idle(): boolean;
begin
  for b: Bank do
    if walkers[b].phase != Idle | walkers[b].walking | walkers[b].input_full then return false; endif;
    for s: Bank do
      if walkers[b].handback[s].valid then return false; endif;
    end;
  end;
  return true;
end;

function banks_idle(): boolean;
begin
  for b: Bank do
    if placing[b].valid then return false; endif;
  end;
  return true;
end;

function quiescent(): boolean;
begin
  return implied_count = 0 & walkers_idle() & crossbar_empty() & banks_idle();
end;

procedure clear_move(var m: Move);
begin
  undefine m;
  m.valid := false;
end;

procedure free_entry(b: Bank; s: Slot);
begin
  undefine entries[b][s];
  entries[b][s].state := Free;
end;

procedure set_previous_next(b: Bank; l: Literal; previous: Link; next: Link);
begin
  if previous = 0 then
    heads[l] := next;
  else
    entries[b][previous].next := next;
  endif;
end;

procedure push_command(c: Command);
begin
  commands[command_count] := c;
  command_count := command_count + 1;
end;

procedure pop_command();
begin
  for i: CommandIndex do
    if i + 1 < command_count then commands[i] := commands[i + 1]; endif;
  end;
  command_count := command_count - 1;
  undefine commands[command_count];
end;

procedure report_conflict();
begin
  conflict_seen := true;
end;

-- a table write from a walker: drop on the same value, conflict on the other
procedure imply(l: Literal);
begin
  if table[l / 2].assigned then
    if is_false(l) then report_conflict(); endif;
  else
    table[l / 2].assigned := true;
    table[l / 2].value := 1 - l % 2;
    -- found during a flush: the table changes, but the literal is not walked
    if !flushing then
      implied[implied_count] := negation(l);
      implied_count := implied_count + 1;
    endif;
  endif;
end;

procedure send_swap(w: Bank; kind: SwapKind; c: Clause; k: Watch; p: Position);
begin
  assert swap_kind[w] = NoSwap "swap channel busy";
  swap_kind[w] := kind;
  swap_clause[w] := c;
  if kind = Swap then
    swap_watch[w] := k;
    swap_position[w] := p;
  endif;
end;

-- link a watch that stays on its literal, without a hand-back
procedure keep_insert(w: Bank; m: Move);
begin
  assert m.slot != 0 "hand-back without a reserved slot";
  assert entries[w][m.slot].state = Reserved "reserved slot lost";
  entries[w][m.slot].state := Linked;
  entries[w][m.slot].clause := m.clause;
  entries[w][m.slot].blocker := m.blocker;
  entries[w][m.slot].next := heads[m.literal];
  entries[w][m.slot].watch := m.watch;
  heads[m.literal] := m.slot;

  -- the new head now stands ahead of the walk
  if walkers[w].walking & walkers[w].walk_literal = m.literal & walkers[w].previous = 0 then
    walkers[w].previous := m.slot;
  endif;
end;

-- end of a visit whose watch stays where it is
procedure finish_kept(w: Bank);
var
  next: Link;
begin
  alias walker: walkers[w] do
    if walker.kind = ListVisit then
      next := entries[w][walker.current].next;
      walker.previous := walker.current;
      walker.current := next;
      if next = 0 then walker.walking := false; undefine walker.walk_literal; undefine walker.previous; undefine walker.current; endif;
    elsif FAULT = 1 then
      -- faulty: the staying watch goes out as an ordinary insert into its own list
      walker.row := rows[walker.visit.clause];
      walker.row[walker.visit.watch] := walker.visit.literal;
      walker.target := walker.visit.watch;
      walker.phase := WaitCredit;
      return;
    else
      keep_insert(w, walker.visit);
    endif;
    walker.phase := Idle;
    clear_move(walker.visit);
    undefine walker.row;
    undefine walker.target;
    undefine walker.kind;
  end;
end;

-- end of a visit whose watch left for another list
procedure finish_moved(w: Bank);
var
  next: Link;
begin
  alias walker: walkers[w] do
    if walker.kind = ListVisit then
      next := entries[w][walker.current].next;
      set_previous_next(w, walker.walk_literal, walker.previous, next);
      free_entry(w, walker.current);
      walker.current := next;
      if next = 0 then walker.walking := false; undefine walker.walk_literal; undefine walker.previous; undefine walker.current; endif;
    elsif FAULT = 6 | literal_bank(walker.row[walker.target]) != w then
      -- only a move to another bank frees the reserved entry, since a move within the bank took it along
      free_entry(w, walker.visit.slot);
    endif;
    walker.phase := Idle;
    clear_move(walker.visit);
    undefine walker.row;
    undefine walker.target;
    undefine walker.kind;
  end;
end;

procedure reset_engine();
begin
  undefine implied;
  implied_count := 0;
  undefine commands;
  command_count := 0;
  for v: Variable do
    table[v].assigned := false;
    undefine table[v].value;
  end;
  for c: Clause do
    for p: Position do rows[c][p] := clause_literal(c, p); end;
  end;
  for b: Bank do
    for s: Slot do free_entry(b, s); end;
  end;
  for l: Literal do
    heads[l] := 0;
    head_read[l] := false;
  end;

  -- the load program: slot 0's list, blocker slot 1, and the reverse
  for c: Clause do
    for k: Watch do
      alias l: rows[c][k] do
        alias s: free_slot(literal_bank(l)) do
          entries[literal_bank(l)][s].state := Linked;
          entries[literal_bank(l)][s].clause := c;
          entries[literal_bank(l)][s].blocker := rows[c][1 - k];
          entries[literal_bank(l)][s].next := heads[l];
          entries[literal_bank(l)][s].watch := k;
          heads[l] := s;
        end;
      end;
    end;
  end;

  for b: Bank do
    undefine walkers[b];
    walkers[b].input_full := false;
    walkers[b].walking := false;
    walkers[b].phase := Idle;
    clear_move(walkers[b].visit);
    for s: Bank do clear_move(walkers[b].handback[s]); end;
    clear_move(placing[b]);
    fetch_request[b] := false;
    undefine fetch_clause[b];
    row_response[b] := false;
    swap_kind[b] := NoSwap;
    undefine swap_clause[b];
    undefine swap_position[b];
    undefine swap_watch[b];
    for t: Bank do
      clear_move(inserts[b][t]);
      responses[b][t] := NoResponse;
      credits[b][t] := 1;
    end;
  end;
  for c: Clause do
    lock_held[c] := false;
    undefine lock_owner[c];
  end;
  conflict_seen := false;
  flushing := false;
  stopped := false;
end;

startstate "loaded"
  reset_engine();
end;

-- controller

ruleset v: Variable; value: 0..1; new_level: boolean do
  rule "controller sends ASSIGN"
    command_count < COMMAND_DEPTH & !conflict_seen & !flushing & !stopped & !table[v].assigned
    & !(exists i: CommandIndex do i < command_count & commands[i].kind = AssignCommand & commands[i].literal / 2 = v end)
  ==>
  var c: Command;
  begin
    c.kind := AssignCommand;
    c.literal := 2 * v + 1 - value;
    c.new_level := new_level;
    push_command(c);
  end;
end;

rule "controller sends FENCE"
  command_count < COMMAND_DEPTH & !conflict_seen & !flushing & !stopped
  & !(exists i: CommandIndex do i < command_count & commands[i].kind = FenceCommand end)
==>
var c: Command;
begin
  c.kind := FenceCommand;
  undefine c.literal;
  c.new_level := false;
  push_command(c);
end;

-- the controller answers a conflict with FLUSH, which acts at once
rule "controller sends FLUSH"
  conflict_seen & !flushing & !stopped
==>
begin
  flushing := true;
  while command_count > 0 do pop_command(); end;
  undefine implied;
  implied_count := 0;
  for b: Bank do
    walkers[b].input_full := false;
    undefine walkers[b].input;
  end;
end;

rule "FLUSH_DONE, controller unassigns"
  flushing & quiescent()
==>
begin
  for v: Variable do
    table[v].assigned := false;
    undefine table[v].value;
  end;
  for l: Literal do
    if FAULT != 4 then head_read[l] := false; endif;
  end;
  conflict_seen := false;
  flushing := false;
end;

rule "controller unassigns a finished level"
  !flushing & !conflict_seen & !stopped & command_count = 0 & quiescent()
  & (exists v: Variable do table[v].assigned end)
==>
begin
  for v: Variable do
    table[v].assigned := false;
    undefine table[v].value;
  end;
  for l: Literal do
    if FAULT != 4 then head_read[l] := false; endif;
  end;
end;

rule "core reset after the error stop"
  stopped
==>
begin
  reset_engine();
end;

-- trail

ruleset b: Bank do
  rule "trail dispatches an implied literal"
    implied_count > 0 & literal_bank(implied[0]) = b & !walkers[b].input_full & !flushing
  ==>
  begin
    head_read[implied[0]] := false;
    walkers[b].input_full := true;
    walkers[b].input := implied[0];
    for i: ImpliedCount do
      if i + 1 < implied_count then implied[i] := implied[i + 1]; endif;
    end;
    implied_count := implied_count - 1;
    undefine implied[implied_count];
  end;
end;

rule "trail dispatches ASSIGN"
  command_count > 0 & commands[0].kind = AssignCommand & implied_count = 0 & !flushing & !stopped
  & (!commands[0].new_level | quiescent())
  & !walkers[literal_bank(commands[0].literal)].input_full
==>
begin
  alias l: commands[0].literal do
    if !table[l / 2].assigned then
      table[l / 2].assigned := true;
      table[l / 2].value := 1 - l % 2;
      head_read[negation(l)] := false;
      walkers[literal_bank(l)].input_full := true;
      walkers[literal_bank(l)].input := negation(l);
    elsif is_false(l) then
      report_conflict();
    endif;
  end;
  pop_command();
end;

-- a fence is answered only when nothing is in flight, and propagation must then be complete
rule "trail answers FENCE"
  command_count > 0 & commands[0].kind = FenceCommand & !flushing & !stopped & quiescent()
==>
begin
  if !conflict_seen then
    for c: Clause do
      assert (exists p: Position do is_true(rows[c][p]) end)
             | (!is_false(rows[c][0]) & !is_false(rows[c][1]))
             "fence answered with a unit or false clause unpropagated";
    end;
  endif;
  pop_command();
end;

-- walkers

ruleset w: Bank do
  rule "walker reads a list head"
    walkers[w].input_full & walkers[w].phase = Idle & !walkers[w].walking & !stopped
    & !(exists s: Bank do walkers[w].handback[s].valid end) & (FAULT = 5 | !placing[w].valid)
  ==>
  begin
    alias walker: walkers[w] do
      head_read[walker.input] := true;
      if heads[walker.input] != 0 then
        walker.walking := true;
        walker.walk_literal := walker.input;
        walker.previous := 0;
        walker.current := heads[walker.input];
      endif;
      walker.input_full := false;
      undefine walker.input;
    end;
  end;

  rule "walker reads an entry"
    walkers[w].walking & walkers[w].phase = Idle & !flushing & !stopped
    & !(exists s: Bank do walkers[w].handback[s].valid end)
  ==>
  begin
    alias walker: walkers[w] do
    alias e: entries[w][walker.current] do
      assert e.state = Linked "walk reached an entry that is not linked";
      walker.kind := ListVisit;
      walker.visit.valid := true;
      walker.visit.clause := e.clause;
      walker.visit.blocker := e.blocker;
      walker.visit.literal := walker.walk_literal;
      walker.visit.slot := 0;
      walker.visit.watch := e.watch;
      if is_true(e.blocker) then
        finish_kept(w);
      else
        fetch_request[w] := true;
        fetch_clause[w] := e.clause;
        walker.phase := WaitRow;
      endif;
    end;
    end;
  end;

  -- a flush stops the walk at this safe point
  rule "walker abandons its walk for a flush"
    walkers[w].walking & walkers[w].phase = Idle & flushing
  ==>
  begin
    walkers[w].walking := false;
    undefine walkers[w].walk_literal;
    undefine walkers[w].previous;
    undefine walkers[w].current;
  end;

  ruleset s: Bank do
    rule "walker takes a hand-back"
      walkers[w].handback[s].valid & walkers[w].phase = Idle & !stopped
    ==>
    begin
      alias walker: walkers[w] do
        walker.kind := HandBackVisit;
        walker.visit := walker.handback[s];
        clear_move(walker.handback[s]);
        credits[s][w] := 1;
        assert is_false(walker.visit.literal) "hand-back of a literal that is not false";
        if flushing then
          keep_insert(w, walker.visit);
          clear_move(walker.visit);
          undefine walker.kind;
        elsif is_true(walker.visit.blocker) then
          finish_kept(w);
        else
          fetch_request[w] := true;
          fetch_clause[w] := walker.visit.clause;
          walker.phase := WaitRow;
        endif;
      end;
    end;
  end;

  rule "walker receives the row"
    row_response[w]
  ==>
  var
    other: Literal;
    target: 0..LENGTH;
  begin
    row_response[w] := false;
    alias walker: walkers[w] do
      if walker.phase != WaitRow then error "row arrived at a walker that did not fetch"; endif;
      walker.row := rows[walker.visit.clause];
      alias k: walker.visit.watch do
        if walker.row[k] != walker.visit.literal then error "fetched row does not hold the watched literal"; endif;
        other := walker.row[1 - k];
        walker.visit.blocker := other;
        target := 0;
        for p: Position do
          if target = 0 & p >= 2 & !is_false(walker.row[p]) then
            target := p;
          endif;
        end;
        if is_true(other) then
          send_swap(w, Release, walker.visit.clause, 0, 0);
          finish_kept(w);
        elsif target != 0 then
          walker.target := target;
          walker.phase := WaitCredit;
        else
          if is_false(other) then report_conflict(); else imply(other); endif;
          send_swap(w, Release, walker.visit.clause, 0, 0);
          finish_kept(w);
        endif;
      end;
    end;
  end;

  rule "walker sends an insert"
    walkers[w].phase = WaitCredit
    & credits[w][literal_bank(walkers[w].row[walkers[w].target])] = 1
  ==>
  begin
    alias walker: walkers[w] do
    alias l: walker.row[walker.target] do
      credits[w][literal_bank(l)] := 0;
      inserts[w][literal_bank(l)] := walker.visit;
      inserts[w][literal_bank(l)].literal := l;
      -- a hand-back visit that moves within its bank brings its reserved entry
      if FAULT != 6 & walker.kind = HandBackVisit & literal_bank(l) = w then
        inserts[w][literal_bank(l)].slot := walker.visit.slot;
      else
        inserts[w][literal_bank(l)].slot := 0;
      endif;
      walker.phase := WaitResponse;
    end;
    end;
  end;

  ruleset t: Bank do
    rule "walker receives an insert response"
      responses[t][w] != NoResponse
    ==>
    begin
      alias walker: walkers[w] do
        if walker.phase != WaitResponse then error "insert response at a walker that sent no insert"; endif;
        switch responses[t][w]
        case Committed, HandedBack:
          if responses[t][w] = Committed then credits[w][t] := 1; endif;
          -- a watch sent back to its own literal leaves the row as it is
          if walker.target != walker.visit.watch then
            send_swap(w, Swap, walker.visit.clause, walker.visit.watch, walker.target);
          endif;
          finish_moved(w);
        case NoSpace:
          credits[w][t] := 1;
          -- one candidate in this model, so no space stops the engine
          stopped := true;
          walker.phase := Stopped;
        else
          error "unknown response";
        endswitch;
        responses[t][w] := NoResponse;
      end;
    end;
  end;
end;

-- clause banks

ruleset w: Bank do
  -- a walker's swap travels ahead of its next fetch
  rule "clause bank serves a fetch"
    fetch_request[w] & !lock_held[fetch_clause[w]] & !row_response[w] & swap_kind[w] = NoSwap
  ==>
  begin
    if walkers[w].phase != WaitRow then error "fetch from a walker that is not waiting"; endif;
    if FAULT != 3 then
      lock_held[fetch_clause[w]] := true;
      lock_owner[fetch_clause[w]] := w;
    endif;
    row_response[w] := true;
    fetch_request[w] := false;
    undefine fetch_clause[w];
  end;

  rule "clause bank applies a swap or release"
    swap_kind[w] != NoSwap
  ==>
  var held: Literal;
  begin
    alias c: swap_clause[w] do
      if FAULT != 3 & (!lock_held[c] | lock_owner[c] != w) then error "swap from a walker that does not hold the lock"; endif;
      if swap_kind[w] = Swap then
        held := rows[c][swap_watch[w]];
        rows[c][swap_watch[w]] := rows[c][swap_position[w]];
        rows[c][swap_position[w]] := held;
      endif;
      lock_held[c] := false;
      undefine lock_owner[c];
    end;
    swap_kind[w] := NoSwap;
    undefine swap_clause[w];
    undefine swap_position[w];
    undefine swap_watch[w];
  end;
end;

-- watch banks

ruleset s: Bank; t: Bank do
  rule "watch bank takes an insert"
    inserts[s][t].valid & responses[t][s] = NoResponse & !placing[t].valid
  ==>
  var slot: Link;
  begin
    alias m: inserts[s][t] do
      if m.slot != 0 then
        assert entries[t][m.slot].state = Reserved "brought entry is not reserved";
        slot := m.slot;
      else
        slot := free_slot(t);
      endif;
      if slot = 0 then
        assert !(s = t & walkers[s].kind = HandBackVisit) "a hand-back's move within its bank met no space";
        responses[t][s] := NoSpace;
      elsif FAULT != 2 & head_read[m.literal] then
        -- the walk has read this head, so it gets the watch as a visit
        entries[t][slot].state := Reserved;
        assert !walkers[literal_bank(m.literal)].handback[s].valid "hand-back queue overflow";
        walkers[literal_bank(m.literal)].handback[s] := m;
        walkers[literal_bank(m.literal)].handback[s].slot := slot;
        responses[t][s] := HandedBack;
      else
        -- answered before the list is written, and the head read waits for the link
        entries[t][slot].state := Placing;
        placing[t] := m;
        placing[t].slot := slot;
        responses[t][s] := Committed;
      endif;
      clear_move(m);
    end;
  end;
end;

ruleset t: Bank do
  rule "watch bank links an insert"
    placing[t].valid
  ==>
  begin
    alias m: placing[t] do
      assert entries[t][m.slot].state = Placing "placed entry lost";
      entries[t][m.slot].state := Linked;
      entries[t][m.slot].clause := m.clause;
      entries[t][m.slot].blocker := m.blocker;
      entries[t][m.slot].next := heads[m.literal];
      entries[t][m.slot].watch := m.watch;
      heads[m.literal] := m.slot;
      clear_move(m);
    end;
  end;
end;

-- ownership and data

function lists_well_formed(): boolean;
var
  seen: array [Bank] of array [Slot] of boolean;
  s: Link;
  steps: 0..SLOTS + 1;
begin
  for b: Bank do for k: Slot do seen[b][k] := false; end; end;
  for l: Literal do
    s := heads[l];
    steps := 0;
    while s != 0 do
      if steps = SLOTS | seen[literal_bank(l)][s] | entries[literal_bank(l)][s].state != Linked then return false; endif;
      seen[literal_bank(l)][s] := true;
      s := entries[literal_bank(l)][s].next;
      steps := steps + 1;
    end;
  end;
  for b: Bank do
    for k: Slot do
      if entries[b][k].state = Linked & !seen[b][k] then return false; endif;
    end;
  end;
  return true;
end;

function refused(w: Bank): boolean;
begin
  return exists t: Bank do responses[t][w] = NoSpace end;
end;

-- the entry a walker has sent out as an insert is counted in the insert, or in the target
function moving(b: Bank; s: Slot): boolean;
begin
  return walkers[b].phase = WaitResponse & !refused(b) & walkers[b].kind = ListVisit & walkers[b].current = s;
end;

function watch_places(c: Clause; k: Watch): 0..8;
var
  n: 0..8;
begin
  n := 0;
  for b: Bank do
    for s: Slot do
      if entries[b][s].state = Linked & entries[b][s].clause = c & entries[b][s].watch = k & !moving(b, s) then
        n := n + 1;
      endif;
    end;
    for t: Bank do
      if inserts[b][t].valid & inserts[b][t].clause = c & inserts[b][t].watch = k then n := n + 1; endif;
      if walkers[b].handback[t].valid & walkers[b].handback[t].clause = c & walkers[b].handback[t].watch = k then
        n := n + 1;
      endif;
    end;
    if walkers[b].visit.valid & walkers[b].kind = HandBackVisit & (walkers[b].phase != WaitResponse | refused(b))
       & walkers[b].visit.clause = c & walkers[b].visit.watch = k then
      n := n + 1;
    endif;
    if placing[b].valid & placing[b].clause = c & placing[b].watch = k then n := n + 1; endif;
  end;
  return n;
end;

function settled(c: Clause): boolean;
begin
  for b: Bank do
    if walkers[b].visit.valid & walkers[b].visit.clause = c then return false; endif;
    if swap_kind[b] != NoSwap & swap_clause[b] = c then return false; endif;
    if placing[b].valid & placing[b].clause = c then return false; endif;
    for t: Bank do
      if inserts[b][t].valid & inserts[b][t].clause = c then return false; endif;
      if walkers[b].handback[t].valid & walkers[b].handback[t].clause = c then return false; endif;
    end;
  end;
  return true;
end;

function list_of(b: Bank; s: Slot): Literal;
var
  n: Link;
  steps: 0..SLOTS + 1;
begin
  for l: Literal do
    if literal_bank(l) = b then
      n := heads[l];
      steps := 0;
      while n != 0 & steps < SLOTS do
        if n = s then return l; endif;
        n := entries[b][n].next;
        steps := steps + 1;
      end;
    endif;
  end;
  error "linked entry in no list";
  return 0;
end;

invariant "lists end, hold only linked entries and hold every linked entry once"
  lists_well_formed();

invariant "every watch is in exactly one list, insert or hand-back"
  forall c: Clause do forall k: Watch do watch_places(c, k) = 1 end end;

invariant "every reserved entry belongs to exactly one hand-back"
  forall b: Bank do forall s: Slot do
    entries[b][s].state = Reserved ->
      (exists w: Bank do
         (exists t: Bank do walkers[w].handback[t].valid & walkers[w].handback[t].slot = s & literal_bank(walkers[w].handback[t].literal) = b end)
         | walkers[w].visit.valid & walkers[w].kind = HandBackVisit & walkers[w].visit.slot = s & literal_bank(walkers[w].visit.literal) = b
       end)
  end end;

invariant "a settled clause row and the lists agree"
  forall b: Bank do forall s: Slot do
    entries[b][s].state = Linked & settled(entries[b][s].clause) ->
      rows[entries[b][s].clause][entries[b][s].watch] = list_of(b, s)
      & (exists p: Position do rows[entries[b][s].clause][p] = entries[b][s].blocker end)
  end end;

invariant "the walk position follows the last kept entry"
  forall w: Bank do
    walkers[w].walking & walkers[w].phase = Idle ->
      (walkers[w].previous = 0 -> heads[walkers[w].walk_literal] = walkers[w].current)
      & (walkers[w].previous != 0 -> entries[w][walkers[w].previous].state = Linked
                                      & entries[w][walkers[w].previous].next = walkers[w].current)
  end;

liveness "the engine returns to quiescence"
  quiescent() | stopped;
