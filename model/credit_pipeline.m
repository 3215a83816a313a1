-- Credit pipeline of one port

const
  MODULUS : 16;
  WINDOW : 8;
  REGION_BLOCKS : 4;
  MAX_BLOCKS : 2;
  WIRE_DEPTH : 3;
  BEAT_ITEMS : 2;

  -- Bound the grants between tx_arb and the wire and the flow-control packets in
  -- flight each way, to keep each run under five minutes.
  GRANT_DEPTH : 2;
  INBOUND_FLOWS : 3;
  OUTBOUND_FLOWS : 2;

  -- Data runs one way per run, out of the port or into it, and flow control runs
  -- both ways in both. The two directions have no counter in common.
  DATA_OUTBOUND : true;

type
  count_t : 0..MODULUS-1;
  blocks_t : 1..MAX_BLOCKS;
  region_t : 0..REGION_BLOCKS;
  beat_blocks_t : 0..(BEAT_ITEMS+1)*MAX_BLOCKS;
  wire_blocks_t : 0..WIRE_DEPTH*MAX_BLOCKS;
  kind_t : enum { DATA, FLOW };

  -- 0 no beat, 1 continuation only, 2 one new item, 3 one item that runs into the
  -- next beat, 4 two items, 5 two items of which the last runs into the next beat
  beat_t : 0..5;

  -- 0 nothing, 1 data, 2 flow control, 3 data then flow control, 4 flow control then data
  pack_t : 0..4;

  message_t : record
    kind : kind_t;
    blocks : blocks_t;
    fctbs : count_t;
    fccl : count_t;
  end;

  wire_t : record
    items : array[0..WIRE_DEPTH-1] of message_t;
    count : 0..WIRE_DEPTH;
  end;

  -- one beat's effect on the VL as it moves down the receive pipeline
  stage_t : record
    reserve : beat_blocks_t;
    flow : boolean;
    fctbs : count_t;
    fccl : count_t;
    behind : beat_blocks_t;
  end;

var
  -- tx_arb
  fctbs : count_t;
  credit_limit : count_t;
  request : blocks_t;

  -- grants on their way to tx_pack
  granted : array[0..GRANT_DEPTH-1] of blocks_t;
  granted_count : 0..GRANT_DEPTH;

  -- tx_pack and fc_gen
  sent : count_t;
  flow_fccl : count_t;

  -- rx_link and rx_align
  hold : blocks_t;
  rx_stage1 : stage_t;
  rx_stage2 : stage_t;
  abr : count_t;
  free_blocks : region_t;
  occupied : region_t;

  -- credit return from the buffer
  return_stage : array[1..2] of boolean;

  -- wires
  outbound : wire_t;
  inbound : wire_t;

  -- far end, at message level
  far_abr : count_t;
  far_free : region_t;
  far_fctbs : count_t;
  far_credit_limit : count_t;

function distance(to_value : count_t; from_value : count_t) : count_t;
begin
  return (to_value + MODULUS - from_value) % MODULUS;
end;

function fits(limit : count_t; total : count_t; blocks : blocks_t) : boolean;
begin
  return distance(limit, (total + blocks) % MODULUS) <= WINDOW;
end;

function advertised(received : count_t; free : region_t) : count_t;
begin
  if free > WINDOW then
    return (received + WINDOW) % MODULUS;
  end;
  return (received + free) % MODULUS;
end;

function data_blocks(wire : wire_t) : wire_blocks_t;
var total : wire_blocks_t;
begin
  total := 0;
  for i : 0..WIRE_DEPTH-1 do
    if i < wire.count then
      if wire.items[i].kind = DATA then
        total := total + wire.items[i].blocks;
      end;
    end;
  end;
  return total;
end;

function flows(wire : wire_t) : 0..WIRE_DEPTH;
var total : 0..WIRE_DEPTH;
begin
  total := 0;
  for i : 0..WIRE_DEPTH-1 do
    if i < wire.count then
      if wire.items[i].kind = FLOW then
        total := total + 1;
      end;
    end;
  end;
  return total;
end;

function inbound_flows() : 0..WIRE_DEPTH+2;
begin
  return flows(inbound) + (rx_stage1.flow ? 1 : 0) + (rx_stage2.flow ? 1 : 0);
