.. ============================================================================
.. specification.rst  Pibgorn-D2D design specification
.. ============================================================================

=================================
Pibgorn-D2D Design Specification
=================================

1 Design
========

Pibgorn-D2D is a die-to-die link controller for a compute chiplet, built in
ASAP7 for a 1.0 GHz core clock. It moves one 2,048-bit beat per cycle in each
direction between the on-die fabric and eight PHY lanes. Each lane carries one
256-bit flit per cycle over four groups of five single-ended wires, so the
block carries 2.048 Tb/s each way. Flits are protected by CRC-16 and recovered
by go-back-N retry over a 64-flit window.

The block has two levels. The top, ``pibgorn_d2d``, holds one retiming stage
per direction at the fabric edge, the link state machine, training-pattern
generation and checking, and the configuration decoder. It instantiates the
hardened partition ``d2d_module`` eight times as ``u_module0`` to
``u_module7``. Module K serves PHY K and carries bits 256K+255 to 256K of both
fabric buses, called lane K.

The memory release withdraws fakeram7_64x256. Each module's replay buffer is
four fakeram7_128x64 width slices, 32 macros in the block, with the 64-flit
window and the replay latency of the withdrawn macro. No level instantiates
fakeram7_64x256, and the platform set-up script removes it from the kit's
lists at build time.

Table 1 gives the size of each level. The first estimates were made before
the RTL. The measured counts are those of the frozen RTL with DESKEW_DEPTH 5,
after synthesis and in the final layout with taps and fill left out. The
ceilings are those of the locked limits, twice the first estimates.

========================  ======  ==============  ===========  ======  =======  ==================
Level                     Copies  First estimate  Synthesized  Final   Ceiling  Macros
========================  ======  ==============  ===========  ======  =======  ==================
d2d_module                8       24,000 each     17,958 each  22,477  48,000   4 fakeram7_128x64
pibgorn_d2d, own logic    1       14,000          21,095       38,753  28,000   none
========================  ======  ==============  ===========  ======  =======  ==================

The module came out about a quarter below its estimate. At depth 5 its
first synthesis gave 6,198 flip-flops, 73 clock gates and about 11,900 other
cells besides the four macros. Deskew depth, which was expected to move the
size most, changes it by less than 5% over the accepted depths (section
1.1), so no depth comes near 24,000. The top's own logic came out half
again above its estimate, because its registers are wider than the estimate
allowed for. The 2,048-bit ingress register, the egress buffer of two
entries across all 2,048 bits (section 5.2) and training generation and
checking in every lane (section 5.4) take more than 8,000 flip-flops. At
both levels the flip-flops that synthesis may use have an inverted output
only, and synthesis keeps each register's polarity, so most flip-flops
carry an inverter. From synthesis to the final layout the module gains
about 4,500 repair, clock-tree and hold cells, and the top about 17,700:
11,437 port buffers (section 7), 2,733 hold delay cells and the cells of the
clock tree and of timing repair (release 1.2). The ceiling applies to the synthesized
logic, as the sign-off size check counts it.

Release 1.4 is a new base layout of both levels from the release 1.3 RTL,
with spare cell groups for later metal-only fixes (section 9) and with
release 1.3's pins, pin order and outline unchanged.

1.1 Deskew depth
----------------

``DESKEW_DEPTH`` (D) is the number of 64-bit entries in each group's deskew
FIFO. It is a parameter of ``d2d_module`` with the default set in the RTL. It
is chosen after the first synthesis among the working depths up to 6, nearest
24,000 cells per module. Section 4.3 derives the synchronization margin, the
smallest working depth and the skew range.

The first synthesis at SS gave 17,390 cells at depth 4, 18,180 at depth 5 and
18,005 at depth 6 (the run record of the module cell counts). No depth
reaches 24,000, and depth 5 is nearest, so DESKEW_DEPTH is 5. It carries
16 UI of skew between groups for any framing and 31 UI for a favourable one.

The RTL is frozen from commit 400607e on, together with the outline of
section 7. A later change needs a reason from a report, a review or a
failing test.

2 Clocks, Resets and Modes
==========================

Table 2 lists the clocks. Clock names equal their top-level source ports.

==========================  ===========  ==========  ===========  ===========================================
Clock                       Module pin   func        shift        Registers
==========================  ===========  ==========  ===========  ===========================================
core_clk                    core_clk     1.000 ns    10.0 ns      everything but the receive front end
phy0_rx_clk to phy7_rx_clk  phy_rx_clk   1.000 ns    10.0 ns      receive input register, FIFO storage, write pointer, receive reset synchronizer
==========================  ===========  ==========  ===========  ===========================================

A receive clock is forwarded by the partner's PHY. It has the core clock's
frequency, since both dies take their clocks from one package reference, but
its phase is arbitrary and wanders slowly after training. The largest phase
wander after training is 2 UI (0.125 cycle) either way. The receive clock is
asynchronous to core_clk for timing. The deskew FIFO is the only data
crossing. Its write pointer crosses as a Johnson count, which changes one bit
per step, through a two-stage synchronizer, and the core side reads only
entries that the synchronized pointer shows written. The receive-domain reset
state crosses through its own two-stage synchronizer. These crossings are
bounded by set_max_delay of one period with set_false_path -hold. The
asynchronous reset inputs (core_rst_n, phyK_rx_rst_n) reach only their reset
synchronizers and carry the same bound. No other timing exception is used in
func mode.

2.1 Resets
----------

Table 3 states what each reset does. No port accepts a transfer while the
logic behind it is in reset.

===============  ===================================================================================================================
Reset            Effect
===============  ===================================================================================================================
core_rst_n       Asserted asynchronously, released through a two-stage synchronizer at the top. Every core-domain register of the
                 top takes its reset value, and each module gets the registered, active-high synchronous reset ``core_rst``, one
                 cycle after the top. The link goes to disabled and every setting to its default. fab_in_ready and fab_out_valid are
                 low from the first core edge after core_rst_n falls until reset ends. fab_in_ready rises at the third core edge
                 after core_rst_n rises, and a beat offered in that cycle is taken. The receive domains are not reset.
phyK_rx_rst_n    Resets the receive domain of module K alone, through a reset synchronizer inside the module (asynchronous
                 assertion, release on the second phy_rx_clk edge). The write pointer returns to zero and no FIFO entry is written
                 while it is asserted. The state crosses to the core side as sts_rx_reset. If the link is active it leaves active
                 for error (cause receive reset). The core side restarts the FIFO read pointers itself on the fourth core edge
                 after sts_rx_reset falls. The other modules and the top are untouched.
===============  ===================================================================================================================

Functional flip-flops use a synchronous reset or none, because ASAP7 scan
flip-flops have no asynchronous reset. Only the reset synchronizers use an
asynchronous reset, and they are kept out of the scan chains. In test_mode the
synchronizers pass their reset input straight through, so the reset pins
control every reset during test. A pattern holds them inactive, so the
registers reset straight from a synchronizer's output are not reset in
capture, and the registered copies of the reset take their scan values.
After test, core_rst_n and every phyK_rx_rst_n must be asserted with
test_mode low before the link is used, because the registers hold scan data.

2.2 Modes
---------

In func every clock runs at 1.0 GHz, with scan_en and test_mode low. Each
clock gate then follows its functional enable.

In test, test_mode is held high from the first shift to the last unload.
It bypasses the reset synchronizers, so core_rst_n and phyK_rx_rst_n reach
the resets directly and are held inactive through a pattern. scan_en
selects the phase. In shift, scan_en is high, every clock runs at 100 MHz
from its own port, and every clock gate is open through its test enable,
which is on scan_en. In capture, scan_en is low and one clock edge is
applied. Each clock gate then follows its functional enable, so the gated
registers capture only where their enable is asserted, as in func. Shift is
timed by the shift constraints and capture by the func constraints, which
hold the same paths at ten times the frequency. Section 6.1 states how
scan_en must change between the two phases.

3 Flit and Link Protocol
========================

3.1 Flit format
---------------

Table 4 gives the flit fields. The fabric fills type and payload, and the
transmit flit stage fills the rest.

==========  ==========  =========================================================================
Bits        Field       Meaning
==========  ==========  =========================================================================
255:240     crc         CRC-16, polynomial 0x1021, initial value 0xFFFF, no reflection and no
                        final XOR, over bits 239 down to 0, bit 239 first
239:232     seq         sequence number of a data flit, zero in an idle flit
231:224     ack         last sequence number received in order
223:220     type        0 idle, 1 data, 2 config (fab_in lane 0 only), 15 training word
219         nak         retry request from ack + 1
218         busy        the sender's output buffer is full
217:216     reserved    zero
215:0       payload     fabric data; zero in an idle flit
==========  ==========  =========================================================================

Only data flits take a sequence number and are stored in the replay buffer.
Idle flits carry ack, nak and busy. A lane of fab_in whose type is not data
(or config in lane 0) is an empty lane and is not sent.

3.2 Training word
-----------------

A training word is a raw 256-bit pattern from the top's generator. It bypasses
sequence fill, CRC and the replay buffer in both directions. Each group G
carries the 64-bit word of Table 5, with bit numbers local to the group
(flit bit 64G + b). The layout puts type 15 and reserved 2'b11 where a flit
has its type and reserved fields, so no flit is ever taken for a training
word.

