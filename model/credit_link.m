-- Credit link between two ports

const
  MODULUS : 16;
  WINDOW : 8;
  -- One VL is checked. No rule reads two VLs' counters, so every run with more VLs
  -- projects onto a run of this one, and two VLs do not finish in five minutes.
  VL_COUNT : 1;
  REGION_BLOCKS : 4;
  MAX_BLOCKS : 2;
  -- A VL holds at most seven packets between sender and reader, so eight
  -- sequence numbers show any reordering.
  SEQ_MOD : 8;
  FORWARD_DEPTH : 3;
  REVERSE_DEPTH : 2;

type
  count_t : 0..MODULUS-1;
  vl_t : 0..VL_COUNT-1;
  blocks_t : 1..MAX_BLOCKS;
  seq_t : 0..SEQ_MOD-1;
  region_t : 0..REGION_BLOCKS;
  wire_blocks_t : 0..FORWARD_DEPTH*MAX_BLOCKS;
  kind_t : enum { DATA, FLOW };

  message_t : record
    kind : kind_t;
    vl : vl_t;
    blocks : blocks_t;
    seq : seq_t;
    fctbs : count_t;
    fccl : count_t;
  end;

  forward_t : record
    items : array[0..FORWARD_DEPTH-1] of message_t;
    count : 0..FORWARD_DEPTH;
  end;

  reverse_t : record
    items : array[0..REVERSE_DEPTH-1] of message_t;
    count : 0..REVERSE_DEPTH;
  end;

  stored_t : record
    blocks : blocks_t;
    seq : seq_t;
  end;

  region_fifo_t : record
    packets : array[0..REGION_BLOCKS-1] of stored_t;
    count : region_t;
    head_read : 0..MAX_BLOCKS-1;
  end;

var
  -- transmit side of port A
  fctbs : array[vl_t] of count_t;
  credit_limit : array[vl_t] of count_t;
  waiting : array[vl_t] of blocks_t;
  next_seq : array[vl_t] of seq_t;

  -- wires, in order
  forward : forward_t;
  reverse : reverse_t;

  -- receive side of port B
  abr : array[vl_t] of count_t;
  free_blocks : array[vl_t] of region_t;
  region : array[vl_t] of region_fifo_t;
  returning : array[vl_t] of region_t;
  expected_seq : array[vl_t] of seq_t;

function distance(to_value : count_t; from_value : count_t) : count_t;
begin
  return (to_value + MODULUS - from_value) % MODULUS;
end;

function forward_blocks(v : vl_t) : wire_blocks_t;
var total : wire_blocks_t;
begin
  total := 0;
  for i : 0..FORWARD_DEPTH-1 do
    if i < forward.count then
      if forward.items[i].kind = DATA then
        if forward.items[i].vl = v then
          total := total + forward.items[i].blocks;
        end;
      end;
    end;
  end;
  return total;
end;

function occupied(v : vl_t) : region_t;
var total : 0..REGION_BLOCKS*MAX_BLOCKS;
begin
  total := 0;
  for i : 0..REGION_BLOCKS-1 do
    if i < region[v].count then
      total := total + region[v].packets[i].blocks;
    end;
  end;
  return total - region[v].head_read;
end;

function advertised(v : vl_t) : count_t;
begin
  if free_blocks[v] > WINDOW then
    return (abr[v] + WINDOW) % MODULUS;
  end;
  return (abr[v] + free_blocks[v]) % MODULUS;
end;

procedure pop_forward();
begin
  for i : 0..FORWARD_DEPTH-2 do
    if i + 1 < forward.count then
      forward.items[i] := forward.items[i + 1];
    end;
  end;
  forward.count := forward.count - 1;
  undefine forward.items[forward.count];
end;

procedure pop_reverse();
begin
  for i : 0..REVERSE_DEPTH-2 do
    if i + 1 < reverse.count then
      reverse.items[i] := reverse.items[i + 1];
    end;
  end;
  reverse.count := reverse.count - 1;
  undefine reverse.items[reverse.count];
end;

startstate
begin
  for v : vl_t do
    fctbs[v] := 0;
    credit_limit[v] := 0;
    undefine waiting[v];
    next_seq[v] := 0;
    abr[v] := 0;
    free_blocks[v] := REGION_BLOCKS;
    undefine region[v].packets;
    region[v].count := 0;
    region[v].head_read := 0;
    returning[v] := 0;
    expected_seq[v] := 0;
  end;
  undefine forward.items;
  forward.count := 0;
  undefine reverse.items;
  reverse.count := 0;
end;

-- Queue and send at port A

ruleset v : vl_t; b : blocks_t do
  rule "queue packet"
    isundefined(waiting[v])
  ==>
  begin
    waiting[v] := b;
  end;
end;

