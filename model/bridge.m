-- AHB bridge handshake between hclk and clk, with one-sided resets

const
  -- clk edges between two hclk edges (7.5 ns against 10 ns)
  CLK_PER_HCLK: 2;
  -- a reset lasts four hclk periods at least
  RESET_EDGES: 4;
  ACCESSES: 3;
  -- fce_sync flops of the acknowledge take hresetn
  RESET_ACK_SYNC: true;

type
  AccessId: 0..ACCESSES;       -- ACCESSES means none
  Outcome: enum { UNUSED, WAITING, DONE_OKAY, DONE_ERROR, ABANDONED };
  BridgeState: enum { B_RESET, B_IDLE, B_REQ, B_DROP, B_ERROR1, B_ERROR2 };
  RegsState: enum { R_IDLE, R_ACK };
  ResetCount: 0..RESET_EDGES;

var
  -- hclk domain
  hresetn: boolean;
  hreset_edges: ResetCount;
  hsync: array[0..1] of boolean;
  bridge: BridgeState;
  req: boolean;
  req_id: AccessId;             -- address and data flops, no reset
  held: AccessId;               -- captured address phase, hreadyout low
  ack_sync: array[0..1] of boolean;
  ack_late: boolean;
  ack_seen: boolean;
  flag: array[0..3] of boolean;
  flag_late: boolean;

  -- clk domain
  rst_n: boolean;
  reset_edges: ResetCount;
  csync: array[0..1] of boolean;
  regs: RegsState;
  ack: boolean;
  req_sync: array[0..1] of boolean;
  req_late: boolean;

  -- clock ratio
  clk_edges: 0..CLK_PER_HCLK;

  -- bookkeeping
  next_id: AccessId;
  done: array[0..ACCESSES-1] of Outcome;
  performed: array[0..ACCESSES-1] of 0..2;
  effect: array[0..ACCESSES-1] of boolean;

-- Helpers

function ClkInReset(): boolean;
begin
  return !csync[1];
end;

function BridgeInReset(): boolean;
begin
  return !hsync[1];
end;

procedure ResetBridge();
begin
  bridge := B_RESET;
  req := false;
  if RESET_ACK_SYNC then
    ack_sync[0] := false;
    ack_sync[1] := false;
    ack_late := false;
    ack_seen := false;
  end;
  hsync[0] := false;
  hsync[1] := false;
end;

procedure ResetRegs();
begin
  regs := R_IDLE;
  ack := false;
  req_sync[0] := false;
  req_sync[1] := false;
  req_late := false;
  csync[0] := false;
  csync[1] := false;
  -- the flag in the hclk domain is set asynchronously
  flag[0] := true;
  flag[1] := true;
  for i: 0..ACCESSES-1 do
    effect[i] := false;
  end;
end;

-- Any access still waiting when the master is reset is abandoned
procedure AbandonAccesses();
begin
  for i: 0..ACCESSES-1 do
    if done[i] = WAITING & (held = i | req_id = i) then
      done[i] := ABANDONED;
    end;
  end;
  undefine held;
  held := ACCESSES;
end;

-- Rules

-- hclk edge; late models a first synchronizer stage that resolves one edge late
ruleset late: boolean; start: boolean do
  rule "hclk"
    clk_edges >= 1 & (!late | !ack_late | !flag_late) & (!start | next_id < ACCESSES)
  ==>
  var acked: boolean;
      rose: boolean;
      fell: boolean;
      flag_read: boolean;
  begin
    clk_edges := 0;

    -- reset hold, counted in hclk periods
    if !hresetn & hreset_edges < RESET_EDGES then
      hreset_edges := hreset_edges + 1;
    end;
    if !rst_n & reset_edges < RESET_EDGES then
      reset_edges := reset_edges + 1;
    end;

    -- synchronized hresetn
    if hresetn then
      hsync[1] := hsync[0];
      hsync[0] := true;
    end;

    -- clk-domain reset flag: two flops to clear, two more before use
    flag_read := flag[3];
    flag[3] := flag[2];
    if late & !flag_late & flag[2] != flag[1] then
      flag_late := true;
    else
      flag[2] := flag[1];
      flag_late := false;
    end;
    flag[1] := flag[0] | ClkInReset();
    flag[0] := ClkInReset();

    -- acknowledge synchronizer
    acked := ack_sync[1];
    if RESET_ACK_SYNC & (!hresetn | BridgeInReset()) then
      ack_sync[0] := false;
      ack_sync[1] := false;
      ack_late := false;
      ack_seen := false;
      acked := false;
    else
      ack_sync[1] := ack_sync[0];
      if late & !ack_late & ack_sync[0] != ack then
        ack_late := true;
      else
        ack_sync[0] := ack;
        ack_late := false;
      end;
    end;
    rose := acked & !ack_seen;
    fell := !acked & ack_seen;
    ack_seen := acked;

    if hresetn & !BridgeInReset() then
      switch bridge
      case B_IDLE:
        assert !rose "acknowledge rises with no request";
        assert !fell "acknowledge falls with no request";
        if held != ACCESSES then
          if flag_read then
            bridge := B_ERROR1;
          else
            req := true;
            req_id := held;
            bridge := B_REQ;
          end;
        end;
      case B_REQ:
        assert !fell "acknowledge falls during a request";
        if rose then
          req := false;
          bridge := B_DROP;
          assert done[req_id] = WAITING "response to a finished access";
          done[req_id] := DONE_OKAY;
          undefine held;
          held := ACCESSES;
        elsif flag_read then
          req := false;
          bridge := B_ERROR1;
        end;
      case B_RESET:
        -- an acknowledge of a request cut by the reset may still arrive
        if !acked then
          bridge := B_IDLE;
        end;
      case B_DROP:
        assert !rose "acknowledge rises after the request fell";
        if !acked then
          bridge := B_IDLE;
        end;
      case B_ERROR1:
        bridge := B_ERROR2;
      case B_ERROR2:
        assert done[held] = WAITING "error for a finished access";
        done[held] := DONE_ERROR;
        undefine held;
        held := ACCESSES;
        bridge := B_DROP;
      endswitch;
    end;

    -- AHB address phase, captured even while the synchronized reset is asserted
    if start & hresetn & held = ACCESSES then
      held := next_id;
      done[next_id] := WAITING;
      next_id := next_id + 1;
    end;
  end;