=======  ======================================================
Bits     Value
=======  ======================================================
63:56    signature 8'hA7
55:54    group identity G
53       ready marker
52       marker acknowledge
51:48    zero
47:32    word count, one more in each word
31:28    4'hF
27:26    zero
25:24    2'b11
23:16    8'h5A
15:0     inverted word count
=======  ======================================================

A received word is a training word when every group has the signature in
bits 63:56 and 8'hF3 in bits 31:24. The receiver recognizes it whatever its
CRC field holds.

3.3 Go-back-N retry
-------------------

Each lane runs its own protocol with a window of 64 flits. Sequence numbers
are 8 bits and wrap.

Receiver rules:

* A data flit is accepted only with a good CRC, the expected sequence number
  and a free slot in the module's two-flit output buffer. Only an accepted
  flit advances the expected number and the ack. An accepted flit is never
  dropped later.
* Every flit with a good CRC, idle or data, delivers its ack, nak and busy
  fields to the transmitter of the same module.
* A flit with a bad CRC, or a data flit whose number is ahead of the expected
  one, is dropped, and the receiver sends one nak for the gap. It sends no
  further nak until the expected flit is accepted, because the sender's replay
  timer covers a lost nak. No nak is sent before the first flit with a good
  CRC after activation.
* A duplicate, with a number behind the expected one (up to 128 behind), is
  dropped without a nak and acknowledged again by the ack field.
* A flit dropped because the output buffer is full sets busy instead of a
  nak. Busy stays set in every transmitted flit while the buffer is full. When
  the buffer has a free slot again, busy clears and one nak is sent for the
  expected number, whatever the gap state.
* The nak and busy that the receiver owes are placed in the next flit that
  the transmitter sends, idle or data, and the nak in that flit only.

Transmitter rules:

* A new data flit takes the next sequence number, starting at 0, and is
  written to the replay buffer at address seq[6:0].
* New flits stop while a replay runs, while 64 flits are unacknowledged and
  while busy is seen. Idle flits are sent when nothing else is.
* The window runs from the flit before the oldest unacknowledged one to
  the newest flit sent. An ack that lies within it releases every flit up
  to it. Other ack values are ignored.
* A received nak starts a replay from its ack + 1 to the newest flit written,
  or restarts a replay in progress from that point. New flits resume after
  the replay.
* The replay timer counts cycles while flits are outstanding and busy is not
  seen. It restarts when the window advances or a replay starts, and when it
  reaches ctl_replay_timeout it starts a replay from the oldest unacknowledged
  flit, so replays without progress start ctl_replay_timeout + 1 cycles
  apart.
* Busy, seen as set in the last flit received with a good CRC, stops new
  flits and replays (a replay in progress is abandoned) and holds the replay
  timer. The nak that follows busy restarts the flow, and the timer covers its
  loss.
* The retry counter counts consecutive replays that bring no window advance.
  A replay started by the nak that follows busy is not counted. When the count
  exceeds ctl_retry_limit the module reports sts_retry_limit.

Further transmitter rules, settled while the replay controller was designed:

* A nak whose ack lies outside the window, or whose ack + 1 is the next
  sequence number, starts no replay and counts no retry. A nak in a flit
  that also has busy set is ignored, but its ack and busy apply.
* Within one cycle, busy of the received flit takes priority over its nak,
  and the nak over a due timer replay. A window advance in the same cycle
  cancels a due timer replay.
* A flit in the write stage when a replay starts is written, is not sent as
  a new flit, and leaves as the last flit of the replay.
* Reads already issued when a replay restarts or is abandoned are still
  sent, so at most three stale flits follow the request edge. The receiver
  drops them as duplicates or as out of order.
* Acks during a replay release the window but do not move the replay
  pointer. The first new flit follows the last replayed one without a gap.
* The timer runs while active, flits are outstanding and busy is not seen.
  If busy blocks its replay, it holds at the limit and fires once busy
  clears. A limit of 0 fires in every cycle in which the timer runs.
* The retry counter saturates at ctl_retry_limit, and sts_retry_limit pulses
  at every counted replay start that finds the count at the limit. A nak
  whose own ack advances the window restarts the count and is its first
  replay, so with ctl_retry_limit 0 it pulses sts_retry_limit.
* The nak that follows busy is found by a flag that any good flit with busy
  sets and the next nak without busy clears.
* A stored flit has its CRC computed with ack, nak and busy zero and the
  reserved bits forced to 0. The type is kept as the fabric gave it.

3.4 Requests that meet
----------------------

The following outcomes are fixed. Each has a directed case in the testbench
or a property in the Murphi models.

* An ack and a nak in one flit: the ack is applied first, then the replay
  starts from ack + 1.
* A nak during a replay restarts the replay from the nak's ack + 1.
* A replay request in the cycle of a replay-buffer write: the write completes
  first and the replay read follows one cycle later.
* A full window with a nak: the replay runs, and new flits stay stopped until
  the window has room and the replay has ended.
* Duplicates after a replay are dropped and acknowledged again, with no nak.
* Busy during a replay abandons the replay. The nak after busy restarts it.
* A lost nak is covered by the replay timer.

3.5 Findings of the protocol models
-----------------------------------

The Murphi models of the link messages and of the replay pipeline (their
own document in the model folder) found five faults in an earlier form of
these rules. Table 4a gives each and where the design stands on it.

