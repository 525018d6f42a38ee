// ============================================================================
// d2d_channel.sv  One lane of wires, comparators, skew and clock
// ============================================================================

`timescale 1ns/1ps

package d2d_channel_pkg;

  import d2d_tb_pkg::*;

  localparam int HISTORY = 16;

  class d2d_channel;

    int               lane;

    // ========================================================================
    // Settings, written by the bench
    // ========================================================================

    longint period_ps;
    longint first_core_ps;
    longint phase_ps;
    longint hold_ps;
    int     delay_cycles;
    int     skew_ui [4];
    int     group_map [4];
    int     offset_base;
    int     offset_extra [4];
    bit     silent;

    // The clock moves by one picosecond every wander_step cycles until it
    // reaches wander_target_ps
    longint wander_target_ps;
    int     wander_step;
    longint wander_now_ps;

    // ========================================================================
    // Line code tables
    // ========================================================================

    logic [9:0] nibble_codes [16];
    logic [3:0] code_comparators [1024];
    int         code_nibbles [1024];

    // ========================================================================
    // Partner to design state
    // ========================================================================

    logic [255:0] queue_words [$];
    int           queue_streams [$];
    int           queue_naks [$];

    logic [255:0] history [HISTORY];
    int           history_stream [HISTORY];
    int           history_nak [HISTORY];
    longint       edge_time [HISTORY];
    longint       rx_edges;

    int           read_edge_of_stream [int];
    bit           retransmitted [int];
    longint       nak_request_edges [$];
    int           nak_request_acks [$];

    // Design to partner delay line
    logic [255:0] d2p_words [$];
    bit           d2p_bad [$];
    longint       d2p_edges [$];

    function new(int index);
      lane             = index;
      period_ps        = 1000;
      first_core_ps    = 1000;
      phase_ps         = 500;
      hold_ps          = 20;
      delay_cycles     = 0;
      offset_base      = 0;
      silent           = 0;
      wander_target_ps = 0;
      wander_step      = 4;
      wander_now_ps    = 0;
      rx_edges         = 0;
      adjust_ps        = 0;
      step_cycles      = 0;
      for (int p = 0; p < GROUPS; p++) begin
        skew_ui[p]      = 0;
        group_map[p]    = p;
        offset_extra[p] = 0;
      end
      for (int n = 0; n < 16; n++)
        nibble_codes[n] = encode_nibble(4'(n));
      for (int c = 0; c < 1024; c++) begin
        code_comparators[c] = comparators(10'(c));
        code_nibbles[c]     = -1;
      end
      for (int n = 0; n < 16; n++)
        code_nibbles[nibble_codes[n]] = n;
      for (int i = 0; i < HISTORY; i++) begin
        history[i]        = '0;
        history_stream[i] = -1;
        history_nak[i]    = -1;
        edge_time[i]      = 0;
      end
      set_delay(5);
    endfunction

    // ========================================================================
    // Partner to design
    // ========================================================================

    function logic [255:0] to_comparators(logic [255:0] word);
      logic [255:0] bits;
      for (int u = 0; u < 64; u++)
        bits[4*u +: 4] = code_comparators[nibble_codes[word[4*u +: 4]]];
      return bits;
    endfunction

    // The partner's transmitter, once per core cycle; a nak carries its ack
    function void push_partner(logic [255:0] word, int stream, bit nak, int ack, int flip_bit, bit lose);
      logic [255:0] bits;
      bits = to_comparators(word);
      if (flip_bit >= 0)
        bits[flip_bit] = ~bits[flip_bit];
      if (lose || silent)
        bits = '0;
      queue_words.push_back(bits);
      queue_streams.push_back(stream);
      queue_naks.push_back(nak && flip_bit < 0 && !lose && !silent ? ack : -1);
    endfunction

    // Change the channel delay while the link is quiet
    function void set_delay(int cycles);
      while (queue_words.size() > cycles) begin
        void'(queue_words.pop_back());
        void'(queue_streams.pop_back());
        void'(queue_naks.pop_back());
      end
      while (queue_words.size() < cycles) begin
        queue_words.push_back('0);
        queue_streams.push_back(-1);
        queue_naks.push_back(-1);
      end
      while (d2p_words.size() > cycles) begin
        void'(d2p_words.pop_back());
        void'(d2p_bad.pop_back());
        void'(d2p_edges.pop_back());
      end
      while (d2p_words.size() < cycles) begin
        d2p_words.push_back('0);
        d2p_bad.push_back(0);
        d2p_edges.push_back(-1);
      end
      delay_cycles = cycles;
    endfunction

    function int word_delay(int physical);
      return (skew_ui[physical] + 15) / 16;
    endfunction

    function int largest_delay();
      int largest;
      largest = 0;
      for (int p = 0; p < GROUPS; p++)
        if (word_delay(p) > largest)
          largest = word_delay(p);
      return largest;
    endfunction

    // GROUP_CFG fields of physical group p
    function int rotation(int physical);
      return (16 - skew_ui[physical] % 16) % 16;
    endfunction

    function int read_offset(int physical);
      return largest_delay() - word_delay(physical) + offset_base + offset_extra[physical];
    endfunction

    function int group_cfg(int group);
      return rotation(group) | (read_offset(group) << 4) | (group_map[group] << 8);
    endfunction

    // Word captured at the receive edge after edge n, physical group p
    function logic [63:0] frame_group(longint n, int physical);
      int          logical;
      int          whole;
      int          part;
      logic [63:0] current;
      logic [63:0] previous;
      logical = 0;
      for (int g = 0; g < GROUPS; g++)
        if (group_map[g] == physical)
          logical = g;
      whole    = skew_ui[physical] / 16;
      part     = skew_ui[physical] % 16;
      current  = history[int'((n - whole) % HISTORY)][64*logical +: 64];
      previous = history[int'((n - whole - 1 + HISTORY) % HISTORY)][64*logical +: 64];
      if (part == 0)
        return current;
      return (current << (4 * part)) | (previous >> (4 * (16 - part)));
    endfunction

    // First core edge at least 60 ps after a time
    function int core_edge_after(longint time_ps);
      longint distance;
      distance = time_ps + 60 - first_core_ps;
      if (distance <= 0)
        return 0;
      return int'((distance + period_ps - 1) / period_ps);
    endfunction

    // ========================================================================
    // Receive clock and data, stepped by the bench at every receive edge
    // ========================================================================

    longint adjust_ps;
    int     step_cycles;

    function longint first_edge_ps();
      return first_core_ps + phase_ps;
    endfunction

    function void rising_edge(longint now_ps);
      longint index;
      longint source;
      int     read_edge;
      rx_edges++;
      index = rx_edges;
      edge_time[int'(index % HISTORY)] = now_ps;

      // Next word into the history
      if (queue_words.size() > 0) begin
        history[int'(index % HISTORY)]        = queue_words.pop_front();
        history_stream[int'(index % HISTORY)] = queue_streams.pop_front();
        history_nak[int'(index % HISTORY)]    = queue_naks.pop_front();
      end else begin
        history[int'(index % HISTORY)]        = '0;
        history_stream[int'(index % HISTORY)] = -1;
        history_nak[int'(index % HISTORY)]    = -1;
      end

      // The word framed after edge n is captured at edge n + 1 and written
      // at edge n + 2, so the flit whose last word is written now entered
      // the history word_delay + 2 edges ago.
      source = index - 2 - word_delay(0);
      if (source > 0) begin
        read_edge = core_edge_after(now_ps) + 2 + read_offset(0);
        if (history_stream[int'(source % HISTORY)] >= 0 &&
            !read_edge_of_stream.exists(history_stream[int'(source % HISTORY)]))
          read_edge_of_stream[history_stream[int'(source % HISTORY)]] = read_edge;
        if (history_nak[int'(source % HISTORY)] >= 0) begin
          nak_request_edges.push_back(read_edge + 4);
          nak_request_acks.push_back(history_nak[int'(source % HISTORY)]);
        end
      end

      // Phase wander
      adjust_ps = 0;
      step_cycles++;
      if (step_cycles >= wander_step) begin
        step_cycles = 0;
        if (wander_now_ps < wander_target_ps)
          adjust_ps = 1;
        else if (wander_now_ps > wander_target_ps)
          adjust_ps = -1;
        wander_now_ps += adjust_ps;
      end
    endfunction

    function logic [255:0] framed_word();
      logic [255:0] word;
      for (int p = 0; p < GROUPS; p++)
        word[64*p +: 64] = frame_group(rx_edges, p);
      return word;
    endfunction

    function longint high_ps();
      return period_ps / 2 - hold_ps;
    endfunction

    function longint low_ps();
      return period_ps - period_ps / 2 + adjust_ps;
    endfunction

    // ========================================================================
    // Design to partner
    // ========================================================================

    function bit decode_wires(logic [639:0] wires, output logic [255:0] word);
      int nibble;
      bit bad;
      bad = 0;
      for (int g = 0; g < GROUPS; g++)
        for (int u = 0; u < UIS; u++) begin
          nibble = code_nibbles[wires[160*g + 10*u +: 10]];
          if (nibble < 0 || $isunknown(wires[160*g + 10*u +: 10])) begin
            bad    = 1;
            nibble = 0;
          end
          word[64*g + 4*u +: 4] = 4'(nibble);
        end
      return bad;
    endfunction

    // Once per core edge: the design's word in, the delayed word out
    function void pass_design(logic [255:0] word, bit bad, longint edge_index,
                              output logic [255:0] delayed, output bit delayed_bad,
                              output longint delayed_edge);
      d2p_words.push_back(word);
      d2p_bad.push_back(bad);
      d2p_edges.push_back(edge_index);
      delayed      = d2p_words.pop_front();
      delayed_bad  = d2p_bad.pop_front();
      delayed_edge = d2p_edges.pop_front();
    endfunction

  endclass

endpackage
