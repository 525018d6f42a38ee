-- -----------------------------------------------------------------------------
-- replay_pipeline.m  Replay controller and transmit pipeline, cycle by cycle
-- -----------------------------------------------------------------------------

-- =============================================================================
-- Sizes
-- =============================================================================

const
  WINDOW     : 2;               -- flits unacknowledged at most
  ADDRESSES  : 4;               -- replay buffer entries, addressed by seq modulo
  SEQ_SPACE  : 8;               -- sequence numbers, modulo
  IN_DEPTH   : 5;               -- input buffer entries
  READY_FREE : 4;               -- tx_flit_ready needs this many free entries

type
  seq_t     : 0 .. SEQ_SPACE - 1;
  address_t : 0 .. ADDRESSES - 1;
  count_t   : 0 .. WINDOW;
  source_t  : enum { NEW, REPLAY };

  -- A flit is known by its sequence number. The data field holds the number
  -- that was written with it, so a stale or early read shows up as a
  -- mismatch. A replay flit marks whether the latest retry request issued it.
  flit_t : record
    valid   : boolean;
    source  : source_t;
    seq     : seq_t;
    data    : seq_t;
    latest  : boolean;
  end;

  pipe_t : record
    -- fabric side
    ready          : boolean;     -- tx_flit_ready register
    fabric_ready   : boolean;     -- top fab_in_ready register
    capture        : boolean;     -- beat in the top input register
    ingress        : boolean;     -- beat in the top ingress register
    buffered       : 0 .. IN_DEPTH;

    -- window and sequence fill
    base           : seq_t;       -- oldest unacknowledged
    next_seq       : seq_t;
    write          : flit_t;      -- sequence fill and replay write stage
    memory         : array [address_t] of seq_t;

    -- replay read sequencing
    reading        : boolean;
    read_next      : seq_t;
    read_last      : seq_t;
    macro_out      : flit_t;      -- read latched by the macro
    read_data      : flit_t;      -- read data register
    busy_seen      : boolean;

    -- transmit
    transmit       : flit_t;      -- transmit mux, ack fill and CRC
    phy            : flit_t;      -- encoder and PHY output register

    -- checks only
    last_new       : seq_t;       -- newest flit that has left as new
    sent_any       : boolean;
    replay_open    : boolean;     -- the latest replay still owes flits
    replay_started : boolean;     -- its first flit has left
    request_age    : 0 .. 5;
    request_delay  : 4 .. 5;
    replay_expect  : seq_t;
    replay_last    : seq_t;
  end;

var
  p : pipe_t;

-- =============================================================================
-- Helpers
-- =============================================================================

function address_of(s : seq_t) : address_t;
begin
  return s % ADDRESSES;
end;

function distance(from : seq_t; to_seq : seq_t) : 0 .. SEQ_SPACE - 1;
begin
  return (to_seq + SEQ_SPACE - from) % SEQ_SPACE;
end;

function following(s : seq_t) : seq_t;
begin
  return (s + 1) % SEQ_SPACE;
end;

procedure clear_flit(var f : flit_t);
begin
  undefine f;
  f.valid := false;
end;

-- =============================================================================
-- One core clock edge
-- =============================================================================

-- Inputs sampled at the edge: a beat offered at fab_in, the fields of a
-- good flit at receive edge 4 (released flits, nak, busy), and the replay
-- timer.
procedure clock(offer : boolean; received : boolean; released : count_t;
                nak : boolean; busy : boolean; timeout : boolean);
var
  n         : pipe_t;
  newest    : seq_t;
  restart   : boolean;
  replaying : boolean;
  keep      : array [address_t] of boolean;