.. list-table:: Table 4a. Model findings
   :header-rows: 1
   :widths: 6 44 50

   * - ID
     - Case found
     - Rule in the design
   * - F1
     - Busy clears before any flit has carried it, so the sender sees a nak
       without busy and counts a replay for an ordinary stall.
     - Busy is carried by at least one transmitted flit before it clears. A
       flit leaves the transmit mux in every active cycle and takes loc_busy
       before the edge at which busy can clear, so this holds as built.
   * - F2
     - A corrupted idle flit on an empty window draws a nak, and the sender
       counts a replay that sends nothing.
     - A nak whose ack + 1 is the next sequence number starts no replay and
       counts no retry (section 3.3).
   * - F3
     - After a busy timeout and a new activate command, a stale good flit of
       the partner's old session brings the end into active, and a flit of
       the new session is taken as the old session's next.
     - A good flit counts toward activation only while every lane holds the
       partner's ready marker. After reset, an exit from active or an
       activate command, the link takes no marker for a hold-off longer
       than the handshake round trip. Only the word received in the cycle
       that takes the command still reaches the flags, and it is never
       stale. After reset or active a lane takes markers, and its groups
       lock, only from their first good word without the marker
       acknowledge (section 3.6). The channel keeps
       order, so every flit and marker word that the partner sent before it
       received this end's training words arrives within the hold-off. The
       message model checks on one lane that an end enters active only on a
       word that the partner sent after it had received one that the end
       sent since it last left active, with an activate or retrain command
       also taken during a handshake. It passes with 5,951,152 states in
       226 s on two threads, and a copy without the hold-off fails in 18
       steps (the models' document, section 4). The bench covers the stale
       flit by a directed run, and the stale marker words by its handshake
       run and by ``make handshake-stale``.
   * - F4
     - With one flit outstanding, a nak at edge 0 and new flits resuming at
       edge 2, a new flit and the replayed flit meet at the transmit mux.
     - New flits resume only after the last replayed flit has passed the
       read-data register, so the first new flit follows it by one cycle.
   * - F5
     - With the ready register loaded from the count before the edge, five
       beats arrive after tx_flit_ready falls and the fifth overflows.
     - The ingress register captures at the taking edge, and each lane
       registers tx_flit_ready once before the AND for fab_in_ready, so four
       beats are in flight after tx_flit_ready falls, against the four free
       entries that it guarantees.

The replay timer limit must exceed the round trip of section 4.7 (34 cycles
at depth 6), or a timer replay starts while the acks are still in flight.
It also sets the hold-off of the handshake, so it must exceed the handshake
round trip of section 3.6 as well (46 cycles). The reset value of 96 cycles
does both.

3.6 Activation handshake
------------------------

An end commanded active keeps sending training words. Once all 32 of its
groups are locked it sets the ready marker, and it keeps it until it leaves
train with a request, even if a group loses lock in between. It sets the marker acknowledge
while it holds the partner's ready marker on every lane. It enters active
when every lane holds both markers of the partner, or when any lane
receives a flit with a good CRC while every lane holds the partner's ready
marker. It then switches every lane to flits, starts its replay timer and
raises lnk_up. Both sequence numbers start at zero, and the ack starts at
255.

After entering active, a lane ignores training words until it has received
its first flit with a good CRC, because training words that were in flight
when the partner switched still arrive for a round trip. After that, a
training word on any lane means that the partner is retraining. The link then
leaves active for train, keeps the activation request, and runs the handshake
again without a new command.

Each lane keeps two flags, the partner's ready marker and both markers
together, from the latest good word that carries a marker in all four
groups or in none. A word with a marker in every group sets its flag, a
word with it in no group clears it, and a word whose groups disagree
leaves it as it is. Both flags are also cleared outside train with a
request and by LINK_CMD 0, 1 and 2. A marker counts only when all four
groups of the word are good. The marker acknowledge does not wait for the
end's own ready marker.

After reset, after each exit from active and after each LINK_CMD 2 taken
outside active, the link holds every lane off for ctl_replay_timeout cycles.
While it is held off, no word makes a group fresh or sets or clears a
marker flag, so after reset or an exit neither way into active can be taken
before the hold-off ends. The flags still take the word received in the
cycle that takes a LINK_CMD 2, so the link can enter active within the
hold-off that the command starts. That word is never stale. It reaches
the flags only when no hold-off of reset or of an exit is still running in
that cycle, so it was sent after the partner had received this end's words
since its last exit. Words that the
partner sent before this end's first training word reached it answer an
earlier handshake, whatever commands the partner took in the meantime, and
every one of them arrives within one handshake round trip. That round trip
runs from the edge that starts the hold-off to the last edge at which such
a word reaches the marker flags. With the channel of section 4.7 (5 cycles
each way) and the reset GROUP_CFG settings it is 46 cycles: 2 to the
first training word in the ingress register, 20 from there to the
partner's training checker (measured in simulation), 4 to the partner's
changed acknowledge in its ingress register, and 20 back. Each further cycle of
channel latency or read offset on either side adds one.

After an exit, the activation also waits for the groups to lock again
(section 5.4), so a LINK_CMD 2 taken soon after an exit brings the link up
later than one taken after a long pause.

After reset and once the link has left active, a group counts no training
word toward its lock, and the lane takes no marker, until the group has
received a good word without the marker acknowledge after the hold-off. An
active partner retrains on this end's training words and relocks, and a
partner that still trains withdraws its acknowledge when it sees this end's
words without the ready marker, which this end sends until its groups lock
again. The ready marker that follows is therefore new, and only the
partner's answer to it, or its flits after that answer, bring the end into
active.

If the last marker word is corrupted, the partner's good flits still bring
the waiting end into active, so the handshake cannot hang. Without the
ready-marker guard on flits, two ends that were both commanded again after
a flit timeout entered active on each other's stale flits in flight and left
it again on the training words that followed, for ever.

4 Module Units and Pipeline
===========================

4.1 Units
---------

Each module has five units.

* Transmit flit stage (``tx_flit``): the input buffer, sequence fill, replay
  buffer write, transmit mux, ack, nak and busy fill, and CRC-16.
* Encoder (``tx_encoder``): maps 64 nibbles per cycle to codewords of five
  wires with a 2-bit level each, 640 bits to the PHY.
* Receive front end (``rx_frontend``): the 256-bit input register on
  phy_rx_clk and one deskew FIFO of D 64-bit words per group.
* Rotator, decode and check (``rx_align``): a 16-position UI rotator per
  group, the group map, symbol decode, training-word detection, CRC and
  sequence check, and the two-flit output buffer.
* Replay controller (``replay_ctl``): window pointers, ack and nak handling,
  the replay timer and retry counter, replay read sequencing, the transmit
  mux select, and the replay buffer wrapper.

4.2 Line code
-------------

Each group sends one nibble per UI on five wires. Each wire carries one of
four levels, coded in 2 bits as sign and magnitude: 2'b00 is +1, 2'b01 is +2,
2'b10 is -1 and 2'b11 is -2. Every codeword sums to zero. The receiver's
comparator network gives four bits per UI, where w0 to w4 are the wire
levels:

* c0 = (w0 > w1)
* c1 = (w0 + w1 > w2 + w3)
* c2 = (w0 + w1 > w2 + w4)
* c3 = (w0 + w1 > w3 + w4)

Table 6 gives the code table. No comparator sees equal inputs for any
codeword, every codeword has energy 8, and the 16 comparator outputs are
distinct.

======  ==================  =====================  ============
Nibble  Levels w0 to w4     Codes w4 to w0         c3 to c0
======  ==================  =====================  ============
0       -2 -1 +1 +1 +1      00 00 00 10 11         0000
1       -1 -2 +1 +1 +1      00 00 00 11 10         0001
2       -1 +1 -2 +1 +1      00 00 11 00 10         0110
3       -1 +1 -1 -1 +2      01 10 10 00 10         0010
4       -1 +1 -1 +2 -1      10 01 10 00 10         0100
5       -1 +1 +1 -2 +1      00 11 00 00 10         1010
6       -1 +1 +1 +1 -2      11 00 00 00 10         1100
7       -1 +1 +2 -1 -1      10 10 01 00 10         1000
8       -1 +2 -1 -1 +1      00 10 10 01 10         1110
9       +1 -1 -2 +1 +1      00 00 11 10 00         0111
10      +1 -1 -1 -1 +2      01 10 10 10 00         0011
11      +1 -1 -1 +2 -1      10 01 10 10 00         0101
12      +1 -1 +1 -2 +1      00 11 00 10 00         1011
13      +1 -1 +1 +1 -2      11 00 00 10 00         1101
14      +1 -1 +2 -1 -1      10 10 01 10 00         1001
15      +2 -1 -1 -1 +1      00 10 10 10 01         1111
======  ==================  =====================  ============

Nibble j of group G is flit bits 64G+4j+3 to 64G+4j, and it is sent in UI j
of the flit's cycle, UI 0 first. On phy_tx_data, group G occupies bits
160G+159 to 160G, UI u bits 160G+10u+9 to 160G+10u, and wire w of that UI
bits 160G+10u+2w+1 to 160G+10u+2w. On phy_rx_data, comparator bit i of UI u
of group G is bit 64G+4u+i. A receive word is the 16 UI of one group in one
phy_rx_clk cycle.

4.3 Deskew FIFO
---------------

The input register captures phy_rx_data at every phy_rx_clk edge. Word n,
captured at receive edge n, is written to entry n mod D of each group's FIFO
at receive edge n+1, through a clock gate per entry, and the write pointer
advances at the same edge. The core side synchronizes the pointer in two
stages. Each group has its own read pointer, which advances once per core
cycle, and a FIFO read register that captures the entry the read pointer
selects at every core edge.

A FIFO start sets each group's read pointer from the synchronized write
pointer and the group's read offset o (ctl_offset). If word v is the newest
word that the synchronized pointer shows at the start edge, the read pointer
takes the value v + 1 - o, so the FIFO read register captures word v + 1 - o
at the next edge. Let c_n be the first core edge at least 60 ps after receive
edge n+1. Word n is then captured by the FIFO read register at core edge
c_n + 2 + o, and this relation holds from the start on while the phase stays
within the wander. A start happens on the fourth core edge after sts_rx_reset
falls and whenever the top pulses ctl_fifo_start, which it does after every
write to that module's datapath settings.

The read age of a word is the time from its write to its read. From the
relation above it lies between 2 cycles plus 60 ps and 3 cycles plus the
synchronizer's resolution time, plus o. The synchronization margin is
therefore m = 3 entries. Phase wander moves the age by up to 0.125 cycle
either way. The word is overwritten D cycles after its write, and the read
register needs its setup time before that, so a working read needs
3 + o + 0.125 + setup < D. This gives:

* The smallest working depth is 4, with one offset (o = 0) and no word skew.
  Depths 2 and 3 carry no data.
* At depth D the offsets 0 to D - 4 work, so the words in which the groups
  complete a flit can differ by up to D - 4. The rotator (r from 0 to 15)
  fixes that word for each group from where the flit starts, so the skew
  that every framing of the PHY's words can carry is 16 x (D - 4) UI:
  0 UI at depth 4, 16 UI at 5 and 32 UI at 6. With a favourable framing it
  reaches (D - 3) x 16 - 1 UI. The plan's expression (D - m) x 16 UI plus
  15 UI assumes that the rotator adds 15 UI on top of every offset, which a
  16-position rotator over two words cannot do for every framing.

A slip is reported on sts_slip when a group's read position has moved
against its write, or when its offset lies beyond the working range
(o > D - 4). Just after a start, the written count W that the synchronized
pointer shows leads the read pointer by o + 1 words. The synchronizer
quantizes the receive phase to whole cycles, so a phase that wanders across
a core edge moves this lead by one word either way while the read age
changes by a few picoseconds only. A lead outside o to o + 2 is therefore a
slip, and a lead inside it is not. A configured offset one word beyond the
working range (o = D - 3) is reported at once. sts_slip is high in every
cycle in which the condition holds.

A first version compared the lead with one fixed window for every offset.
It reported a false slip when a lane started with its receive edge just
before a core edge and its phase then moved a few picoseconds earlier at the
largest offset, because the lead then grew by one. The skew run of the
testbench now wanders every lane across a core edge both ways.

Further receive-side rules, settled while the front end was designed:

* fifo_valid qualifies the read words. It rises with the first word read
  after a start, so the word read at a start edge is not used, and the first
  word after a start is also dropped by the rotator stage, because its
  previous word is stale. It falls on the first edge that sees the receive
  reset.
* A core reset restarts the FIFO on the fourth core edge after core_rst
  falls. ctl_fifo_start is ignored during either reset, and the module
  registers it once, so a start comes one cycle after the pulse.
* A training word is never taken as a flit, even when its CRC field happens
  to match.
* The received ack, nak and busy reach the transmitter only while active.
* Any good data flit, expected or ahead, that finds no free output slot sets
  busy. No gap nak is sent while busy, and the nak sent when busy clears
  also serves as the nak for the gap.
* After leaving active, words that arrive while the output buffer drains are
  dropped, and raw presentation starts in the cycle after the last pop, with
  the word that was in the check stage in the cycle of that pop.
* Each entry of each group has its own clock gate, and each group's read
  register one more, enabled while reading.

4.4 Rotator and group map
-------------------------

For physical group g, the rotator takes the current read word (cur) and the
previous one (prev) and outputs ({cur, prev} >> 4 x (16 - r))[63:0], where r
is ctl_rotate for g, the number of leading UIs of the flit that lie in the
previous word. r = 0 takes cur whole. Logical group G of the flit then takes
physical group ctl_map[2G+1:2G]. A flit's FIFO read is the read of its last
word.

4.5 Pipeline
------------

Table 7 gives the stages. Edge 0 is the event named first in each row, and
each later edge is one core cycle.

=========  ====================================================================================  =======  =====
Path       Edges                                                                                 Stages   Limit
=========  ====================================================================================  =======  =====
Transmit   0 beat taken at fab_in into the top ingress register, 1 module input buffer,          4        6
           2 sequence fill and replay write, 3 transmit mux, ack fill and CRC,
           4 encoder and PHY output register
Replay     0 retry request registered, 1 macro read, 2 read data registered, 3 transmit mux,     4, or 5  6
           ack fill and CRC, 4 encoder and PHY output register                                   behind
                                                                                                 a write
Receive    0 FIFO read register, 1 rotator and group map, 2 decode, 3 CRC, sequence check and    5        7
           training detection, 4 module output buffer, 5 top egress register
=========  ====================================================================================  =======  =====

The top's ingress register captures a beat at the edge that takes it, so the
plan's separate edges for taking the beat and for the ingress register are
one edge here, and the transmit path has four stages.

The retry request of a received nak is registered at receive edge 4, the same
edge at which an accepted flit enters the output buffer. A timer replay's
request is registered at the edge where the timer expires.

The testbench measures each latency from ports:

* fabric_to_phy_cycles: from the core edge at which fab_in_valid and
  fab_in_ready are both high to the core edge after which phy_tx_data carries
  the flit.
* fifo_to_fabric_cycles: from the FIFO read edge of the flit's last word,
  c_n + 2 + o with n the receive word that carries the last UI of the flit,
  to the core edge after which fab_out_valid and fab_out_data carry it.
* replay_cycles: from the retry request edge, four core edges after the FIFO
  read edge of the flit that carries the nak, to the core edge after which
  phy_tx_data carries the first replayed flit.

The bench drives each receive clock at least 100 ps away from the core
edges in the runs that measure latency, so c_n is certain.

4.6 Replay buffer
-----------------

The replay buffer wrapper holds four fakeram7_128x64. Slice G holds flit bits
64G+63 to 64G, the nibbles of group G, with the CRC field computed before the
ack, nak and busy fill. The address is seq[6:0]. The macro is single-port, so
a write and a replay read never share a cycle. A flit already in the write
stage when a retry request arrives is written first, and the replay read
follows one cycle later. The macro's read data is registered before use,
which leaves a full cycle after its 240 ps derated clock-to-output.

4.7 Flow control and window
---------------------------

The input buffer holds IN_DEPTH = 5 flits. tx_flit_ready is registered and
falls while fewer than four entries are free. The lane registers it once
more before the AND at the centre. A beat taken at fab_in at edge e needs
the module's ready high after edge e - 3 and enters the input buffer at
edge e + 1, so at most four beats arrive after the last edge at which four
entries were free, and the buffer of five entries can fill but never
overflow. The output buffer holds two flits.

The round trip from a flit's sequence fill to its ack taking effect at the
sender, with a PHY and channel latency of 5 cycles each way and the largest
depth D = 6, is 2 (transmit) + 5 (channel) + 1 (input register) + 5 (FIFO age
with o = 2) + 4 (receive to ack register) + 2 (ack fill and PHY register)
+ 5 (channel) + 1 + 5 + 4 = 34 cycles. A 64-flit window therefore never
stops a lane at full rate, and leaves 30 cycles for longer channels.

5 Top
=====

5.1 Ingress
-----------

The ingress stage is one register per lane with a mux that selects the lane's
training generator while the link trains or is in error, zeros while it is
disabled, and fab_in otherwise. fab_in_ready is registered and low during
reset. While the link is active it is the AND of the lanes' registered copies of
the eight tx_flit_ready outputs. Outside the active state the top holds fab_in_ready
high by itself, takes config flits and discards data beats, counting each in
lnk_discards. A config flit in lane 0 is consumed by the decoder, module 0
gets an empty lane in its place, and lanes 1 to 7 of that beat go to their
modules.

The ingress registers load in every cycle and have no clock gate. A cycle
in which no beat is taken loads data that is never marked valid, and the
module takes tx_flit_data only with tx_flit_valid. fab_in_valid, which
arrives 500 ps into the cycle at the centre of the north edge, reaches only
one register in each lane, the lane's tx_flit_valid, and the decoder's beat
flags at the centre. At full rate a beat is taken in nearly every cycle,
so a clock gate on the ingress registers would save power only while the
fabric is held off.

5.2 Egress
----------

The egress stage is a two-entry buffer across all 2,048 bits with a
registered ready, rx_flit_accept, to every module. Each module pops the head
of its output buffer in every cycle in which rx_flit_accept is high, so all
lanes move together. rx_flit_accept is low exactly when both entries will
hold a beat after the edge. fab_out_valid is set when any lane has a data
flit. Lanes with no flit carry zeros (an idle flit), and fab_out_valid and
fab_out_data hold while fab_out_ready is low. While fab_out_valid is low,
fab_out_data is zero. A delivered lane carries the flit as received.

A beat is written into the entry under a write pointer and leaves from the
entry under a read pointer, so no data moves between the entries. Each lane
writes only the slices of its own flit, through one clock gate per entry and
64 bits whose enable comes from registers, and keeps one flag per entry that says
whether the beat held a flit of the lane. fab_out_data is the entry under
the read pointer, selected by two registered selects per lane that are
zero for an empty entry or an idle lane. fab_out_ready reaches no clock-gate
enable: it only chooses between two next states, prepared for a transfer and
for none, of the count, fab_out_valid, rx_flit_accept, the read pointers and
the selects. The output path
is one AND-OR gate behind the entry register, and the stage count is that
of a register at the port.

The eight lanes are independent ordered streams. Each lane delivers its own
flits in order, once, but a beat at fab_out can hold flits that entered
fab_in in different beats, because a retry or a different receive phase
delays one lane against the others. A fabric that needs whole beats must
number them in its payload and regroup them itself.

5.3 Link state machine
----------------------

The link has the states disabled, train, active and error. Commands from the
configuration decoder move it between disabled, train and active. Active is
entered only through the handshake of section 3.6. The link leaves active for
error on a FIFO slip, a receive reset, the retry limit, a lane with no good
flit for ctl flit-timeout cycles, or a lane that sees busy continuously for
the busy-timeout, and for train when the partner retrains. Only a command
leaves error. Leaving active flushes every lane's input buffer, window and
replay state. Flits already accepted into the output buffers are delivered
to fab_out before any training word takes the receive port.

The state register runs one cycle ahead of what the ports show, and
lnk_state, lnk_up, lnk_cause, fab_in_ready, every lane's ingress select and
ctl_active load from it at the same edge, so lnk_up always matches the lane
that takes the beat. An exit shows at the ports three to four cycles after
the module's ``sts_`` pulse. When several exits occur in one cycle, the lowest
cause code sets both the cause and the next state, and a command applies
after an event exit. The activation request is kept only on a retrain.
Entry into active is held off while a settings write is in flight, up to
the end of its ctl_fifo_start pulse, so no setting or FIFO start reaches a
module after its ctl_active rises. After reset, after each exit from
active and after each LINK_CMD 2 outside active, a counter loaded from
ctl_replay_timeout holds the lanes off the handshake (section 3.6). Each lane counts, while active, the
cycles since its last good flit and the cycles of continuous busy, and
signals a timeout when the count reaches 16 times the limit.

5.4 Training
------------

Generation and checking are replicated per lane. The generator's word count
runs while the link is not active. A group's word is good when it has the
layout of Table 5 with its own group identity, its inverted count matches,
its count equals the count carried by at least three of the lane's four
groups, and that count is one more than the previous word's. A group locks
after lock_words consecutive good words and unlocks on a bad one. After
reset and once the link has left active, a group counts words toward its
lock only from its first good word without the marker acknowledge after the
hold-off (section 3.6). The ready
marker and marker acknowledge of a lane are taken only from words whose four
groups are good. The previous word is the lane's previous raw word, and a
word with no count shared by three groups leaves no reference, so the word
after it is bad. Lock and the expected count are cleared while the lane is
active, so lnk_lock reads 0 from the second cycle that lnk_state shows
active.

6 Test
======

Every functional flip-flop is a scan flip-flop. Each chain has one clock, so
no lockup latch is needed. A module has four core_clk chains and two
phy_rx_clk chains on scan_in[5:0] and scan_out[5:0]. The top has eight
core_clk chains of its own. Chains are stitched by location after the first
global placement, and no chain ends on a synchronizer's first stage. The
top's chains are ordered again once the clock tree is built (section 6.3). Clock
gates are ICGx1 cells behind a wrapper, with their test enable on scan_en.
They gate the pipeline registers by valid, each FIFO entry and each egress
entry by its write enable, the replay read register, the settings and the
training logic. The top's ingress registers have no clock gate (section 5.1), and the
decoder's capture registers are gated by fab_in_ready. Registers behind a clock gate whose enable
includes the reset take a registered copy of it, one in each lane and one
in the decoder, one cycle after the synchronizer's output, so the raw reset
reaches no clock-gate enable. The spare flip-flops of section 9 are in no
chain. They are added after the chains are stitched, and their CLK, D, SE
and SI pins are tied low, so they neither shift nor capture. A spare
flip-flop that a fix takes joins a chain (section 9.6).

Release 1.2 and earlier took the gates' test enable from test_mode, which
stays high in capture. Every gate was then open in capture whatever its
enable, and a stuck-at fault on an enable, or on the logic that makes it,
changed no captured value (review finding C5). Release 1.3 moved the test
enable to scan_en (section 6.2).

6.1 Shift and capture
---------------------

A pattern is applied in four steps, with test_mode high throughout and
every clock at 100 MHz.

1. Shift. scan_en is high. Each gate's latch passes ENA or SE while its
   clock is low, so every gated clock follows its source and the chains
   shift on every edge.
2. Shift to capture. scan_en falls at the falling clock edge after the last
   shift edge, when the inputs change, half a period (5 ns) before the
   capture edge. At a scan flip-flop it must settle before the capture
   edge, less the flip-flop's setup. At a clock gate it must settle before
   the rising edge of the gate's own clock pin, less the latch's setup,
   and that edge comes earlier than the registers' edge by the delay of
   the gated branch. At SS the tree of release 1.4 takes 0.15 to 0.35 ns
   from the module's pin to its gates and scan flip-flops, 0.70 to 1.10 ns
   from the top's port to the module pins, and 0.26 to 1.46 ns to the top's
   own gates and scan flip-flops, whose tree runs the length of the north
   strip (record release_v1_4).
3. Capture. One rising edge on core_clk, and a quarter period (2.5 ns)
   later one rising edge on every receive clock, which falls with
   core_clk. A gated register is clocked only
   where its enable was asserted when the gate's latch closed. The receive
   domain captures after the core domain, so the receive-to-core crossings,
   which func does not time for hold, cannot race: the core registers have
   taken their values before any receive register changes, and the next
   core edge shifts.
4. Capture to shift. scan_en rises at the falling edge after the capture
   edge, 2.5 ns after the receive clocks' capture edge. The gates' latches are closed while the clock is high, so a
   change of SE then cannot cut or stretch a gated pulse, and each gate
   opens for the next rising edge. At the scan flip-flops, the change is
   5 ns after the capture edge, far beyond their hold time.

Sign-off does not time these changes, because it holds scan_en high in
shift and low in func. The project's scan_en timing run takes the shift
constraints with scan_en changing at the falling edge of every clock, and
checks setup and hold at every gate's and scan flip-flop's SE pin at SS and
FF, at each level from its own scan_en pin. It leaves out the spare
flip-flops of section 9 (``spare_*``) whose SE is still on their group's
tie-low cell, and reports how many it left out, so that a spare that a fix
has stitched into a chain is timed like any other. Any other SE pin without a timed path fails
the run. The top gives the delay to each module's pin, which adds to the
module's own. A tester that moves scan_en at the clock edge instead must
keep the tree's delay away from that edge.

6.2 Release 1.3 change
----------------------

Release 1.3 changed one thing in the design. Each clock gate's SE pin left
the test_mode net and joined scan_en, so that a gate follows its functional
enable in capture. The change was made as a metal-only ECO of release 1.2's
routed databases at both levels. Each gate's SE pin was moved to a branch of
scan_en's buffer tree that drives scan flip-flops near it, and no cell was
added, removed, moved or resized. Commit 7f09ee8 builds release 1.3 in that
way with make signoff. The design's RTL is now that of release 1.3, in which
the clock gate wrapper takes its test enable from scan_en, and release 1.4
lays both levels out again from it. Later metal-only fixes use the ECO stage
of section 9.

Two checks hold the change in every build. Sign-off's equivalence and RTL
checks hold scan_en low and leave test_mode free, so a gate whose test
enable followed test_mode would differ. The project's capture test shows on
each final netlist that every gate closes in capture when its enable is low
and opens when it is high. It detects a stuck-at fault of either value on
every gate's enable pin with scan patterns. On a copy of the netlist in
which some gates' SE pins are moved back to test_mode, it misses exactly the
faults of those gates.

The capture test simulates each level's netlist as written from its final
layout, with the spare cells of section 9 in. Its simulation copy names the
RVT twin of every cell, because the kit models the RVT cells only. By
default (CAPTURE_SPARES clocked), the copy also moves the CLK pin of every
spare flip-flop that is still on its group's tie-low net to core_clk, because
the simulator runs tens of times slower while a flip-flop's clock never
changes. The spare's D, SE and SI stay tied and its output drives nothing,
so no response changes: the module's run gave the same 146 detections, each
at the same pattern, with the spares clocked as with them left out.
CAPTURE_SPARES shipped simulates the netlist without the move. The test
names the netlist that it simulates, with its count of spare cells and of
spare flip-flops moved or left on their tie. Each simulation must end within
CAPTURE_TIMEOUT seconds (1,800 by default). A simulation that reaches the
limit fails the test, which then makes no report, and make
scan-capture-timeout-bad shows this on the shipped module netlist, whose
fault jobs run into a 60 s limit at four patterns.

6.3 Chain order at the top
--------------------------

A scan hop from one flip-flop to the next needs hold delay at FF when the
clock reaches the second flip-flop later than the first by more than the
first one's clock to output into a short SI wire (about 25 ps at FF for an
SDFHx1, against 41 ps for a register that drives a module pin's wire)
less the hold time, the 10 ps hold uncertainty, the derate pessimism of
the clock paths that the two do not share and the repair's margin. A chain
stitched by location alone runs back and forth between the branches of the
top's tree, and in release 1.4 such hops took 1,898 delay cells, a third of
the top's hold repair, 1,126 of them between two gated branches (record
top_hold_causes).

