.. ============================================================================
.. hold_off.rst  Activation hold-off and the grade's port spread
.. ============================================================================

=====================================================
Run Record: Activation Hold-Off and Grade Port Spread
=====================================================

1 Failing Case
==============

Release 1.6 made a lane take markers only after a good training word
without the marker acknowledge. That word says that the partner has left
the earlier handshake only when the partner left it because of this end's
words. A partner that takes LINK_CMD 2, or LINK_CMD 1 and then 2, while it
still trains with a request clears its flags by itself, so its next word
lacks the acknowledge, and the words behind it carry both markers again
while this end's ready words of the same handshake keep arriving.

``make handshake-stale`` now holds that case. Two copies of the design face
each other over 5-cycle channels and both take LINK_CMD 2. The second die
takes LINK_CMD 2, or LINK_CMD 1 and two cycles later LINK_CMD 2, at every
second cycle from 11 cycles before the first die's entry to 9 after it.
The first die leaves active 1, 3 or 5 cycles after its entry, by LINK_CMD 1
and LINK_CMD 2 or by a two-cycle receive reset of lane 3 with LINK_CMD 2
once the error shows. After an exit a die may enter active again only once
every group has locked since that exit, and once both dies are active they
must stay so for 300 cycles. On release 1.6's RTL (commit eecf2eb, with
``HANDSHAKE_RTL`` set to a copy of it) 12 of the 145 episodes failed::

    handshake_stale_tb: FAIL two designs, second die LINK_CMD 2 at entry - 11,
        exit by LINK_CMD 1 and 2 at entry + 1: die 0 active again at cycle 221,
        14 cycles after it left active at cycle 207, before every group locked
        again (lnk_lock bits never set since: ffffffff)
    handshake_stale_tb: FAIL two designs, second die LINK_CMD 2 at entry - 11,
        exit by LINK_CMD 1 and 2 at entry + 1: left active again at cycle 224
        (lnk_cause 0 and 2), 3 cycles after both entered at cycle 221
    handshake_stale_tb: 145 episodes, 12 failed

All 12 are exits by command with the second die's command 9 or 11 cycles
before the first die's entry. The exits by receive reset did not fail on
that RTL in this sweep. On release 1.5's RTL (commit 181440b) 103 of the
145 failed, all 12 of the earlier single-partner episodes among them.

2 Cause and Fix
===============

The training words carry no session number, and the locked bench checks
every field of the training word (the Pibgorn-D2D Design Specification,
Table 5) and its partner sends none, so a number on the words cannot be
added. The fix uses time instead. After reset, after each exit from active
and after each LINK_CMD 2 taken outside active, the link state machine
holds every lane off for ctl_replay_timeout cycles. No word makes a group
fresh or changes a marker flag in that time. Every word that the partner
sent before this end's first training word reached it arrives within one
handshake round trip, 46 cycles with 5-cycle channels: 2 to the first
training word in the ingress register, 20 from there to the partner's
training checker (read in simulation from the lane's word count in loopback),
4 to the partner's changed acknowledge in its ingress register, and 20
back. The replay timer limit, reset value 96, must exceed it
(specification, sections 3.5 and 3.6).

The first form of the fix also cleared the fresh flags during the
hold-off. The locked bench then failed its config and reset_rx runs: an
activate command given in train kept the ready marker, which holds from
lock, while the hold-off cleared the lock, and the partner's acknowledge of
that marker never dropped, so no lane became fresh again::

    FAIL  test=config    BENCH FAIL cycle 1156: config activation: not active
          after 400 cycles (design 1, partner 1, lnk_lock 00000000, ...)

The hold-off now only keeps words from setting the fresh flag, which the
link clears while it is active. Without the hold-off at the command, the
config run failed on its entry timing, because its reference activation
and the activation that it measures against it stood at different
distances from an exit::

    FAIL  test=config    BENCH FAIL cycle 3845: FLIT_TIMEOUT write meant for
          the entry edge taken at edge 3614, link entered active at edge 3649

3 Results
=========

Table 1 gives the runs of the RTL of commit 10ca336.

=========================================  ============  ============  =============
Run                                        Release 1.5   Release 1.6   Hold-off
=========================================  ============  ============  =============
Locked bench, ten runs                     not run       10 pass       10 pass
make handshake-stale, 145 episodes         103 fail      12 fail       145 pass
Kept fault, no hold-off                    n/a           n/a           12 fail
Kept fault, no hold-off, fresh on markers  n/a           n/a           103 fail
Message model, command in a handshake      n/a           fails         passes
=========================================  ============  ============  =============

The test takes 4 min on two threads, against 10 s before, because both dies
are simulated at RTL. The message model, with an activate or retrain
command also taken during a handshake and the hold-off as an oracle on
arrival, passes with 5,951,152 states in 226 s on two threads (``make
model``). Its copy without the hold-off fails on an activation on a word
older than the last exit in 18 steps, and the model of release 1.6 failed
in 23. A first model of the hold-off that also cleared the fresh flag and
the lock, an earlier form of the fix, hung the handshake: an end that took
LINK_CMD 2 again with its ready marker up lost its lock while the partner
acknowledged that marker for ever. The hold-off as built keeps both.

4 Grade Top: Port Register Spread
=================================

The grade's top of the last layout read 45.3 ps of port register spread at
SS in sign-off's clocks check, at u_egress.accept_q[6], against 41.65 ps.
The ECO's useful skew had given that register a buffer in front of its
clock pin on an estimate of 20 ps for the move, so it read 8 ps before the
move plus 20 ps, inside its 28 ps bound. A probe of the ECO's starting
layout and of the final one (the same timer session as the ECO, extracted
wires, SS) read the move that each of the 21 buffers made:

==================================  ==========  ==========  ==========  ==========
Register                            Before      Timer with  Final       Move
                                                buffer
==================================  ==========  ==========  ==========  ==========
u_egress.accept_q[6]                424.45 ps   456.31 ps   458.14 ps   33.7 ps
u_egress.accept_q[5]                420.09 ps   450.83 ps   451.44 ps   31.4 ps
u_egress.accept_q[1]                411.97 ps   443.70 ps   439.96 ps   28.0 ps
u_egress.g_lane[0].select_q[0]      405.26 ps   433.19 ps   434.08 ps   28.8 ps
u_egress.g_lane[7].read_q           416.76 ps   442.55 ps   442.49 ps   25.7 ps
==================================  ==========  ==========  ==========  ==========

The buffers moved the clocks by 25 to 34 ps, not 20, and the timer's
reading with the buffer in place came within 4 ps of the final layout. The
mean of all clock sinks moved by 0.1 ps. Each attempt below was laid out
from the new RTL and read with sign-off's slack check (``signoff run
--only slack``) and the probe of the clocks check's reading.