end;

function outbound_flows() : 0..WIRE_DEPTH+1;
begin
  return flows(outbound) + (isundefined(flow_fccl) ? 0 : 1);
end;

function granted_blocks() : 0..GRANT_DEPTH*MAX_BLOCKS;
var total : 0..GRANT_DEPTH*MAX_BLOCKS;
begin
  total := 0;
  for i : 0..GRANT_DEPTH-1 do
    if i < granted_count then
      total := total + granted[i];
    end;
  end;
  return total;
end;

function held_blocks() : 0..MAX_BLOCKS;
begin
  if isundefined(hold) then
    return 0;
  end;
  return hold;
end;

function idle() : boolean;
begin
  return data_blocks(outbound) = 0 & data_blocks(inbound) = 0 &
         granted_count = 0 & isundefined(hold) &
         rx_stage1.reserve = 0 & rx_stage2.reserve = 0;
end;

procedure clear_stage(var stage : stage_t);
begin
  stage.reserve := 0;
  stage.flow := false;
  undefine stage.fctbs;
  undefine stage.fccl;
  stage.behind := 0;
end;

procedure push(var wire : wire_t; kind : kind_t; blocks : blocks_t; fctbs_field : count_t; fccl_field : count_t);
begin
  wire.items[wire.count].kind := kind;
  if kind = DATA then
    wire.items[wire.count].blocks := blocks;
  else
    wire.items[wire.count].fctbs := fctbs_field;
    wire.items[wire.count].fccl := fccl_field;
  end;
  wire.count := wire.count + 1;
end;

procedure pop(var wire : wire_t);
begin
  for i : 0..WIRE_DEPTH-1 do
    if i + 1 < wire.count then
      wire.items[i] := wire.items[i + 1];
    end;
  end;
  wire.count := wire.count - 1;
  undefine wire.items[wire.count];
end;

startstate
begin
  fctbs := 0;
  credit_limit := 0;
  undefine request;
  undefine granted;
  granted_count := 0;
  sent := 0;
  undefine flow_fccl;
  undefine hold;
  clear_stage(rx_stage1);
  clear_stage(rx_stage2);
  abr := 0;
  free_blocks := REGION_BLOCKS;
  occupied := 0;
  return_stage[1] := false;
  return_stage[2] := false;
  undefine outbound.items;
  outbound.count := 0;
  undefine inbound.items;
  inbound.count := 0;
  far_abr := 0;
  far_free := REGION_BLOCKS;
  far_fctbs := 0;
  far_credit_limit := 0;
end;

-- Cycle choices

function beat_items(beat : beat_t) : 0..BEAT_ITEMS;
begin
  switch beat
  case 2, 3:
    return 1;
  case 4, 5:
    return 2;
  else
    return 0;
  end;
end;

function beat_allowed(beat : beat_t) : boolean;
var take : 0..BEAT_ITEMS;
var flow_count : 0..BEAT_ITEMS;
begin
  if beat = 0 then
    return true;
  end;
  if beat = 1 then
    return !isundefined(hold);
  end;
  take := beat_items(beat);
  if take > inbound.count then
    return false;
  end;
  flow_count := 0;
  for i : 0..BEAT_ITEMS-1 do
    if i < take then
      if inbound.items[i].kind = FLOW then
        flow_count := flow_count + 1;
      end;
    end;
  end;
  if flow_count > 1 then
    return false;
  end;
  if beat = 3 | beat = 5 then
    return inbound.items[take - 1].kind = DATA;
  end;
  return true;
end;

function pack_allowed(pack : pack_t) : boolean;
begin
  switch pack
  case 0:
    return true;
  case 1:
    return granted_count > 0 & outbound.count < WIRE_DEPTH;
  case 2:
    return !isundefined(flow_fccl) & outbound.count < WIRE_DEPTH;
  else
    return granted_count > 0 & !isundefined(flow_fccl) & outbound.count + 2 <= WIRE_DEPTH;
  end;
end;

function can_grant(pack : pack_t) : boolean;
begin
  return !isundefined(request) &
         (granted_count < GRANT_DEPTH | pack = 1 | pack = 3 | pack = 4) &
         fits(credit_limit, fctbs, request);