The top's repair stage therefore orders each of its eight chains again from
the clock arrivals at FF, on the placement estimates of the built tree. The
chain keeps its flip-flops, its ports, its scan-out buffer and its length.
Chain 48 + K holds the flip-flops of lane K's strip, and chains 51 and 52
also those of the centre's fence on their side of its middle, as at
stitching. The flip-flops are grouped by the root of section 7.1 above
them (the lane's, its fabric input registers', or the centre's) and by the
clock net that drives them. The roots, and the groups under each root, run
from the latest mean arrival to the earliest, and within a group each hop
goes to the nearest flip-flop left. A hop between groups thus runs from a
later clock to an earlier one, a chain crosses from one root to the next
once, and a hop within a group stays on one leaf net, where arrivals differ
by a ps or two and the clock path is shared up to the leaf. Where two
groups' mean arrivals are close, a hop can still run to a later clock by a
few ps (4.2 ps at most in release 1.5), which the repair covers
with a delay cell where needed. No chain crosses to a later branch by more,
so no lockup latch is needed, in shift, at capture or in the capture test,
and each chain keeps one clock. Release 1.5's scan hops took 23 delay
cells (record release_v1_5). A chain may not end on a synchronizer's
first stage, and the rule of stitching is kept: such a last flip-flop
would trade places with the nearest flip-flop before it. At the top it does
not fire, because the reset synchronizer's stages have an asynchronous
reset and are no scan flip-flops.

The new order lengthens the scan wiring of a chain from about 1.1 mm to 2.2
to 3.2 mm, because each hop between groups can cross the lane strip. Shift
runs at 100 MHz, so this costs no timing. The scan-out buffer, which drives
the chain's scan_out pin, moves beside the chain's new last flip-flop, as
stitching placed it beside the first order's last, and is legalized with the
repair. Sign-off's equivalence check holds scan_en low, so the order of the
SI connections lies outside it, while every functional net stays checked.
Each hop is still QN to SI, so each chain's inversion count is unchanged.
The scan shift test and the capture test trace the chains from the final
layout and simulate the order that it holds.

7 Floorplan
===========

The module core is sized from the first synthesis as (standard-cell area
after placement + macro area) / 0.52, with h = 1.6 w - 4 so that the top is
5:1. The PHY pins fill the south edge in group order, group 0 at the west,
alternating between M3 on every fifth track (0.180 um) and M5 on every third
track (0.144 um). The lane's fabric-side pins sit on the north edge in bit
order. The receive front end and the encoder sit along the south edge,
rx_align and tx_flit in the middle, and the input buffer and output buffer
along the north edge. The macros stand two at the west edge (slices 0 and 1)
and two at the east edge (slices 2 and 3), flush with the core edge at
mid-height, pins facing the centre. Modules route signals on M2 to M5 and
carry their supply stripes and pins on M6, so that the top can route over
them on M6 between the stripes and on M7. Spare cell groups stand on a grid
over the module's core, clear of the macros and their halos (section 9).

The top is a 5:1 rectangle. The modules sit in a row with 6 um channels
between them and 4 um at the west and east edges, so that for a module of
w x h the die is (8w + 50) x (h + 14) um. The 14 um of height are shared
between a strip of eight rows (2.16 um) under the modules and a strip of 41
rows (11.35 um) along the north edge, the module row standing 2.7 um above
the south edge. The row of each strip next to the modules stops at the
modules' sides, so that its rails stay off their outline. The two side
margins beside the module row carry a row at every row position, each with
a tap at its outer end, so that the core has a row at each height. One
hard placement blockage over the band of the module row, between those
taps, keeps every other cell of the top out of the margins and channels.
The channels between the modules carry no rows and serve routing alone.

Every switching port of the top meets a buffer of its own, as a block port
must. The 7,184 PHY ports take a BUFx2 each, and a receive clock a BUFx6f,
in the south strip at the x of their pins, neighbouring pins taking the rows
in turn. The south strip is a fence of its own, closed to other logic. The
north ports take theirs in the top six rows of the north strip, each beside
its pin: a BUFx2 for an output, an HB4xp67 delay cell for a fabric data
input, which gives the hold delay that the input needs at FF (section 7.1),
and a
BUFx16f for fab_in_valid and fab_out_ready, which load every lane. core_clk
enters through the root buffer of its tree.

Each lane's ingress, egress, training and status logic is fenced in the
north strip above its module, above the strip's six lowest rows (the first
of them cut at the modules), which are left open for the logic that the
lanes share and for repair buffers. The link state machine and
configuration decoder are fenced in a 30 um region at the centre, and the
lanes on each side of it share the rest of the strip in equal parts, so a
lane lies up to 13 um beside its module. Each lane's fence, the centre
fence and the PHY port strip carry a line of spare cell groups through their
middle (section 9).
The top routes signals on M2 to M7 and uses M8 and M9 for power only.

