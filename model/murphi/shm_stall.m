-- Stall pipeline of the shared memory, one rule per clock edge.

const
  NBANK:   2;     -- banks
  NSLOT:   3;     -- occupied slots the program issues
  INDEPTH: 3;     -- input FIFO entries, one per WI that can be owed
  OUTDEPTH: 3;    -- output FIFO entries, one per RO that can be in flight
  MAXOWED: 2;     -- extra requests on one bank: all three ports on one bank

  -- rules of the plan before review, each false in the design
  PLAN_FIXED_FREEZE: false;   -- a slot's frozen edges follow its move into the bank-side station
  PLAN_INPUT_RULE:   false;   -- input stalls while the FIFO holds no more words than WI in flight
  PLAN_NO_KEEP:      false;   -- read data is kept only when the bank serves another request

type
  bank_t:  0..NBANK-1;
  port_t:  0..2;  -- service order: R0, RO, WI
  count_t: 0..MAXOWED;

  request_t: record
    valid: boolean;
    bank:  bank_t;
  end;

  slot_t: record
    port:  array [port_t] of request_t;
    owed:  count_t;
  end;

  stream_op_t: record
    valid: boolean;
    wi:    boolean;
    ro:    boolean;
  end;

  read_t: record
    pending:  boolean;   -- the slot at the bank stage has a read on this port
    served:   boolean;   -- served on the previous edge, data on the bank output
    kept:     boolean;   -- data in the keep register
    bank:     bank_t;
  end;


var
  -- pipeline
  op_d:      stream_op_t;             -- WI and RO bits of the slot in D
  op_s1:     stream_op_t;             -- stage 1
  central:   slot_t;
  bankside:  slot_t;
  deferral:  array [port_t] of request_t;
  reads:     array [0..1] of read_t;  -- R0, RO
  ret1_r0:   boolean;
  ret1_ro:   boolean;
  ret2_ro:   boolean;

  -- stall controller
  stall_q:   boolean;
  stall_local: boolean;
  owed:      count_t;
  conflict_only_q: boolean;           -- ghost: stall_q set by the conflict cause alone
  conflict_only_local: boolean;

  -- streams and environment
  in_count:  0..INDEPTH;
  out_count: 0..OUTDEPTH;
  pause:     boolean;
  issued:    0..NSLOT;               -- slots issued so far
  wi_issued: 0..NSLOT;
  words_in:  0..NSLOT;                -- words the source has delivered

  -- ghosts
  last_rank: array [bank_t] of -1..2; -- port last served by each bank in this slot
  bank_owner: array [bank_t] of -1..1; -- read port whose data is on the bank output

-- HELPERS

function bank_requests(s: slot_t; b: bank_t): 0..3;
var n: 0..3;
begin
  n := 0;
  for p: port_t do
    if s.port[p].valid & s.port[p].bank = b then
      n := n + 1;
    end;
  end;
  return n;
end;

function slot_owed(s: slot_t): count_t;
var m: 0..3;
begin
  m := 0;
  for b: bank_t do
    if bank_requests(s, b) > m then
      m := bank_requests(s, b);
    end;
  end;
  if m = 0 then return 0; end;
  return m - 1;
end;

function bool_count(x: boolean): 0..1;
begin
  if x then return 1; else return 0; end;
end;

function wi_pending(): 0..3;
begin
  return bool_count(op_d.valid & op_d.wi) + bool_count(op_s1.valid & op_s1.wi) + bool_count(central.port[2].valid);
end;

function ro_in_flight(): 0..7;
begin
  return bool_count(op_d.valid & op_d.ro) + bool_count(op_s1.valid & op_s1.ro)
       + bool_count(central.port[1].valid) + bool_count(bankside.port[1].valid)
       + bool_count(reads[1].pending) + bool_count(ret1_ro) + bool_count(ret2_ro);
end;

function deferral_empty(): boolean;
begin
  for p: port_t do
    if deferral[p].valid then return false; end;
  end;
  return true;
end;

function bank_quiet(): boolean;
begin
  return deferral_empty() & (PLAN_NO_KEEP | (!reads[0].served & !reads[1].served));
end;

function stopped(): boolean;
begin
  return pause & stall_q & stall_local & bank_quiet();
end;

function slot_empty(s: slot_t): boolean;
begin
  for p: port_t do
    if s.port[p].valid then return false; end;
  end;
  return true;
end;

