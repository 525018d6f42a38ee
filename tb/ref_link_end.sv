// ============================================================================
// ref_link_end.sv  Behavioral reference model of one link end
// ============================================================================

package ref_link_end_pkg;

  import d2d_tb_pkg::*;

  localparam int ST_DISABLED = 0;
  localparam int ST_TRAIN    = 1;
  localparam int ST_ACTIVE   = 2;
  localparam int ST_ERROR    = 3;

  localparam int CAUSE_NONE        = 0;
  localparam int CAUSE_COMMAND     = 1;
  localparam int CAUSE_RETRAIN     = 2;
  localparam int CAUSE_RETRY_LIMIT = 5;
  localparam int CAUSE_FLIT_TIME   = 6;
  localparam int CAUSE_BUSY_TIME   = 7;

  function automatic logic [31:0] xorshift(input logic [31:0] x);
    logic [31:0] y;
    y = x;
    y = y ^ (y << 13);
    y = y ^ (y >> 17);
    y = y ^ (y << 5);
    return y;
  endfunction

  // ==========================================================================
  // One lane: go-back-N transmitter and receiver, training generator and
  // checker
  // ==========================================================================

  class ref_lane;

    int lane;

    // Settings, copied from the link end
    int lock_words;
    int flit_timeout;
    int busy_timeout;
    int replay_timeout;
    int retry_limit;

    // Transmitter
    logic [255:0] replay_buffer [128];
    int           replay_stream [128];
    logic [7:0]   next_seq;
    logic [7:0]   acked;
    bit           replaying;
    logic [7:0]   replay_seq;
    int           replay_timer;
    int           retry_count;
    bit           busy_seen;
    bit           after_busy;
    bit           retry_limit_hit;
    bit           sent_new;
    int           stream_acked;
    int           exit_stream_acked;

    // Receiver
    logic [7:0]   expected;
    bit           got_good;
    bit           nak_owed;
    bit           gap_nakked;
    bit           busy_state;
    bit           busy_carried;
    logic [255:0] out_buffer [$];
    int           no_good_cycles;
    int           busy_cycles;
    bit           good_this_cycle;
    bit           retrain_seen;
    bit           dropped_busy;

    // Training
    logic [15:0]  gen_count;
    logic [15:0]  prev_count;
    bit           prev_valid;
    int           good_run [4];
    bit           locked [4];
    bit           seen_ready;
    bit           seen_both;

    // Own fabric
    bit           fabric_enable;
    bit           fabric_ready;
    int           burst;
    bit           skip_next;
    int           stream_next;
    logic [31:0]  random_state;

    // Logs read by the bench
    logic [255:0] new_flits [$];
    int           new_streams [$];
    logic [255:0] accepted [$];
    int           replays;
    int           counted_replays;
    int           timer_replays;
    int           naks_sent;
    int           busy_flits_sent;
    bit           tx_nak_this_cycle;
    int           tx_stream_this_cycle;

    function new(int index, int seed);
      lane          = index;
      gen_count     = 16'h0;
      fabric_enable = 1;
      fabric_ready  = 1;
      burst         = 0;
      skip_next     = 0;
      stream_next   = 0;
      random_state  = 32'h9E3779B9 ^ (seed * 32'h01000193) ^ (index * 32'h00010001);
      if (random_state == 0)
        random_state = 32'h1;
      replays         = 0;
      counted_replays = 0;
      timer_replays   = 0;
      naks_sent       = 0;
      busy_flits_sent = 0;
      out_buffer.delete();
      for (int i = 0; i < 128; i++) begin
        replay_buffer[i] = '0;
        replay_stream[i] = -1;
      end
      reset_protocol();
      reset_training();
    endfunction

    // ------------------------------------------------------------------------
    // State on entering and leaving active
    // ------------------------------------------------------------------------

    function void reset_protocol();
      next_seq        = 8'd0;
      acked           = 8'd255;
      replaying       = 0;
      replay_seq      = 8'd0;
      replay_timer    = 0;
      retry_count     = 0;
      busy_seen       = 0;
      after_busy      = 0;
      retry_limit_hit = 0;
      sent_new        = 0;
      stream_acked    = stream_next - 1;
      expected        = 8'd0;
      got_good        = 0;
      nak_owed        = 0;
      gap_nakked      = 0;
      busy_state      = 0;
      busy_carried    = 0;
      no_good_cycles  = 0;
      busy_cycles     = 0;
      retrain_seen    = 0;
      dropped_busy    = 0;
    endfunction

    function void reset_training();
      prev_count = 16'h0;
      prev_valid = 0;
      for (int g = 0; g < GROUPS; g++) begin
        good_run[g] = 0;
        locked[g]   = 0;
      end
      seen_ready = 0;
      seen_both  = 0;
    endfunction

    function int outstanding();
      return int'(8'(next_seq - acked - 8'd1));
    endfunction

    function bit all_locked();
      return locked[0] && locked[1] && locked[2] && locked[3];
    endfunction

    // ------------------------------------------------------------------------
    // Transmitter rules
    // ------------------------------------------------------------------------

    function void start_replay(bit counted, bit from_timer);
      if (outstanding() == 0)
        return;
      replaying    = 1;
      replay_seq   = acked + 8'd1;
      replay_timer = 0;
      replays++;
      if (from_timer)
        timer_replays++;
      if (counted) begin
        counted_replays++;
        retry_count++;
        if (retry_count > retry_limit)
          retry_limit_hit = 1;
      end
    endfunction

    function void take_feedback(logic [7:0] ack, bit nak, bit busy);
      int  distance;
      distance = int'(8'(ack - acked));
      if (distance >= 1 && distance <= outstanding()) begin
        stream_acked = stream_acked + distance;
        acked        = ack;
        replay_timer = 0;
        retry_count  = 0;
      end
      busy_seen = busy;
      if (busy) begin
        replaying  = 0;
        after_busy = 1;
      end else if (nak) begin
        start_replay(!after_busy, 0);
        after_busy = 0;
      end
      if (replaying && replay_seq == next_seq)
        replaying = 0;
    endfunction

    function void run_timer();
      if (outstanding() == 0) begin
        replay_timer = 0;
        return;
      end
      if (busy_seen)
        return;
      if (replay_timer < replay_timeout)
        replay_timer++;
      if (replay_timer >= replay_timeout)
        start_replay(1, 1);
    endfunction

    // ------------------------------------------------------------------------
    // Receiver rules
    // ------------------------------------------------------------------------

    function void receive_data(logic [255:0] w);
      int distance;
      distance = int'(8'(f_seq(w) - expected));
      if (distance == 0) begin
        if (out_buffer.size() < 2) begin
          out_buffer.push_back(w);
          accepted.push_back(w);
          expected     = expected + 8'd1;
          gap_nakked   = 0;
          dropped_busy = 0;
        end else begin
          busy_carried = busy_carried && busy_state;
          busy_state   = 1;
          dropped_busy = 1;
        end
      end else if (distance < 128) begin
        if (out_buffer.size() >= 2) begin
          busy_carried = busy_carried && busy_state;
          busy_state   = 1;
          dropped_busy = 1;
        end
        else if (!gap_nakked && !busy_state) begin
          nak_owed   = 1;
          gap_nakked = 1;
        end
      end
    endfunction

    // Flags are computed ahead of the method calls, because the simulator
    // can lose a constant set before a method call in a branch.
    function void receive_active(logic [255:0] w);
      bit training;
      bit good;
      training = is_training(w);
      good     = !training && crc_good(w);
      if (training && got_good)
        retrain_seen = 1;
      if (good) begin
        take_feedback(f_ack(w), f_nak(w), f_busy(w));
        if (f_type(w) == TYPE_DATA)
          receive_data(w);
        got_good = 1;
      end
      if (!training && !good && got_good && !gap_nakked && !busy_state) begin
        nak_owed   = 1;
        gap_nakked = 1;
      end
      good_this_cycle = good;
      if (good)
        no_good_cycles = 0;
      else
        no_good_cycles++;
      if (busy_seen)
        busy_cycles++;
      else
        busy_cycles = 0;
      run_timer();
    endfunction

    function bit flit_timed_out();
      return flit_timeout != 0 && no_good_cycles >= 16 * flit_timeout;
    endfunction

    function bit busy_timed_out();
      return busy_timeout != 0 && busy_cycles >= 16 * busy_timeout;
    endfunction

    // Own fabric drains the output buffer, and a free slot ends busy once
    // a transmitted flit has carried it
    function void drain(bit active);
      if (fabric_ready && out_buffer.size() > 0)
        void'(out_buffer.pop_front());
      if (busy_state && busy_carried && out_buffer.size() < 2) begin
        busy_state = 0;
        if (active && got_good) begin
          nak_owed   = 1;
          gap_nakked = 1;
        end
      end
    endfunction

    // ------------------------------------------------------------------------
    // Training checker
    // ------------------------------------------------------------------------

    function void check_training(logic [255:0] w);
      logic [15:0] count [4];
      int          votes;
      bit          has_majority;
      logic [15:0] majority;
      bit          good [4];
      int          need;
      need = (lock_words == 0) ? 1 : lock_words;
      has_majority = 0;
      majority     = 16'h0;
      for (int g = 0; g < GROUPS; g++)
        count[g] = w[64*g+32 +: 16];
      for (int g = 0; g < GROUPS; g++) begin
        votes = 0;
        for (int h = 0; h < GROUPS; h++)
          if (count[h] == count[g])
            votes++;
        if (votes >= 3) begin
          has_majority = 1;
          majority     = count[g];
        end
      end
      for (int g = 0; g < GROUPS; g++) begin
        good[g] = training_layout_good(w[64*g +: 64], g) && has_majority &&
                  count[g] == majority && prev_valid && majority == prev_count + 16'd1;
        if (good[g]) begin
          if (good_run[g] < need)
            good_run[g]++;
        end else
          good_run[g] = 0;
        locked[g] = good_run[g] >= need;
      end
      prev_valid = has_majority;
      prev_count = majority;
      if (good[0] && good[1] && good[2] && good[3]) begin
        if (w[53] && w[117] && w[181] && w[245])
          seen_ready = 1;
        if (w[53] && w[117] && w[181] && w[245] && w[52] && w[116] && w[180] && w[244])
          seen_both = 1;
      end
    endfunction

    // ------------------------------------------------------------------------
    // Transmit word of one cycle
    // ------------------------------------------------------------------------

    function logic [255:0] payload_word();
      logic [255:0] f;
      f = '0;
      for (int i = 0; i < 6; i++) begin
        random_state = xorshift(random_state);
        f[32*i +: 32] = random_state;
      end
      f[215:208] = 8'(lane);
      f[207:176] = 32'(stream_next);
      f[255:216] = '0;
      f[223:220] = TYPE_DATA;
      return f;
    endfunction

    // A new flit takes the next number and is stored for replay
    function logic [255:0] new_flit();
      logic [255:0] f;
      f = payload_word();
      f[239:232] = next_seq;
      replay_buffer[next_seq[6:0]] = f;
      replay_stream[next_seq[6:0]] = stream_next;
      new_flits.push_back(f);
      new_streams.push_back(stream_next);
      tx_stream_this_cycle = stream_next;
      stream_next++;
      next_seq = next_seq + 8'd1;
      return f;
    endfunction

    function logic [255:0] transmit_active();
      logic [255:0] f;
      bit           skip;
      bit           take_new;
      f = '0;
      tx_stream_this_cycle = -1;
      take_new = !busy_seen && !replaying && (fabric_enable || burst > 0) && outstanding() < 64;
      skip     = take_new && skip_next && sent_new && outstanding() < 63;
      sent_new = take_new;
      if (!busy_seen && replaying) begin
        f = replay_buffer[replay_seq[6:0]];
        tx_stream_this_cycle = replay_stream[replay_seq[6:0]];
        replay_seq = replay_seq + 8'd1;
        if (replay_seq == next_seq)
          replaying = 0;
      end else if (take_new) begin
        // A skipped flit is stored and logged but never sent, so the next
        // one follows an accepted flit with no bad word between them. The
        // fabric then stops, so no later flit draws the nak instead.
        if (skip) begin
          void'(new_flit());
          skip_next     = 0;
          fabric_enable = 0;
        end
        f = new_flit();
        if (burst > 0)
          burst--;
      end
      f[231:224] = expected - 8'd1;
      f[219]     = nak_owed;
      f[218]     = busy_state;
      tx_nak_this_cycle = nak_owed;
      if (nak_owed)
        naks_sent++;
      if (busy_state) begin
        busy_flits_sent++;
        busy_carried = 1;
      end
      nak_owed = 0;
      return crc_fill(f);
    endfunction

    function logic [255:0] transmit_training(bit ready, bit marker_ack);
      tx_nak_this_cycle    = 0;
      tx_stream_this_cycle = -1;
      return training_word(gen_count, ready, marker_ack);
    endfunction

  endclass

  // ==========================================================================
  // Link end: link state machine and activation handshake over eight lanes
  // ==========================================================================

  class ref_link_end;

    string   name;
    ref_lane lanes [LANES];

    int      state;
    bit      request;
    int      cause;
    int      exits;
    int      activations;

    int      lock_words;
    int      flit_timeout;
    int      busy_timeout;
    int      replay_timeout;
    int      retry_limit;

    // Events since the bench last cleared them
    bit      entered_active;
    bit      left_active;
    bit      sent_ready;
    bit      sent_marker_ack;

    function new(string end_name, int seed);
      name = end_name;
      for (int k = 0; k < LANES; k++)
        lanes[k] = new(k, seed);
      state          = ST_DISABLED;
      request        = 0;
      cause          = CAUSE_NONE;
      exits          = 0;
      activations    = 0;
      entered_active = 0;
      left_active    = 0;
      lock_words     = 16;
      flit_timeout   = 64;
      busy_timeout   = 4095;
      replay_timeout = 96;
      retry_limit    = 8;
      apply_settings();
    endfunction

    function void apply_settings();
      for (int k = 0; k < LANES; k++) begin
        lanes[k].lock_words     = lock_words;
        lanes[k].flit_timeout   = flit_timeout;
        lanes[k].busy_timeout   = busy_timeout;
        lanes[k].replay_timeout = replay_timeout;
        lanes[k].retry_limit    = retry_limit;
      end
    endfunction

    function void enter_train(bit with_request);
      state   = ST_TRAIN;
      request = with_request;
      for (int k = 0; k < LANES; k++) begin
        lanes[k].seen_ready = 0;
        lanes[k].seen_both  = 0;
      end
    endfunction

    function void leave_active(int exit_cause, int next_state);
      cause       = exit_cause;
      exits++;
      left_active = 1;
      for (int k = 0; k < LANES; k++) begin
        lanes[k].exit_stream_acked = lanes[k].stream_acked;
        lanes[k].reset_protocol();
        lanes[k].reset_training();
      end
      if (next_state == ST_TRAIN)
        enter_train(request);
      else
        state = next_state;
    endfunction

    function void enter_active();
      state          = ST_ACTIVE;
      cause          = CAUSE_NONE;
      entered_active = 1;
      activations++;
      for (int k = 0; k < LANES; k++)
        lanes[k].reset_protocol();
    endfunction

    // LINK_CMD semantics
    function void command(int code);
      case (code)
        0: begin
          if (state == ST_ACTIVE)
            leave_active(CAUSE_COMMAND, ST_DISABLED);
          state   = ST_DISABLED;
          request = 0;
        end
        1: begin
          if (state == ST_ACTIVE) begin
            request = 0;
            leave_active(CAUSE_COMMAND, ST_TRAIN);
          end else
            enter_train(0);
        end
        2: begin
          if (state != ST_ACTIVE)
            enter_train(1);
        end
        default: ;
      endcase
    endfunction

    function bit all_locked();
      for (int k = 0; k < LANES; k++)
        if (!lanes[k].all_locked())
          return 0;
      return 1;
    endfunction

    // One core cycle: take a received word per lane, return a transmit word
    // per lane
    function void step(input logic [255:0] rx [LANES], output logic [255:0] tx [LANES]);
      int  exit_cause;
      bit  busy_out [LANES];
      bit  flit_out [LANES];
      bit  all_ready;
      bit  all_both;
      bit  any_good;

      // Receive
      if (state == ST_ACTIVE) begin
        for (int k = 0; k < LANES; k++) begin
          lanes[k].receive_active(rx[k]);
          busy_out[k] = lanes[k].busy_timed_out();
          flit_out[k] = lanes[k].flit_timed_out();
        end
        exit_cause = 0;
        for (int k = 0; k < LANES; k++) begin
          if (busy_out[k])
            exit_cause = CAUSE_BUSY_TIME;
        end
        for (int k = 0; k < LANES; k++)
          if (flit_out[k])
            exit_cause = CAUSE_FLIT_TIME;
        for (int k = 0; k < LANES; k++)
          if (lanes[k].retry_limit_hit)
            exit_cause = CAUSE_RETRY_LIMIT;
        for (int k = 0; k < LANES; k++)
          if (lanes[k].retrain_seen)
            exit_cause = CAUSE_RETRAIN;
        if (exit_cause == CAUSE_RETRAIN)
          leave_active(CAUSE_RETRAIN, ST_TRAIN);
        else if (exit_cause != 0)
          leave_active(exit_cause, ST_ERROR);
      end else begin
        for (int k = 0; k < LANES; k++)
          lanes[k].check_training(rx[k]);
        any_good = 0;
        for (int k = 0; k < LANES; k++)
          if (!is_training(rx[k]) && crc_good(rx[k]))
            any_good = 1;
        all_both  = 1;
        all_ready = 1;
        for (int k = 0; k < LANES; k++) begin
          if (!lanes[k].seen_both)
            all_both = 0;
          if (!lanes[k].seen_ready)
            all_ready = 0;
        end

        // A good flit counts only once the partner's ready marker has been
        // seen on every lane
        if (state == ST_TRAIN && request && (all_both || (any_good && all_ready)))
          enter_active();
      end

      // The marker flags live only in train with a request
      if (!(state == ST_TRAIN && request)) begin
        for (int k = 0; k < LANES; k++) begin
          lanes[k].seen_ready = 0;
          lanes[k].seen_both  = 0;
        end
      end

      // Own fabric
      for (int k = 0; k < LANES; k++)
        lanes[k].drain(state == ST_ACTIVE);

      // Transmit
      all_ready = 1;
      for (int k = 0; k < LANES; k++)
        if (!lanes[k].seen_ready)
          all_ready = 0;
      sent_ready      = (state == ST_TRAIN) && request && all_locked();
      sent_marker_ack = (state == ST_TRAIN) && request && all_ready;
      for (int k = 0; k < LANES; k++) begin
        case (state)
          ST_ACTIVE:
            tx[k] = lanes[k].transmit_active();
          ST_DISABLED: begin
            tx[k] = '0;
            lanes[k].tx_nak_this_cycle    = 0;
            lanes[k].tx_stream_this_cycle = -1;
          end
          default:
            tx[k] = lanes[k].transmit_training(sent_ready, sent_marker_ack);
        endcase
        if (state != ST_ACTIVE)
          lanes[k].gen_count = lanes[k].gen_count + 16'd1;
      end
    endfunction

  endclass

endpackage