end;

-- clk edge
ruleset late: boolean do
  rule "clk"
    clk_edges < CLK_PER_HCLK & (!late | !req_late)
  ==>
  var requested: boolean;
  begin
    clk_edges := clk_edges + 1;

    if rst_n then
      csync[1] := csync[0];
      csync[0] := true;
    end;

    if !ClkInReset() then
      requested := req_sync[1];
      req_sync[1] := req_sync[0];
      if late & !req_late & req_sync[0] != req then
        req_late := true;
      else
        req_sync[0] := req;
        req_late := false;
      end;

      switch regs
      case R_IDLE:
        if requested then
          -- register access with the held address and data
          assert req_id != ACCESSES "access with no address";
          assert performed[req_id] < 2 "access repeated";
          performed[req_id] := performed[req_id] + 1;
          effect[req_id] := true;
          assert performed[req_id] = 1 "access repeated";
          assert done[req_id] = WAITING | done[req_id] = ABANDONED "access made after its response";
          ack := true;
          regs := R_ACK;
        end;
      case R_ACK:
        if !requested then
          ack := false;
          regs := R_IDLE;
        end;
      endswitch;
    end;
  end;
end;

-- Resets, each held for RESET_EDGES edges of both clocks
rule "rst_n asserts"
  rst_n
==>
begin
  rst_n := false;
  reset_edges := 0;
  ResetRegs();
end;

rule "rst_n releases"
  !rst_n & reset_edges = RESET_EDGES
==>
begin
  rst_n := true;
end;

rule "hresetn asserts"
  hresetn
==>
begin
  hresetn := false;
  hreset_edges := 0;
  ResetBridge();
  AbandonAccesses();
end;

rule "hresetn releases"
  !hresetn & hreset_edges = RESET_EDGES
==>
begin
  hresetn := true;
end;

startstate "power up"
begin
  hresetn := false;
  hreset_edges := 0;
  rst_n := false;
  reset_edges := 0;
  ResetBridge();
  ack_sync[0] := false;
  ack_sync[1] := false;
  ack_late := false;
  ack_seen := false;
  ResetRegs();
  flag[2] := true;
  flag[3] := true;
  flag_late := false;
  req_id := ACCESSES;
  held := ACCESSES;
  clk_edges := 0;
  next_id := 0;
  for i: 0..ACCESSES-1 do
    done[i] := UNUSED;
    performed[i] := 0;
    effect[i] := false;
  end;
end;

-- Properties

invariant "an access ending OKAY was made exactly once"
  forall i: 0..ACCESSES-1 do
    done[i] = DONE_OKAY -> performed[i] = 1
  end;

invariant "error has no effect"
  forall i: 0..ACCESSES-1 do
    done[i] = DONE_ERROR -> !effect[i]
  end;

liveness "every access ends"
  forall i: 0..ACCESSES-1 do
    done[i] != WAITING
  end;

invariant "held address and data are stable while req is high"
  req -> (req_id != ACCESSES);

-- Coverage

cover "access ends OKAY"
  exists i: 0..ACCESSES-1 do done[i] = DONE_OKAY end;

cover "access ends ERROR"
  exists i: 0..ACCESSES-1 do done[i] = DONE_ERROR end;

cover "access made, then wiped by rst_n, ends ERROR"
  exists i: 0..ACCESSES-1 do done[i] = DONE_ERROR & performed[i] = 1 end;

cover "access cut by hresetn after it was made"
  exists i: 0..ACCESSES-1 do done[i] = ABANDONED & performed[i] = 1 end;

cover "address phase held while the bridge is in reset"
  held != ACCESSES & hresetn & BridgeInReset();