The outline was fixed at RTL freeze from the synthesized module. Table 12
gives it, as the layout that the frozen RTL produces.

=========================  ==================================  ================
Level                      Outline                             die_area_um2
=========================  ==================================  ================
d2d_module                 79.596 x 123.390 um, core 52.6%     9,821.4
                           utilized at placement
pibgorn_d2d                689.742 x 137.700 um, 5.009:1,      94,977
                           6.372 um between modules
=========================  ==================================  ================

Power is fed from VDD and VSS bump pads, 16 um wide on the M9 straps, on a
50 um grid per rail. The chiplet's bump map is not given, so this is an
assumption of the integration notes, used as the sign-off feed points. The
3% static IR limit is shared as 2.5% for the top grid and 0.5% inside a
module. For IR analysis each macro is counted at 2.5 mW.

The top's grid runs M5 straps every 2.7 um and M7 straps every 10.8 um, M6
and M8 pairs east to west every 5.4 um and 8 um, and the M9 straps of the
supply pins every 25 um, with further M7 and M8 straps over the macro
columns. The free rows at the bottom of the north strip, which hold the
clock distribution and many repair buffers, lie up to 5 um below the
strip's first M6 pair and reach it over M5 alone, which sets the M5
pitch.

7.1 Clock distribution of the top
---------------------------------