function drained(): boolean;
begin
  return issued = NSLOT & !op_d.valid & !op_s1.valid & slot_empty(central) & slot_empty(bankside)
       & deferral_empty() & !reads[0].pending & !reads[1].pending & !ret1_r0 & !ret1_ro & !ret2_ro;
end;

procedure clear_request(var r: request_t);
begin
  r.valid := false;
  undefine r.bank;
end;

procedure clear_slot(var s: slot_t);
begin
  s.owed := 0;
  for p: port_t do clear_request(s.port[p]); end;
end;

procedure clear_op(var o: stream_op_t);
begin
  o.valid := false;
  o.wi := false;
  o.ro := false;
end;

-- ONE CLOCK EDGE
-- The environment picks the contents of the slot entering the central station, the next slot
-- in D and an optional host access to bank hb.

procedure edge(new_valid: boolean; new_wi: boolean; new_ro: boolean;
               r0: boolean; r0b: bank_t; wib: bank_t; rob: bank_t;
               host: boolean; hb: bank_t);
var
  advance:   boolean;
  eff:       array [port_t] of request_t;
  won:       array [port_t] of boolean;
  taken:     array [bank_t] of boolean;
  next_owed: count_t;
  x_owed:    count_t;
  conflict:  boolean;
  in_cause:  boolean;
  out_cause: boolean;
  entering:  slot_t;
  read_port: 0..1;
  old_owner: array [bank_t] of -1..1;
begin
  advance := !stall_local;

  -- frozen edge owed to a conflict must find deferred work
  if !advance & conflict_only_local & deferral_empty() then
    error "frozen edge with nothing deferred";
  end;

  -- bank stage requests of this edge
  if advance then
    if !deferral_empty() then
      error "deferred request left at an advancing edge";
    end;
    for p: port_t do eff[p] := bankside.port[p]; end;
  else
    for p: port_t do eff[p] := deferral[p]; end;
  end;

  for b: bank_t do
    taken[b] := false;
    if advance then last_rank[b] := -1; end;
  end;
  for p: port_t do
    won[p] := false;
    if eff[p].valid then
      if !taken[eff[p].bank] then
        taken[eff[p].bank] := true;
        won[p] := true;
        if p <= last_rank[eff[p].bank] then
          error "bank served out of port order";
        end;
        last_rank[eff[p].bank] := p;
      end;
    end;
  end;

  if host then
    if !stopped() then error "host access while not stopped"; end;
    if taken[hb] then error "host access on a busy bank"; end;
  end;

  -- read data capture
  for b: bank_t do old_owner[b] := bank_owner[b]; end;
  for q: 0..1 do
    if reads[q].served then
      if old_owner[reads[q].bank] != q then
        error "read data lost from the bank output";
      end;
    end;
    if advance & reads[q].pending then
      if !reads[q].served & !reads[q].kept then
        error "return leaves without its data";
      end;
    end;
    if !advance & reads[q].served & reads[q].kept then
      error "keep register overwritten";
    end;
  end;

  -- bank outputs
  for b: bank_t do
    if taken[b] | (host & hb = b) then
      bank_owner[b] := -1;
    end;
  end;
  for p: port_t do
    if won[p] & p <= 1 then
      bank_owner[eff[p].bank] := p;
    end;
  end;

  -- return path
  if advance then
    if ret2_ro then
      if out_count = OUTDEPTH then error "output FIFO overflow"; end;
      out_count := out_count + 1;
    end;
    ret2_ro := ret1_ro;
    ret1_r0 := reads[0].pending;
    ret1_ro := reads[1].pending;
  end;
  for q: 0..1 do
    read_port := q;
    if advance then
      reads[q].pending := bankside.port[read_port].valid;
      reads[q].kept := false;
      if bankside.port[read_port].valid then
        reads[q].bank := bankside.port[read_port].bank;
      else
        undefine reads[q].bank;
      end;
      reads[q].served := won[read_port];
    else
      if reads[q].served & (!PLAN_NO_KEEP | taken[reads[q].bank]) then
        reads[q].kept := true;
        reads[q].served := false;
      end;
      reads[q].served := reads[q].served | won[read_port];
    end;
  end;

  -- deferral registers
  if advance then
    for p: port_t do
      deferral[p] := bankside.port[p];
      if won[p] | !bankside.port[p].valid then clear_request(deferral[p]); end;
    end;
  else
    for p: port_t do
      if won[p] then clear_request(deferral[p]); end;
    end;
  end;

  if deferral_empty() then
    for b: bank_t do last_rank[b] := -1; end;
  end;

  -- stall controller, from the values before the edge
  if stall_local then x_owed := bankside.owed; else x_owed := central.owed; end;
  if PLAN_FIXED_FREEZE then
    if advance & central.owed > 0 then
      conflict := true;
      next_owed := central.owed - 1;
    else
      conflict := owed > 0;
      if owed > 0 then next_owed := owed - 1; else next_owed := 0; end;
    end;
  elsif stall_q then
    conflict := owed > 0;
    if owed > 0 then next_owed := owed - 1; else next_owed := 0; end;
  else
    conflict := x_owed > 0;
    if x_owed > 0 then next_owed := x_owed - 1; else next_owed := 0; end;
  end;
  if PLAN_INPUT_RULE then
    in_cause := wi_pending() > 0 & in_count <= wi_pending();
  else
    in_cause := in_count < wi_pending();
  end;
  out_cause := OUTDEPTH - out_count < ro_in_flight();

  -- stations
  if advance then
    if central.port[2].valid then
      if in_count = 0 then error "WI pops an empty input FIFO"; end;
      in_count := in_count - 1;
    end;
    bankside := central;

    clear_slot(entering);
    if op_s1.valid then
      if r0 then entering.port[0].valid := true; entering.port[0].bank := r0b; end;
      if op_s1.ro then entering.port[1].valid := true; entering.port[1].bank := rob; end;
      if op_s1.wi then entering.port[2].valid := true; entering.port[2].bank := wib; end;
      entering.owed := slot_owed(entering);
    end;
    central := entering;

    op_s1 := op_d;
    clear_op(op_d);
    if new_valid then
      issued := issued + 1;
      op_d.valid := true;
      op_d.wi := new_wi;
      op_d.ro := new_ro;
      if new_wi then wi_issued := wi_issued + 1; end;
    end;
  end;

  owed := next_owed;
  stall_local := stall_q;
  conflict_only_local := conflict_only_q;
  stall_q := conflict | in_cause | out_cause | pause;
  conflict_only_q := conflict & !in_cause & !out_cause & !pause;

