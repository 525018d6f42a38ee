.. ============================================================================
.. interface.rst  Pibgorn-D2D ports, registers and transfer rules
.. ============================================================================

==============================
Pibgorn-D2D Interface
==============================

1 Top-Level Ports
=================

``pibgorn_d2d`` has the ports of Table 1. K runs from 0 to 7. Every input is
captured by a register, through at most a few gates. Every output is driven
by a register, apart from fab_out_data, which leaves one AND-OR gate that
selects one of the two egress entries.

======================  =========  =====  ============  ======  ==========================================================
Port                    Direction  Width  Clock         Edge    Function
======================  =========  =====  ============  ======  ==========================================================
core_clk                in         1                    north   core clock, 1.0 GHz
core_rst_n              in         1      async         north   core reset, active low
fab_in_valid            in         1      core_clk      north   fab_in_data holds a beat
fab_in_data             in         2048   core_clk      north   transmit beat, lane K in bits 256K+255 to 256K
fab_in_ready            out        1      core_clk      north   the block takes the beat offered in this cycle
fab_out_valid           out        1      core_clk      north   fab_out_data holds a beat with at least one data flit
fab_out_data            out        2048   core_clk      north   receive beat, lane K in bits 256K+255 to 256K
fab_out_ready           in         1      core_clk      north   the fabric takes the beat offered in this cycle
phyK_tx_data            out        640    core_clk      south   wire levels of lane K, section 4.2 of the specification
phyK_rx_data            in         256    phyK_rx_clk   south   comparator outputs of lane K
phyK_rx_clk             in         1                    south   forwarded receive clock of lane K
phyK_rx_rst_n           in         1      async         south   receive-domain reset of lane K, active low
lnk_state               out        2      core_clk      north   0 disabled, 1 train, 2 active, 3 error
lnk_up                  out        1      core_clk      north   the link is active and data beats are sent
lnk_lock                out        32     core_clk      north   bit 4K+G: logical group G of lane K is locked to training
lnk_cause               out        3      core_clk      north   why the link last left active (Table 4)
lnk_retry               out        8      core_clk      north   bit K: lane K started a replay in the previous cycle
lnk_discards            out        8      core_clk      north   data beats discarded outside active, saturating
scan_en                 in         1      shift clocks  north   scan shift enable and clock-gate test enable
test_mode               in         1      static        north   test mode: reset bypass
scan_in                 in         56     shift clocks  north   chain inputs, Table 2
scan_out                out        56     shift clocks  north   chain outputs, Table 2
======================  =========  =====  ============  ======  ==========================================================

The scan chains are numbered as Table 2 gives.

==============  ===================================================
Bits            Chain
==============  ===================================================
6K to 6K+3      module K, core_clk chains 0 to 3
6K+4, 6K+5      module K, phy_rx_clk chains 0 and 1
48 to 55        top, core_clk chains 0 to 7
==============  ===================================================

2 Module Ports
==============

``d2d_module`` has the ports of Table 3. Every data port between the levels
is registered on both sides. tx_flit_ready and rx_flit_accept leave a
register and drive only a few gates on the receiving side. The ``ctl_`` settings
are static while the link is active.