end;

-- Requests, fc_gen and crossbar reads between clock edges

ruleset blocks : blocks_t do
  rule "packet reaches tx_arb"
    DATA_OUTBOUND & isundefined(request)
  ==>
  begin
    request := blocks;
  end;
end;

rule "fc_gen builds a flow-control packet"
  isundefined(flow_fccl) & outbound_flows() < OUTBOUND_FLOWS
==>
begin
  flow_fccl := advertised(abr, free_blocks);
end;

rule "crossbar reads a block"
  occupied > 0 & !return_stage[1]
==>
begin
  occupied := occupied - 1;
  return_stage[1] := true;
end;

-- One core clock cycle of the port
--   beat   the FIFO hands rx_lanes a beat (see beat_t)
--   grant  tx_arb grants the VL's waiting packet
--   pack   tx_pack puts packets on the wire (see pack_t)

ruleset beat : beat_t; grant : boolean; pack : pack_t do
  rule "cycle"
    pack_allowed(pack) &
    (!grant | can_grant(pack)) &
    beat_allowed(beat)
  ==>
  var entry : stage_t;
  var after : beat_blocks_t;
  var message : message_t;
  begin
    -- Check and charge in tx_arb
    if grant then
      fctbs := (fctbs + request) % MODULUS;
    end;

    -- Put granted data and flow control on the wire
    if pack = 2 | pack = 4 then
      push(outbound, FLOW, 1, sent, flow_fccl);
      undefine flow_fccl;
    end;
    if pack = 1 | pack = 3 | pack = 4 then
      push(outbound, DATA, granted[0], 0, 0);
      sent := (sent + granted[0]) % MODULUS;
      for i : 0..GRANT_DEPTH-1 do
        if i + 1 < granted_count then
          granted[i] := granted[i + 1];
        end;
      end;
      granted_count := granted_count - 1;
      undefine granted[granted_count];
    end;
    if pack = 3 then
      push(outbound, FLOW, 1, sent, flow_fccl);
      undefine flow_fccl;
    end;
    if grant then
      granted[granted_count] := request;
      granted_count := granted_count + 1;
      undefine request;
    end;

    -- Write CL from rx_link stage 2
    if rx_stage2.flow then
      assert distance(rx_stage2.fccl, credit_limit) <= WINDOW "credit limit moved backwards";
      credit_limit := rx_stage2.fccl;
    end;

    -- Reserve at the first word and return freed blocks
    assert free_blocks >= rx_stage1.reserve "buffer overflow at this port";
    free_blocks := free_blocks - rx_stage1.reserve;
    occupied := occupied + rx_stage1.reserve;
    if return_stage[2] then
      free_blocks := free_blocks + 1;
    end;
    return_stage[2] := return_stage[1];
    return_stage[1] := false;

    -- Resync to FCTBS plus every block counted behind the flow-control packet, since
    -- rx_align counts a beat one cycle before rx_link resyncs from it.
    if rx_stage2.flow then
      abr := (rx_stage2.fctbs + rx_stage2.behind + rx_stage1.reserve) % MODULUS;
    else
      abr := (abr + rx_stage1.reserve) % MODULUS;
    end;

    -- Split the beat in wire order
    clear_stage(entry);
    after := 0;
    if beat != 0 & !isundefined(hold) then
      entry.reserve := hold;
      undefine hold;
    end;
    for i : 0..BEAT_ITEMS-1 do
      if i < beat_items(beat) then
        message := inbound.items[0];
        pop(inbound);
        if message.kind = FLOW then
          entry.flow := true;
          entry.fctbs := message.fctbs;
          entry.fccl := message.fccl;
        elsif (beat = 3 | beat = 5) & i + 1 = beat_items(beat) then
          hold := message.blocks;
        else
          entry.reserve := entry.reserve + message.blocks;
          if entry.flow then
            after := after + message.blocks;
          end;
        end;
      end;
    end;
    entry.behind := after;
    rx_stage2 := rx_stage1;
    rx_stage1 := entry;
  end;
end;

-- Far end at message level

rule "far end receives"
  outbound.count > 0