end;

ruleset nc: 0..4; r0: boolean; r0b: bank_t; wib: bank_t; rob: bank_t do
  rule "advancing edge"
    !stall_local
    & (nc = 0 | issued < NSLOT)
    & (op_s1.valid | !r0)
    & (r0 | r0b = 0)
    & ((op_s1.valid & op_s1.wi) | wib = 0)
    & ((op_s1.valid & op_s1.ro) | rob = 0)
  ==>
    edge(nc != 0, nc = 1 | nc = 3, nc = 2 | nc = 3, r0, r0b, wib, rob, false, wib);
  endrule;
endruleset;

ruleset host: boolean; hb: bank_t do
  rule "frozen edge"
    stall_local
    & (!host | stopped())
    & (host | hb = 0)
  ==>
    edge(false, false, false, false, hb, hb, hb, host, hb);
  endrule;
endruleset;

rule "source delivers a word"
  in_count < INDEPTH & words_in < wi_issued
==>
  in_count := in_count + 1;
  words_in := words_in + 1;
endrule;

rule "sink takes a word"
  out_count > 0
==>
  out_count := out_count - 1;
endrule;

rule "host toggles pause"
  true
==>
  pause := !pause;
endrule;

startstate
begin
  clear_op(op_d);
  clear_op(op_s1);
  clear_slot(central);
  clear_slot(bankside);
  for p: port_t do clear_request(deferral[p]); end;
  for q: 0..1 do
    reads[q].pending := false;
    reads[q].served := false;
    reads[q].kept := false;
    undefine reads[q].bank;
  end;
  ret1_r0 := false;
  ret1_ro := false;
  ret2_ro := false;
  stall_q := false;
  stall_local := false;
  owed := 0;
  conflict_only_q := false;
  conflict_only_local := false;
  in_count := 0;
  out_count := 0;
  pause := false;
  issued := 0;
  wi_issued := 0;
  words_in := 0;
  for b: bank_t do
    last_rank[b] := -1;
    bank_owner[b] := -1;
  end;
end;

-- PROPERTIES

invariant "owed count within a slot's conflicts"
  owed <= MAXOWED;

liveness "the program always drains"
  drained();