======================  =========  =====  ===========  ======  ===============================================================
Port                    Direction  Width  Clock        Edge    Function
======================  =========  =====  ===========  ======  ===============================================================
core_clk                in         1                   north   core clock
core_rst                in         1      core_clk     north   synchronous reset, active high
tx_flit_valid           in         1      core_clk     north   tx_flit_data holds a data flit to send
tx_flit_data            in         256    core_clk     north   flit (active) or raw word (not active)
tx_flit_ready           out        1      core_clk     north   at least four input buffer entries are free
rx_flit_valid           out        1      core_clk     north   rx_flit_data holds the head of the output buffer
rx_flit_data            out        256    core_clk     north   received data flit, or a raw word when sts_raw_valid is high
rx_flit_accept          in         1      core_clk     north   pop the output buffer head in this cycle
ctl_active              in         1      core_clk     north   run the flit protocol; low: raw words, flushed transmit state
ctl_fifo_start          in         1      core_clk     north   one-cycle pulse: restart the deskew read pointers
ctl_offset              in         12     core_clk     north   FIFO read offset of physical group g in bits 3g+2 to 3g
ctl_rotate              in         16     core_clk     north   rotation of physical group g in bits 4g+3 to 4g
ctl_map                 in         8      core_clk     north   logical group G takes physical group bits 2G+1 to 2G
ctl_replay_timeout      in         8      core_clk     north   replay timer limit in cycles
ctl_retry_limit         in         4      core_clk     north   replays without progress before sts_retry_limit
sts_good_flit           out        1      core_clk     north   a flit with a good CRC, idle or data, was received
sts_busy                out        1      core_clk     north   the last good flit had busy set
sts_train_word          out        1      core_clk     north   a training word was received
sts_raw_valid           out        1      core_clk     north   rx_flit_data holds a raw received word
sts_slip                out        1      core_clk     north   a deskew FIFO read age left its working range
sts_rx_reset            out        1      core_clk     north   the receive domain is in reset (synchronized)
sts_retry_limit         out        1      core_clk     north   the retry counter passed ctl_retry_limit
sts_replay              out        1      core_clk     north   a replay started
phy_tx_data             out        640    core_clk     south   wire levels
phy_rx_data             in         256    phy_rx_clk   south   comparator outputs
phy_rx_clk              in         1                   south   forwarded receive clock
phy_rx_rst_n            in         1      async        south   receive-domain reset, active low
scan_en                 in         1      shift        north   scan shift enable and clock-gate test enable
test_mode               in         1      static       north   reset bypass
scan_in                 in         6      shift        north   chains 0 to 3 on core_clk, 4 and 5 on phy_rx_clk
scan_out                out        6      shift        north   chain outputs
======================  =========  =====  ===========  ======  ===============================================================

2.1 Module behaviour by mode
----------------------------

With ctl_active high the module runs the protocol of section 3 of the
specification. tx_flit_valid writes one flit into the input buffer whatever
tx_flit_ready shows, and only data flits are offered. The sender raises it
only if tx_flit_ready was high a fixed one to three cycles earlier (three at
the top, section 4.7 of the specification). The output buffer head is on
rx_flit_data with rx_flit_valid, and sts_raw_valid is low. A received
training word raises sts_train_word and is not stored.

With ctl_active low the module flushes its input buffer, window, replay and
retry state, returns its sequence number to 0 and its ack to 255, and clears
its nak and busy state. It sends tx_flit_data raw in every cycle, with the
transmit path's latency and without sequence, CRC or replay buffer. The
output buffer keeps the flits that it holds and delivers them by
rx_flit_accept. Once it is empty, every received word, after rotation, group
map and decode, is presented on rx_flit_data with sts_raw_valid high at the
fourth core edge after its FIFO read, as a flit enters the output buffer.
rx_flit_valid is then low, and a word is presented in every cycle whatever
rx_flit_accept says.

The module registers ctl_active once more. A word on tx_flit_data in cycle
k is sent raw if ctl_active was low in cycle k - 1, and tx_flit_valid is
taken only if ctl_active was high in cycle k - 1. The top raises lnk_up and
ctl_active at the same edge, so the first beat offered with lnk_up high
reaches the module two cycles after its ctl_active copy rises. On
activation two raw slots already in flight leave before the first idle flit.
On deactivation one slot leaves with the old state, then one idle flit, then
raw words.

sts_good_flit and sts_train_word are reported in both modes, one cycle after
the word's check stage. sts_busy is low while ctl_active is low.

3 Configuration
===============

3.1 Configuration flit
----------------------

A configuration flit is a flit of type 2 in lane 0 of a beat taken at
fab_in. It writes one register: payload bits 43:32 hold the address and bits
31:0 the data. Other payload bits are ignored. The flit is consumed by the
decoder, module 0 gets an empty lane in its place, and lanes 1 to 7 of the
same beat go to their modules. A config flit is taken in every link state.
A type 2 flit in lanes 1 to 7 is an empty lane. A LINK_CMD write shows on
lnk_state at the second core edge after its beat is taken. Other writes load
their register at that edge, and the lanes' copies at the third.

3.2 Register map
----------------

Table 4 gives the registers. Writes to registers other than LINK_CMD are
ignored while the link is active. Writes to unlisted addresses are ignored.
Data bits outside a register's fields are ignored.
There is no read path: status leaves on the ``lnk_`` outputs.

