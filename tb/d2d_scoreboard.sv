// ============================================================================
// d2d_scoreboard.sv  Per-lane ordered flit streams, both directions
// ============================================================================

package d2d_scoreboard_pkg;

  import d2d_tb_pkg::*;

  class d2d_scoreboard;

    // Transmit direction: data lanes taken at fab_in, checked where the
    // partner accepts them
    logic [255:0] tx_flit [LANES][$];
    longint       tx_edge [LANES][$];
    bit           tx_optional [LANES][$];
    int           tx_taken [LANES];
    int           tx_checked [LANES];
    int           tx_lost [LANES];

    // Receive direction: the partner's new flits, checked at fab_out
    logic [255:0] rx_flit [LANES][$];
    int           rx_stream [LANES][$];
    bit           rx_optional [LANES][$];
    int           rx_written [LANES];
    int           rx_delivered [LANES];
    int           rx_lost [LANES];

    function new();
      for (int k = 0; k < LANES; k++) begin
        tx_taken[k]     = 0;
        tx_checked[k]   = 0;
        tx_lost[k]      = 0;
        rx_written[k]   = 0;
        rx_delivered[k] = 0;
        rx_lost[k]      = 0;
      end
    endfunction

    // ------------------------------------------------------------------------
    // Transmit direction
    // ------------------------------------------------------------------------

    function void add_tx(int lane, logic [255:0] flit, longint taken_edge);
      tx_flit[lane].push_back(flit);
      tx_edge[lane].push_back(taken_edge);
      tx_optional[lane].push_back(0);
      tx_taken[lane]++;
    endfunction

    // The design left active: what it had not delivered may be lost
    function void tx_exit();
      for (int k = 0; k < LANES; k++)
        for (int i = 0; i < tx_optional[k].size(); i++)
          tx_optional[k][i] = 1;
    endfunction

    function void check_tx(int lane, logic [255:0] received);
      while (tx_flit[lane].size() > 0 && tx_optional[lane][0] &&
             tx_flit[lane][0][215:0] != received[215:0]) begin
        void'(tx_flit[lane].pop_front());
        void'(tx_edge[lane].pop_front());
        void'(tx_optional[lane].pop_front());
        tx_lost[lane]++;
      end
      if (tx_flit[lane].size() == 0) begin
        d2d_report::fail($sformatf("lane %0d: partner accepted a flit that fab_in never took (payload %h)",
                                   lane, received[215:176]));
        return;
      end
      if (tx_flit[lane][0][215:0] != received[215:0])
        d2d_report::fail($sformatf("lane %0d: partner accepted payload %h, expected %h next (order or content)",
                                   lane, received[215:176], tx_flit[lane][0][215:176]));
      else if (received[223:220] != TYPE_DATA || received[217:216] != 2'b00)
        d2d_report::fail($sformatf("lane %0d: accepted data flit has type %0d, reserved %b",
                                   lane, received[223:220], received[217:216]));
      void'(tx_flit[lane].pop_front());
      void'(tx_edge[lane].pop_front());
      void'(tx_optional[lane].pop_front());
      tx_checked[lane]++;
    endfunction

    function int tx_mandatory(int lane);
      int count;
      count = 0;
      for (int i = 0; i < tx_optional[lane].size(); i++)
        if (!tx_optional[lane][i])
          count++;
      return count;
    endfunction

    // ------------------------------------------------------------------------
    // Receive direction
    // ------------------------------------------------------------------------

    function void add_rx(int lane, logic [255:0] flit, int stream);
      rx_flit[lane].push_back(flit);
      rx_stream[lane].push_back(stream);
      rx_optional[lane].push_back(0);
      rx_written[lane]++;
    endfunction

    // The partner left active: flits it had no ack for may be lost
    function void rx_exit(int lane, int stream_acked);
      for (int i = 0; i < rx_stream[lane].size(); i++)
        if (rx_stream[lane][i] > stream_acked)
          rx_optional[lane][i] = 1;
    endfunction

    // A core reset loses whatever the design held
    function void all_optional();
      for (int k = 0; k < LANES; k++) begin
        for (int i = 0; i < rx_optional[k].size(); i++)
          rx_optional[k][i] = 1;
        for (int i = 0; i < tx_optional[k].size(); i++)
          tx_optional[k][i] = 1;
      end
    endfunction

    function int check_rx(int lane, logic [255:0] delivered);
      int stream;
      while (rx_flit[lane].size() > 0 && rx_optional[lane][0] &&
             (rx_flit[lane][0][215:0] != delivered[215:0] ||
              rx_flit[lane][0][239:232] != delivered[239:232])) begin
        void'(rx_flit[lane].pop_front());
        void'(rx_stream[lane].pop_front());
        void'(rx_optional[lane].pop_front());
        rx_lost[lane]++;
      end
      if (rx_flit[lane].size() == 0) begin
        d2d_report::fail($sformatf("lane %0d: fab_out delivered a flit the partner never sent (payload %h, seq %0d)",
                                   lane, delivered[215:176], delivered[239:232]));
        return -1;
      end
      if (rx_flit[lane][0][215:0] != delivered[215:0] || rx_flit[lane][0][239:232] != delivered[239:232])
        d2d_report::fail($sformatf("lane %0d: fab_out delivered seq %0d payload %h, expected seq %0d payload %h (loss, duplicate or order)",
                                   lane, delivered[239:232], delivered[215:176],
                                   rx_flit[lane][0][239:232], rx_flit[lane][0][215:176]));
      else if (delivered[223:220] != TYPE_DATA || delivered[217:216] != 2'b00 || !crc_good(delivered))
        d2d_report::fail($sformatf("lane %0d: delivered flit seq %0d is not carried as received (type %0d, crc %s)",
                                   lane, delivered[239:232], delivered[223:220],
                                   crc_good(delivered) ? "good" : "bad"));
      stream = rx_stream[lane][0];
      void'(rx_flit[lane].pop_front());
      void'(rx_stream[lane].pop_front());
      void'(rx_optional[lane].pop_front());
      rx_delivered[lane]++;
      return stream;
    endfunction

    function int rx_mandatory(int lane);
      int count;
      count = 0;
      for (int i = 0; i < rx_optional[lane].size(); i++)
        if (!rx_optional[lane][i])
          count++;
      return count;
    endfunction

    function int total_delivered();
      int total;
      total = 0;
      for (int k = 0; k < LANES; k++)
        total += rx_delivered[k];
      return total;
    endfunction

    function int total_checked();
      int total;
      total = 0;
      for (int k = 0; k < LANES; k++)
        total += tx_checked[k];
      return total;
    endfunction

  endclass

endpackage
