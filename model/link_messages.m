-- -----------------------------------------------------------------------------
-- link_messages.m  Two link ends over a lossy channel
-- -----------------------------------------------------------------------------

-- =============================================================================
-- Sizes
-- =============================================================================

const
  WINDOW      : 2;              -- flits unacknowledged at most
  SEQ_SPACE   : 4;              -- sequence numbers on the wire, modulo
  BEHIND      : 2;              -- duplicate when this far behind or less
  NUM_SPACE   : 8;              -- numbering that tells wraps apart, modulo
  CHANNEL     : 2;              -- words in flight per direction
  OUT_DEPTH   : 1;              -- receive output buffer, flits
  RETRY_LIMIT : 1;              -- replays without progress before error
  SESSIONS    : 2;              -- sender activations told apart by the checks
  FAULTS      : 2;              -- channel faults in one run, at most
  CREDIT      : 3;              -- counted replays that the checks excuse
  COMMANDS    : 1;              -- LINK_CMD 1 in active or any in a handshake
  SENDER      : 0;              -- data flows from this end
  RECEIVER    : 1;

type
  end_t     : 0 .. 1;
  seq_t     : 0 .. SEQ_SPACE - 1;
  num_t     : 0 .. NUM_SPACE - 1;
  offset_t  : 0 .. WINDOW;
  session_t : 0 .. SESSIONS - 1;

  link_t    : enum { TRAIN, ACTIVE, FAILED };
  health_t  : enum { WORKING, DEAD, STALLED };
  kind_t    : enum { TRAINING, FLIT, CORRUPT };

  -- A training word carries ready and acknowledge. A flit carries ack, nak
  -- and busy, and a data flit its number. Other fields stay undefined. The
  -- session of a data flit and the last four fields are read by the checks
  -- and the end of the hold-off only, as the design has no such fields.
  word_t : record
    kind        : kind_t;
    ready       : boolean;
    acknowledge : boolean;
    data        : boolean;
    num         : num_t;
    session     : session_t;
    ack         : seq_t;
    nak         : boolean;
    busy        : boolean;
    current     : boolean;      -- sent since its sender last left active
    informed    : boolean;      -- sender had then received a current word
    after_hold  : boolean;      -- sent since its sender's hold-off started
    reached     : boolean;      -- sender had then been reached by such a word
  end;

  channel_t : record
    count : 0 .. CHANNEL;
    slot  : array [0 .. CHANNEL - 1] of word_t;
  end;

  end_state_t : record
    -- link state machine
    link           : link_t;
    request        : boolean;
    fresh          : boolean;
    locked         : boolean;
    ready_seen     : boolean;
    ready_ack_seen : boolean;
    ready_sent     : boolean;
    seen_good      : boolean;
    holding        : boolean;
    health         : health_t;

    -- transmitter
    base           : num_t;
    outstanding    : offset_t;
    replaying      : boolean;
    replay_next    : num_t;
    busy_seen      : boolean;
    retries        : 0 .. RETRY_LIMIT + 1;

    -- receiver
    expected       : num_t;
    owe_nak        : boolean;
    gap            : boolean;
    busy           : boolean;
    busy_sent      : boolean;
    held           : 0 .. OUT_DEPTH;

    -- checks and hold-off only
    session        : session_t;
    paired         : boolean;
    paired_session : session_t;
    informed       : boolean;   -- received a current word of the partner
    reached        : boolean;   -- a word sent since the partner's hold-off
                                -- started arrived, corrupted or lost
  end;

var
  node     : array [end_t] of end_state_t;
  channel  : array [end_t] of channel_t;   -- channel[e] carries e to the other end
  faults   : 0 .. FAULTS;                  -- channel faults still to come
  credit   : 0 .. CREDIT;                  -- faults that may justify a replay
  drawn    : array [session_t] of boolean; -- the receiver took from this session
  commands : 0 .. COMMANDS;                -- further commands still to come

-- =============================================================================
-- Helpers
-- =============================================================================

function other(e : end_t) : end_t;
begin
  return 1 - e;
end;

function seq_of(n : num_t) : seq_t;
begin
  return n % SEQ_SPACE;
end;

procedure push(e : end_t; w : word_t);
begin
  assert channel[e].count < CHANNEL "push into a full channel";
  channel[e].slot[channel[e].count] := w;
  channel[e].count := channel[e].count + 1;