=============  ==============  ========  ===============================================================  ===========
Address        Register        Bits      Field                                                            Reset
=============  ==============  ========  ===============================================================  ===========
0x000          LINK_CMD        1:0       command: 0 disable, 1 train, 2 activate, 3 no state change       none
0x001          TRAIN_CFG       7:0       lock_words: consecutive good words for group lock (0 acts as 1)  16
0x002          FLIT_TIMEOUT    11:0      lane without a good flit, in units of 16 cycles; 0 disables,     64
                                         and 16 x FLIT_TIMEOUT must exceed the round trip (section 4.7
                                         of the specification)
0x003          BUSY_TIMEOUT    11:0      lane with busy seen continuously, in units of 16 cycles; 0 off   4095
0x004          REPLAY_CFG      7:0       replay timer limit in cycles (ctl_replay_timeout), also the      96
                                         handshake hold-off; must exceed the handshake round trip
                                         (section 3.6 of the specification)
               REPLAY_CFG      11:8      retry limit (ctl_retry_limit)                                    8
0x100 + 4K+g   GROUP_CFG       3:0       rotation of physical group g of module K                         0
               GROUP_CFG       6:4       FIFO read offset of physical group g of module K                 0
               GROUP_CFG       9:8       physical group that logical group g of module K takes            g
=============  ==============  ========  ===============================================================  ===========

A write to GROUP_CFG of module K pulses that module's ctl_fifo_start one
cycle after the setting reaches it. LINK_CMD 1 or 2 while the link is in
error, disabled or train moves it to train, with an activation request for 2.
LINK_CMD 1 while active leaves active for train without a request, and 0
leaves any state for disabled. LINK_CMD 2 while active leaves the state
unchanged.

lnk_discards counts each beat taken outside active with a data flit in any
lane, including one with a config flit in lane 0. A discarded beat is
counted at the second core edge after it is taken. Every LINK_CMD write, 3
included, clears it at the third core edge after the LINK_CMD beat, and a
beat counted at the clearing edge stays counted.

Table 5 gives the lnk_cause codes. lnk_cause keeps its value until the link
enters active again, when it returns to 0.

======  ==================================================
Code    Cause
======  ==================================================
0       none since the last activation
1       a LINK_CMD command
2       training words from the partner (retrain)
3       deskew FIFO slip
4       receive-domain reset
5       retry limit
6       flit timeout
7       busy timeout
======  ==================================================

4 Transfers
===========

A beat is taken at fab_in at a core edge at which fab_in_valid and
fab_in_ready are both high. A data beat is sent when lnk_up was high in the
cycle in which it was offered, and discarded and counted otherwise. A beat is
taken at fab_out at an edge at which fab_out_valid and fab_out_ready are both
high. fab_out_valid and fab_out_data hold while fab_out_ready is low.

Table 6 gives the outcome wherever two requests meet on one resource.

=================================================  ==================================================================
Requests                                           Outcome
=================================================  ==================================================================
config and data flits in one beat                  lane 0 config is consumed; lanes 1 to 7 are sent as data
two writes to one register in consecutive beats    both apply in beat order; the later value stays
LINK_CMD in the cycle the link leaves active       the command applies after the exit, and sets lnk_cause only if it
                                                   caused the exit
retry request in a replay-buffer write cycle       the write completes; the replay read follows one cycle later
ack and nak in one flit                            the ack releases the window first; the replay starts at ack + 1
nak during a replay                                the replay restarts at the nak's ack + 1
full window and a nak                              the replay runs; new flits wait for room and for its end
busy during a replay                               the replay is abandoned; the nak after busy restarts it
fabric transmit stall during a replay              independent: fab_in_ready falls when the input buffers fill
fab_out_ready low during a partner's replay        flits that find the output buffer full set busy and are replayed
received training word and a full output buffer    the word is dropped after activation; before, it waits for the
                                                   buffer to drain
several exit causes in one cycle                   lnk_cause takes the lowest code
settings write taken one edge before the link      entry waits until the write has reached the modules, so the
would enter active                                 setting applies to the session that follows
settings write taken at the edge the link enters   the write is ignored, as every settings write while active;
active, one edge before lnk_state shows active     a LINK_CMD taken at that edge acts on the active link
=================================================  ==================================================================