==>
var message : message_t;
begin
  message := outbound.items[0];
  pop(outbound);
  if message.kind = DATA then
    assert far_free >= message.blocks "far-end buffer overflow";
    far_free := far_free - message.blocks;
    far_abr := (far_abr + message.blocks) % MODULUS;
  else
    assert far_abr = message.fctbs "far-end ABR out of step with FCTBS";
    far_abr := message.fctbs;
    assert distance(message.fccl, far_credit_limit) <= WINDOW "far-end credit limit moved backwards";
    far_credit_limit := message.fccl;
  end;
end;

rule "far end frees a block"
  far_free < REGION_BLOCKS
==>
begin
  far_free := far_free + 1;
end;

ruleset blocks : blocks_t do
  rule "far end sends data"
    !DATA_OUTBOUND & inbound.count < WIRE_DEPTH & fits(far_credit_limit, far_fctbs, blocks)
  ==>
  begin
    push(inbound, DATA, blocks, 0, 0);
    far_fctbs := (far_fctbs + blocks) % MODULUS;
  end;
end;

rule "far end sends flow control"
  inbound.count < WIRE_DEPTH & inbound_flows() < INBOUND_FLOWS
==>
begin
  push(inbound, FLOW, 1, far_fctbs, advertised(far_abr, far_free));
end;

rule "flow control lost on the way in"
  inbound.count > 0 & inbound.items[0].kind = FLOW
==>
begin
  pop(inbound);
end;

rule "flow control lost on the way out"
  outbound.count > 0 & outbound.items[0].kind = FLOW
==>
begin
  pop(outbound);
end;

-- Check safety

invariant "buffer accounting"
  free_blocks + occupied + (return_stage[1] ? 1 : 0) + (return_stage[2] ? 1 : 0) = REGION_BLOCKS;

invariant "far-end credit covered by far-end free blocks"
  distance(credit_limit, fctbs) + granted_blocks() + data_blocks(outbound) <= far_free;

invariant "credit covered by free blocks"
  distance(far_credit_limit, far_fctbs) + data_blocks(inbound) + held_blocks() + rx_stage1.reserve <= free_blocks;

invariant "counters agree when idle"
  idle() -> (abr = far_fctbs & far_abr = fctbs & sent = fctbs);

-- Scenarios that must be reached with data going out

cover "charge meets CL write"
  !DATA_OUTBOUND | (rx_stage2.flow & can_grant(0));

cover "flow control waits behind a granted packet"
  !DATA_OUTBOUND | (!isundefined(flow_fccl) & granted_count > 0);

cover "credit limit wrapped ahead of FCTBS"
  !DATA_OUTBOUND | (credit_limit < fctbs & distance(credit_limit, fctbs) > 0);

cover "far end full with a packet waiting"
  !DATA_OUTBOUND | (far_free = 0 & !isundefined(request));

-- Scenarios that must be reached with data coming in

cover "reservation meets credit return"
  DATA_OUTBOUND | (rx_stage1.reserve > 0 & return_stage[2]);

cover "resync with a packet counted behind it"
  DATA_OUTBOUND | (rx_stage2.flow & rx_stage2.behind > 0);

cover "resync meets an increment"
  DATA_OUTBOUND | (rx_stage2.flow & rx_stage1.reserve > 0);

cover "data ahead of flow control in one beat"
  DATA_OUTBOUND | (inbound.count >= 2 & inbound.items[0].kind = DATA & inbound.items[1].kind = FLOW);

cover "packet waits for its next beat"
  DATA_OUTBOUND | !isundefined(hold);

cover "far-end credit limit wrapped ahead of its FCTBS"
  DATA_OUTBOUND | (far_credit_limit < far_fctbs & distance(far_credit_limit, far_fctbs) > 0);

cover "buffer full"
  DATA_OUTBOUND | free_blocks = 0;

cover "flow-control packets in consecutive beats"
  DATA_OUTBOUND | (rx_stage1.flow & rx_stage2.flow);

-- Check progress

liveness "every waiting packet is granted"
  isundefined(request);

liveness "full credit comes back"
  idle() & free_blocks = REGION_BLOCKS & far_free = REGION_BLOCKS &
  distance(credit_limit, fctbs) = REGION_BLOCKS &
  distance(far_credit_limit, far_fctbs) = REGION_BLOCKS;