core_clk enters at its pin in the middle of the north edge. Its sinks at the
top are the eight module clock pins and the top's own registers and clock
gates, 8,445 register clock pins in all. Every boundary between a module and
its lane, and every port, is timed across the top's tree, so the tree is
designed from these paths rather than balanced as one set of sinks.

Each module's registers stand behind its own tree. The module's timing view
gives 95 to 122 ps from the core_clk pin to its registers at FF (157 to 194
ps at SS) and the clock-to-output and hold times of Table 13, read at the
smallest slew and load.

================================================  ========  ========
Module arc, from the core_clk pin                 SS        FF
================================================  ========  ========
rx_flit_data clock to output                      273 ps    152 ps
phy_tx_data clock to output                       341 ps    184 ps
tx_flit_data hold                                 97 ps     76 ps
================================================  ========  ========

The distribution has three parts, all built in the free rows at the bottom
of the north strip.

* A trunk runs from a BUFx24 root at the pin to one BUFx12 tap above each
  module's clock pin. Each side has a BUFx16f repeater halfway to the node
  of its four lanes, that node, and one node for each pair of lanes. The
  modules stand at one x step, so every path from the root to a tap has the
  same five stages and about 300 um of wire, and the eight module pins are
  reached within a few ps of each other by construction. A tap drives its
  module's clock pin alone.
* Each pair node also feeds two roots per lane, one for the lane's fabric
  input registers and one for every other register and clock gate of the
  lane strip, both in the middle of the strip. The centre (link state
  machine, decoder and egress control) has a root of its own, behind a
  chain of the same stages beside the root.
* Under each of these 17 roots the tree builder builds a balanced tree, gated
  branches included. Each clock gate of the top, an ICGx1 from synthesis,
  is sized to ICGx5 before its tree is built, so that one level of buffers
  behind it is enough. Timing repair may resize a gate afterwards. The
  module's gates are left as they are.

Two offsets are then set by delay buffers (BUFx2) in front of the roots and
the module pins, measured at SS as the mean of early and late arrival. All
lanes and the centre are brought to one goal, chosen below (lane balance). The fabric input roots
are brought to 40 ps before their lane. Each module pin is delayed until its
lane's registers are clocked 150 ps after it, within 25 ps, which is half of
one buffer at a module pin.

The 150 ps lead places the module's boundary registers at the lane's
arrival. Let D be the arrival of the lane's registers less that of the module
pin. A flit from the module into the egress register needs a hold slack of
a_rx - D - 10 - h - p, where a_rx is the module's clock to output, 10 ps the
hold uncertainty, h the register's hold time (about 2 ps) and p the
pessimism of 5% derate on the clock paths that the two do not share. A beat
from the ingress register into the module needs D + c + w - a_hold - 10 - p,
where c is the register's clock to output (41 ps at FF, 70 ps at SS), w the
wire and a_hold the module's hold time. The beat into the module leaves a
fabric input register, which stands A ahead of its lane (below), so that
slack is D - A + c + w - a_hold - 10 - p. The module pin and the lane part
at the pair node, so p is about 5% of 250 ps at FF and of 400 ps at SS, some
13 and 20 ps. The libraries give each clock buffer input a capacitance
range, and the early side reads its low end, so early and late delays also
differ by about 3.7% without derates (record top_common_path). That adds
some 5 ps at FF and 7 ps at SS to p, and about 3.7% of the shared path to
the common path credit. With w about 5 ps and A about 25 ps at FF and 40 ps
at SS, both slacks are positive without delay cells for D from 83 to 122 ps
at FF and from 99 to 234 ps at SS. D scales with the cells' delay, by 1.65
to 1.75 from FF to SS, so the aim of 150 ps at SS, met within 25 ps (about
85 to 100 ps at FF), lies in the FF range, where hold binds, and inside the SS
range. Its lower part leaves the beat into the module short at FF, where
repair adds delay cells (the module pin class of the census below).

The fabric inputs are timed from the reference register's early arrival,
the register nearest the mean arrival of the top's own registers, and no
common path is credited between it and the capturing register (section 8).
The capturing register is timed at its late arrival. The 5% derates each
way and the 3.7% gap between the libraries' early and late input
capacitance put the late arrival of one register some 13.7% after the
early arrival of another with the same mean, about 35 ps at FF. A fabric
input therefore needs hold delay of about 35 ps, plus 10 ps of uncertainty
and about 6 ps of hold time, less however far its register stands ahead of
the mean: about 51 ps less that distance. The port cell, an HB4xp67 with
the gate before the register, gives about 44 ps at FF. The fabric input
registers stand 40 ps ahead of their lanes' goal at SS, within one
delay buffer, and so some 5 to 25 ps ahead of the mean at FF. The port cell
then leaves some fabric inputs a few ps clear of the hold check, and the
rest short of the repair's 10 ps margin, where one delay cell of some 13
ps is added to each: the fabric input class of the hold census, 744 cells
in release 1.5 (record release_v1_5). The clocks check allows 50 ps between
a port register and the mean, and the fabric input registers pull the mean
toward themselves, so the earliest of them stand some 35 to 45 ps from it
at SS (36.9 ps in release 1.5, 42.4 ps in release 1.4) and the advance is
kept at 40 ps. The mean and that bound count the top's own registers
alone. The modules are read through their timing views, whose clock pins
are no registers of the mean, and the module's boundary registers are held
at the lanes' arrival by the lead above, which flat timing of the merged
layout checks.

A PHY output launches at the module pin and is timed against the mean of the
top's registers. Its hold slack is a_tx - D plus the port buffer, less
uncertainty and pessimism, which is some 75 ps at FF, and its setup has
hundreds of ps to spare at SS.

Table 14 gives the distribution of release 1.5 (record release_v1_5),
beside the trial build of record top_clock_trunk that first measured it.
The module pins are read from the flow's final report of the tree at SS
(13_tree_balance.rpt), the rest from sign-off's clocks check on the
sign-off extraction. Arrivals are the mean of early and late, and the mean
arrival is that of every top register, as the port budgets use it. The
common path credit was measured on the trial alone.

================================================  ===============  ========  ===============  ========
Figure                                            Trial, SS        FF        Release 1.5, SS  FF
================================================  ===============  ========  ===============  ========
module clock pins                                 270 ps           161 ps    304 to 319 ps
mean arrival of the top's registers               431 ps           252 ps    453.3 ps         263.6 ps
common path credit, module to egress              29.1 ps          17.4 ps
largest distance of a port register from mean     40.8 ps          25.5 ps   36.9 ps          26.9 ps
================================================  ===============  ========  ===============  ========

The distribution is measured at three steps of the flow. After the tree
(8_tree_balance.rpt) the arrivals at the module pins and the spread of the
top's registers are read at SS. At any stage after the tree, the hold
census (make hold-census-top) gives each hold delay cell its cause: the end
that it serves, the start of that end's worst hold path at FF (a scan hop
from another flip-flop, a fabric input, a handshake input, a module's
output pin, or a register), and both flip-flops' clock arrivals and branches.
Sign-off's clocks check gives the mean arrival and the port register spread
at each corner.