begin
  n := p;

  -- fabric side: ready takes two registers to reach the fabric, and a beat
  -- takes two more to reach the input buffer
  n.fabric_ready := p.ready;
  n.capture := offer & p.fabric_ready;
  n.ingress := p.capture;

  -- sequence fill: new flits stop while a replay runs, while the window is
  -- full and while busy is seen. The replay runs until its last read data
  -- is registered, because a new flit taken one cycle earlier would meet
  -- that flit at the transmit mux.
  replaying := p.reading | p.macro_out.valid;
  if p.buffered > 0 & !replaying & !p.busy_seen &
     distance(p.base, p.next_seq) < WINDOW then
    n.write.valid := true;
    n.write.source := NEW;
    n.write.seq := p.next_seq;
    n.write.data := p.next_seq;
    undefine n.write.latest;
    n.next_seq := following(p.next_seq);
    n.buffered := p.buffered - 1;
  else
    clear_flit(n.write);
  end;
  if p.ingress then
    assert n.buffered < IN_DEPTH "input buffer overflow";
    n.buffered := n.buffered + 1;
  end;

  -- Ready is loaded from the entry count after this edge. Loaded from the
  -- count before it, five entries overflow by one.
  n.ready := IN_DEPTH - n.buffered >= READY_FREE;

  -- single-port macro: the write stage has the port, a replay read waits
  clear_flit(n.macro_out);
  if p.write.valid then
    n.memory[address_of(p.write.seq)] := p.write.data;
  elsif p.reading then
    assert !isundefined(p.memory[address_of(p.read_next)]) "replay read of an empty entry";
    n.macro_out.valid := true;
    n.macro_out.source := REPLAY;
    n.macro_out.seq := p.read_next;
    n.macro_out.data := p.memory[address_of(p.read_next)];
    n.macro_out.latest := true;
    if p.read_next = p.read_last then
      n.reading := false;
      undefine n.read_next;
      undefine n.read_last;
    else
      n.read_next := following(p.read_next);
    end;
  end;
  n.read_data := p.macro_out;

  -- transmit mux: replay data first, else the new flit, else idle
  if p.read_data.valid then
    n.transmit := p.read_data;
    assert !p.write.valid "new flit and replay flit meet at the transmit mux";
  elsif p.write.valid then
    n.transmit := p.write;
  else
    clear_flit(n.transmit);
  end;
  n.phy := p.transmit;

  -- received ack, nak and busy; the ack is applied first
  restart := false;
  if received then
    n.base := (p.base + released) % SEQ_SPACE;
    n.busy_seen := busy;
    cover "busy during a replay" busy & p.reading;
    if busy then
      n.reading := false;
      undefine n.read_next;
      undefine n.read_last;
    elsif nak then
      restart := true;
    end;
  end;
  if timeout & !n.busy_seen then
    restart := true;
  end;

  -- retry request registered: reads run from the oldest unacknowledged flit
  -- to the newest written, the one in the write stage included
  newest := (n.next_seq + SEQ_SPACE - 1) % SEQ_SPACE;
  if restart & n.base != n.next_seq then
    cover "retry request behind a write" n.write.valid;
    cover "replay restarted while it runs" p.reading;
    cover "ack and nak in one flit" received & released > 0;
    cover "nak with a full window" distance(n.base, n.next_seq) = WINDOW;
    n.reading := true;
    n.read_next := n.base;
    n.read_last := newest;
    if n.macro_out.valid then
      n.macro_out.latest := false;
    end;
    if n.read_data.valid then
      n.read_data.latest := false;
    end;
    if n.transmit.valid & n.transmit.source = REPLAY then
      n.transmit.latest := false;
    end;
    if n.phy.valid & n.phy.source = REPLAY then
      n.phy.latest := false;
    end;
    n.replay_open := true;
    n.replay_started := false;
    n.request_age := 0;
    n.request_delay := n.write.valid ? 5 : 4;
    n.replay_expect := n.base;
    n.replay_last := newest;
  elsif p.replay_open & !p.replay_started then
    n.request_age := p.request_age + 1;
  end;
  if received & busy then
    n.replay_open := false;
  end;

  -- An entry that is neither outstanding nor due for a replay read is
  -- undefined, so that stale contents do not multiply the states.
  for a : address_t do
    keep[a] := false;
  end;
  for k : 0 .. WINDOW - 1 do
    if k < distance(n.base, n.next_seq) then
      keep[address_of((n.base + k) % SEQ_SPACE)] := true;
    end;
    if n.reading then
      if k <= distance(n.read_next, n.read_last) then
        keep[address_of((n.read_next + k) % SEQ_SPACE)] := true;
      end;
    end;
  end;
  for a : address_t do
    if !keep[a] then
      undefine n.memory[a];
    end;
  end;

  p := n;
end;

-- =============================================================================
-- Checks at the PHY output register
-- =============================================================================

procedure check_phy();
begin
  if p.phy.valid then
    assert p.phy.data = p.phy.seq "flit leaves with another flit's data";
    if p.phy.source = NEW then
      assert !p.replay_open | !p.replay_started "new flit inside a replay";
      if p.sent_any then
        assert p.phy.seq = following(p.last_new) "new flits out of order";
      end;
      p.last_new := p.phy.seq;
      p.sent_any := true;
    elsif p.phy.latest & p.replay_open then
      if !p.replay_started then
        assert p.request_age = p.request_delay "replay latency";
        p.replay_started := true;
        undefine p.request_age;
        undefine p.request_delay;
      end;
      assert p.phy.seq = p.replay_expect "replay out of order";
      if p.replay_expect = p.replay_last then
        p.replay_open := false;
      else
        p.replay_expect := following(p.replay_expect);
      end;
    else
      assert !p.replay_open | !p.replay_started "earlier replay inside a replay";
    end;
  end;
  if p.replay_open & !p.replay_started then
    assert p.request_age < p.request_delay "replay did not start in time";
  end;
  if !p.replay_open then
    p.replay_started := false;
    undefine p.request_age;
    undefine p.request_delay;
    undefine p.replay_expect;
    undefine p.replay_last;
  end;
end;

-- =============================================================================
-- Start
-- =============================================================================

startstate "after reset"
  undefine p;
  p.ready := true;
  p.fabric_ready := false;
  p.capture := false;
  p.ingress := false;
  p.buffered := 0;
  p.base := 0;
  p.next_seq := 0;
  clear_flit(p.write);
  p.reading := false;
  clear_flit(p.macro_out);
  clear_flit(p.read_data);
  p.busy_seen := false;
  clear_flit(p.transmit);
  clear_flit(p.phy);
  p.last_new := SEQ_SPACE - 1;
  p.sent_any := false;
  p.replay_open := false;
  p.replay_started := false;
end;

-- =============================================================================
-- Rules
-- =============================================================================

-- An ack releases only flits that have left the PHY.
ruleset offer : boolean; received : boolean; released : count_t;
        nak : boolean; busy : boolean; timeout : boolean do
  rule "core clock edge"
    (received | (released = 0 & !nak & !busy)) &
    (!p.sent_any & released = 0 |
     p.sent_any & released <= distance(p.base, following(p.last_new))) &
    (!timeout | distance(p.base, p.next_seq) > 0)
  ==>
  begin
    clock(offer, received, released, nak, busy, timeout);
    check_phy();
  end;
end;

-- =============================================================================
-- Properties
-- =============================================================================

invariant "window within bounds"
  distance(p.base, p.next_seq) <= WINDOW;

liveness "new flits keep leaving"
  p.phy.valid & p.phy.source = NEW;