end;

procedure pop(e : end_t);
begin
  for i : 0 .. CHANNEL - 2 do
    if i + 1 < channel[e].count then
      channel[e].slot[i] := channel[e].slot[i + 1];
    end;
  end;
  channel[e].count := channel[e].count - 1;
  undefine channel[e].slot[channel[e].count];
end;

-- Every fault may justify one counted replay.
procedure count_fault();
begin
  if credit < CREDIT then
    credit := credit + 1;
  end;
end;

-- Busy clears once the output buffer has a free slot and busy has gone out
-- in at least one flit. The nak that follows it is owed from then on.
procedure clear_busy(e : end_t);
begin
  if node[e].busy & node[e].busy_sent & node[e].held < OUT_DEPTH then
    node[e].busy := false;
    node[e].busy_sent := false;
    node[e].owe_nak := true;
    node[e].gap := true;
  end;
end;

-- =============================================================================
-- Link state changes
-- =============================================================================

procedure flush(e : end_t);
begin
  node[e].base := 0;
  node[e].outstanding := 0;
  node[e].replaying := false;
  undefine node[e].replay_next;
  node[e].busy_seen := false;
  node[e].retries := 0;
  node[e].expected := 0;
  node[e].owe_nak := false;
  node[e].gap := false;
  node[e].busy := false;
  node[e].busy_sent := false;
end;

-- The marker flags are kept only in train with a request. Lock and the
-- fresh flag are kept through commands, as in the design.
procedure enter_train(e : end_t; request : boolean);
begin
  node[e].link := TRAIN;
  node[e].request := request;
  undefine node[e].seen_good;
  if request then
    node[e].ready_seen := false;
    node[e].ready_ack_seen := false;
  else
    undefine node[e].ready_seen;
    undefine node[e].ready_ack_seen;
  end;
end;

procedure enter_active(e : end_t; w : word_t);
begin
  assert w.informed "activation on a word older than the last exit";
  node[e].link := ACTIVE;
  undefine node[e].fresh;
  undefine node[e].locked;
  undefine node[e].ready_seen;
  undefine node[e].ready_ack_seen;
  undefine node[e].ready_sent;
  node[e].seen_good := false;
  if e = SENDER then
    node[e].session := (node[e].session + 1) % SESSIONS;
    drawn[node[e].session] := false;
  end;
  node[e].paired := false;
  undefine node[e].paired_session;
  flush(e);
  -- A further command can leave one end active while the other trains
  -- until a timeout, so from then on the checks excuse every replay.
  if e = SENDER then
    credit := 0;
    if node[RECEIVER].link = FAILED | node[RECEIVER].health = DEAD |
       commands < COMMANDS then
      credit := CREDIT;
    end;
  end;
end;

-- Every word in flight either way was sent before the partner could learn
-- of this exit. The checks alone read these marks.
procedure mark_exit(e : end_t);
begin
  for i : 0 .. CHANNEL - 1 do
    if i < channel[e].count & channel[e].slot[i].kind != CORRUPT then
      channel[e].slot[i].current := false;
    end;
    if i < channel[other(e)].count & channel[other(e)].slot[i].kind != CORRUPT then
      channel[other(e)].slot[i].informed := false;
    end;
  end;
  node[other(e)].informed := false;
end;

-- The hold-off keeps the fresh flag and the lock. Its marks are read only
-- by the rule that ends it, and a corrupted word keeps them.
procedure start_hold(e : end_t);
begin
  node[e].holding := true;
  for i : 0 .. CHANNEL - 1 do
    if i < channel[e].count then
      channel[e].slot[i].after_hold := false;
    end;
    if i < channel[other(e)].count then
      channel[other(e)].slot[i].reached := false;
    end;
  end;
  node[other(e)].reached := false;
end;

-- Leaving for train keeps the activation request unless a command leaves,
-- and leaving for error drops it.
procedure leave_active(e : end_t; target : link_t; request : boolean);
begin
  flush(e);
  mark_exit(e);
  start_hold(e);
  credit := e = SENDER ? 0 : CREDIT;
  node[e].fresh := false;
  node[e].locked := false;
  node[e].ready_sent := false;
  if target = TRAIN then
    enter_train(e, request);
  else
    node[e].link := FAILED;
    node[e].request := false;
    undefine node[e].seen_good;
  end;