The top's timing ECO on the routed layout takes further steps. A second
setup pass lifts the functional paths to 40 ps. A register whose setup from
a handshake input (fab_in_valid, fab_out_ready) or from a module's output
pin is under 40 ps, while the paths that it launches keep 60 ps, gets a
BUFx2 in front of its clock pin, which takes its capture edge 25 to 34 ps
later at SS. These are select, read and valid registers of the egress and
of the lanes, fed from the modules and from the centre. Fabric data
registers are never moved so, because the clocks check holds every port
register near the mean arrival. A register that captures from a handshake
input or launches to a fabric output is a port register too, and keeps
its buffer only while it stands within 35 ps of the mean at SS with the
buffer in place. Past that, it tries a BUFx2 of the fastest threshold,
which moves it less. A register still under 40 ps after one buffer takes a
second in a second pass, on the same conditions. Release
1.4 also padded every end under
36 ps of hold at SS, to keep that figure near release 1.3's. Hold at SS is
not the limiting corner (the top's worst is over 20 ps there), and the
padding has gone.

Hold repair at the top follows four rules, each from a measured cause
(record top_hold_causes).

* Only ends that miss the margin are repaired. By default the repair also
  pads ends that meet it narrowly. On release 1.4's global routes that made
  3,806 delay cells of 355 ends under the margin, and the padded ends
  ended 35 to 50 ps clear at FF after routing. With the pads left out the
  same stage added 383.
* Each stage repairs to 10 ps at FF on its own estimate, and that estimate
  is unbiased against the extraction. On one routed layout the ends under
  60 ps read, against the extraction, between -1.7 and +2.1 ps (tenth and
  ninetieth percentile) on placement estimates and between -2.7 and +3.1 ps
  on global routes, both with a median within 0.2 ps. The ECO on the
  extraction then pads what is left. The flow's extraction reads FF hold
  0.8 ps better than sign-off's on register paths (record
  flow_signoff_timing), so 10 ps keeps the top's FF hold above its 7.6 ps
  target with some 1.6 ps in hand.
* The port reference is read again on the global routes. The SDC picks it
  when it is read, and a reference kept from the placement estimates read
  the fabric inputs' hold 3.4 ps worse than the extraction on the median
  and 9.5 ps at the tenth percentile.
* Ends reached from an input port are repaired in the ECO until sign-off's
  reading reaches 13 ps. A session with both corners loaded picks as port
  reference the register nearest the mean at both corners, and sign-off the
  one nearest the FF mean, whose early arrival at FF differs by a few ps;
  that difference moves every fabric input's hold, and the ECO measures it
  and allows for it. Sign-off then read such ends up to 2.75 ps worse than
  the flow's timing of the fast corner alone at the tenth percentile, and
  5.0 ps at worst, against 1.5 ps for register ends (trial 5 of record
  top_hold_causes), which the 3 ps above the register ends' margin covers.
* The ECO's hold repair runs after its later clocks (below), at both
  corners, so a scan hop or a data path into a moved register is repaired
  with the move in place.

The lanes reach their registers within one delay buffer of each other.
The balance loop adds a BUFx2 of some 23 ps to a branch short of its goal
by more than 12 ps, so a lane ends within about half a step of the goal
either way, and the lanes' spread depends on where their first arrivals
fall against that step. Release 1.4 took the latest lane as the goal. Lanes
4 and 6 then stood 12.6 and 14.7 ps short after one buffer and took a
second, and lane 0, 18 ps short at the start, took one, which left the
lanes at 453.6 to 474.4 ps at SS (release 1.3 432 to 448 ps). The goal is
now the arrival within one step below the latest lane that the buffers
bring the lanes closest around, which is 7.6 ps below it on release 1.5's
tree: lanes 0, 4 and 6 take one buffer fewer, and the lanes stand at 444.8
to 464.4 ps after the tree, where no choice of steps brings them closer
than 18 ps. The fabric input branches keep their 40 ps advance from that
goal. Finer steps were tried on the tree and not kept: resizing a lane's
root, resizing its last delay buffer, and a trim buffer between the root
and its tree. A resized root or delay buffer moved its branch by a few ps
in no steady direction, because each stage's delay shifts to the stage
that drives it, and the smallest trim buffer added about 30 ps.

The receive clocks reach no register of the top. Each runs as a plain wire
with its port buffer from its south pin to its module's clock pin, as in
section 8.2. Scan shift uses the same distribution at 100 MHz, with scan_en
opening every clock gate.

.. include:: budgets.rst

9 ECO Provision
===============

Each level carries spare cell groups from release 1.4 on, so that a
later logic fix can be made in the metal layers alone. A group holds a few
gates, a flip-flop and two tie cells, with every input tied, and the groups
are spread so that every standard cell of the level has a complete group
within 20 um.

9.1 Spare groups
----------------

Table 15 gives the content of a group. The cells are taken from the RVT
libraries that the flow reads, and the flip-flop is SDFHx1, the design's
scan flip-flop type. A group is 12 cells and 4.86 um of row. The NAND2,
NOR2, AOI22 and OAI22 gates stand side by side in one row (2.38 um), and the
flip-flop, the inverters, the buffer and the tie cells in the row above it
(2.48 um).

==================  ===================  =====  ==========  ====================================
Role                Cell                 Count  Width each  Inputs
==================  ===================  =====  ==========  ====================================
nand2_0, nand2_1    NAND2x1_ASAP7_75t_R  2      0.324 um    A and B on the tie-high net
nor2_0, nor2_1      NOR2x1_ASAP7_75t_R   2      0.324 um    A and B on the tie-low net
aoi22               AOI22x1_ASAP7_75t_R  1      0.540 um    A1, A2, B1 and B2 on the tie-high net
oai22               OAI22x1_ASAP7_75t_R  1      0.540 um    A1, A2, B1 and B2 on the tie-low net
inv_0, inv_1        INVx2_ASAP7_75t_R    2      0.216 um    A on the tie-low net
buf                 BUFx4_ASAP7_75t_R    1      0.378 um    A on the tie-low net
dff                 SDFHx1_ASAP7_75t_R   1      1.350 um    CLK, D, SE and SI on the tie-low net
tiehi               TIEHIx1_ASAP7_75t_R  1      0.162 um    none (H drives the tie-high net)
tielo               TIELOx1_ASAP7_75t_R  1      0.162 um    none (L drives the tie-low net)
==================  ===================  =====  ==========  ====================================

Most cells of both levels are x1 or x2 cells, so the x1 gates and the x2
inverters match the drive and input load of a typical gate of the level.
The BUFx4 can drive a few tens of um of wire and several loads, enough to
carry a signal across the distance that the groups cover or to take some
loads off a net.

Each group has its own tie-high and tie-low nets. The inputs of the NAND2
and AOI22 gates are on the tie-high net, and those of the NOR2 and OAI22
gates, the inverters, the buffer and every input of the flip-flop (CLK, D,
SE and SI) on the tie-low net. The tie-high net thus has 8 inputs and the
tie-low net 15. Each tie cell drives its own group alone, over wires inside
the group's two rows. Every output of a group is static and is left
unconnected.

Spare instances are named spare_LEVEL_xI_yJ_ROLE, where LEVEL is module or
top and ROLE is a role of Table 15. The tie nets are named
spare_LEVEL_xI_yJ_high and spare_LEVEL_xI_yJ_low. In the module, I and J are
the column and row of the group's grid point, and a point that is dropped
(section 9.2) leaves its name unused. At the top, J is 0 for the PHY port
strip and 1 for the north strip, and I counts the groups of that line from
the west. A later ECO's frozen check can therefore name the spares, as
except = ["spare*"] where it needs to.

9.2 Placement
-------------

The groups are added after global placement and chain stitching, at the
start of the module's detailed placement stage and of the top's placement
stage, ahead of that stage's design repair. Global placement therefore
places the logic without them, and no spare flip-flop can join a chain. Each
group is centred on its point, on the two rows nearest it, and is then
legalized with the logic.

In the module the points form a regular grid over the core, with
ceil(width / 17.6 um) columns and ceil(height / 17.6 um) rows, each point at
the centre of its rectangle of the grid. The module's core gives 5 x 7
points, 15.70 um apart in x and 17.47 um in y. A point that falls on a macro
or its 2 um halo moves along its column to 1 um beyond the halo, above or
below, whichever is nearer. Macros whose halos touch at that x count as one.
A point that then falls where its column already has a group is dropped.

At the top the groups stand in a line through the middle of each fence.
Each lane's fence and the centre fence in the north strip take groups at a
pitch of at most 21 um, and the PHY port strip under the modules at a pitch
of at most 30 um. Within a fence the groups divide its width into equal
parts and stand at their centres. The PHY port strip has 8 rows, so it takes
a group's two rows whole. The I/O stage keeps each of that strip's group
places free when it places the PHY ports' buffers, so a buffer near a group
may stand up to a few um farther from its pin than the others. Each group
joins the group of its fence, so that the legalizer keeps it inside.

Table 16 gives the groups of each level and the largest distance from a
cell of the region to its nearest group point that the spacing allows.

