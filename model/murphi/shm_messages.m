-- Request and return messages of the shared memory, with data, at slot level.

const
  NBANK:  2;
  NSLOT:  3;       -- slots the program issues

  -- rules of the plan before review, each false in the design
  PLAN_NO_DEFERRAL: false;   -- no deferral registers: the bank-side station holds deferred requests
  PLAN_NO_KEEP:     false;   -- no keep registers: read data waits on the macro output

type
  bank_t:  0..NBANK-1;
  value_t: 0..1;
  port_t:  0..2;   -- service order: R0, R1, W0
  read_t:  0..1;
  tag_t:   0..NSLOT;  -- 0 marks an empty message

  message_t: record
    valid: boolean;
    bank:  bank_t;
    value: value_t;  -- write data, or the value a read must return
    tag:   tag_t;    -- slot number
  end;

  output_t: record
    owner: -2..1;    -- read port whose word the macro shows, -1 none, -2 the host
    value: value_t;
  end;

var
  central:  array [port_t] of message_t;
  bankside: array [port_t] of message_t;
  deferral: array [port_t] of message_t;
  pending:  array [read_t] of message_t;   -- reads of the slot in the bank stage
  served:   array [read_t] of boolean;     -- served on the previous edge
  kept:     array [read_t] of message_t;   -- keep registers
  ret:      array [read_t] of message_t;   -- return station
  bank_out: array [bank_t] of output_t;
  mem:      array [bank_t] of value_t;
  refmem:   array [bank_t] of value_t;     -- slot-atomic reference
  outstanding: array [read_t] of array [1..NSLOT] of boolean;  -- reads each port waits for
  issued:   tag_t;

procedure clear_message(var m: message_t);
begin
  m.valid := false;
  undefine m.bank;
  undefine m.value;
  m.tag := 0;
end;

function deferral_empty(): boolean;
begin
  for p: port_t do
    if deferral[p].valid then return false; end;
  end;
  return true;
end;

-- A read port accepts only the return of its oldest outstanding read.
procedure deliver(q: read_t);
begin
  if ret[q].valid then
    if !outstanding[q][ret[q].tag] then
      error "return the port does not wait for";
    end;
    for t: 1..NSLOT do
      if t < ret[q].tag & outstanding[q][t] then
        error "return overtakes an older read";
      end;
    end;
    outstanding[q][ret[q].tag] := false;
  end;
end;

-- Read data moves from the macro output to the keep register on the edge after the read.
function deferral_uses(b: bank_t): boolean;
begin
  for p: port_t do
    if deferral[p].valid & deferral[p].bank = b then return true; end;
  end;
  return false;
end;

procedure keep_reads();
begin
  for q: read_t do
    if served[q] then
      if bank_out[pending[q].bank].owner != q then
        error "read data lost from the bank output";
      end;
      if !PLAN_NO_KEEP | deferral_uses(pending[q].bank) then
        if kept[q].valid then error "keep register overwritten"; end;
        kept[q] := pending[q];
        kept[q].value := bank_out[pending[q].bank].value;
        served[q] := false;
      end;
    end;
  end;
end;

-- Each bank serves the first valid request in port order.
procedure serve(var req: array [port_t] of message_t; var won: array [port_t] of boolean);
var taken: array [bank_t] of boolean;
begin
  for b: bank_t do taken[b] := false; end;
  for p: port_t do
    won[p] := false;
    if req[p].valid then
      if !taken[req[p].bank] then
        taken[req[p].bank] := true;
        won[p] := true;
      end;
    end;
  end;
  for b: bank_t do
    if taken[b] then bank_out[b].owner := -1; undefine bank_out[b].value; end;
  end;
  for p: port_t do
    if won[p] then
      if p <= 1 then
        bank_out[req[p].bank].owner := p;
        bank_out[req[p].bank].value := mem[req[p].bank];
        served[p] := true;
      else
        mem[req[p].bank] := req[p].value;
      end;
    end;
  end;
end;

procedure advance(r0: boolean; r0b: bank_t; r1: boolean; r1b: bank_t; w0: boolean; w0b: bank_t; w0v: value_t);
var
  won:  array [port_t] of boolean;
  data: value_t;