end;

-- =============================================================================
-- Transmitter
-- =============================================================================

procedure start_replay(e : end_t; counted : boolean);
begin
  -- A nak whose ack is the newest flit leaves nothing to resend. It starts no
  -- replay and is not counted, because a corrupted idle flit would otherwise
  -- count a replay that sends nothing.
  if node[e].outstanding > 0 then
    node[e].replaying := true;
    node[e].replay_next := node[e].base;
    if counted then
      assert credit > 0 "replay counted without a channel fault";
      credit := credit - 1;
      node[e].retries := node[e].retries + 1;
    end;
  end;
end;

procedure transmitter_receive(e : end_t; w : word_t);
var
  released   : 0 .. SEQ_SPACE - 1;
  after_busy : boolean;
begin
  -- ack first
  released := (w.ack + 1 + SEQ_SPACE - seq_of(node[e].base)) % SEQ_SPACE;
  assert released <= node[e].outstanding "ack outside the outstanding window";
  cover "ack and nak in one flit" w.nak & released > 0;
  cover "nak with a full window" w.nak & node[e].outstanding = WINDOW;
  cover "nak during a replay" w.nak & node[e].replaying;
  cover "busy during a replay" w.busy & node[e].replaying;
  if released > 0 then
    node[e].base := (node[e].base + released) % NUM_SPACE;
    node[e].outstanding := node[e].outstanding - released;
    node[e].retries := 0;
  end;

  -- then busy, which wins over a nak in the same flit
  if w.busy then
    node[e].busy_seen := true;
    node[e].replaying := false;
    undefine node[e].replay_next;
  else
    after_busy := node[e].busy_seen;
    node[e].busy_seen := false;
    if w.nak then
      cover "nak after busy" after_busy;
      start_replay(e, !after_busy);
      if node[e].retries > RETRY_LIMIT then
        cover "retry limit" true;
        leave_active(e, FAILED, false);
      end;
    end;
  end;
end;

-- =============================================================================
-- Receiver
-- =============================================================================

procedure receiver_data(e : end_t; w : word_t);
var
  distance : 0 .. SEQ_SPACE - 1;
  spread   : 0 .. NUM_SPACE - 1;
begin
  if node[e].paired & w.session = node[e].paired_session then
    spread := (w.num + NUM_SPACE - node[e].expected) % NUM_SPACE;
    assert spread < WINDOW | spread >= NUM_SPACE - WINDOW "flit number outside the receive window";
  end;

  distance := (seq_of(w.num) + SEQ_SPACE - seq_of(node[e].expected)) % SEQ_SPACE;
  if distance = 0 then
    if node[e].held < OUT_DEPTH then
      if node[e].paired then
        assert w.session = node[e].paired_session "flit of another session accepted";
      else
        assert !drawn[w.session] "flit of an earlier session accepted again";
        drawn[w.session] := true;
        node[e].paired := true;
        node[e].paired_session := w.session;
      end;
      assert w.num = node[e].expected "flit accepted out of order";
      node[e].held := node[e].held + 1;
      node[e].expected := (node[e].expected + 1) % NUM_SPACE;
      node[e].gap := false;
    elsif !node[e].busy then
      node[e].busy := true;
      node[e].busy_sent := false;
    end;
  elsif distance >= SEQ_SPACE - BEHIND then
    -- duplicate, acknowledged again by the ack field
    cover "duplicate dropped" true;
  else
    if !node[e].gap then
      node[e].owe_nak := true;
      node[e].gap := true;
    end;
  end;
end;

-- Outside active the lane follows every good training word. Until a word
-- without the acknowledge makes it fresh, it neither locks nor takes a
-- marker, because words of the partner's last handshake can still arrive.
-- The flags follow the latest word that sets or clears them. During the
-- hold-off no word makes the lane fresh or reaches the flags, while a
-- fresh lane still locks and loses its lock as words come.
procedure train_receive(e : end_t; w : word_t);
var
  handshake : boolean;