1. The ECO reads each port register's arrival from the timer with the
   buffer in place and takes the buffer out again past the bound. The
   registers that had taken the later clock on the estimate now kept
   theirs, and setup fell to -37.2 ps in the ECO's own reading, on
   fab_in_data[39] into the decoder's select registers and fab_out_ready
   into the far lanes' egress selects. The fast fabric input search had
   found only fab_in_data[38], because it read one path to each end.
2. The search repeats until it finds no new input, a port register that
   one buffer takes past the bound tries a faster one, and the grade's
   bound became 37 ps. Setup came to -16.0 ps in the ECO's reading, on
   fab_out_ready into lane 7's select register. The probe read lane 7's
   fabric input registers 43.0 ps before the mean: the new tree had set
   the lanes' goal 50 ps later than the last layout's, and one fabric
   input branch stood 12 ps short of its goal, inside the 12 ps tolerance.
   A tolerance of 8 ps and then 6 ps left it short, because the lanes'
   goal fell with the tolerance.
3. The fabric input branches stand 24 ps ahead of their lane at the grade,
   not 32, with the 6 ps tolerance, and came to 441.5 to 450.7 ps against
   lanes of 454.5 to 473.2 ps. The ECO read +0.9 ps and sign-off's slack
   check -0.5 ps, on fab_in_valid into lane 7's tx_valid_q, which one
   buffer had left short.
4. A register still under the ECO's 40 ps skew threshold after one buffer
   takes a second in the next pass, while its launch slack and the port
   bound allow it. The ECO read +10.5 ps, and sign-off's slack check +12.1
   ps setup and +8.1 ps hold.

Table 2 gives the kept layout against the last one.

=============================  ===============  ===============
Figure (grade top)             Last layout      New layout
=============================  ===============  ===============
Setup at SS, slack check       +5.2 ps          +12.1 ps
Hold, slack check              +8.9 ps          +8.1 ps
Port register spread at SS     45.3 ps          38.5 ps
Flat setup at SS, merged       -4.3 ps          +2.9 ps
Flat hold at FF, merged        +9.3 ps          +8.2 ps
Registers given a later clock  21               26, 4 with two
=============================  ===============  ===============

The probe read 38.3 ps over all 8,502 clock sinks, and the clocks check of
the clean build of the same layout 38.5 ps over its 6,279 port registers,
at lane 3's slice 14 egress registers after the mean (record
release_v1_7). The new layout's other figures in Table 2 come from that
build too, and they equal the working readings above.