begin
  -- returns of the slot in the bank stage leave together
  for q: read_t do
    deliver(q);
    clear_message(ret[q]);
    if pending[q].valid then
      if served[q] then
        data := bank_out[pending[q].bank].value;
        if bank_out[pending[q].bank].owner != q then
          error "read data lost from the bank output";
        end;
      elsif kept[q].valid then
        data := kept[q].value;
      else
        error "return leaves without its data";
      end;
      if data != pending[q].value then
        error "read returns a wrong word";
      end;
      ret[q] := pending[q];
    end;
    clear_message(kept[q]);
    served[q] := false;
  end;

  -- slot-atomic reference: reads see the words before the slot's writes
  for q: read_t do
    pending[q] := bankside[q];
    if bankside[q].valid then
      pending[q].value := refmem[bankside[q].bank];
    end;
  end;
  if bankside[2].valid then
    refmem[bankside[2].bank] := bankside[2].value;
  end;

  -- bank edge of the slot in the bank-side station
  serve(bankside, won);
  for p: port_t do
    deferral[p] := bankside[p];
    if won[p] | !bankside[p].valid then clear_message(deferral[p]); end;
    if PLAN_NO_DEFERRAL & deferral[p].valid then
      error "deferred request overwritten by the next slot";
    end;
  end;

  -- stations move on
  bankside := central;
  for p: port_t do clear_message(central[p]); end;
  if issued < NSLOT & (r0 | r1 | w0) then
    issued := issued + 1;
    if r0 then central[0].valid := true; central[0].bank := r0b; central[0].tag := issued; outstanding[0][issued] := true; end;
    if r1 then central[1].valid := true; central[1].bank := r1b; central[1].tag := issued; outstanding[1][issued] := true; end;
    if w0 then central[2].valid := true; central[2].bank := w0b; central[2].value := w0v; central[2].tag := issued; end;
  end;
end;

ruleset r0: boolean; r0b: bank_t; r1: boolean; r1b: bank_t; w0: boolean; w0b: bank_t; w0v: value_t do
  rule "advancing edge"
    deferral_empty()
    & (r0 | r0b = 0) & (r1 | r1b = 0) & (w0 | (w0b = 0 & w0v = 0))
    & (issued < NSLOT | (!r0 & !r1 & !w0))
  ==>
    advance(r0, r0b, r1, r1b, w0, w0b, w0v);
  endrule;
endruleset;

rule "frozen edge serving deferred requests"
  !deferral_empty()
==>
var won: array [port_t] of boolean;
begin
  keep_reads();
  serve(deferral, won);
  for p: port_t do
    if won[p] then clear_message(deferral[p]); end;
  end;
endrule;

-- A pause: frozen edges with nothing deferred, on which the host may use one bank.
ruleset host: 0..2; hb: bank_t; hv: value_t do
  rule "frozen edge with host access"
    deferral_empty()
    & (host != 0 | (hb = 0 & hv = 0))
    & (host != 1 | hv = 0)
  ==>
    keep_reads();
    if host = 1 then
      if mem[hb] != refmem[hb] then error "host reads a word the program has not settled"; end;
      bank_out[hb].owner := -2;
      bank_out[hb].value := mem[hb];
    elsif host = 2 then
      mem[hb] := hv;
      refmem[hb] := hv;
      bank_out[hb].owner := -1;
      undefine bank_out[hb].value;
    end;
  endrule;
endruleset;

startstate
begin
  for p: port_t do
    clear_message(central[p]);
    clear_message(bankside[p]);
    clear_message(deferral[p]);
  end;
  for q: read_t do
    clear_message(pending[q]);
    clear_message(kept[q]);
    clear_message(ret[q]);
    served[q] := false;
    for t: 1..NSLOT do outstanding[q][t] := false; end;
  end;
  for b: bank_t do
    bank_out[b].owner := -1;
    undefine bank_out[b].value;
    mem[b] := 0;
    refmem[b] := 0;
  end;
  issued := 0;
end;

invariant "memory matches the reference once the bank stage is quiet"
  deferral_empty() -> forall b: bank_t do mem[b] = refmem[b] endforall;