begin
  handshake := node[e].link = TRAIN & node[e].request & !node[e].holding;
  switch w.kind
  case TRAINING:
    cover "hold-off discards a word of an earlier handshake"
      node[e].holding & w.ready & !w.reached;
    cover "lock taken during the hold-off"
      node[e].holding & node[e].fresh & !node[e].locked;
    if !w.acknowledge & !node[e].holding then
      node[e].fresh := true;
    end;
    node[e].locked := node[e].fresh;
    if handshake then
      cover "acknowledge before the lane is fresh" w.acknowledge & !node[e].fresh;
      cover "ready flag withdrawn" !w.ready & node[e].ready_seen;
      if !w.ready then
        node[e].ready_seen := false;
      elsif node[e].fresh then
        node[e].ready_seen := true;
      end;
      if !w.ready | !w.acknowledge then
        node[e].ready_ack_seen := false;
      elsif node[e].fresh then
        node[e].ready_ack_seen := true;
      end;
      if node[e].ready_ack_seen then
        enter_active(e, w);
      end;
    end;
  case CORRUPT:
    node[e].locked := false;
  case FLIT:
    node[e].locked := false;
    -- A good flit counts only with the ready flag set. The flit is not
    -- delivered, so a data flit is lost as on the channel.
    if handshake then
      if node[e].ready_seen then
        cover "activation by a flit" true;
        enter_active(e, w);
        if w.data then
          count_fault();
        end;
      else
        cover "flit before the partner's ready marker" true;
      end;
    end;
  end;
end;

procedure receive(e : end_t; w : word_t);
begin
  if w.kind != CORRUPT & w.current then
    node[e].informed := true;
  end;

  switch node[e].link
  case TRAIN, FAILED:
    train_receive(e, w);

  case ACTIVE:
    switch w.kind
    case TRAINING:
      -- Words of the partner's last handshake can still arrive, so training
      -- words count only after the first good flit.
      if node[e].seen_good then
        leave_active(e, TRAIN, true);
      else
        cover "leftover training word after activation" true;
      end;
    case CORRUPT:
      -- only the receiving end tracks gaps, since data flows one way
      if e = RECEIVER & node[e].seen_good & !node[e].gap then
        node[e].owe_nak := true;
        node[e].gap := true;
      end;
    case FLIT:
      node[e].seen_good := true;
      transmitter_receive(e, w);
      if node[e].link = ACTIVE & w.data then
        receiver_data(e, w);
      end;
    end;
  end;
end;

-- =============================================================================
-- Start
-- =============================================================================

startstate "both ends training, neither commanded"
  for e : end_t do
    undefine node[e];
    node[e].link := TRAIN;
    node[e].request := false;
    node[e].fresh := false;
    node[e].locked := false;
    node[e].ready_sent := false;
    node[e].health := WORKING;
    node[e].holding := false;
    node[e].informed := true;
    node[e].reached := true;
    node[e].session := 0;
    node[e].held := 0;
    node[e].paired := false;
    flush(e);
    undefine channel[e];
    channel[e].count := 0;
  end;
  faults := FAULTS;
  credit := 0;
  for s : session_t do
    drawn[s] := false;
  end;
  commands := COMMANDS;
end;

-- =============================================================================
-- Rules
-- =============================================================================