ruleset v : vl_t do
  rule "send data"
    !isundefined(waiting[v]) &
    forward.count < FORWARD_DEPTH &
    distance(credit_limit[v], (fctbs[v] + waiting[v]) % MODULUS) <= WINDOW
  ==>
  begin
    forward.items[forward.count].kind := DATA;
    forward.items[forward.count].vl := v;
    forward.items[forward.count].blocks := waiting[v];
    forward.items[forward.count].seq := next_seq[v];
    forward.count := forward.count + 1;
    fctbs[v] := (fctbs[v] + waiting[v]) % MODULUS;
    next_seq[v] := (next_seq[v] + 1) % SEQ_MOD;
    undefine waiting[v];
  end;
end;

-- Send FCTBS from port A

ruleset v : vl_t do
  rule "send flow control from A"
    forward.count < FORWARD_DEPTH
  ==>
  begin
    forward.items[forward.count].kind := FLOW;
    forward.items[forward.count].vl := v;
    forward.items[forward.count].fctbs := fctbs[v];
    forward.count := forward.count + 1;
  end;
end;

-- Receive at port B in wire order

rule "receive at B"
  forward.count > 0
==>
var message : message_t;
begin
  message := forward.items[0];
  pop_forward();

  switch message.kind
  case DATA:
    assert free_blocks[message.vl] >= message.blocks "buffer overflow";
    free_blocks[message.vl] := free_blocks[message.vl] - message.blocks;
    abr[message.vl] := (abr[message.vl] + message.blocks) % MODULUS;
    region[message.vl].packets[region[message.vl].count].blocks := message.blocks;
    region[message.vl].packets[region[message.vl].count].seq := message.seq;
    region[message.vl].count := region[message.vl].count + 1;
  case FLOW:
    assert abr[message.vl] = message.fctbs "ABR out of step with FCTBS";
    abr[message.vl] := message.fctbs;
  end;
end;

-- Lose flow-control packets

rule "lose flow control from A"
  forward.count > 0 & forward.items[0].kind = FLOW
==>
begin
  pop_forward();
end;

rule "lose flow control from B"
  reverse.count > 0
==>
begin
  pop_reverse();
end;

-- Read one block at port B

ruleset v : vl_t do
  rule "read block"
    region[v].count > 0
  ==>
  begin
    returning[v] := returning[v] + 1;
    if region[v].head_read + 1 < region[v].packets[0].blocks then
      region[v].head_read := region[v].head_read + 1;
    else
      assert region[v].packets[0].seq = expected_seq[v] "packet left out of order";
      expected_seq[v] := (expected_seq[v] + 1) % SEQ_MOD;
      for i : 0..REGION_BLOCKS-2 do
        if i + 1 < region[v].count then
          region[v].packets[i] := region[v].packets[i + 1];
        end;
      end;
      region[v].count := region[v].count - 1;
      undefine region[v].packets[region[v].count];
      region[v].head_read := 0;
    end;
  end;
end;

-- Return freed blocks as credit

ruleset v : vl_t do
  rule "return credit"
    returning[v] > 0
  ==>
  begin
    returning[v] := returning[v] - 1;
    free_blocks[v] := free_blocks[v] + 1;
  end;
end;

-- Send FCCL from port B

ruleset v : vl_t do
  rule "send flow control from B"
    reverse.count < REVERSE_DEPTH
  ==>
  begin
    reverse.items[reverse.count].kind := FLOW;
    reverse.items[reverse.count].vl := v;
    reverse.items[reverse.count].fccl := advertised(v);
    reverse.count := reverse.count + 1;
  end;
end;

-- Take FCCL at port A

rule "receive at A"
  reverse.count > 0
==>
var message : message_t;
begin
  message := reverse.items[0];
  pop_reverse();
  assert distance(message.fccl, credit_limit[message.vl]) <= WINDOW "credit limit moved backwards";
  credit_limit[message.vl] := message.fccl;
end;

-- Check safety

ruleset v : vl_t do
  invariant "buffer accounting"
    free_blocks[v] + occupied(v) + returning[v] = REGION_BLOCKS;

  invariant "blocks in flight match FCTBS minus ABR"
    distance(fctbs[v], abr[v]) = forward_blocks(v);

  invariant "credit covered by free blocks"
    distance(credit_limit[v], fctbs[v]) + forward_blocks(v) <= free_blocks[v];
end;

-- Scenarios that must be reached

ruleset v : vl_t do
  cover "credit limit wrapped ahead of FCTBS"
    credit_limit[v] < fctbs[v] & distance(credit_limit[v], fctbs[v]) > 0;

  cover "two-block packet waits with one block of credit"
    !isundefined(waiting[v]) & waiting[v] = 2 & distance(credit_limit[v], fctbs[v]) = 1;

  cover "region full with a packet waiting"
    free_blocks[v] = 0 & !isundefined(waiting[v]);

  cover "stale FCCL on the way back"
    reverse.count > 0 & reverse.items[0].vl = v & reverse.items[0].fccl != advertised(v);
end;

-- Check progress

liveness "every waiting packet is sent"
  forall v : vl_t do isundefined(waiting[v]) end;

liveness "full credit comes back"
  forward.count = 0 &
  forall v : vl_t do
    free_blocks[v] = REGION_BLOCKS &
    distance(credit_limit[v], fctbs[v]) = REGION_BLOCKS
  end;