============  =====================  ============================  =========  =========  ========
Level         Region                 Points                        Groups     Cells      Bound
============  =====================  ============================  =========  =========  ========
d2d_module    core                   5 x 7 grid, 15.70 x 17.47 um  33         396        16.6 um
pibgorn_d2d   each lane's fence      line, pitch at most 21 um     4 each     48 each    16.85 um
pibgorn_d2d   centre fence (30 um)   line, pitch 15 um             2          24         13.85 um
pibgorn_d2d   PHY port strip         line, pitch at most 30 um     23         276        15.94 um
pibgorn_d2d   all                                                  57         684
============  =====================  ============================  =========  =========  ========

The bounds follow from the spacing. A grid of steps a by b leaves no point
farther than a / 2 + b / 2 from a grid point in Manhattan distance, so a
square grid of pitch p leaves none farther than p. The module's steps give
7.85 + 8.74 = 16.6 um. A line of groups at pitch p leaves no point of its
fence farther than p / 2 along the line, to which the height of a cell
above or below the line adds. A group stands on the two rows nearest its
point, so the line of a north strip fence falls on a row boundary up to 24
rows (6.48 um) above the bottom of the strip. A cell of the free rows under
the fences therefore lies up to 6.35 um from its fence's line, and a cell
of the PHY port strip at most 0.945 um. That gives 10.5 + 6.35 = 16.85 um
in the lanes' fences, 7.5 + 6.35 = 13.85 um in the centre fence and
15.0 + 0.945 = 15.94 um in the PHY port strip. The remaining 3.15 to
4.06 um of the 20 um target, and 6.15 um in the centre fence, is left for
legalization, which moves a group's cells off their point and the logic
around them. Near the macros, where points have moved, the grid gives no
such bound, and the measurement of section 9.4 decides.

9.3 Protection in the flow
--------------------------

Every spare gate, both tie cells and both tie nets of each group are
dont_touch. The flow's design repair, setup and hold repair, buffer removal
and every later repair respect it, so no repair resizes, buffers or removes
a spare or its tie nets.

The flip-flop is left free, because the clock tree builder stops on a
dont_touch flip-flop. Its clock pin is on the tie-low net, so no clock
reaches it and the tree builder never takes it as a sink. It drives
nothing, so no repair has a reason to touch it. The chains are stitched
before the spares exist, so no spare flip-flop is in a chain (section 6).
The spares' count is checked on the final layout (section 9.4).

9.4 Coverage
------------

Every standard cell of a level must lie within 20 um of a complete group,
measured in Manhattan distance from the centre of the cell to the centre of
the group's 12 cells. Physical-only cells (taps, fill and decaps), the
spares themselves, the macros and the module instances are left out. A
group is complete when every role of Table 15 is present with its cell and
placed, every input is on the group's own tie net, and each tie net is
driven by its own tie cell alone.

spare_map.py measures this on the final layout of each level. It also gives
the spares' count and their share of the level's standard cells. The map and
its check run on each release's own final layout, so a spare cell that a
released fix has taken shows there. Its group reads incomplete, with the
cell named, and coverage is measured to the complete groups alone. The
project's target check runs it on both levels, and fails if fewer groups are
complete than the release plans, or if any cell lies beyond 20 um of a
complete group. The planned counts are the make variables
TARGET_MODULE_SPARE_GROUPS and TARGET_TOP_SPARE_GROUPS of the target check.
Release 1.4 plans the groups of Table 16, and a later release lowers each
count by the groups that its fixes use, with each fix named beside it. The
measured figures of release 1.4 are in its release record.

The module's utilization target of 52%, the rule that sized its outline
(section 7), is judged on the logic and macros alone, because the outline is
fixed. The spares add about 0.45 points on top of it (33 groups of
1.31 um2 in a core of 9,600 um2), and the target check reports both figures.

Each level's spare map, LEVEL.spares.csv, is written by spare_map.py from
the release's final layout, and make handoff puts it among the hand-off
views. It has one line for each spare cell, with the columns of Table 17.

=============  ===================================================================
Column         Content
=============  ===================================================================
group          group name, spare_LEVEL_xI_yJ
instance       instance name
cell           library cell
x_um, y_um     placed origin (lower left corner) of the cell in um
orientation    placed orientation
pins           PIN=NET for each input, and for a tie cell its output
=============  ===================================================================

9.5 Metal-only fixes
--------------------

A metal-only fix is a list of edits in the eco folder (eco/NAME.edits), one
edit a line, which the ECO stage applies to a copy of a level's routed
database. Table 18 gives the edits.

=========================  ===========================================================
Edit                       Effect
=========================  ===========================================================
net NAME                   makes a new signal net
disconnect INST PIN        takes the pin off its net
connect INST PIN NET       puts an unconnected pin on the net
report INST PIN            names a pin whose worst slack is reported before and after
=========================  ===========================================================

A NET written as INST/PIN is the net on that pin before the first edit,
because the flow's net names change from one layout to the next while
register names stay.

The ECO stage reads the level's final database and its extraction, and
writes its result to a folder of its own, so the released database is left
as it is. It takes off dont_touch each spare whose pin an edit moves, and
every net that an edit disconnects a pin from or connects a pin to, the tie
nets among them. After the edits every changed net must keep exactly one
driver and at least one load. A tie net alone may end with its tie cell and
no load, which the stage reports ("tie net ... keeps no load"), because a
fix can use every input of a tie net. The stage stops if any cell
differs from the start in master, place or orientation, or if a cell is
added or removed. Only the changed nets lose their wires. They are routed
again by the router in its incremental mode, on M2 to M5 in the module and
M2 to M7 at the top, with every other net's wires marked fixed. The stage
stops on any routing or antenna violation. It then writes the database,
DEF, netlist and SDC, extracts the parasitics, and reports the worst setup
slack at SS and hold slack at SS and FF through each named pin, before and
after the change.

Sign-off judges the fix with a configuration of its own, which takes the
level's limits and whose frozen start is the released final layout. Its
frozen check keeps the base layers (every cell in its place, fill
included), the clock tree, the pins, their order and the outline, and the
supply layers that no signal uses (M6 and its vias in the module, M8 and M9
and their vias at the top). Its equivalence and RTL checks compare the
fix's netlist with the RTL, patched in a copy by the fix's own patch of the
eco folder where the fix changes the function.

The ECO drill exercises the stage and its sign-off on a scratch copy of each
level's final layout, and is not released. make drill applies each level's
drill edits, which use spare cells alone and keep the function, and make
drill-signoff judges the result against the released layout and the RTL
with the frozen, equivalence, RTL, placement, routing, antenna, timing and
electrical checks. In the module the drill puts the buffer of the centre
group in front of the D pin of one aligned-word register behind the
rotator. It also moves the same group's NAND2 and AOI22 inputs from the
group's tie-high net to its tie-low net, as a fix that takes a constant low
does, which leaves the tie-high net with its tie cell alone.

9.6 Fixes with a clocked flip-flop
----------------------------------

A fix that needs a flip-flop on core_clk takes a spare flip-flop and moves
its CLK pin from the tie-low net to a leaf net of an ungated branch of the
core_clk tree that drives no port register, the nearest such leaf, named by
the clock pin of a register on it. That adds one sink and about 0.45 fF of
pin, with the new wire, to that net. The ECO stage routes the leaf net again
whole, so every sink on it sees new wires. The fix therefore lists the
flip-flop and that leaf net under except in its frozen table, with the
reason, and sign-off's clocks check (skew and port register spread) and hold
check judge the result.

The flip-flop is stitched by metal edits into the nearest chain of its
clock, so that the design stays fully scanned. It goes between two
flip-flops that follow each other in that chain and hang on the same leaf
net as the spare, found from the chain order of the final netlist, not from
their places. At the top the chains run by clock arrival (section 6.3), so
flip-flops that stand side by side may lie far apart in the chain and on
different leaf nets. A hop between leaves of one lane tree carries some 8 to
14 ps of derate pessimism at FF that a hop within one leaf does not, which
could leave such a hop short of hold with no delay cell to spare. The leaf
net is therefore chosen where such a pair lies within a few um of the
group. Its SI moves to the first one's QN
net, the second one's SI moves to the spare's QN net, and the spare's SE
joins the nearest scan_en branch that is not inverted. The chain's inversion
count then grows by one, and the scan shift test, which traces every chain
from the layout, shifts it as it stands.

Sign-off's equivalence check pairs renamed registers unaided, so the spare
flip-flop needs no setting against the register of the patched RTL. A
clocked fix whose register the check cannot pair names the RTL register and
the spare flip-flop in its configuration.

The flip-flops of the PHY port strip's groups are not for core_clk fixes.
The nearest core_clk net lies more than 120 um away from that strip, in the
free rows at the bottom of the north strip, and that much clock wire would
add some 40 times the flip-flop's 0.45 fF to a leaf. The strip's groups
still keep their flip-flop, so that every group is alike and complete. A top
fix that needs a core_clk flip-flop takes one of the north strip's groups.

9.7 Power
---------

The spares are static, because every input is tied and no clock reaches
the flip-flop. They add only their leakage, which the power report of
sign-off includes.

The target check allows the top's power to exceed release 1.3's by no more
than the spares' own power, which it reads from each level's power table.
This comparison is one of release 1.4's own targets, set with the release.
Release 1.4 is a new layout of both levels, so the comparison takes in the
new layout's own hold and repair cells and wires as well as the spares'
leakage, and it reads as a bound on the whole release rather than on the
spares alone. The release record gives the measured figure. A miss is
explained from the power report and stands in the pending list under the
target check's key, top_power.

.. include:: grade.rst