ruleset e : end_t do

  -- Send a word. Choice 1 takes a new flit from the fabric; choice 0 sends
  -- the replay flit, a training word or an idle flit.
  ruleset choice : 0 .. 1 do
    rule "send"
      node[e].health != DEAD & channel[e].count < CHANNEL &
      (choice = 0 |
       (e = SENDER & node[e].link = ACTIVE & !node[e].busy_seen & !node[e].replaying &
        node[e].outstanding < WINDOW))
    ==>
    var
      w : word_t;
    begin
      undefine w;
      w.current := true;
      w.informed := node[e].informed;
      w.after_hold := true;
      w.reached := node[e].reached;
      if node[e].link != ACTIVE then
        w.kind := TRAINING;
        -- The ready marker is held from the lock to the end of the
        -- handshake. Dropped on a lock loss, it would clear the partner's
        -- ready flag after the partner had acknowledged it.
        w.ready := node[e].link = TRAIN & node[e].request & (node[e].locked | node[e].ready_sent);
        cover "ready marker held without lock" w.ready & !node[e].locked;
        node[e].ready_sent := w.ready;
        w.acknowledge := node[e].link = TRAIN & node[e].request & node[e].ready_seen;
      else
        w.kind := FLIT;
        w.ack := seq_of((node[e].expected + NUM_SPACE - 1) % NUM_SPACE);
        w.nak := node[e].owe_nak;
        w.busy := node[e].busy;
        w.data := false;
        if choice = 1 then
          w.data := true;
          w.num := (node[e].base + node[e].outstanding) % NUM_SPACE;
          w.session := node[e].session;
          node[e].outstanding := node[e].outstanding + 1;
        elsif node[e].replaying & !node[e].busy_seen then
          w.data := true;
          -- an ack during the replay does not move it, so released flits
          -- may go out once more
          w.num := node[e].replay_next;
          w.session := node[e].session;
          node[e].replay_next := (node[e].replay_next + 1) % NUM_SPACE;
          if node[e].replay_next = (node[e].base + node[e].outstanding) % NUM_SPACE then
            node[e].replaying := false;
            undefine node[e].replay_next;
          end;
        end;
        node[e].owe_nak := false;
        if node[e].busy then
          node[e].busy_sent := true;
        end;
      end;
      push(e, w);
      if node[e].link = ACTIVE then
        clear_busy(e);
      end;
    end;
  end;

  rule "receive"
    channel[other(e)].count > 0
  ==>
  var
    w : word_t;
  begin
    w := channel[other(e)].slot[0];
    pop(other(e));
    if w.after_hold then
      node[e].reached := true;
    end;
    if node[e].health != DEAD then
      receive(e, w);
    end;
  end;

  rule "fabric takes a flit"
    node[e].held > 0 & node[e].health = WORKING
  ==>
  begin
    node[e].held := node[e].held - 1;
    clear_busy(e);
  end;

  -- The replay timer is taken to be longer than the round trip, so it
  -- expires only when nothing is in flight and the partner, which sends a
  -- flit in every cycle, has no newer ack, nak or busy to give. A fabric
  -- stall can outlast it.
  rule "replay timer expires"
    node[e].health != DEAD & node[e].link = ACTIVE & node[e].outstanding > 0 &
    !node[e].busy_seen & !node[e].replaying &
    channel[e].count = 0 & channel[other(e)].count = 0 &
    !(node[other(e)].link = ACTIVE & node[other(e)].health != DEAD &
      (node[other(e)].expected != node[e].base | node[other(e)].owe_nak |
       node[other(e)].busy != node[e].busy_seen))
  ==>
  begin
    cover "replay timer expires" true;
    start_replay(e, true);
    if node[e].retries > RETRY_LIMIT then
      leave_active(e, FAILED, false);
    end;
  end;

  -- Flit timeout, taken only when no good flit can come: the partner is
  -- dead, in error or training without a request, or it trains with its
  -- ready flag clear and no training word of this end is still in flight.
  rule "flit timeout"
    node[e].health != DEAD & node[e].link = ACTIVE &
    (node[other(e)].link = FAILED | node[other(e)].health = DEAD |
     (node[other(e)].link = TRAIN & !node[other(e)].request) |
     (node[other(e)].link = TRAIN & node[other(e)].request & !node[other(e)].ready_seen &
      !exists i : 0 .. CHANNEL - 1 do
         i < channel[e].count & channel[e].slot[i].kind = TRAINING
       end)) &
    !exists i : 0 .. CHANNEL - 1 do
       i < channel[other(e)].count & channel[other(e)].slot[i].kind = FLIT
     end
  ==>
  begin
    cover "flit timeout" true;
    leave_active(e, FAILED, false);
  end;

  -- Busy timeout, taken only when the partner's fabric has stopped for good.
  rule "busy timeout"
    node[e].health != DEAD & node[e].link = ACTIVE & node[e].busy_seen &
    node[other(e)].health = STALLED
  ==>
  begin
    cover "busy timeout" true;
    leave_active(e, FAILED, false);
  end;

  -- The hold-off stands for a count of ctl_replay_timeout cycles, which
  -- exceeds the handshake round trip. It can end once a word that this end
  -- sent after the start has reached the partner, even as a corrupted or
  -- lost word, and every word in flight to this end left after that.
  rule "hold-off ends"
    node[e].holding & node[other(e)].reached &
    forall i : 0 .. CHANNEL - 1 do
      i >= channel[other(e)].count | channel[other(e)].slot[i].reached
    end
  ==>
  begin
    node[e].holding := false;
  end;

  -- LINK_CMD 2 outside active starts a hold-off. Taken again in a
  -- handshake, it clears the flags and keeps lock, the fresh flag and the
  -- ready marker.
  rule "command activate"
    node[e].health != DEAD &
    ((node[e].link = TRAIN & !node[e].request) | node[e].link = FAILED |
     (node[e].link = TRAIN & node[e].request & commands > 0 &
      node[SENDER].health = WORKING & node[RECEIVER].health = WORKING))
  ==>
  begin
    cover "command with a partner flit in flight"
      exists i : 0 .. CHANNEL - 1 do
        i < channel[other(e)].count & channel[other(e)].slot[i].kind = FLIT
      end;
    if node[e].link = TRAIN & node[e].request then
      cover "activate command in a handshake" true;
      cover "activate command with the ready marker up" node[e].ready_sent;
      commands := commands - 1;
      credit := CREDIT;
    end;
    enter_train(e, true);
    start_hold(e);
  end;

  -- LINK_CMD 1 in a handshake drops the request and the ready marker. The
  -- end waits in train for its next activate command.
  rule "command retrain in a handshake"
    node[e].health != DEAD & node[e].link = TRAIN & node[e].request & commands > 0 &
    node[SENDER].health = WORKING & node[RECEIVER].health = WORKING
  ==>
  begin
    cover "retrain command in a handshake" true;
    commands := commands - 1;
    credit := CREDIT;
    enter_train(e, false);
    node[e].ready_sent := false;
  end;

  -- LINK_CMD 1 in active. The end trains without a request until it is
  -- commanded active again. The command is taken only before the end's
  -- first good flit, while words of the partner's handshake can still be in
  -- flight. To keep the run short, a run takes one command at most beyond
  -- the activate commands outside a handshake, and only if no end fails.
  rule "command retrain"
    node[e].health != DEAD & node[e].link = ACTIVE & !node[e].seen_good & commands > 0 &
    node[SENDER].health = WORKING & node[RECEIVER].health = WORKING
  ==>
  begin
    cover "retrain command" true;
    commands := commands - 1;
    leave_active(e, TRAIN, false);
    credit := CREDIT;
  end;

  -- One end at most fails for good: it stops, or the receiving end's
  -- fabric stops taking flits.
  ruleset failure : health_t do
    rule "end fails"
      (failure = DEAD | failure = STALLED & e = RECEIVER) &
      node[e].health = WORKING & node[other(e)].health = WORKING &
      commands = COMMANDS
    ==>
    begin
      node[e].health := failure;
      if failure = DEAD then
        credit := CREDIT;
      end;
    end;
  end;

  -- The head word of a channel is lost or corrupted.
  ruleset lost : boolean do
    rule "channel fault"
      faults > 0 & channel[e].count > 0 & channel[e].slot[0].kind != CORRUPT
    ==>
    var
      after_hold : boolean;
      reached    : boolean;
    begin
      if lost then
        if channel[e].slot[0].after_hold then
          node[other(e)].reached := true;
        end;
        pop(e);
      else
        after_hold := channel[e].slot[0].after_hold;
        reached := channel[e].slot[0].reached;
        undefine channel[e].slot[0];
        channel[e].slot[0].kind := CORRUPT;
        channel[e].slot[0].after_hold := after_hold;
        channel[e].slot[0].reached := reached;
      end;
      faults := faults - 1;
      count_fault();
    end;
  end;

end;

rule "channel turns clean"
  faults > 0
==>
begin
  faults := 0;
end;

-- =============================================================================
-- Properties
-- =============================================================================

ruleset e : end_t do
  -- An end whose partner has failed can always leave active.
  liveness "failed partner detected"
    faults > 0 | node[other(e)].health = WORKING | node[e].health != WORKING |
    node[e].link != ACTIVE;
end;

-- On a clean channel data moves again unless an end has failed. Flit 1 of a
-- session stands for any flit.
liveness "data keeps flowing"
  faults > 0 | node[SENDER].health != WORKING | node[RECEIVER].health != WORKING |
  (node[RECEIVER].link = ACTIVE & node[RECEIVER].expected = 1);

ruleset e : end_t do
  invariant "busy that has gone out clears with a free slot"
    node[e].link != ACTIVE | !(node[e].busy & node[e].busy_sent) |
    node[e].held = OUT_DEPTH;

  invariant "retry count only with flits outstanding"
    node[e].link != ACTIVE | node[e].retries = 0 | node[e].outstanding > 0;
end;
